# Falaise-TCR

Falaise-TCR is a TPC track-segment clone resolver. It takes one window of
segments from eight adjacent pad rows over a 64-bit AXI4-Stream, links each
segment to its best mutual neighbour in the rows above and below, measures the
chains those links form, and returns one 32-bit result per segment with a
clone flag for every segment that shares a cluster with a longer chain. Cuts
and counters sit behind AHB-Lite. One SystemVerilog RTL is hardened flat, with
no macros, as two levels: `falaise_ihp` on IHP SG13G2 at 175 MHz and
`falaise_asap7` on ASAP7 at 1.06 GHz.

![IHP SG13G2 layout of release 1.2, with the two spare gates that the metal-only change wired in marked](doc/images/falaise_ihp.png)

## Targets and results

Figures of release 1.2 from its sign-off runs with `--record` (runs/eco_1.2.rst),
which the release run of commit 62b0d34 rebuilt from a clean checkout and
signed off (runs/release_1.2.rst). Release 1.2 is release 1.1's layout with the
configuration taken at the window boundary, wired into spare gates in metal
alone, so release 1.1's figures, from its own release run, stand beside it.

| Target | IHP SG13G2 | 1.2 | 1.1 | ASAP7 | 1.2 | 1.1 |
|---|---|---|---|---|---|---|
| Core clock, setup slack at the slow corner with OCV | 175 MHz | +0.229 ns | +0.224 ns | 1.06 GHz | +0.025 ns | +0.025 ns |
| Hold slack, every corner and mode | 0 | +0.032 ns | +0.032 ns | 0 | +0.005 ns | +0.005 ns |
| AHB-Lite clock, scan shift clock | 50 MHz, 50 MHz | met | met | 400 MHz, 100 MHz | met | met |
| Port registers from the mean clock arrival | 300 ps | 153 ps | 153 ps | 47 ps | 24.4 ps | 24.4 ps |
| Latency, last beat to first result, measured | 28 cycles | 17 to 24 | 17 to 24 | 28 cycles | 17 to 24 | 17 to 24 |
| Window period at 7 slots | 144 cycles | 137 | 137 | 144 cycles | 137 | 137 |
| New configuration under continuous traffic, write to `CFG_PENDING` = 0 | 292 clk + 6 hclk (1.79 us) | 280.0 clk worst | never | 292 clk + 6 hclk (0.29 us) | 283.7 clk worst | never |
| Cells added, removed, resized, moved by the change; nets rerouted | 0; at most 20 | 0; 8 | (functional change) | 0; at most 20 | 0; 5 | (functional change) |
| Masks changed against the previous release | metal and via only | metal and via only | | metal and via only | metal and via only | |
| Utilization over the core less its keep-out | 50% | 51.0% | 51.0% | 52% | 52.4% | 52.4% |
| Outline, die area | 1.4:1, 2.19 to 2.203 mm2 | 2.2017 mm2, unchanged | 2.2017 mm2 | 1.4:1, 12,560 to 12,630 um2 | 12,625 um2, unchanged | 12,625 um2 |
| Keep-out empty, pin sides, layers, scan chains | as specified | pass | pass | as specified | pass | pass |
| Static IR drop per rail | 3% | 0.17% | 0.17% | 2% | 0.95% | 0.95% |
| Global-route overflow in the network region | 0 on every layer | 0 | 0 | 0 on every layer | 0 | 0 |
| DRC (sign-off deck, which leaves out the density rules), LVS | clean | clean | clean | no class beyond a stock block's | clean | clean |
| Coverage, mutants | 90%, 85% and 70% | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 | same | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 |
| Power at the sustained workload, typical corner | | 25.85 mW | 25.85 mW | | 4.81 mW | 4.82 mW |
| Sign-off | SIGNOFF PASS | **PASS** (release) | **PASS** (release) | SIGNOFF PASS | **PASS** (release) | **PASS** (release) |

