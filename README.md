# Falaise-TCR

Falaise-TCR is a TPC track-segment clone resolver. It takes one window of
segments from eight adjacent pad rows over a 64-bit AXI4-Stream, links each
segment to its best mutual neighbour in the rows above and below, measures the
chains those links form, and returns one 32-bit result per segment with a
clone flag for every segment that shares a cluster with a longer chain. Cuts
and counters sit behind AHB-Lite. One SystemVerilog RTL is hardened flat, with
no macros, as two levels: `falaise_ihp` on IHP SG13G2 at 175 MHz and
`falaise_asap7` on ASAP7 at 1.06 GHz.

![IHP SG13G2 layout](doc/images/falaise_ihp.png)

## Targets and results

Figures from the release run: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 0302b5b, which rebuilt both levels from RTL to GDS,
gave SIGNOFF PASS on each and passed every one of the project's own checks
(runs/release.rst). The testbench's figures come from the same run.

| Target | IHP SG13G2 | measured | ASAP7 | measured |
|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.242 ns | 1.06 GHz | +0.017 ns |
| Hold slack, every corner and mode | 0 | +0.032 ns | 0 | +0.005 ns |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met in both modes | 400 MHz, 100 MHz | met in both modes |
| Port registers from the mean clock arrival | 300 ps | 151 ps | 47 ps | 14.7 ps |
| Latency, last beat to first result | 28 cycles | 19 to 24, exactly as the sweep count sets it | 28 cycles | 19 to 24, exactly as the sweep count sets it |
| Window period at 7 slots | 144 cycles | 137 | 144 cycles | 137 |
| Planned cells (first estimate) | 39,320 (31,000) | 39,320 synthesized | 29,824 (45,000) | 29,824 synthesized |
| Utilization over the core less its keep-out | 50% | 50.0% | 52% | 51.4% |
| Outline, die area | 1.4:1, 2.19 to 2.203 mm2 | 1754.40 x 1254.96 um, 2.2017 mm2 | 1.4:1, 12,560 to 12,630 um2 | 132.84 x 95.04 um, 12,625 um2 |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | as specified | pass |
| SLVT share of cells | n/a | n/a | at most 28% | 8.1% |
| Static IR drop per rail | 3% | 0.17% | 2% | 0.95% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 on every layer | 0 |
| DRC, LVS | clean | clean, extra rules included | no class beyond a stock block's | clean |
| Coverage, mutants | 90%, 85% and 70% | 100%, 30 of 30, 18 of 20 | same | 100%, 30 of 30, 18 of 20 |
| Power at the sustained workload, typical corner | | 25.3 mW | | 4.72 mW |
| Sign-off | SIGNOFF PASS | **PASS** (release) | SIGNOFF PASS | **PASS** (release) |

The overflow is zero both by the router's own global route and by the open
global router of `make network-overflow`. The congestion maps are in
`runs/images/`.

## Release 1.0

Release 1.0 is commit 0302b5b (tag `v1.0`). Both levels are signed off from
it: the release run gave SIGNOFF PASS with the release bars on each, with
nothing pending, and the floorplan, overflow, view, scan shift and four-state
reset checks passed on the final layouts. You rebuild and sign off the
release from a clean checkout with:

    git checkout 0302b5b
    make signoff SIGNOFF_FLAGS=--release

Later commits change only runs/, doc/ and this file. The kit's extra DRC rules
ran to completion on the final IHP GDS in a run of their own (`signoff run
signoff/falaise_ihp_extra.toml --only drc`: 862 rules, 0 markers, 74 minutes;
runs/closure.rst).

The RTL is frozen at commit 6c847c1. The outlines are fixed at RTL freeze and
are goals of the limits.

Closed since the first sign-off (runs/closure.rst): window_ctrl and the reset
synchronizers are placed from the data flow instead of in the channels, port
registers are balanced at the clock tree by query, the flow extracts as
sign-off does so that its hold margin is sign-off's, the sweep early stop is
specified and checked, scan_en is timed in the flow, the metal fill is kept
out of the IHP keep-out, and the hand-off views are checked against the
layout.

Open, and written down: ASAP7's setup slack is 17 ps (1.8% of the period);
its worst paths are the comparators' score and the working configuration's
fanout. Two control mutants survive, each with its reason in
runs/mutants.rst. The view check times the models with the router's timer,
whose cell delays differ from OpenROAD's by up to 15 ps on some ports
(doc/integration.rst). Flat timing across levels does not apply, since each
level is one flat block.

## Using the repository

You need the installed tools of `tools/README.rst` (synthesis, the router, the
simulator and the equivalence checker), OpenROAD, KLayout, Verilator, the IHP
SG13G2 and ASAP7 kits under `$PDK_ROOT` and `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, design files and testbench through sign-off, synthesis and layout through global placement on both kits, equivalence of the placed netlist, early sign-off of the constraints, and the floorplan and scan check, with a list of every step and its result |
| `make all LEVEL=falaise_ihp` | one level from RTL to GDS (`falaise_asap7` for the other) |
| `make views LEVEL=...` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make bench`, `make bench-verilator` | the testbench in the four-state simulator or in Verilator |
| `make check-views LEVEL=...` | the check of the hand-off views against the final layout |
| `make signoff` | both levels rebuilt from a clean checkout, the sign-off command on each, and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |

Build results go to `build/`, which you can make a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map, resets, and the outcome wherever requests meet |
| `doc/plan.rst` | the design plan: units, pipeline, clocking, floorplan |
| `doc/constraints.rst` | clocks, budgets and exceptions by mode |
| `doc/integration.rst` | views and their check, pins, keep-out, grid, clock arrival, resets, scan and power for the top level |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/verification.rst` | model, testbench, mutants, coverage and own checks |
| `flow/README.rst` | the layout flow |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/` | the table of runs and a record of each run that decided something, the closure record and the release record among them |
