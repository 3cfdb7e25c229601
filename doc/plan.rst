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

Release 2.1 runs ``falaise_asap7`` at 0.833 ns (Speed grade, below).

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
``match_array``           128 cluster entries (112 at seven slots), ternary match of the output record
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

Tie cells
---------

IHP has no flip-flop without an asynchronous reset, and every register of
the block resets synchronously, so each register holds its ``RESET_B`` high
from a tie cell. Release 1.2 gave each of them a tie of its own: 7,941 ties,
57,633 um2 or 5.7% of the cell area. Release 2.0 shares them. After the
spares are placed, the placement stage gathers the loads of every tie-high
net and, apart from them, of every tie-low net, region by region. It splits
each group across the longer side of its box, at multiples of eight, until
each part holds at most eight loads within the cluster reach of its median
point, in Manhattan distance between cell centres. A tie is placed at that
point, and legalization moves it a few microns at most. The tie check holds
the placed and the final layout to these rules, with the same distance:

=============================  ==============  ==============
Rule                           IHP SG13G2      ASAP7
=============================  ==============  ==============
Loads per tie, at most         8               8
Cluster reach of the split     85 um           16 um
Load to tie, at most           100 um          20 um
Tie area, share of cells       under 1%        (no target)
=============================  ==============  ==============

Eight is IHP's Liberty fanout limit. Registers lie about one in 250 um2 on
IHP, so eight of them span some 45 um, and the reach of 85 um keeps ties
full where registers thin out. A tie net carries a constant, so its length
costs only routing. ASAP7's registers need no tie, and its ties serve the
spares' inputs and a few constants of the logic, so its reach follows the
spares' spacing of about 5 um. A tie net that reaches a port keeps its own
cell. The first full pass routed 1,116 IHP ties (8,100 um2, 0.89% of its
912,010 um2) for 8,831 loads, and 109 ASAP7 ties for 785 loads.

Spares
------

Spare cells are placed with the logic, after legalization, in the free
sites of each region, about one for every hundred logic cells of the region
and spread in proportion to where those cells lie. The kinds are those of
release 1.1: inverter, NAND2, NOR2, AOI21, a 2-input multiplexer (an AO22 on
ASAP7, which has none) and a scan flop. Every input is tied high on a shared
tie, and the outputs stay open. The scripts find spares by the name prefix
``spare_`` and ties by their master. Release 1.1 had 473 spares on IHP and 352
on ASAP7; the trial placement gave 470 and 336.

Clock tree
----------

Each clock has one tree from its pin on the south edge, built by the tree
builder through the clock gates. ``clk`` reaches 7,517 registers, 790 of
them behind no gate and the rest behind 115 gates: one for each of the 56
store records (36 registers each), one for each of the 56 match entries (20
each), and the comparator, link and count gates.
``hclk`` reaches 284 registers. The leaves are clustered to the library's
fanout limit, 8 on IHP and 24 on ASAP7, and a leaf may span 400 um on IHP
and 60 um on ASAP7, so that the fanout limit closes it rather than its span.
The registers behind one record or entry gate lie about one in 8,000 um2
apart on IHP and one in 100 um2 on ASAP7, so eight of them span some 290 um
and twenty-four some 55 um.

Release 1.2's tree was built with spans of 60 um and 10 um. Its leaves
closed on span in the gated branches with one to three registers each, and
those branches alone took 2,229 buffers on IHP for 3,136 registers. The tree
builder balanced the branches with only 8 delay buffers on IHP and 15 on
ASAP7. Balancing is left to the tree builder, bounded by the skew limit
(``-max_skew``, 150 ps and 30 ps), because the branches behind the gates must
arrive with the free registers to keep hold repair small.

==============================  ============  ============  ============  ============
Figure                          IHP 1.2       IHP 2.0       ASAP7 1.2     ASAP7 2.0
==============================  ============  ============  ============  ============
Tree buffers, ``clk``           3,365         1,554         1,695         642
Sinks per leaf, mean            2.9           (run record)  5.1           (run record)
Clock power (tree and gates)    6.252 mW      4.99 mW       1.188 mW      1.05 mW
==============================  ============  ============  ============  ============