Release 1.2 keeps release 1.1's base layers, cells, placement, pins, pin
order, outline, clock tree and supply layers, which the sign-off command's
frozen check confirms against the rebuilt release 1.1 layout. The change
takes two spare gates on IHP (a NOR2 and an inverter) and one on ASAP7 (a
NAND2), and the equivalence checker proves the edited netlist equal to the
patched RTL's synthesis before routing. A layer-by-layer XOR of the two
releases' GDS changes only metal and via layers on both kits. The congestion
maps are in `runs/images/`.

## Release 1.3, power and area recovery: open

Release 1.3 was to bring utilization and power back to the specification's
figures on release 1.2's routed layouts, with the function of release 1.2
unchanged and no endpoint's setup slack below the smaller of its release
1.2 slack and 5% of the period (the guard). It is not released. The stage,
its checks and its record are in place (`make release-1.3 LEVEL=...`,
`make guard`, runs/recovery_1.3.rst), and the guard now holds on both kits,
but after eight attempts neither kit meets its utilization or power target,
so both stay pending. Figures of commit 1929fbb's stage, rebuilt from an
empty build folder at 4 threads, and of the sign-off command's runs with
`--record` on those layouts (runs/recovery_1.3.rst, Result):

| Target | IHP SG13G2 | 1.2 | 1.3 | ASAP7 | 1.2 | 1.3 |
|---|---|---|---|---|---|---|
| Utilization over the core less its keep-out (floorplan check) | at most 50.0% | 50.94% | 50.93% | at most 52.0% | 52.37% | 52.37% |
| Power at the workload, typical corner | at most 25.32 mW | 25.854 mW | 25.853 mW | at most 4.72 mW | 4.808 mW | 4.759 mW |
| Leakage | | 0.013 mW | 0.013 mW | | 0.056 mW | 0.033 mW |
| Guard: endpoints under their 1.2 slack or 5% of the period, both modes | 0 | | 0 | 0 | | 0 |
| Guard: worst hold against 1.2's, every corner and mode | not below | +32.1 ps fast | +32.2 ps fast | not below | +5.5 ps fast | +5.5 ps fast |
| Setup slack, slow corner with OCV (sign-off) | | +0.229 ns | +0.229 ns | | +0.025 ns | +0.025 ns |
| SLVT share | | | | at most 28% | 8.0% | 3.9% |
| Cells moved, added; resized, removed | 0, filler only | | 0, 122 filler; 110, 0 | 0, filler only | | 0, 11 filler; 4,291, 4 |
| Function against release 1.2 (sign-off equiv and rtl, equivalence checker) | equal | | proved | equal | | proved |
| Masks changed against release 1.2 | | | base, metal and via (18 of 33 layers) | | | base, metal and via (23 of 44) |
| Sign-off command, without `--release` | SIGNOFF PASS | PASS | OPEN: power goal, 13 bench runs (pending rows) | SIGNOFF PASS | PASS | OPEN: the same |
| Sign-off command with `--release`, clean checkout of f51a4e4 | SIGNOFF PASS | PASS (62b0d34) | FAIL: the same two rows; every other check passed or, as the lock in the clone, was not applicable | SIGNOFF PASS | PASS (62b0d34) | FAIL: the same |

What stands in the way, in short: the router draws new wires beside those
that it keeps, and the endpoints whose release 1.2 slack is under 5% of the
period may not lose even a picosecond. The stage now keeps every
unchanged wire as it was, settles every endpoint before routing, and leaves
out the cells on and beside the protected paths and their clock branches;
that holds the guard, but it protects most of the buffers that removal
would need (12,957 of 14,498 on IHP), so that resizing and, on ASAP7,
slower thresholds are what remain. On IHP the registers, clock tree, clock
gates and ties that the recovery leaves as they are take 62% of the cell
area and 20.3 of the 25.85 mW; on ASAP7 the threshold swaps cut leakage from
56 to 33 uW, and even no leakage at all would leave 4.726 mW. The first
attempt, without the guard, removed 2,270 buffers on IHP and reached
50.04% and 25.68 mW, and 51.8% and 4.724 mW on ASAP7: the targets are out of
reach with the guard and the cells that must stay as they are.

## Releases

