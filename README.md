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

Figures from `make signoff` on a clean checkout of commit 07c4da9, which
rebuilt both levels from RTL to GDS and gave SIGNOFF PASS on each, with the
testbench's own figures and the project's own checks on the same layouts.
Later commits change documents and mend how the floorplan check reads its
switch for a placed layout in CI. Records are in `runs/`.

| Target | IHP SG13G2 | measured | ASAP7 | measured |
|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.259 ns | 1.06 GHz | +0.043 ns |
| Hold slack, every corner and mode | 0 | +0.024 ns | 0 | +0.0015 ns |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met in both modes | 400 MHz, 100 MHz | met in both modes |
| Latency, last beat to first result | 28 cycles | 24 | 28 cycles | 24 |
| Window period at 7 slots | 144 cycles | 137 | 144 cycles | 137 |
| Planned cells | 31,000 | 39,320 synthesized | 45,000 | 29,824 synthesized |
| Utilization over the core less its keep-out | 50% | 49.6% | 52% | 52.04% |
| Outline, die area | 1.4:1 | 1754.40 x 1254.96 um | 1.4:1 | 132.84 x 95.04 um |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | as specified | pass |
| SLVT share of cells | n/a | n/a | at most 28% | 4.5% |
| Static IR drop per rail | 3% | 0.18% | 2% | 0.63% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 on every layer | 0 |
| DRC, LVS | clean | clean (main rules) | no class beyond a stock block's | clean |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%, 30 and 18 | same | 100%, 30 and 18 |
| Sign-off | SIGNOFF PASS | **PASS** | SIGNOFF PASS | **PASS** |

The overflow is zero both by the router's own global route and by the open
global router of `make network-overflow`; the congestion maps are in
`runs/images/`.

## Status

Both levels are signed off: `make signoff` on a clean checkout of commit
07c4da9 gave SIGNOFF PASS on each, with every figure within 2% of
`runs/signoff.csv`, and the floorplan, overflow, scan shift and four-state
reset checks pass on their final layouts. On IHP the kit's extra DRC rules are left out, as a
release of a block over 10,000 cells does; the kit's main rules find nothing.

The RTL is frozen at commit 6c847c1; no RTL change followed the first full
pass. The outlines are fixed from the routed area of that pass.

Open: the locked planned sizes (62,000 and 90,000 cells) are twice the
specification's 31,000 and 45,000 cells, which is listed in `signoff/pending`.
The ASAP7 hold slack of 1.5 ps and the IHP port skew of 290 ps against 300 ps
leave little margin. Flat timing across levels does not apply, since each
level is one flat block.

## Using the repository

You need the installed tools of `tools/README.rst` (synthesis, the router, the
simulator and the equivalence checker), OpenROAD, KLayout, Verilator, the IHP
SG13G2 and ASAP7 kits under `$PDK_ROOT` and `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, design files and testbench through sign-off, synthesis and layout through global placement on both kits, equivalence of the placed netlist, early sign-off of the constraints, and the floorplan and scan check |
| `make all LEVEL=falaise_ihp` | one level from RTL to GDS (`falaise_asap7` for the other) |
| `make views LEVEL=...` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make bench`, `make bench-verilator` | the testbench in the four-state simulator or in Verilator |
| `make signoff` | both levels rebuilt from a clean checkout, the sign-off command on each, and the project's own checks |

Build results go to `build/`, which you can make a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map, resets, and the outcome wherever requests meet |
| `doc/plan.rst` | the design plan: units, pipeline, clocking, floorplan |
| `doc/constraints.rst` | clocks, budgets and exceptions by mode |
| `doc/integration.rst` | views, pins, grid, resets and scan for the top level |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/verification.rst` | model, testbench, mutants, coverage and own checks |
| `flow/README.rst` | the layout flow |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/` | the table of runs and a record of each run that decided something |
