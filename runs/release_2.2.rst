Release 2.2
===========

Release 2.2 is release 2.1 with decap cells on both kits, the IHP block's
Activ density met by the block alone, ASAP7's port cells fixed by rule, and
the testbench's listed gaps closed. The RTL is release 2.1's (frozen at
0df8352), and so are the outlines, pins and clocks: IHP at 5.714 ns as in
release 2.0, ASAP7 at 0.833 ns as in release 2.1. The plan is in
doc/plan.rst (Decoupling cells and port cells) and its review in
doc/design_review.rst (rows DC-1 to DC-6). The testbench's new checks and the
mutant rounds are in runs/mutants.rst (Release 2.2).

Layout runs
-----------

Every run is the whole flow from synthesis at 4 threads, about 5 minutes a
level. The area is the flow's cell area after routing (decap, fill and taps
aside) and the percentage is the flow's utilization, or the floorplan
check's where it names the check. Setup and hold are the ECO stage's timing
on the extracted wires after its last round (slow corner for setup, fast for
hold), which sign-off's extraction repeats.

IHP needed one run. Its placement and clock tree are release 2.0's (the
placed DEF has release 2.0's hash), and the decap cells went into the routed
rows before detailed routing:

=====  ===========  =========================================  ================  ============
Run    Commit       Change                                     Area (um2)        Setup, hold
=====  ===========  =========================================  ================  ============
A      f49596f      decap cells in 75% of each region's free   912,010.0,        +0.389 ns,
                    rows, plain fill from ``sg13g2_fill_8``    check 49.86%      +0.067 ns
                    down
=====  ===========  =========================================  ================  ============

The router left 0 violations, the ECO stage found nothing to repair, and
every figure of the timing models equals release 2.0's to 0.01 ps (``make
compare-views`` against release 2.0's views): the decap cells changed no
signal wire that the extraction sees at the ports.

ASAP7 (the commit named, or a variant of it with the change given, whose
settings were not committed as such):

=====  ===========  =========================================  ================  ============
Run    Commit       Change                                     Area (um2)        Setup, hold
=====  ===========  =========================================  ================  ============
A      f49596f      decap cells as on IHP; port cells fixed:   5,924.6, 52.4%    +33.0 ps,
                    ``BUFx4`` SLVT on outputs, ``BUFx2`` RVT                     +6.2 ps
                    on inputs
B      variant of   ``scan_en`` keeps release 2.1's            5,781.4, 51.2%    +22.7 ps,
       f49596f      ``BUFx6f`` SLVT; ECO hold margin 2 ps                        +6.2 ps
C      variant of   B with a hold margin of 10 ps (2.0's) and  5,898.2, 52.2%    +40.5 ps,
       f49596f      a setup margin of 20 ps before routing;                      +7.4 ps
                    ECO hold margin 4 ps again
D      variant of   C with a setup margin of 15 ps             5,861.0, 51.9%    +16.8 ps,
       f49596f                                                                   +4.8 ps
E      1cfb155      D with the ECO hold margin at 2 ps         5,826.6,          +19.7 ps,
                                                               check 51.57%      +3.9 ps
=====  ===========  =========================================  ================  ============

What each run decided:

* A placed 24,088 decap cells and met timing, but its cells lay 50 um2 over
  the band's top (5,874 um2 on this outline). The port rule had put a
  ``BUFx2`` RVT at the root of the ``scan_en`` tree, where release 2.1's
  repair had sized a ``BUFx6f`` SLVT: the tree missed the flow's budget for
  it by 38 ps (7,908 scan-enable pins), and the repairs after the clock tree
  inserted 150 more buffers and resized 4,000 more cells trying to mend it.
  A's ECO stage also ran a round for hold (3.7 ps against its margin of 4),
  and that repair padded 543 hold cells (35 um2) onto paths that met hold.
* B gives ``scan_en`` its own cell in the rule (``port_cell_exceptions``)
  and lowers the ECO stage's hold margin to 2 ps, since release 2.1's ECO
  timing read within 0.4 ps of sign-off's: 143 um2 less than A, and 0.3
  point under the band's floor.
* C and D spend the room under the floor on margins: release 2.0's hold
  margin of 10 ps and a setup margin of 20 ps (C, 0.2 point over the top),
  then 15 ps (D). D's ECO stage ran a hold round again (3.9 ps against 4,
  since C had put the margin back) and padded 583 hold cells (34 um2).