The 2.0 figures are those of the clock stage on the baseline placement with
a sign-off power run after routing; the run record gives the final ones.
Port registers must lie within 2% of the period or 300 ps of the mean
arrival, whichever is more, on IHP (300 ps), and within 5% or 30 ps,
whichever is more, on ASAP7 (47 ps). The mean is that of every register of
the clock, as the constraints measure it. The clock stage moves the clock
pins of the port registers that the tree clocks early by more than a quarter
of that limit on IHP and a half on ASAP7 onto a net of their own behind one
delay cell for each leaf net, so the leaf's other registers keep their
arrival. It tries each delay cell of the kit and keeps the one that brings
the group nearest the mean at the slow corner without breaking the clock
slew limit. The quarter on IHP is there because routing moved the ingest
registers a further 90 ps from the mean. Late registers get no delay, and
the sign-off clock check judges the routed arrivals at both corners.

Metal fill and density
----------------------

The kit asks for 35% to 60% of each metal layer over the die and 25% in every
800 um window. Release 1.2's fill brought Metal1 to Metal5 to 12% to 24% and
Activ to 29%, so a chip's fill would change a signed-off block. Release 2.0
draws its own metal fill on Metal1 to Metal5 in the database, before
extraction, so that sign-off times the block with it. The fill keeps out of
the keep-out, which belongs to the top level. Fill squares are 1 to 5 um
wide and stand 0.42 um from each other and from supply wires and cell
shapes, as the kit's fill rules allow, and 0.6 um from signal wires and pins,
which keeps the coupling that a square adds to a routed wire small. The kit's
own filler scripts fill only inside a seal ring, which a block does not have,
so the script is the project's.

Activ is different. At 50% utilization the rows hold cells and plain fill
cells, and an Activ fill square of 3.4 um, 1.0 um from the n-well edges and
0.42 um from Activ, fits in neither well strip of a 3.78 um row, so the
block's Activ stays near 29% against 35%. That share is left to the chip,
whose fill reaches it over the whole die. The kit's rules allow squares down
to 1.0 um, and squares of up to about 1.7 um might fit in the p-well strips
over plain fill cells. Release 2.0 does not try them. From release 2.2 on,
decap cells in the free rows bring the block's Activ inside the kit's
bounds (Decoupling cells and port cells).

Sizes and margins
-----------------

``SLOTS`` is 7, chosen from the cell counts of the first synthesis (see
runs/slots.rst). The window period is then at most 16 x 7 + 32 = 144 cycles,
and the testbench measures 137. The latency budget of 28 cycles holds 24.

Release 2.0 sets the outline from the routed cell area of its own first full
pass. The die is W wide and W / 1.4 high, rounded to whole rows. The core is
inset on each side by the rows' margin (16 sites and 2 rows on IHP, 20 sites
and 4 rows on ASAP7). The keep-out is a square of W / 4 on IHP and W / 5 on
ASAP7, rounded out to sites and rows, and only its part inside the core is
taken off. W is the narrowest width on the site grid for which::

    routed cell area <= utilization x (core area - keep-out area in the core)

with the specification's 50% and 52%. Cell area counts every placed cell but
fill cells, taps and the kits' spacer cells, spares and ties included. The
floorplan script solves this from the routed cell area that it states, so a
new area gives a new outline without other edits. The final layout must then
measure 49.5% to 50.0% on IHP and 51.5% to 52.0% on ASAP7 in the floorplan
check, which takes the keep-out as the exact square. If closure moves it out
of that band, the outline is set once more from the new area. The check on
the placed layout in CI holds utilization only to its upper figure, since
the tree and repair are still to come.

The die must also lie within 2.04 to 2.29 mm2 on IHP and 12,400 to 13,000 um2
on ASAP7, the block's die-area goal. The dies on the grid within those bounds
admit these routed cell areas at the target, by the solver's rounding:

=====================  ==========================  ==========================
Figure                 IHP SG13G2                  ASAP7
=====================  ==========================  ==========================
Smallest die           1691.04 x 1209.60 um        131.922 x 94.50 um
Routed cells on it     914,463 um2                 5,867 um2
Largest die            1790.88 x 1277.64 um        134.892 x 96.12 um
Routed cells on it     1,023,482 um2               6,105 um2
=====================  ==========================  ==========================

