# Falaise-TCR

Falaise-TCR is a TPC track-segment clone resolver. It takes one window of
segments from eight adjacent pad rows over a 64-bit AXI4-Stream, links each
segment to its best mutual neighbour in the rows above and below, measures the
chains those links form, and returns one 32-bit result per segment with a
clone flag for every segment that shares a cluster with a longer chain. Cuts
and counters sit behind AHB-Lite. One SystemVerilog RTL is hardened flat, with
no macros, as two levels: `falaise_ihp` on IHP SG13G2 at 175 MHz and
`falaise_asap7` on ASAP7 at 1.2 GHz (release 2.1; 1.06 GHz up to release
2.0).

![IHP SG13G2 layout of release 2.0](doc/images/falaise_ihp.png)

## Targets and results

Release 2.1 is release 2.0's ASAP7 block as a 1.2 GHz speed grade, the same
block cycle for cycle, on release 2.0's outline and pins; its IHP block is
release 2.0's, with the same final DEF. The ASAP7 2.1 figures come from the
sign-off run with `--record` on the layout of commit 42b1e0e
(runs/release_2.1.rst), which the release run of commit 42b1e0e rebuilt from
a clean checkout with both final DEFs matching `flow/release-2.1.sha256`.
Release 2.0's figures come from its sign-off runs with `--record`
(runs/release_2.0.rst), rebuilt by the release run of commit c546c16, and
release 1.2's (commit 62b0d34) from its release run, its power and clock
figures from the sign-off command run again on its rebuilt layouts.

