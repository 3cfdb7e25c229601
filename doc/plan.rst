Falaise-TCR design plan
=======================

Falaise-TCR resolves clones among TPC track segments. It takes one window of
segments from eight adjacent pad rows, links each segment to its best mutual
neighbour in the rows above and below, measures the chains those links form,
and flags every segment that shares a cluster with a longer chain. The same
RTL is hardened flat, with no macros, as two levels:

==================  ==============  ==========  ==========  ============  ==============
Level               Kit             ``clk``     ``hclk``    Planned size  First estimate
==================  ==============  ==========  ==========  ============  ==============
``falaise_ihp``     IHP SG13G2      5.714 ns    20 ns       39,320 cells  31,000 cells
``falaise_asap7``   ASAP7           0.943 ns    2.5 ns      29,824 cells  45,000 cells
==================  ==============  ==========  ==========  ============  ==============

The planned size is the cell count that synthesis gives at seven slots per
row, before scan and the clock tree. The specification's first estimate was
made before the number of slots was chosen, and no value from 6 to 10 meets
both estimates: the IHP count is about 1.3 times the ASAP7 count at every
value, while the estimates have the inverse ratio. Seven slots keep the larger
deviation smallest (+27% on IHP, -34% on ASAP7). The sign-off's size
reference is twice the first estimate (62,000 and 90,000 cells), so that
synthesis settings alone cannot fail it. The choice and its runs are recorded
in runs/slots.rst.

What is seen at the ports and registers is specified in doc/interface.rst.
This document explains how the block meets it.

Data flow
---------

A window goes through four phases in one window store. No phase overlaps the
next window, so the store needs no second bank.

=========  ==============================================  =====================
Phase      Work                                            Cycles at S slots
=========  ==============================================  =====================
Intake     one record per beat into the store               up to 8S
Compare    row pairs (0,1) to (6,7), one per cycle, then    7 + P, P at most 4
           the comparator and minimum-tree pipeline
Sweep      link array, one sweep per cycle                  1 to 8
Output     one result per kept record, match search ahead   up to 8S, M at most 3
=========  ==============================================  =====================

The latency from the edge that takes the last beat to the first result is
1 (input register) + 1 (close) + 7 + P + M + 1 (output register) plus the
sweep phase, with P + M = 6. The sweep phase takes n + 1 cycles when it stops
early and ``MAX_SWEEPS`` cycles when it stops at the count, which gives the
specification's 17 + n and 16 + ``MAX_SWEEPS``, at most 24 cycles against
its budget of 28. A
full window at S = 8 takes 64 intake cycles, 25 more at most to the edge that
accepts its first result and 63 to its last, and ready rises at the end of the
boundary cycle that follows: 16S + 25 cycles between first beats (153 at S = 8,
137 at S = 7), within the 16S + 32 of the specification. The bench measures both figures.

Units
-----

Each unit is one module in its own file under rtl/; rtl/README.rst maps
modules to instance names.

========================  ==========================================================
Module                    Function
========================  ==========================================================
``falaise_tcr``           top: wiring, the comparator and tree arrays, wrappers
``seg_ingest``            stream slave, input register, slot allocation, drops
``window_store``          36 compare bits per record, one clock gate per record
``row_pair_net``          selects rows r and r + 1 and registers them at the array
``pair_compare``          one cross-row pair: score, cuts, valid (S x S copies)
``min_tree``              lowest score of S candidates, ties to the lower slot
``link_array``            best links, mutual test, sweep of the chain counts
``match_array``           128 cluster entries, ternary match of the output record
``lowest_index_encoder``  lowest matching index, as in both reference documents
``result_out``            result word, two-entry skid buffer, registered stream
``window_ctrl``           phase sequencer, sweep counter, the five counters
``csr_ahb``               AHB-Lite slave and registers in the ``hclk`` domain
``csr_cdc``               configuration and counter snapshot crossings
``cell_clock_gate``       the kit's latch-based clock gate (rtl/ihp, rtl/asap7)
``cell_sync``             two-flop synchronizer
``cell_reset_sync``       reset synchronizer, both edges, overridden by ``test_mode``
========================  ==========================================================