The first full pass of release 2.0 (commit bc2b176) routed 912,010 um2 on IHP
and 5,874.0 um2 on ASAP7. On IHP that is just under what the smallest die
holds at 50%, so the solver gives that die, and the floorplan check measures
49.86%. On ASAP7 it gives 132.084 x 94.50 um (12,482 um2). Shared ties, spares
and the new clock tree leave IHP 2,100 um2 above the area at which the die
area and the band could no longer both be met (the smallest die at 49.5%,
905,300 um2). ASAP7 keeps about 90 um2 above that point.

Timing margins are those of the specification, applied by the constraints:
setup uncertainty 170 ps and 28 ps, hold uncertainty 50 ps and 8 ps, and 5%
derates on cells and nets at both edges. After uncertainty and the 5% late
derate, a path between flops has about 5.26 ns of the 5.714 ns IHP cycle and
about 0.87 ns of the 0.943 ns ASAP7 cycle for clock-to-output, logic, wires
and setup. The ASAP7 figure sets the depth of every stage of the compare and
match pipelines. The release run of commit 0302b5b left 0.242 ns and
0.017 ns of setup slack.

Speed grade: ASAP7 at 0.833 ns (release 2.1)
---------------------------------------------

Release 2.1 is release 2.0's block, cycle for cycle, with ASAP7's ``clk``
at 0.833 ns (1.2 GHz) in the functional mode. The RTL, the ports, the
window period (137 cycles at seven slots), the latencies (17 to 24 cycles),
the outline and the pins stay as in release 2.0, and so does the IHP level,
whose final DEF must keep release 2.0's hash. Every other ASAP7 target is
release 2.0's: setup uncertainty 28 ps and hold 8 ps, 5% derates, the
segment and result budgets of 377 ps and 472 ps from the mean clock
arrival, the AHB-Lite budget of 1.25 ns on ``hclk`` at 400 MHz, scan shift
at 100 MHz, SLVT at most 28% of cells, static drop at most 2% per rail, and
port registers within 5% of the period or 30 ps of the mean arrival,
whichever is more (41.65 ps at 0.833 ns). The crossing bounds are one
``clk`` period and follow it. This section was written after the first
five layout runs at 0.833 ns, which runs/release_2.1.rst records.

Cycle budget by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~

Between flops, after the uncertainty and the 5% late derate, a path has
about 0.77 ns of the 0.833 ns cycle for clock-to-output, logic, wires and
setup, 0.10 ns less than at 0.943 ns. ``make path-classes`` times release
2.0's routed ASAP7 layout with the 0.833 ns constraints (timing only, the
finished layout's extraction, functional mode, slow corner) and puts each
failing endpoint in the first class that its path matches:

=================  =========  ==========  ==========================================
Class              Failing    Worst       Worst path
                   endpoints  slack (ps)
=================  =========  ==========  ==========================================
Comparators        65         -83.0       ``slope_folded[0]`` to ``candidate``, pair
                                          (5,2): nine ``FAx1`` of one ripple carry
                                          chain take about 0.40 ns of 0.85 ns
Row pair net       199        -59.5       ``u_ctrl.pair_select[0]`` to
                                          ``u_pairs.lower_operand[12]``: select
                                          fanout, then two carry chains
Minimum trees      91         -56.0       a ``candidate`` to ``middle_path[0][0]``
                                          of ``u_min_above`` of row 4
Ports              26         -53.6       ``m_axis_tready`` to ``result_data[10]``
Control            4          -17.4       ``clone_event`` to ``clones_count[31]``
Match array        4          -10.6       ``key_a_one[4]`` to ``match_vector[12]``
Ingest             2          -2.0        a record field to a record gate enable
Link array sweep   0          --
Output             0          --
Crossings          0          --
=================  =========  ==========  ==========================================

391 endpoints fail, all of them on ``clk``. The configuration's score cut
reaches the comparators of the row pairs through trees of ``BUFx2`` and
``BUFx3`` buffers of up to 22 loads a stage; that path misses by 2.7 ps.
The comparators, the row pair net and the minimum trees must each gain 60
to 85 ps with the flow's 10 ps setup margin, and the other classes under
30 ps.

How the grade is reached
~~~~~~~~~~~~~~~~~~~~~~~~

The plan prefers what costs no area, because on the fixed outline the band
of 51.5% to 52.0% leaves 5,819 to 5,876 um2 of cell area, about 46 um2
above release 2.0's 5,830 and 11 um2 below it.