* E is D with the ECO hold margin at 2 ps: the ECO stage makes no round, and
  the layout is D's routed one. It lands 0.07 point above the band's floor.

The ``scan_en`` tree misses the flow's own budget in D and E: the budget
counts from the mean ``clk`` arrival at the port registers and leaves the
``hclk`` scan flops' capture latency out, and E's ``clk`` tree is 26.3 ps
longer than release 2.1's at the slow corner (281.7 against 255.4 ps), so
the tree has that much less. ``make scan-enable-margin`` on E: the tree
reaches its 7,908 pins in at most 0.310 ns (release 2.1: 0.30 ns) and leaves
-0.0225 ns of the budget, at ``u_csr.cluster_mask[8]``. B and C kept +18 and
+40 ps. No sign-off mode times it (``scan_en`` is held by case analysis in
both), so it is a hand-off figure, given in doc/integration.rst (Test).

Decap cells
-----------

The decap stage's report of the final layouts (``decap:`` lines of the route
stage's log). Capacitance is from the kits' device models at the typical
corner (``scripts/decap_capacitance.py``); on ASAP7 the kit's Liberty has no
decap cell, so sign-off's power leaves ASAP7's decap cells out and their
figures are estimates.

==========  =======  ===========  ======  ========  =======  ==========  ======  ========
Region      IHP      IHP area     IHP     IHP C     ASAP7    ASAP7 area  ASAP7   ASAP7 C
            cells    (um2)        share   (pF)      cells    (um2)       share   (pF)
==========  =======  ===========  ======  ========  =======  ==========  ======  ========
channels    6,988    86,608.6     75.0%   241.1     2,834    701.9       75.0%   8.4
csr         3,492    40,110.9     75.0%   110.3     1,737    280.6       75.0%   3.1
ingest      2,541    31,135.1     75.0%   86.5      1,006    261.2       75.0%   3.1
match       9,426    104,591.1    74.9%   285.7     5,195    700.5       75.0%   7.4
network     35,464   411,975.8    75.0%   1,134.7   11,858   1,816.4     75.0%   19.9
output      1,134    13,047.4     75.0%   35.9      954      209.7       75.0%   2.5
all         59,045   687,468.9    75.0%   1,894.2   23,584   3,970.4     75.0%   44.5
==========  =======  ===========  ======  ========  =======  ==========  ======  ========

Against the switched capacitance per cycle at the workload (dynamic power
over V squared times f, from the final sign-off power), IHP holds 1.89 nF
against 96.5 pF, about 20 times, and ASAP7 an estimated 44.5 pF against
8.7 pF, about 5 times. The ECO stage made no round on either final layout, and run D's round took
out no decap cell (``decap: 0 decap cells taken out``). The rule was seen to act on release 2.0's and
2.1's routed layouts in a session of its own: with a logic cell moved onto a
decap cell, ``clear_decaps`` took out the decap cells under it (2 on IHP, 1
on ASAP7), and legalization with the other decap cells FIRM left them where
they were.

Density
-------

The kit's density deck on the final IHP GDS (``make density``, with
``signoff/falaise_ihp_density.toml``; 634 s), against release 2.0's:

==========  ==========  ==========  ================  ==============================
Layer       2.0         2.2         Kit's bounds      2.2's result
==========  ==========  ==========  ================  ==============================
Activ       28.83%      35.98%      35% to 55%        passes, windows too (AFil.g,
                                                      g1, g2, g3)
GatPoly     17.47%      23.32%      at least 15%      passes
Metal1      50.32%      40.04%      35% to 60%        passes, windows too
Metal2      39.41%      39.41%      35% to 60%        passes, windows too
Metal3      36.01%      36.01%      35% to 60%        passes, windows too
Metal4      40.04%      40.04%      35% to 60%        passes, windows too
Metal5      39.79%      39.79%      35% to 60%        passes, windows too
TopMetal1   42.28%      42.28%      25% to 70%        passes
TopMetal2   42.18%      42.18%      25% to 70%        passes
==========  ==========  ==========  ================  ==============================

