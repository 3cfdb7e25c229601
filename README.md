# Falaise-TCR

Falaise-TCR is a TPC track-segment clone resolver. It takes one window of
segments from eight adjacent pad rows over a 64-bit AXI4-Stream, links each
segment to its best mutual neighbour in the rows above and below, measures the
chains those links form, and returns one 32-bit result per segment with a
clone flag for every segment that shares a cluster with a longer chain. Cuts
and counters sit behind AHB-Lite. One SystemVerilog RTL is hardened flat, with
no macros, as two levels: `falaise_ihp` on IHP SG13G2 at 175 MHz and
`falaise_asap7` on ASAP7 at 1.2 GHz (from release 2.1; 1.06 GHz up to
release 2.0).

![IHP SG13G2 layout of release 2.2](doc/images/falaise_ihp_2.2.png)

## Targets and results

Release 2.2 is release 2.1's block on both kits, cycle for cycle, on the
same outlines, pins and clocks, with decap cells in both layouts, the IHP
block meeting the kit's density rules alone, ASAP7's port cells fixed by
rule, and the testbench's listed gaps closed. Its figures come from the
sign-off runs with `--record` on the final layouts of commit e2cfa6d, which
its release run rebuilt from a clean checkout with both final DEFs matching
`flow/release-2.2.sha256` (runs/release_2.2.rst). Release 2.1's ASAP7 figures come from its sign-off
run with `--record` on the layout of commit 42b1e0e, and release 2.0's from
its sign-off runs with `--record` on the layouts of commit c546c16 (IHP 2.0
and 2.1 share one final DEF).

| Target | IHP SG13G2 | 2.2 | 2.0 and 2.1 | ASAP7 | 2.2 | 2.1 | 2.0 |
|---|---|---|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.390 ns | +0.390 ns | 1.2 GHz (2.1 on), 1.06 GHz | +17.1 ps at 0.833 ns | +21.8 ps at 0.833 ns | +27.2 ps at 0.943 ns |
| Hold slack, every corner and mode | 0 | +0.067 ns | +0.067 ns | 0 | +3.9 ps | +5.3 ps | +7.9 ps |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met | met | 400 MHz, 100 MHz | met | met | met |
| Port registers from the mean clock arrival | 300 ps | 118 ps | 118 ps | 5% of the period or 30 ps (41.65 ps from 2.1 on, 47 ps) | 14.6 ps | 18.8 ps | 13.6 ps |
| Latency, last beat to first result, measured | 28 cycles | 17 to 24 | 17 to 24 | 28 cycles; as 2.0 from 2.1 on | 17 to 24, each window as in 2.0 (goals) | 17 to 24, each window as in 2.0 | 17 to 24 |
| Window period at 7 slots | 144 cycles | 137 | 137 | 144 cycles; as 2.0 from 2.1 on | 137 (goal) | 137 | 137 |
| Utilization over the core less its keep-out (floorplan check), logic cells | 49.5% to 50.0% | 49.86% | 49.86% | 51.5% to 52.0% | 51.57% | 51.52% | 51.59% |
| Decap cells beside the logic | as the plan sets | 59,045, 687,469 um2, 1.89 nF | none | as the plan sets | 23,584, 3,970 um2, about 45 pF | none | none |
| Outline, die area | 1.4:1, 2.04 to 2.29 mm2 | 2.0's, no pin moved | 1691.04 x 1209.60 um, 2.0455 mm2 | 1.4:1, 12,400 to 13,000 um2; 2.0's from 2.1 on | 2.1's, no pin moved | 132.084 x 94.50 um, no pin moved | 12,482 um2 |
| SLVT share of cells | | | | at most 28% | 9.1% | 8.4% | 8.1% |
| Port cells | | as 2.0 | | fixed by rule, no output slower than 2.0's | `BUFx4` SLVT out, `BUFx2` RVT in; 30 to 54 ps faster than 2.0 | `BUFx2` RVT out, up to 377 ps slower | `BUFx3` SLVT out |
| Tie cells, share of the cell area | under 1% | 1,116, 0.89% | 1,116, 0.89% | | 107, 0.08% | 107, 0.08% | 105, 0.08% |
| Clock tree cells | fewer than 1.2 | 1,573 | 1,573 | fewer than 1.2 | 637 | 691 | 665 |
| Clock network power (`clock_power_mw`); ASAP7 as energy per cycle | under 1.2 | 5.138 mW | 5.138 mW | under 1.2 | 0.975 pJ a cycle (1.170 mW) | 1.040 pJ a cycle (1.248 mW) | 0.989 pJ a cycle (1.049 mW) |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | pass | as specified | pass | pass | pass |
| Static IR drop per rail | 3% | 0.13% | 0.17% | 2% | 0.69% | 0.83% | 1.55% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 | 0 on every layer | 0 | 0 | 0 |
| DRC (sign-off deck), LVS | clean | clean, with the density rules | clean | no class beyond a stock block's | clean | clean | clean |
| Density, kit's deck (Activ, GatPoly, metals, windows) | every rule | pass, Activ 35.98% | fail on Activ, 28.83% | no rules | | | |
| Coverage, mutants | 90%, 85% and 70% | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 | same | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 18 of 20 | 100%, 30 of 30, 19 of 20 |
| Power at the sustained workload, typical corner | | 24.364 mW | 24.322 mW | measured | 5.157 mW, 588.5 pJ a window | 5.231 mW, 597.0 pJ a window | 4.633 mW, 598.5 pJ a window |
| Sign-off with `--release` | SIGNOFF PASS | **PASS** (e2cfa6d) | **PASS** (c546c16, 42b1e0e) | SIGNOFF PASS | **PASS** (e2cfa6d) | **PASS** (42b1e0e) | **PASS** (c546c16) |

