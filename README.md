# Falaise-TCR

Falaise-TCR is a TPC track-segment clone resolver. It takes one window of
segments from eight adjacent pad rows over a 64-bit AXI4-Stream, links each
segment to its best mutual neighbour in the rows above and below, measures the
chains those links form, and returns one 32-bit result per segment with a
clone flag for every segment that shares a cluster with a longer chain. Cuts
and counters sit behind AHB-Lite. One SystemVerilog RTL is hardened flat, with
no macros, as two levels: `falaise_ihp` on IHP SG13G2 at 175 MHz and
`falaise_asap7` on ASAP7 at 1.06 GHz.

![IHP SG13G2 layout of release 2.0](doc/images/falaise_ihp.png)

## Targets and results

Release 2.0 is release 1.2's function laid out anew from synthesis on both
kits. Its figures come from the sign-off runs with `--record` on the final
layouts (runs/release_2.0.rst), which the release run of commit c546c16
rebuilt from a clean checkout with every final DEF matching
`flow/release-2.0.sha256`. Release 1.2's figures (commit 62b0d34) are from
its release run, and its power and clock figures from the sign-off command
run again on its rebuilt layouts.

| Target | IHP SG13G2 | 2.0 | 1.2 | ASAP7 | 2.0 | 1.2 |
|---|---|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.390 ns | +0.229 ns | 1.06 GHz | +27.2 ps | +25.4 ps |
| Hold slack, every corner and mode | 0 | +0.067 ns | +0.032 ns | 0 | +7.9 ps | +5.4 ps |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met | met | 400 MHz, 100 MHz | met | met |
| Port registers from the mean clock arrival | 300 ps | 118 ps | 153 ps | 47 ps | 13.6 ps | 24.4 ps |
| Latency, last beat to first result, measured | 28 cycles | 17 to 24 | 17 to 24 | 28 cycles | 17 to 24 | 17 to 24 |
| Window period at 7 slots | 144 cycles | 137 | 137 | 144 cycles | 137 | 137 |
| New configuration under continuous traffic, write to `CFG_PENDING` = 0 | 292 clk + 6 hclk | 280.0 clk worst | 280.0 clk | 292 clk + 6 hclk | 283.7 clk worst | 283.7 clk |
| Utilization over the core less its keep-out (floorplan check) | 49.5% to 50.0% | 49.86% | 50.94% | 51.5% to 52.0% | 51.59% | 52.37% |
| Outline, die area | 1.4:1, 2.04 to 2.29 mm2 | 1691.04 x 1209.60 um, 2.0455 mm2 | 2.2017 mm2 | 1.4:1, 12,400 to 13,000 um2 | 132.084 x 94.50 um, 12,482 um2 | 12,625 um2 |
| Tie cells, share of the cell area | under 1% | 1,116, 0.89% | 7,941, 5.74% | | 105, 0.08% | 50, 0.04% |
| Clock tree cells | fewer than 1.2 | 1,573 | 3,430 | fewer than 1.2 | 665 | 1,712 |
| Clock network power (`clock_power_mw`) | under 1.2 | 5.138 mW | 6.252 mW | under 1.2 | 1.049 mW | 1.188 mW |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | pass | as specified | pass | pass |
| Static IR drop per rail | 3% | 0.17% | 0.17% | 2% | 1.55% | 0.95% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 | 0 on every layer | 0 | 0 |
| DRC (sign-off deck), LVS | clean | clean | clean | no class beyond a stock block's | clean | clean |
| Metal density, Metal1 to Metal5 (kit's deck, run on its own) | 35% to 60%, 25% a window | pass, 36.0% to 50.3% | fail, 11.7% to 23.9% | no rules | | |
| Coverage, mutants | 90%, 85% and 70% | 100%, 30 of 30, 19 of 20 | the same | same | 100%, 30 of 30, 19 of 20 | the same |
| Power at the sustained workload, typical corner | | 24.32 mW | 25.85 mW | | 4.633 mW | 4.808 mW |
| Sign-off with `--release` | SIGNOFF PASS | **PASS** (c546c16) | **PASS** | SIGNOFF PASS | **PASS** (c546c16) | **PASS** |

The ties are shared, at most eight loads within 100 um on IHP, where every
register held its `RESET_B` on a tie of its own. The clock tree's leaves
close on the library's fanout limit, not on their span, which had left one
to three registers on most leaves behind the store and match clock gates.
The IHP fill is the block's own, drawn before extraction and kept out of
the keep-out. Spares for about 1% of the logic are placed with the logic, 465 on
IHP and 339 on ASAP7. The congestion maps are in `runs/images/`.

## Releases

Each release is named by its commit. A clean checkout of the commit rebuilds
and signs off that release with:

    make signoff SIGNOFF_FLAGS=--release

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 0302b5b | Both levels from RTL to GDS in a whole flow, RTL frozen at 6c847c1 (runs/release.rst). |
| 1.1 | 30d05ea | Release 1.0 with the `SWEEP_LIMITED` counter at `0x030`, taken into release 1.0's final layouts by a scripted functional change with about 1% spare cells (runs/eco_1.1.rst, runs/release_1.1.rst). |
| 1.2 | 62b0d34 | Release 1.1 with a configuration set taken at the window boundary, as patches in `eco/` and a metal-only change on release 1.1's layouts (runs/eco_1.2.rst, runs/release_1.2.rst). |
| 1.3 | not released | Power and area recovery on release 1.2's layouts. Its stage is in commit 1929fbb and its record in runs/recovery_1.3.rst; at commit a45cdaf, `make signoff` rebuilds releases 1.0 to 1.2 and runs it. It missed its utilization and power targets after eight attempts with its guard holding, and the sign-off command's cap of twelve bench runs stood against its thirteen, so it was never released. |
| 2.0 | c546c16 | Release 1.2's function, with the patches merged into the main sources (RTL frozen at 0df8352), laid out anew on new outlines with shared ties, spares at placement, a new clock tree and the IHP block's own metal fill (runs/release_2.0.rst). A new hard block for the top level: new outline, pins and views (doc/integration.rst, Release 2.0 against release 1.2). |

On release 2.0's commit the command builds both levels from the RTL to GDS
and views, checks each final DEF against `flow/release-2.0.sha256`, runs the
sign-off command on `signoff/LEVEL.toml` and the project's own checks, and
ends with `signoff: every step passed` or a list of the failed steps. To
rebuild an earlier release, check out its commit and run the same command;
the stages that took releases 1.1 to 1.3 into earlier layouts are in those
commits, not in this checkout.

Open, and written down:

- The IHP block's Activ stays at 28.8% against the kit's 35% (24.3% and
  23.9% in the two north-east 800 um windows against 25%), because no Activ
  fill square of the kit fits between the well edges of its rows; the chip's
  fill must make it up (doc/integration.rst, Density and fill). Smaller
  squares in the p-well strips over plain fill cells were not tried. The
  sign-off configurations leave the density rules out, since the command
  takes all of them or none; `signoff/falaise_ihp_density.toml` runs them on
  their own (runs/density.rst).
- The extractor that sign-off runs does not read fill shapes, so sign-off
  times the IHP block without its fill. `make fill-timing`, with every fill
  shape taken as ground, stands in as an upper bound: +0.105 ns of setup and
  +0.053 ns of hold on release 2.0.
- Under continuous traffic a window started between a configuration write
  and the read of `CFG_PENDING` = 0 may run on either set; software must wait
  for that read (doc/interface.rst, Configuration transfer). Windows with
  records dropped take one cycle more for each, so 64 beats at 7 slots take
  145 cycles.
- ASAP7 setup slack is 27 ps (2.9% of the period), and its utilization lies
  0.09 point inside the band.
- The power-up run with `s_axis_tvalid` high does not catch a ready that
  rises before the configuration is taken, since the specification gives no
  shortest wait, and a core that never takes its configuration shows only at
  the run's watchdog.
- On IHP a weak driver on the clock ports put release 1.2's models up to
  26 ps off flat timing (doc/integration.rst, Clock ports); not measured
  again on release 2.0. The `scan_en` tree reaches every scan flop in
  2.06 ns at the slow corner; its margin to the flow's budget was not
  measured again.
- One control mutant survives, `u_link.up_count[113]`, a bit that no window
  can set (runs/mutants.rst).
- The kit's extra IHP DRC rules are left out of the release bars for a
  block of this size and run on their own (`make extra-drc`). On an earlier
  layout (commit 1cba01b) they found 2,900 markers on the fill, which the
  finishing stage now takes out; on release 2.0's GDS they pass, 0 markers
  in 862 rules (runs/release_2.0.rst).

## Using the repository

You need the installed tools of `tools/README.rst` (synthesis, the router, the
simulator and the equivalence checker), OpenROAD, OpenSTA, KLayout, Verilator,
the IHP SG13G2 and ASAP7 kits under `$PDK_ROOT` and `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, design files and testbench through sign-off, synthesis and layout through placement on both kits, equivalence of the placed netlist, early sign-off of the constraints, the floorplan and scan check and the tie check, with a list of every step and its result |
| `make all LEVEL=falaise_ihp` | one level from the RTL to GDS and pictures (`falaise_asap7` for the other) |
| `make views LEVEL=...`, `make views-shift LEVEL=...` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC, and the shift-mode timing models |
| `make check-views LEVEL=...`, `make check-views-shift LEVEL=...` | the check of the hand-off views against the final layout |
| `make compare-views LEVEL=... BASE_VIEWS=DIR` | the abstract and timing models against another release's |
| `make check-floorplan LEVEL=...`, `make check-ties LEVEL=...` | the floorplan and scan targets, and the shared ties, with their bad cases (`-bad`) |
| `make network-overflow LEVEL=...` | overflow by layer in the network region, and the congestion map |
| `make fill-timing LEVEL=falaise_ihp` | timing of the final layout with its metal fill as ground |
| `make scan-shift LEVEL=...`, `make reset-x-netlist LEVEL=...` | the scan shift through every chain and the four-state reset check on the final netlist |
| `make bench`, `make bench-verilator` | the testbench in the four-state simulator or in Verilator |
| `make spare-table LEVEL=...`, `make pin-table LEVEL=...` | the spare cell table and the integration pin table, from the final DEF |
| `make density`, `make extra-drc` | the kit's density rules and its extra DRC rules on the IHP GDS, each on its own |
| `make signoff` | both levels from a clean checkout to GDS and views, the final DEF hashes, the sign-off command on each and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |

Build results go to `build/`, which you can make a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map, resets, and the outcome wherever requests meet |
| `doc/plan.rst` | the design plan: units, pipeline, clocking, floorplan, ties, spares, clock tree, fill, sizes |
| `doc/constraints.rst` | clocks, budgets and exceptions by mode |
| `doc/integration.rst` | views and their check, pins, keep-out, density and fill, grid, clock arrival, resets, scan, power, and what changed against earlier releases |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/verification.rst` | model, testbench, mutants, coverage and own checks |
| `flow/README.rst` | the layout flow |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/` | the table of runs and a record of each run that decided something: the closure record, the records of the changes (`eco_1.1.rst`, `eco_1.2.rst`) with the spare cells, the release records (`release_2.0.rst` for the current one), the recovery's analysis and attempts (`recovery_1.3.rst`) and the density rules (`density.rst`) |