* Adders' structure and mapping. Synthesis reads the 0.833 ns constraints,
  so it builds the sums, the comparisons and the minimum trees for that
  period. ASAP7 synthesis runs at its high effort, which also builds at the
  default effort and keeps the better netlist. Both synthesis settings are
  judged after routing, by cell area at the same slack, since the band
  binds before slack does.
* Thresholds. Synthesis and the router's repair choose each cell's flavor
  by slack from LVT, RVT and SLVT (every flavor of a cell has the same
  outline, so a swap costs no area). The rule is the SLVT share: every
  stage counts SLVT cells and stops above 28%. Release 2.0 holds 8.1%. A
  threshold stage at placement that gives LVT to every cell on a path
  within 10% of the period of failing is kept as a script
  (flow/scripts/vt_assign.tcl) and is judged by area too.
* Sizing and buffering are the repair's, at placement, after the tree and
  on global routes, with the setup margin of 10 ps and the hold margin of
  10 ps at the fast corner, as in release 2.0.
* Configuration fanout. The score cut's trees are left to the repair, with
  the kit's fanout limit of 24; the path is 2.7 ps short on release 2.0's
  layout and no register is duplicated.
* Clock tree. The targets stay release 2.0's: leaves closed by the fanout
  limit of 24 within 60 um, a skew bound of 30 ps, and port registers that
  arrive more than half of the 41.65 ps limit early moved behind a delay
  cell. The tree's delay does not depend on the period, so its cells stay
  about as many, and its power rises with the clock; the record states it
  as energy per cycle.
* Outline. Release 2.0's outline and pins, 132.084 x 94.50 um, so that the
  top level takes the block with new timing models only. Only if the cell
  area that the grade needs lies above 5,876 um2 is the outline set once
  more by the formula above, within the die-area goal; past about 6,105 um2
  area is recovered instead.

No RTL change is planned: every class above is inside one pipeline stage of
release 2.0, and a stage that added a cycle would change the port cycles.

What the layout runs changed in this plan (runs/release_2.1.rst): the pins
are fixed at release 2.0's places from its final DEF, since the floorplan
had placed them anew; each repair before routing swaps thresholds alone
first; hold repair keeps a margin of 5 ps and may use the kit's delay cells,
since nine in ten hold cells delay a scan-in pin; the global routes are
repaired only where they miss, and the ECO stage repairs on the extracted
wires; and the rows beside the keep-out are cut where no via stack feeds
their rails. The threshold stage at placement is left unset. The final
layout holds 5,826.6 um2 of cells (51.52%), 8.4% SLVT, setup +21.8 ps and
hold +5.3 ps at sign-off.

Decoupling cells and port cells (release 2.2)
---------------------------------------------

Release 2.2 is release 2.1's block, cycle for cycle, on the same outlines,
pins and clocks (IHP at 5.714 ns as release 2.0, ASAP7 at 0.833 ns). It
adds decap cells to both layouts and fixes ASAP7's port cells by rule.

Where the decap cells go
~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage places them after the repair on the global routes and
before detailed routing, so that the router sees their Metal1. They are
placed by flow/scripts/decap.tcl, which reads the rows, the placed cells and
the hard blockages of the database and finds each row's free stretches
(gaps). Each gap takes the region's share of its width, plus what the
region's earlier gaps could not take, in the widest decap cells that fit.
The cells sit side by side in the middle of the gap, so that the sites
next to the logic cells stay free. The rest of the gap is plain fill, which
the finishing stage adds. The decap cells are FIRM, so that no later
legalization moves them under routed wires. The keep-out has no rows, and
the spares are placed cells, so no decap cell takes a spare's place or
enters the keep-out.

A repair after the decap stage (the ECO stage) takes out every decap cell
that a new or resized cell overlaps, before it legalizes the cells, so that
a buffer is placed where the repair put it. The spares, their ties and the
metal-only change path of release 1.2 use no free site, so decap cells do
not change them.

Switched and decap capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switched capacitance per cycle is the dynamic power (internal and
switching) at the workload over V squared times f, from the last sign-off
power figures. The decap capacitance is that of the kit's device models at
the typical corner, from an AC analysis of each cell's netlist
(scripts/decap_capacitance.py). The cell counts and areas are those of the
decap stage run on the routed layouts of releases 2.0 (IHP) and 2.1
(ASAP7) with a share of 75%.