![ASAP7 layout of release 2.2](doc/images/falaise_asap7_2.2.png)

The decap cells stand in 75% of each region's free rows, placed before
detailed routing, and plain fill in the rest; on IHP their Activ brings the
block inside the kit's density rules, which its sign-off now runs. ASAP7's
decap cells are not in the kit's Liberty, so its power leaves them out and
their capacitance is an estimate from the kit's device models. The ties are
shared, at most eight loads within 100 um on IHP. The clock tree's leaves
close on the library's fanout limit. The IHP metal fill is the block's own,
drawn before extraction and kept out of the keep-out. Spares for about 1% of
the logic are placed with the logic, 465 on IHP and 336 on ASAP7. The
congestion maps are in `runs/images/`.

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
| 2.2 | e2cfa6d | Release 2.1's RTL, outlines, pins and clocks with decap cells in both blocks (IHP placement and clock tree as 2.0's), the IHP block inside the kit's density rules, ASAP7's port cells fixed by rule, and a testbench that checks the ready wait after reset and the counter snapshots. New GDS, netlists, parasitics and timing models on both kits; no pin moved (doc/integration.rst, Release 2.2 against release 2.1; runs/release_2.2.rst). |

On release 2.2's commit the command builds both levels from the RTL to GDS
and views, checks each final DEF against `flow/release-2.2.sha256` (on
earlier releases' commits, their own hash file), runs the sign-off command
on `signoff/LEVEL.toml` and the project's own checks, and ends with
`signoff: every step passed` or a list of the failed steps. To rebuild an
earlier release, check out its commit and run the same command; the stages
that took releases 1.1 to 1.3 into earlier layouts are in those commits,
not in this checkout.

Open, and written down:

- The extractor that sign-off runs does not read fill shapes, so sign-off
  times the IHP block without its metal fill. `make fill-timing`, with every
  fill shape taken as ground, stands in as an upper bound: +0.108 ns of
  setup and +0.053 ns of hold on release 2.2.
- Under continuous traffic a window started between a configuration write
  and the read of `CFG_PENDING` = 0 may run on either set; software must wait
  for that read (doc/interface.rst, Configuration transfer). Windows with
  records dropped take one cycle more for each, so 64 beats at 7 slots take
  145 cycles.
- ASAP7 release 2.2: setup slack is 17.1 ps (2.1% of the 0.833 ns period)
  and hold slack 3.9 ps, thinner than release 2.1's. Its utilization lies
  0.07 point above the band's floor; routed cell area moves by tens of um2
  between runs whose settings could not explain it (runs/release_2.2.rst).
- ASAP7 release 2.2's `scan_en` tree reaches its 7,908 pins in 0.310 ns but
  misses the flow's own budget for it by 22.5 ps, because that budget counts
  from the mean `clk` arrival, which rose by 26.3 ps; no sign-off mode times
  it. Allow 0.31 ns before the capture edge (doc/integration.rst, Test).
- ASAP7's decap cells are not in the kit's Liberty: sign-off's power leaves
  them out, and their capacitance (about 45 pF) and leakage (about 0.2 uW)
  are estimates from the kit's device models.
- One control mutant survives on both kits, `u_link.up_count[113]`, a bit
  that no window can set. The equivalence checker did not decide it; a
  k-induction proof (`tests/formal/up_count_bound.py`) does, and the
  mutant stays listed (runs/mutants.rst, Release 2.2).
- The ready-wait check runs after both resets released together; the wait
  after `rst_n` alone, which the specification also bounds, has no run.
- On IHP a weak driver on the clock ports puts the models up to 23.1 ps off
  flat timing, and on ASAP7 2.1 up to 2.32 ps (doc/integration.rst, Clock
  ports; not measured again on 2.2): drive the clock ports strongly, or time
  them flat.
- The kit's extra IHP DRC rules are left out of the release bars for a
  block of this size and run on their own (`make extra-drc`); on release
  2.2's GDS they pass, 0 markers in 862 rules.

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
| `make output-transitions LEVEL=falaise_asap7 BASE_VIEWS=DIR` | the output transitions of the timing models at the other release's largest load |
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
| `runs/` | the table of runs and a record of each run that decided something: the closure record, the records of the changes (`eco_1.1.rst`, `eco_1.2.rst`) with the spare cells, the release records (`release_2.2.rst` for the current one, `release_2.1.rst` and `release_2.0.rst` before it), the recovery's analysis and attempts (`recovery_1.3.rst`) and the density rules (`density.rst`) |