Every rule of the deck passes, with 0 markers, so the first attempt met the
Activ bound and no second was needed. Metal1 fell by 10 points because the
metal fill keeps its spacing from the decap cells' Metal1, and stays inside
its bounds. The sign-off configuration now runs the density rules
(``[decks] density = true``).

Port cells
----------

The finishing stage's check (``check_port_drivers``) passed on the final
ASAP7 layout (184 port cells, 0 differing from the rule) and was seen to
fail on release 2.1's final layout (184 of 184: other cells, and none
dont_touch). The placement stage put every port cell within 1.97 um of its
pin (``hwdata[11]``).

``make output-transitions BASE_VIEWS=DIR`` on the final views, at release
2.0's largest load of the timing models (92.16 fF):

=======  ==========================  ==========================
Corner   2.2 against 2.0             2.1 against 2.0
=======  ==========================  ==========================
slow     -54.2 ps at most, pass      +376.9 ps, fail (288 of 288)
typical  -39.3 ps at most, pass      +218.7 ps, fail
fast     -29.9 ps at most, pass      +138.5 ps, fail
=======  ==========================  ==========================

Every one of the 288 output transitions of 2.2 is faster than release 2.0's
by at least the figure shown.

Worst paths of the final layouts
--------------------------------

From the sign-off runs' slack check:

==========  ======  =======  ===========  ==================================================
Level       Mode    Corner   Slack        Path
==========  ======  =======  ===========  ==================================================
IHP         func    slow     +0.3901 ns   ``u_ctrl.pair_select[0]`` to
                                          ``u_pairs.lower_operand[279]``
IHP         func    typical  +1.4494 ns   ``m_axis_tready`` to ``u_out.result_data[20]``
IHP         func    fast     +1.9191 ns   ``m_axis_tready`` to ``u_out.result_data[20]``
IHP         shift   slow     +6.5264 ns   ``haddr[7]`` to ``u_csr.hrdata[24]``
IHP         hold    slow     +0.0794 ns   ``s_axis_tdata[15]`` to ``u_ingest.input_record[15]``
IHP         hold    typical  +0.0908 ns   the same
IHP         hold    fast     +0.0667 ns   ``u_cdc.u_config_acknowledge_sync`` first to
                                          second stage
ASAP7       func    slow     +17.1 ps     ``m_axis_tready`` to ``u_out.result_data[18]``
ASAP7       func    typical  +117.6 ps    the same
ASAP7       func    fast     +168.2 ps    the same
ASAP7       shift   slow     +4.939 ns    ``haddr[11]`` to ``u_csr.hrdata[18]``
ASAP7       hold    slow     +22.3 ps     ``candidate`` to ``curve_folded[5]`` (SI), pair
                                          (6,5)
ASAP7       hold    typical  +15.2 ps     the same
ASAP7       hold    fast     +3.9 ps      ``curve_folded[6]`` to ``curve_folded[5]`` (SI),
                                          pair (1,6)
==========  ======  =======  ===========  ==================================================

Hold is the same in both modes, since the worst hold paths are shift paths
between neighbouring scan flops (ASAP7) and an input and a synchronizer
(IHP). The shift mode's setup lies nearly a shift period inside its limit
at every corner.

Release 2.2 against 2.1 and 2.0
-------------------------------

The sign-off figures of the final layouts, from the runs with ``--record``,
against release 2.1's ASAP7 record and release 2.0's IHP record (tables
generated by ``scripts/figure_table.py`` from the reports). IHP:

.. include:: figures_2.2_falaise_ihp.inc

ASAP7:

.. include:: figures_2.2_falaise_asap7.inc

Everything of the IHP block but its free rows is release 2.0's, so its
figures repeat 2.0's but for power and drop. Its leakage rises by the decap
cells' 0.042 mW (78% of 0.0538 mW), its total by 0.17%, and its drop falls
to 0.134% (the cause was not analysed). On ASAP7 the internal and clock
power fall (the tree has 637 cells against 691), the setup slack is 4.7 ps
thinner and the hold slack 1.4 ps thinner, and the ``clk`` latency is 26.3
ps longer; the drop falls to 0.69%.

Other figures:

======================================  ==============  ==============  ==============  ==============
Figure                                  IHP 2.0         IHP 2.2         ASAP7 2.1       ASAP7 2.2
======================================  ==============  ==============  ==============  ==============
Endpoints within 5% of the period,      0               0               25              26
``clk`` (``make near-critical``)
Utilization, floorplan check            49.86%          49.86%          51.52%          51.57%
Decap cells, area                       none            59,045,         none            23,584,
                                                        687,468.9 um2                   3,970.4 um2