==============================  =====================  =====================
Figure                          IHP SG13G2             ASAP7
==============================  =====================  =====================
Dynamic power, workload         24.31 mW (2.0)         5.171 mW (2.1)
Supply, clock                   1.20 V, 175 MHz        0.70 V, 1.200 GHz
Switched capacitance per cycle  96.5 pF                8.8 pF
Free row area                   916,916 um2            5,299 um2
Decap cells at 75%              59,045                 23,345
Decap area                      687,469 um2            3,974 um2
Largest cell, capacitance       decap_8, 35.5 fF       DECAPx10 RVT, 3.95 fF
Decap capacitance               1.89 nF                44.6 pF
Ratio to switched charge        about 20               about 5
==============================  =====================  =====================

Which cells and how much
~~~~~~~~~~~~~~~~~~~~~~~~

On IHP the Activ density rule sets the share. Release 2.0's layout holds
28.8% Activ against the kit's 35% (AFil.g), and 24.3% and 23.9% in the two
north-east 800 um windows against 25% (AFil.g2). Within its outline
``sg13g2_decap_8`` holds 42.1% Activ and ``sg13g2_decap_4`` 40.8%, against
21.5% in ``sg13g2_fill_2`` and 15.7% in ``sg13g2_fill_1``. The 6.2 points
missing over the 2,045,482 um2 die take about 584,000 um2 of decap cells,
64% of the free rows. The plan sets 75% in every region: that gives about
36.1% by this count and leaves 25% of each region's free row area as plain
fill, over the 10% that placement changes need. The finishing stage's fill
adds ``sg13g2_fill_8`` and ``sg13g2_fill_4`` (28.8% and 26.3% Activ) ahead
of the two narrow cells, which raises the plain fill's Activ as well. The
kit's Liberty gives a ``sg13g2_decap_8`` 0.79 nW of leakage at the typical
corner, so the decap cells leak about 45 uW, four times the logic's 11.7
uW, and add 0.2% to the block's power.

On ASAP7 no density rule binds, and the share is set to IHP's 75% for the
same reserve of plain fill. Every region gets the same share, since the
clock tree's leaves and the registers that switch each cycle lie in every
region. The kit's Liberty has no decap cell, so sign-off's power leaves
them out: their leakage and capacitance are not modelled there, and the
figures above are estimates from the device models. The flavor is RVT:
the models give a ``DECAPx10`` 3.95 fF in RVT, 4.01 fF in LVT and 4.06 fF
in SLVT, and 24, 33 and 44 pA of leakage, so RVT gives nearly the same
capacitance for the least leakage, none of which sign-off can count.

Port cells on ASAP7
~~~~~~~~~~~~~~~~~~~

Release 2.1's repair sized the output drivers to the constraints' 3 fF
load and no further (``BUFx2`` RVT, against release 2.0's ``BUFx3``
SLVT). The placement stage now replaces the cell on each output port's net
with ``BUFx4_ASAP7_75t_SL`` and the cell on each input port's net with
``BUFx2_ASAP7_75t_R``, places each at its pin, and holds both the cell and
the net between it and the pin dont_touch, so that no later repair resizes,
swaps or bypasses them (flow/scripts/port_drivers.tcl). Clock ports are
left to the tree builder. The output driver is release 2.0's cell one size
up, so that at the models' largest load no output is slower than release
2.0's. The input buffer is the cell behind most inputs of releases 2.0 and
2.1, so the pin loads stay as the top level has them. IHP's port cells are
left as release 2.0 placed them.

Targets
~~~~~~~

Both levels keep every release 2.1 target. The utilization bands count
logic cells, with decap and fill apart and the decap area reported beside.
IHP's density rules must pass on the block alone, and then join its
sign-off configuration.

What the layout runs changed in this plan (runs/release_2.2.rst): IHP met
the Activ bound with the first run (35.98%). On ASAP7 the port rule gives
``scan_en``, which roots the tree of 7,908 scan-enable pins, release 2.1's
``BUFx6f`` SLVT in place of the input rule's ``BUFx2`` RVT. The decap cells
and fixed port cells left the ASAP7 layout under the band's floor with
release 2.1's margins, so the hold margin is release 2.0's 10 ps again and
the setup margin before routing 15 ps, and the ECO stage's hold margin is
2 ps, since each hold repair pads some 0.6% of the cell area besides what
it needs.