``window_ctrl`` keeps the five 32-bit counters of the register map. Four
count events registered one cycle after intake or the output
handshake. The fifth, ``SWEEP_LIMITED`` (release 1.1), counts with the
window event when the window's limited flag is set. The link array's change
bit is registered, so the change of the last sweep is seen one cycle after
the sweep phase. The flag is written at that first ``clk`` edge after the
phase, from the change bit: it is set only when the last sweep, which is
then sweep ``MAX_SWEEPS``, raised a count, since a phase that stops early
ends on a sweep that changed nothing. It holds until the next window's flag
is written, after that window's sweeps, and every window runs sweeps because
the first record of a window is always kept. No logic is added to the sweep
update path.

The match array follows the flip-flop CAM of "CS161L Lab 07: Generic
Flip-Flop CAM Design Space Exploration" (section "CAM Cell", ternary at the
input): every entry is a register with its own comparator, and the don't-care
bits come with the search word. The lowest-index encoder and the walk over
kept records follow "Implementación simple de CAM pequeño en FPGA" (section
"Arquitectura"), where a match register is cleared bit by bit so that the
encoder moves to the next match.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous. The only crossings are in ``csr_cdc``
and the reset synchronizers. The configuration moves from ``hclk`` to ``clk``
as held data qualified by a synchronized toggle, and the core applies it only
between windows. Releases 1.0 and 1.1 apply it in an idle cycle with no beat
offered. Release 1.2 also applies it in a window's boundary cycle, the cycle
after the window's last result is accepted, which ``window_ctrl`` already
marks as ``window_clear``: ``config_allowed`` becomes the idle term or
``window_clear``, with no beat accepted in that cycle. The take adds no
register and no cycle, so the handshake and its held data keep their
structure. Counter snapshots move from ``clk`` to ``hclk`` by the same
scheme: since release 1.1 a snapshot holds five 32-bit counters (160 bits of
held data under one toggle, against 128 before), and ``SWEEP_LIMITED`` is
taken at the same ``clk`` edge as the other four. Held data changes only
while request equals acknowledge, so every bit of it is stable for at least
two destination cycles before it is sampled. The held data of both crossings
has no reset: it loads only at a launch or a take, so a reset on one side never changes
it while the other side can sample it. Each crossing path is bounded in the
constraints by a maximum delay of one destination period.

``rst_n`` enters the core through a two-flop synchronizer on both edges. Ready
falls one cycle before the core's synchronous reset acts. ``hresetn`` is
released synchronously by AHB-Lite, so it needs no synchronizer in its own
domain. It is held inactive by ``test_mode``, then acts as the ``hclk``
domain's synchronous reset, and is timed as an AHB-Lite input. Each reset is
also synchronized into the other domain to clear that domain's half of the
handshakes. The minimum reset length of four periods of each clock covers two
synchronizer stages, the clearing flop and one cycle of margin on each side.

Modes, scan and clock gating
----------------------------

====================  ============  ==============  ==============
Mode                  ``scan_en``   ``test_mode``   Clocks
====================  ============  ==============  ==============
``func``              0             0               as above
``shift``             1             1               20 ns (IHP), 10 ns (ASAP7)
====================  ============  ==============  ==============

Scan is full, with eight chains stitched by location after global placement:
chains 0 to 6 on ``clk`` and chain 7 on ``hclk``, so no chain mixes clocks.
Synchronizer stages stay out of the chains. Every functional flop but the
held data of the two crossings resets
synchronously, so each has a scan twin on both kits. The clock gates are the
kits' latch-based cells with ``scan_en`` as test enable: one per store record,
one per match entry, and one each for the comparator pipeline, the best-link
registers and the link array counts, which idle outside their phase.

Floorplan
---------

The die is 1.4 times as wide as it is high. Utilization is standard-cell area
over the core less its keep-out.

