# Falaise-TCR

Falaise-TCR is a TPC track-segment clone resolver. It takes one window of
segments from eight adjacent pad rows over a 64-bit AXI4-Stream, links each
segment to its best mutual neighbour in the rows above and below, measures the
chains those links form, and returns one 32-bit result per segment with a
clone flag for every segment that shares a cluster with a longer chain. Cuts
and counters sit behind AHB-Lite. One SystemVerilog RTL is hardened flat, with
no macros, as two levels: `falaise_ihp` on IHP SG13G2 at 175 MHz and
`falaise_asap7` on ASAP7 at 1.06 GHz.

![IHP SG13G2 layout of release 1.1, with the cells that the change added and the spare cells marked](doc/images/falaise_ihp.png)

## Targets and results

Figures of release 1.1 from its sign-off run on the layout of commit 97f122a
(runs/eco_1.1.rst), which the release run of commit 30d05ea rebuilt from a
clean checkout and signed off with the same figures and the same final IHP
DEF (runs/release_1.1.rst). Release 1.1 is release 1.0's layout with
the `SWEEP_LIMITED` counter taken in by a functional change, so release 1.0's
figures stand beside it.

| Target | IHP SG13G2 | 1.1 | 1.0 | ASAP7 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.224 ns | +0.242 ns | 1.06 GHz | +0.025 ns | +0.017 ns |
| Hold slack, every corner and mode | 0 | +0.032 ns | +0.032 ns | 0 | +0.005 ns | +0.005 ns |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met | met | 400 MHz, 100 MHz | met | met |
| Port registers from the mean clock arrival | 300 ps | 153 ps | 151 ps | 47 ps | 24.4 ps | 14.7 ps |
| Latency, last beat to first result, measured | 28 cycles | 17 to 24 | 19 to 24 | 28 cycles | 17 to 24 | 19 to 24 |
| Window period at 7 slots | 144 cycles | 137 | 137 | 144 cycles | 137 | 137 |
| Synthesized cells (planned 39,320 and 29,824) | 1.5 times planned | 39,650 | 39,320 | same | 30,083 | 29,824 |
| Utilization over the core less its keep-out | 50% | 51.0% | 50.0% | 52% | 52.4% | 51.4% |
| Outline, die area | 1.4:1, 2.19 to 2.203 mm2 | 2.2017 mm2, unchanged | 2.2017 mm2 | 1.4:1, 12,560 to 12,630 um2 | 12,625 um2, unchanged | 12,625 um2 |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | pass | as specified | pass | pass |
| Static IR drop per rail | 3% | 0.17% | 0.17% | 2% | 0.95% | 0.95% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 | 0 on every layer | 0 | 0 |
| DRC, LVS | clean | clean | clean, extra rules included | no class beyond a stock block's | clean | clean |
| Coverage, mutants | 90%, 85% and 70% | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 18 of 20 | same | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 18 of 20 |
| Power at the sustained workload, typical corner | | 25.85 mW | 25.32 mW | | 4.82 mW | 4.72 mW |
| Sign-off | SIGNOFF PASS | **PASS** (release) | **PASS** (release) | SIGNOFF PASS | **PASS** (release) | **PASS** (release) |

Release 1.1 keeps release 1.0's pins, pin order, outline, placement and clock
tree, which the sign-off command's frozen check confirms against the rebuilt
release 1.0 layout: no cell of 1.0 moved or changed size, 255 (IHP) and 186
(ASAP7) gates that drove only the old read cones were removed, and the new
registers and spare flops joined the clock tree. The latency now ranges from
17 cycles, because windows at `MAX_SWEEPS` = 1 are run. The congestion maps
are in `runs/images/`, and the layout pictures mark the cells that the change
added and the spare cells.

## Releases

Each release is named by its commit. A clean checkout of the commit rebuilds
and signs off that release with:

    make signoff SIGNOFF_FLAGS=--release

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 0302b5b | Both levels from RTL to GDS in a whole flow, RTL frozen at 6c847c1, signed off with the release bars (runs/release.rst). The kit's extra DRC rules ran on its IHP GDS (0 markers, runs/closure.rst). |
| 1.1 | 30d05ea | Release 1.0 with the `SWEEP_LIMITED` counter at `0x030`, taken into release 1.0's final layouts by a scripted functional change with about 1% spare cells, and signed off against them with the frozen check (runs/eco_1.1.rst). The RTL is frozen at the commit of the change, 013d173. |

To rebuild release 1.0, check out 0302b5b and run the command above. Release
1.1 does that by itself: `make start` takes release 1.0's sources from commit
0302b5b with `git archive` into `build/release-1.0/src`, builds them at 4
threads and compares the final DEF hashes with `flow/release-1.0.sha256`
before the change stage starts. `make all LAYOUT_FROM=route` runs the whole
flow on the current RTL instead.

Open, and written down:

- Under back-to-back windows a new configuration waits until the core is idle
  with no beat offered, so continuous traffic keeps the earlier configuration
  (doc/interface.rst, Configuration transfer). The RTL could change only for
  the counter in this release, so the run that expects otherwise
  (`make bench-misses`) fails as a listed miss.
- ASAP7 utilization is 52.4% against 52%, within the floorplan check's point,
  with the outline kept from release 1.0. Its setup slack is 25 ps (2.7% of
  the period), and IHP's worst path is now the new counter's increment
  (+0.224 ns).
- On IHP one path of the `scan_en` tree ends 1 ps short of the flow's own
  budget after metal fill. Sign-off holds `scan_en` constant.
- The AHB-Lite inputs' setup arcs grew with the new read cones (doc/integration.rst,
  Release 1.1 against release 1.0). On IHP a weak driver on the clock ports
  puts the models up to 26 ps off flat timing (doc/integration.rst, Clock ports).
- The kit's extra DRC rules ran on release 1.1's IHP GDS in a run of their own
  with 0 markers (runs/eco_1.1.rst); that run does not check density.
- One control mutant survives (runs/mutants.rst). `signoff validate
  signoff/pending` reads the file as a configuration and errors; `signoff run`
  reads it fine.

## Using the repository

You need the installed tools of `tools/README.rst` (synthesis, the router, the
simulator and the equivalence checker), OpenROAD, KLayout, Verilator, the IHP
SG13G2 and ASAP7 kits under `$PDK_ROOT` and `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, design files and testbench through sign-off, synthesis and layout through global placement on both kits, equivalence of the placed netlist, early sign-off of the constraints, and the floorplan and scan check, with a list of every step and its result |
| `make all LEVEL=falaise_ihp` | one level to GDS (`falaise_asap7` for the other): synthesis, then the change stage on release 1.0's layout; `LAYOUT_FROM=route` runs the whole flow instead |
| `make start LEVEL=...` | release 1.0 rebuilt from commit 0302b5b and checked by its final DEF hash |
| `make frozen-config LEVEL=...`, `make spare-table LEVEL=...` | the frozen section of the sign-off configuration and the spare cell table, from the change stage's records |
| `make views LEVEL=...` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make bench`, `make bench-verilator` | the testbench in the four-state simulator or in Verilator |
| `make bench-misses` | the listed misses, each of which must fail as recorded |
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
| `runs/` | the table of runs and a record of each run that decided something: the closure record, the record of the change (`eco_1.1.rst`) with the spare cells, and the release records |