Each release is named by its commit. A clean checkout of the commit rebuilds
and signs off that release with:

    make signoff SIGNOFF_FLAGS=--release

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 0302b5b | Both levels from RTL to GDS in a whole flow, RTL frozen at 6c847c1, signed off with the release bars (runs/release.rst). The kit's extra DRC rules ran on its IHP GDS (0 markers, runs/closure.rst). |
| 1.1 | 30d05ea | Release 1.0 with the `SWEEP_LIMITED` counter at `0x030`, taken into release 1.0's final layouts by a scripted functional change with about 1% spare cells, and signed off against them with the frozen check (runs/eco_1.1.rst, runs/release_1.1.rst). The RTL is frozen at the commit of the change, 013d173. |
| 1.2 | 62b0d34 | Release 1.1 with a configuration set taken at the window boundary, so that it reaches the next window under continuous traffic. The RTL, model, testbench and cases of release 1.1 stay in `rtl/`, `model/`, `tb/` and `tests/cases/`; the change is a set of patches in `eco/`, applied to a copy, and a metal-only change on release 1.1's layout, signed off with its own configurations `signoff/LEVEL_1.2.toml` (runs/eco_1.2.rst, runs/release_1.2.rst). |

The command above on release 1.2's commit rebuilds all three: release 1.0
from commit 0302b5b (`make start`, checked against `flow/release-1.0.sha256`),
release 1.1 with this checkout's flow, whose final DEF is checked against
`flow/release-1.1.sha256`, and then the change (`make release-1.2
LEVEL=...`). It signs off release 1.2 alone, since releases 1.0 and 1.1 are
signed off from their own commits. To rebuild release 1.0 or 1.1 on its
own, check out its commit and run the same command.

Release 1.3 has no release commit. On this checkout, `make signoff` rebuilds
releases 1.0, 1.1 and 1.2 the same way, checks release 1.2's final DEF
against `flow/release-1.2.sha256`, runs the recovery stage, and runs the
sign-off command on release 1.3's configurations and the project's own
checks. Without `--release` it ends with the two pending rows of those
configurations open (the power goal, and the command's cap of twelve bench
runs) and the floorplan check failed on utilization, as in
runs/recovery_1.3.rst. With `--release`, under which nothing may be open, it
cannot pass while those rows stand: on a fresh clone of commit f51a4e4 it
rebuilt releases 1.0, 1.1 and 1.2 with every final DEF matching its hash,
ran the recovery to the same final DEFs as the Result above, and gave
SIGNOFF FAIL on both kits on those two rows alone, with every other check
passed and every own check but the floorplan check's utilization passed
(68 minutes at 4 threads; runs/recovery_1.3.rst, A clean checkout). The
command refuses `--record` beside `--release`: renew the record in a run of
its own.

Open, and written down:

- Under continuous traffic a window started between a configuration write
  and the read of `CFG_PENDING` = 0 may run on either set; software must wait
  for that read (doc/interface.rst, Configuration transfer). Power-up with
  `s_axis_tvalid` already high is not run in the testbench, only both resets
  mid-traffic.
- Windows with records dropped take one cycle more for each, so 64 beats at
  7 slots take 145 cycles (doc/interface.rst, Stream timing); full windows
  take 137 of 144.
- ASAP7 utilization is 52.4% against 52%, within the floorplan check's point,
  with the outline kept from release 1.0. Its setup slack is 25 ps (2.7% of
  the period).
- On IHP one path of the `scan_en` tree is within 3 ps of the flow's own
  budget after metal fill. Sign-off holds `scan_en` constant.
- On IHP a weak driver on the clock ports puts the models up to 26 ps off flat
  timing (doc/integration.rst, Clock ports). On ASAP7 the view check in
  OpenSTA reads the kit's clock gate without the `SE` condition of one arc,
  which otherwise leaves the gated registers unclocked in shift mode
  (doc/integration.rst, Shift-mode timing models).
- The kit's extra DRC rules were not run on release 1.2's IHP GDS at its
  release; they ran later on its GDS rebuilt from committed files, as on
  release 1.1's (runs/eco_1.1.rst) and release 1.3's rebuilt GDS of commit
  1929fbb, each with 0 markers in 862 rule categories
  (runs/recovery_1.3.rst). Density is checked neither by those runs nor by
  the sign-off runs (next item).