* IHP: a square keep-out of a quarter of the die width in the north-east
  corner, for the sector's temperature and process monitor. Segments enter on
  the west edge and results leave on the east edge below the keep-out. West
  to east: the ingest, the network's region (store, row-pair network,
  comparator array and minimum trees), the link and match arrays below the
  keep-out, and the output at the east edge.
* ASAP7: a square keep-out of a fifth of the die width, centred a third of
  the width in from the west edge at half height, for the TSV field. The
  network's region lies east of it. The ingest, link array, match array,
  encoder and registers lie west of it and around it, which puts about half
  the cell area on each side.

``window_ctrl`` drives the store's write enables, the row-pair selection and
the comparator clock gate, so it is placed in the network's region, with the
core reset synchronizer, whose pin lies on that region's south edge. The
``hclk`` and ``hresetn`` reset synchronizers sit in the CSR region by the
AHB-Lite pins. Only narrow buses leave a region: records into the store and the match array
(about 60 bits), best links from the trees to the link array (2S x 4 bits),
keys and qualifiers between the link and match arrays, results to the
output (32 bits), and the five 32-bit counters from ``window_ctrl`` to the
snapshot in ``csr_cdc`` (128 bits in release 1.0, 160 since release 1.1). The S x 90 operand bits stay between the store and the
comparator array. The AHB-Lite pins and the register units sit on the south
edge. The floorplan script creates the network's region by name, and
global-route overflow is measured in it per layer.

Keep-outs hold no cell, no signal wire, no grid and no metal fill. IHP routes signals on
Metal1 to Metal5 with straps on TopMetal1 and TopMetal2. ASAP7 routes signals
on M1 to M7 with straps on M8 and M9. Both grids leave out the keep-out.
The static drop limit is 3% (IHP) and 2% (ASAP7) per rail.

Sizes and margins
-----------------

``SLOTS`` is 7, chosen from the cell counts of the first synthesis (see
runs/slots.rst). The window period is then at most 16 x 7 + 32 = 144 cycles,
and the testbench measures 137. The latency budget of 28 cycles holds 24.

The outline was fixed from the routed cell area of the first full pass. The
die is W wide and W / 1.4 high, the core is inset by the rows' margin, and the
keep-out covers (W / 4)^2 on IHP and (W / 5)^2 on ASAP7, so W follows from::

    cell area = utilization x (core area - keep-out area)

=====================  ====================  ==================
Figure                 IHP SG13G2            ASAP7
=====================  ====================  ==================
Routed cell area       977,417 um2           5,925 um2
Utilization target     50%                   52%
Die                    1754.40 x 1254.96 um  132.84 x 95.04 um
Keep-out               438.6 um square       26.6 um square
Core less keep-out     1,963,761 um2         11,432 um2
=====================  ====================  ==================

The flow reports utilization as the final cell area over the free core area
that its own report gives, rows and keep-out margins taken off:

==============================  ====================  ==================
Figure (final report)           IHP SG13G2            ASAP7
==============================  ====================  ==================
Free core area                  1,968,758 um2         11,420 um2
Cell area, release 1.0          983,960 um2           5,874.5 um2
Utilization, release 1.0        50.0%                 51.4%
Cell area, release 1.1          1,006,694 um2         5,986.4 um2
Utilization, release 1.1        51.1%                 52.4%
==============================  ====================  ==================

Release 1.1 keeps the outline of release 1.0, so its added logic and spare
cells raise utilization. On ASAP7 it passes the 52% target by 0.4 points, of
which the spare cells take about half a point.

Timing margins are those of the specification, applied by the constraints:
setup uncertainty 170 ps and 28 ps, hold uncertainty 50 ps and 8 ps, and 5%
derates on cells and nets at both edges. After uncertainty and the 5% late
derate, a path between flops has about 5.26 ns of the 5.714 ns IHP cycle and
about 0.87 ns of the 0.943 ns ASAP7 cycle for clock-to-output, logic, wires
and setup. The ASAP7 figure sets the depth of every stage of the compare and
match pipelines. The release run of commit 0302b5b left 0.242 ns and
0.017 ns of setup slack.