| Target | IHP SG13G2 | 2.0 and 2.1 | 1.2 | ASAP7 | 2.1 | 2.0 | 1.2 |
|---|---|---|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.390 ns | +0.229 ns | 1.2 GHz (2.1), 1.06 GHz | +21.8 ps at 0.833 ns | +27.2 ps at 0.943 ns | +25.4 ps |
| Hold slack, every corner and mode | 0 | +0.067 ns | +0.032 ns | 0 | +5.3 ps | +7.9 ps | +5.4 ps |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met | met | 400 MHz, 100 MHz | met | met | met |
| Port registers from the mean clock arrival | 300 ps | 118 ps | 153 ps | 5% of the period or 30 ps (41.65 ps in 2.1, 47 ps) | 18.8 ps | 13.6 ps | 24.4 ps |
| Latency, last beat to first result, measured | 28 cycles | 17 to 24 | 17 to 24 | 28 cycles; 2.1: as 2.0 | 17 to 24, each window as in 2.0 | 17 to 24 | 17 to 24 |
| Window period at 7 slots | 144 cycles | 137 | 137 | 144 cycles; 2.1: as 2.0 | 137 (goal) | 137 | 137 |
| New configuration under continuous traffic, write to `CFG_PENDING` = 0 | 292 clk + 6 hclk | 280.0 clk worst | 280.0 clk | 292 clk + 6 hclk | 285.1 clk worst | 283.7 clk worst | 283.7 clk |
| Utilization over the core less its keep-out (floorplan check) | 49.5% to 50.0% | 49.86% | 50.94% | 51.5% to 52.0% | 51.52% | 51.59% | 52.37% |
| Outline, die area | 1.4:1, 2.04 to 2.29 mm2 | 1691.04 x 1209.60 um, 2.0455 mm2 | 2.2017 mm2 | 1.4:1, 12,400 to 13,000 um2; 2.1: 2.0's, no pin moved | 132.084 x 94.50 um, 12,482 um2, no pin moved | the same | 12,625 um2 |
| SLVT share of cells | | | | at most 28% | 8.4% | 8.1% | 8.0% |
| Tie cells, share of the cell area | under 1% | 1,116, 0.89% | 7,941, 5.74% | | 107, 0.08% | 105, 0.08% | 50, 0.04% |
| Clock tree cells | fewer than 1.2 | 1,573 | 3,430 | fewer than 1.2 | 691 | 665 | 1,712 |
| Clock network power (`clock_power_mw`); ASAP7 2.1 as energy per cycle | under 1.2 | 5.138 mW | 6.252 mW | under 1.2; 2.1: measured | 1.040 pJ a cycle (1.248 mW at 0.833 ns) | 1.049 mW (0.989 pJ a cycle) | 1.188 mW |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | pass | as specified | pass | pass | pass |
| Static IR drop per rail | 3% | 0.17% | 0.17% | 2% | 0.83% | 1.55% | 0.95% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 | 0 on every layer | 0 | 0 | 0 |
| DRC (sign-off deck), LVS | clean | clean | clean | no class beyond a stock block's | clean | clean | clean |
| Metal density, Metal1 to Metal5 (kit's deck, run on its own) | 35% to 60%, 25% a window | pass, 36.0% to 50.3% | fail, 11.7% to 23.9% | no rules | | | |
| Coverage, mutants | 90%, 85% and 70% | 100%, 30 of 30, 19 of 20 | the same | same | 100%, 30 of 30, 18 of 20 | 100%, 30 of 30, 19 of 20 | the same |
| Power at the sustained workload, typical corner | | 24.32 mW | 25.85 mW | measured | 5.231 mW, 597.0 pJ a window | 4.633 mW, 598.5 pJ a window | 4.808 mW |
| Sign-off with `--release` | SIGNOFF PASS | **PASS** (c546c16, and 42b1e0e) | **PASS** | SIGNOFF PASS | **PASS** (42b1e0e) | **PASS** (c546c16) | **PASS** |

![ASAP7 layout of release 2.1](doc/images/falaise_asap7_2.1.png)

The ties are shared, at most eight loads within 100 um on IHP, where every
register held its `RESET_B` on a tie of its own. The clock tree's leaves
close on the library's fanout limit, not on their span, which had left one
to three registers on most leaves behind the store and match clock gates.
The IHP fill is the block's own, drawn before extraction and kept out of
the keep-out. Spares for about 1% of the logic are placed with the logic, 465 on
IHP and 339 on ASAP7 (334 in release 2.1). The congestion maps are in
`runs/images/`.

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
| 2.1 | 42b1e0e | Release 2.0's ASAP7 block as a 1.2 GHz speed grade (`clk` 0.833 ns), the same RTL, bench and cycle timing on release 2.0's outline, signal and supply pins; IHP is release 2.0's layout, with the same final DEF. New ASAP7 GDS, netlist, parasitics and timing models (doc/integration.rst, Release 2.1 against release 2.0; runs/release_2.1.rst). |

On release 2.1's commit the command builds both levels from the RTL to GDS
and views, checks each final DEF against `flow/release-2.1.sha256` (on
release 2.0's commit, `flow/release-2.0.sha256`), runs the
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
- ASAP7 release 2.1: setup slack is 21.8 ps (2.6% of the 0.833 ns period)
  and hold slack 5.3 ps; 25 endpoints lie within 5% of the period. Its
  utilization lies 0.02 point above the band's floor (51.52% against 51.5%):
  routed cell area moved by up to 60 um2 between layout runs whose settings
  could not explain it, about the band's width (runs/release_2.1.rst).
- On ASAP7 release 2.1 the flow's own global route left 1 track over on 1
  gcell of M4 in the network region, which detailed routing cleared; the
  measured result, the open global router on the routed DEF with its
  congestion map, is 0 on every layer (runs/release_2.1.rst, Congestion).
- ASAP7 release 2.1's output ports are driven by `BUFx2` RVT cells where
  release 2.0 had `BUFx3` SLVT, sized for the constraints' 3 fF load: at
  larger loads the new models' output transitions are up to 377 ps slower
  (doc/integration.rst, Release 2.1 against release 2.0).
- A second control mutant survives on ASAP7 at 0.833 ns, `snapshot_arrive`
  inverted as the load condition of `u_cdc.windows_register`: the register
  then shows a new counter snapshot some two `hclk` cycles before its
  handshake completes. Release 2.0's sign-off at 0.943 ns caught it. The
  likely cause, which no run has checked, is that with `hclk` at exactly
  three `clk` periods no read of the bench falls in those cycles. The bench
  is locked for release 2.1, so no test was added; the mutant is listed
  here and in runs/release_2.1.rst.
- The power-up run with `s_axis_tvalid` high does not catch a ready that
  rises before the configuration is taken, since the specification gives no
  shortest wait, and a core that never takes its configuration shows only at
  the run's watchdog.
- On IHP a weak driver on the clock ports puts the models up to 23.1 ps off
  flat timing (release 2.0's layout; 26.3 ps on release 1.2's), and ASAP7
  2.1's up to 2.32 ps (doc/integration.rst, Clock ports): drive the clock
  ports strongly, or time them flat. The `scan_en` tree keeps +0.318 ns
  (IHP) and +0.028 ns (ASAP7 2.1) of the flow's budget for it.
- One control mutant survives on both kits, `u_link.up_count[113]`, a bit
  that no window can set (runs/mutants.rst).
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
| `runs/` | the table of runs and a record of each run that decided something: the closure record, the records of the changes (`eco_1.1.rst`, `eco_1.2.rst`) with the spare cells, the release records (`release_2.1.rst` for the current one, `release_2.0.rst` before it), the recovery's analysis and attempts (`recovery_1.3.rst`) and the density rules (`density.rst`) |