- The kit's density rules, which the sign-off configurations leave out, fail
  on the IHP block alone, in every release (runs/density.rst): its own metal
  fill brings Metal1 to Metal5 to 12% to 24% and Activ to 29%, against the
  kit's 35%, and 800 um windows inside it stay under 25%. The chip's fill
  must make that up, and the block must then be timed with that fill in
  place (doc/integration.rst, Density and fill). The sign-off command has no
  density rules for ASAP7.
- One control mutant survives (runs/mutants.rst).
- Release 1.3 is open (above). Its utilization targets (50.0%, 52.0%) and
  power targets (25.32 mW, 4.72 mW) are missed after eight attempts, with
  the guard holding; its sign-off configurations list the missed power goal
  and a `tool:` row: the sign-off command takes at most twelve bench runs,
  and release 1.3's bench adds `config_starve` to release 1.2's twelve, so
  `config_starve` runs in `make bench-misses-1.2` instead. The row was tried
  again with the command's version 1.6d on release 1.3's rebuilt layouts and
  still fails on the thirteenth run.

## Using the repository

You need the installed tools of `tools/README.rst` (synthesis, the router, the
simulator and the equivalence checker), OpenROAD, KLayout, Verilator, the IHP
SG13G2 and ASAP7 kits under `$PDK_ROOT` and `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, design files and testbench through sign-off, synthesis and layout through global placement on both kits, equivalence of the placed netlist, early sign-off of the constraints, and the floorplan and scan check, with a list of every step and its result |
| `make all LEVEL=falaise_ihp` | release 1.1 of one level to GDS (`falaise_asap7` for the other): synthesis, then the change stage on release 1.0's layout; `LAYOUT_FROM=route` runs the whole flow instead |
| `make release-1.2 LEVEL=...` | release 1.2: release 1.1 built and checked by its final DEF hash, the patched copy synthesized, the change mapped onto spares, proved, routed, and its GDS, picture and views in `build/LEVEL_1.2` |
| `make patched-copy`, `make bench-1.2` | the copy of the sources with `eco/*.patch` applied, and its testbench |
| `make mask-compare BASE_GDS=... NEW_GDS=...` | the layers that differ between two GDS files, by XOR |
| `make views-shift LEVEL=...`, `make check-views-shift LEVEL=...` | the shift-mode timing models and their check |
| `make start LEVEL=...` | release 1.0 rebuilt from commit 0302b5b and checked by its final DEF hash |
| `make frozen-config LEVEL=...`, `make spare-table LEVEL=...` | the frozen section of the sign-off configuration and the spare cell table, from the change stage's records |
| `make views LEVEL=...` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make bench`, `make bench-verilator` | the testbench in the four-state simulator or in Verilator |
| `make bench-misses` | the listed misses, each of which must fail as recorded |
| `make check-views LEVEL=...` | the check of the hand-off views against the final layout |
| `make release-1.3 LEVEL=...` | release 1.2 built and checked by its final DEF hash (`flow/release-1.2.sha256`), then the recovery stage, its timing ECO rounds, GDS, picture and views in `build/LEVEL_1.3` |
| `make guard LEVEL=...`, `make guard-bad LEVEL=...` | the recovery's guard on the final timing reports against release 1.2's, and the same check failing on a planted endpoint |
| `make recovery-equiv LEVEL=...` | the recovered netlist proved equal to release 1.2's patched synthesis |
| `make signoff` | releases 1.0, 1.1 and 1.2 of both levels rebuilt from a clean checkout, then release 1.3's recovery, the sign-off command on release 1.3 of each, and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars. Release 1.2 is signed off from its own commit, 62b0d34 |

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
| `runs/` | the table of runs and a record of each run that decided something: the closure record, the records of the changes (`eco_1.1.rst`, `eco_1.2.rst`) with the spare cells, the release records, and the recovery's analysis and attempts (`recovery_1.3.rst`) |