Energy per window, 7 slots (137         19.04 nJ        19.07 nJ        597.0 pJ        588.5 pJ
cycles)
Clock energy per cycle                  29.36 pJ        29.36 pJ        1.040 pJ        0.975 pJ
Wire length                             4,066,331 um    4,066,331 um    292,867 um      292,304 um
Network-region overflow, flow's         0 on every      0 on every      1 track, 1      0 on every
global route after repair               layer           layer           gcell of M4     layer
Network-region overflow, open router    0               0               0               0
on the routed DEF
DRC, LVS                                clean           clean, with     clean           clean
                                                        density
Whole flow, 4 threads, clean clone      --              3.7 min         --              3.0 min
Sign-off run with ``--record``          --              11.5 min        --              5.4 min
======================================  ==============  ==============  ==============  ==============

Cells by class, drive and threshold (``scripts/cell_classes.py`` on the final
DEFs). IHP:

.. include:: cells_2.2_falaise_ihp.inc

ASAP7:

.. include:: cells_2.2_falaise_asap7.inc

Congestion
----------

``make network-overflow`` on both final layouts: 0 tracks over on every
layer of the network region (IHP Metal2 to Metal5, ASAP7 M2 to M7). The
maps are ``images/congestion_falaise_ihp_2.2.png`` and
``images/congestion_falaise_asap7_2.2.png``.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` on the final layouts, one after
the other:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 682 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS falaise_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 244 s
           note: the deck ran on 36 of the die's 140 windows; --seed draws others
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS falaise_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The IHP drc check now runs the kit's density rules beside the main deck
(590 rules with density; the density run alone took 634 s). The kit's extra
IHP rules on the final GDS (``make extra-drc``): ``ran 862 KLayout rules``,
0 markers, 1,437 s.

Own checks
----------

On both final layouts, at 4 threads: the floorplan check with
``FLOORPLAN_FINAL=1 FLOORPLAN_AT_MOST=1`` (22 of 22 on ASAP7, 21 of 21 on
IHP, decap area reported beside), the tie check and its bad case, the
network-region overflow, the views of both modes in both timers and their
bad cases, the scan shift through every chain and its broken copy, the
four-state reset check on the final netlist, and on IHP the fill timing and
its bad case (setup +0.108 ns and hold +0.053 ns with the fill as ground).
All passed, and every bad case failed as it must. The port cell check of the
finishing stage passed on ASAP7 and failed on release 2.1's layout, and
``make output-transitions`` passed against release 2.0's views and failed
with release 2.1's.

Not run or not met
------------------

* The ASAP7 ``scan_en`` tree misses the flow's own budget for it by 22.5 ps
  (Layout runs); no sign-off mode times it.
* ASAP7's decap cells are not in the kit's Liberty, so sign-off's power and
  the figures above leave them out; their capacitance and leakage are
  estimates from the kit's device models.
* The cause of IHP's lower drop (0.169% to 0.134%) was not analysed.
* The clock ports' model offset was not measured again on release 2.2.
* The ECO stage's decap rule acted in a session of its own on earlier
  layouts, not in a run of the flow, since no ECO round of a final layout
  needed it.

Release run
-----------

Release 2.2 is commit e2cfa6d. On a fresh clone of it under /work, with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` at 4 threads
ended with exit 0 after 39.2 minutes (6.6 GB at most):

.. code-block:: text

   signoff: falaise_ihp final DEF matches, f18a3db0686b
   SIGNOFF PASS falaise_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff: falaise_asap7 final DEF matches, 131c7d7e4e7b
   SIGNOFF PASS falaise_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: every step passed on falaise_ihp falaise_asap7

Goals passed 4 of 4 (IHP) and 13 of 13 (ASAP7), the record 23 of 23 on
each, and every own check passed, each bad case failing as it must. The
commits after e2cfa6d change the README, runs/ and doc/ only.

Continuous integration
----------------------

``.ci/run`` with an empty home folder on a fresh clone of 153d044, which
calls ``make ci``, the README's test command: ``ci: 20 steps ran, 20
passed, 0 failed``, in 4.6 minutes.
