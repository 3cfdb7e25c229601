Release 2.0
===========

Release 2.0 of Falaise-TCR is release 1.2's function laid out again from
synthesis on both kits, on outlines that meet the specification's
utilization, with shared tie cells, spares placed with the logic, a new clock
tree and, on IHP, metal fill to the kit's metal density rules. The RTL is
release 1.2's, frozen at commit 0df8352, which merged release 1.2's patches
into the main sources. The plan of the layout is in doc/plan.rst (Floorplan,
Tie cells, Spares, Clock tree, Metal fill and density, Sizes and margins) and
its review in doc/design_review.rst (rows D2-1 to D2-16, TB-1 to TB-3).

Layout runs
-----------

Every run below is the whole flow from synthesis, at 4 threads, about four
minutes a level (synthesis 2 s, then 24 to 61 s a stage, from the logs).

=======================  =======  ==============================================================
Run                      Commit   What it changed, and why
=======================  =======  ==============================================================
baseline                 0df8352  release 1.2's RTL through the whole flow with release 1.2's
                                  settings, on release 1.2's outline: 994,866 um2 of cells
                                  (50.5%), 7,812 ties, 3,587 tree cells
trial pass               fec7f78  shared ties (1,114, against 7,941) and spares at placement,
                                  on a trial outline for 951,000 um2: 943,938 um2 (IHP, 49.6%)
                                  and 5,993 um2 (ASAP7, 52.4%)
first full pass          bc2b176  the new clock tree (leaf spans 400 and 60 um), on a trial
                                  outline for 912,000 and 5,900 um2: 912,010 um2 (49.86%) and
                                  5,874.0 um2 (51.44%)
final                    1cba01b  the outline from the first full pass's area (b50069a), and on
                                  IHP the block's own metal fill (0c1511c): IHP unchanged
                                  through the ECO stage, ASAP7 5,829.8 um2 (51.59%)
final, fill cleaned      dc9f289  IHP: fill shapes that break the kit's fill width and spacing
                                  rules taken out (db8d3cb), after the extra DRC rules found
                                  2,900 markers on 1cba01b's fill; every stage before the
                                  finishing stage gave the same DEF
=======================  =======  ==============================================================

The first full pass's IHP area lies just under what the smallest die within
the die-area goal holds at 50% (914,463 um2), so the solver kept that die,
1691.04 x 1209.60 um, and the final layout is the first full pass with fill
added. ASAP7 got a die of 132.084 x 94.50 um, and its routed area fell by
44 um2 on the smaller die, to 51.59%, inside the band of 51.5% to 52.0% by
0.09 point. The routed layouts met every margin of the ECO stage as they
came from routing, so the stage ran no repair round on either level
(``eco: routed`` and ``eco: final`` lines equal), and no closing ECO was
needed.

Final figures against release 1.2
---------------------------------

The 2.0 figures are those of the sign-off runs with ``--record`` on the final
layouts: IHP of commit dc9f289, ASAP7 of commit 1cba01b, whose final DEF no
later commit changes (``flow/release-2.0.sha256``). Release 1.2's are those of the sign-off command's
groups power, ir, clocks, slack, placement and electrical run again on its
layouts, rebuilt from commit a45cdaf with every final DEF matching its hash.

IHP SG13G2:

.. include:: figures_2.0_falaise_ihp.inc

ASAP7:

.. include:: figures_2.0_falaise_asap7.inc

=========================================  ================  ================  ================  ================
Figure                                     IHP 1.2           IHP 2.0           ASAP7 1.2         ASAP7 2.0
=========================================  ================  ================  ================  ================
Utilization, floorplan check               50.94%            49.86%            52.37%            51.59%
Clock tree cells                           3,430             1,573             1,712             665
Ties, share of cell area                   7,941, 5.74%      1,116, 0.89%      50, 0.04%         105, 0.08%
Spares                                     473               465               352               339
Wire length (sign-off)                     4,297,690 um      4,066,331 um      297,912 um        289,487 um
Network-region overflow, every layer       0                 0                 0                 0
DRC (sign-off deck), LVS                   clean             clean             clean             clean
=========================================  ================  ================  ================  ================

Cells and area by class, by drive strength and, on ASAP7, by threshold
(``scripts/cell_classes.py`` on the final DEFs; the spares' tables are
``spares_2.0_falaise_ihp.inc`` and ``spares_2.0_falaise_asap7.inc``):

IHP SG13G2:

.. include:: cells_2.0_falaise_ihp.inc

ASAP7:

.. include:: cells_2.0_falaise_asap7.inc

The ties fell from 57,633 to 8,100 um2 on IHP, the tree from 60,684 to
34,045 um2, and the hold buffers from 1,282 to 251. On ASAP7 the tree and the hold buffers take
162 um2 less, and the ties grow from 50 to 105, because the spares' inputs,
which release 1.1 gave their own ties where none was in reach, now share
ties like every other load. The SLVT share stays at 8.1%.

Endpoints whose setup slack lies under 5% of the period, in the functional
mode at the slow corner on the finishing stage's extraction (``make
near-critical``, the ECO stage's timing setup): on IHP none on ``clk``
(285.7 ps) against 20 in release 1.2; on ASAP7 18 on ``clk`` (47.2 ps)
against 15. No ``hclk`` endpoint comes near on either kit.

Clock tree
----------

Release 1.2's tree was broken down on its routed layouts, rebuilt from
commit a45cdaf. A tree cell is a leaf when it drives a register, a branch
when it drives two or more tree cells, a delay buffer when it drives one tree
cell less than 30 um (IHP) or 5 um (ASAP7) away, and a repeater when that
cell lies further. Power is the sign-off command's per-instance power at the
workload, which holds each gated branch at its gate's own activity (the
comparator gate's output toggles at 7.7% of the clock rate).

IHP SG13G2, ``clk`` (7,517 registers, 3,365 buffers, 115 gates):

==========  ======  ==========  ==========
Class       Cells   Area (um2)  Power (mW)
==========  ======  ==========  ==========
leaf        2,612   38,594      2.950
branch      624     14,831      2.267
repeater    121     5,282       0.157
delay       8       161         0.100
gate        115     3,547       0.010
==========  ======  ==========  ==========

Leaves held 1 to 8 registers: 710, 731, 360, 229, 280, 191, 85 and 26 leaves
of each size, 2.88 on average. Power by level, from the root, was 0.063,
0.115, 0.224, 0.410, 0.330, 0.340, 0.663, 2.178, 1.131, 0.025 and 0.004 mW.
The tree used 2,704 ``sg13g2_buf_4``, 476 ``sg13g2_buf_8`` and 185
``sg13g2_buf_16``. ``hclk`` had 65 buffers on 4 levels, 5.6 registers a leaf,
0.458 mW.

==========  =====  =========  =======  ==============  ==========
Group       Gates  Registers  Buffers  Sinks per leaf  Power (mW)
==========  =====  =========  =======  ==============  ==========
compare     1      2,464      626      4.66            0.662
record      56     2,016      1,599    1.61            0.160
entry       56     1,120      630      2.50            0.071
link        1      735        130      6.74            0.104
count       1      392        97       5.03            0.079
ungated     0      790        283      3.97            4.399
==========  =====  =========  =======  ==============  ==========

ASAP7, ``clk`` (1,695 buffers, 115 gates): 1,467 leaves (0.589 mW), 158
branches (0.432 mW), 55 repeaters (0.005 mW), 15 delay buffers (0.050 mW) and
the gates (0.002 mW). A leaf held 5.12 registers on average, and 183 leaves
held one. Power by level was 0.022, 0.173, 0.129, 0.047, 0.132, 0.481 and
0.094 mW. The record branches took 905 buffers at 2.5 registers a leaf, the
entry branches 378 at 3.5. ``hclk`` had 17 buffers, 0.067 mW.

The extra buffers came from the leaf span, not from balancing: with spans of
60 um and 10 um the leaves of the record and entry branches closed on span
with one to three registers, since those registers lie about one in 8,000
um2 apart on IHP and one in 100 um2 on ASAP7. The same settings gave 3,587
and 1,775 tree cells on release 2.0's baseline placement.

Release 2.0 lets a leaf span 400 um on IHP and 60 um on ASAP7, so that the
fanout limit (8 and 24) closes it. The trials ran the clock stage alone on
the baseline placement, with power estimated at the typical corner with the
gates' activity of release 1.2's workload (that estimate read 6.28 and
1.22 mW on release 1.2's layouts against the sign-off command's 6.252 and
1.188 mW):


.. list-table:: Clock-stage trials on the baseline placement
   :header-rows: 1

   * - Trial
     - Tree cells
     - Tree skew
     - Port skew, slow
     - Setup, hold before repair
     - Hold buffers
     - Estimate (mW)
   * - IHP, span 60 um
     - 3,587
     - 312 ps
     - -0.080 ns
     - -0.143, -0.058 ns
     - 389
     - 6.31
   * - IHP, span 200 um
     - 1,949
     - 317 ps
     - -0.078 ns
     - -0.295, -0.038 ns
     - 246
     - 5.12
   * - IHP, span 400 um
     - 1,554
     - 288 ps
     - -0.145 ns
     - -0.278, +0.002 ns
     - 21
     - 5.02
   * - IHP, span 400 um, delays from a quarter
     - 1,564
     - 288 ps
     - +0.085 ns
     - the same
     - 19
     - the same
   * - ASAP7, span 10 um
     - 1,775
     - 23.4 ps
     - +13.1 ps
     - +25.8, -36.2 ps
     - 1,893
     - 1.25
   * - ASAP7, span 30 um
     - 872
     - 28.8 ps
     - +11.4 ps
     - +21.7, -33.4 ps
     - 1,628
     - 1.08
   * - ASAP7, span 60 um
     - 642
     - 24.8 ps
     - +11.7 ps
     - +23.9, -31.9 ps
     - 1,577
     - 1.10

Every trial ended with positive setup and hold after the stage's repair. The
spans of 400 um and 60 um were kept, for the fewest buffers and hold buffers
at the same power. With the port registers delayed from half the limit, the
IHP ingest registers moved from -0.145 ns at the clock stage to -0.235 ns
after routing, close to the 0.300 ns limit, so they are delayed from a
quarter of it. The plan's skew bound for the tree builder (150 ps on IHP) is
not what the tree reaches on either release (288 ps at the clock stage on
2.0, 351 ps on release 1.0's tree); sign-off's ``clock_skew_ns`` is 0.275 ns
on release 2.0 against 0.531 ns on 1.2, and the port registers, which the
specification bounds, lie within 118 ps of the mean.

On the final layouts the clock network (``clock_power_mw``) takes 5.138 mW
on IHP against 6.252 mW in release 1.2, and 1.049 mW on ASAP7 against
1.188 mW. Most of what is left on IHP is the ungated part: 790 registers and
the trunk to 115 gates.

Congestion
----------

``make network-overflow`` on the final layouts found no overflow in the
``network`` region on any layer: Metal2 to Metal5 on IHP and M2 to M7 on
ASAP7, 0 tracks on 0 gcells each, at 49.86% and 51.59%. The region is
created by name from the data flow, (77.7 7.6 1000.0 1202.0) on IHP and
(60.2 1.1 124.0 93.4) on ASAP7. The congestion maps of the open global
router:

.. image:: images/congestion_falaise_ihp.png
   :width: 640

.. image:: images/congestion_falaise_asap7.png
   :width: 640

Fill and density
----------------

The IHP fill and the kit's density rules on the final GDS are in
runs/density.rst, Release 2.0. Every metal rule passes (Metal1 50.32%,
Metal2 39.41%, Metal3 36.01%, Metal4 40.04%, Metal5 39.79%, TopMetal1 42.28%,
TopMetal2 42.18%, every 800 um window at least 25%), and the two Activ rules
fail (28.83% over the block, 24.33% and 23.92% in the two north-east
windows), as the plan expects. Sign-off's extraction leaves the fill out;
``make fill-timing`` with the fill as ground left +0.105 ns of setup and
+0.053 ns of hold on the final IHP layout, and failed, as it must, on a
layout without fill.

Sign-off
--------

With ``--record`` on the final layouts (``signoff run signoff/LEVEL.toml -D
layout=DIR --record``), IHP of commit dc9f289 and ASAP7 of 1cba01b:

.. code-block:: text

   SIGNOFF PASS falaise_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS falaise_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release run: a fresh clone of commit c546c16, into an empty build
folder, with one command at 4 threads::

    make signoff SIGNOFF_FLAGS=--release

For each level it built the layout from the RTL, the GDS, the views of both
modes and the pictures, checked the final DEF against
``flow/release-2.0.sha256``, ran the sign-off command with the release bars
and then every own check. It ended with ``signoff: every step passed on
falaise_ihp falaise_asap7`` and exit status 0 after 43.5 minutes:

.. code-block:: text

   signoff: falaise_ihp final DEF matches, cd0ef0360607
   SIGNOFF PASS falaise_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff: falaise_asap7 final DEF matches, 538ef5625c41
   SIGNOFF PASS falaise_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Lock, goals (4 of 4) and record (23 of 23) passed on each level, and nothing
is pending. A first release run, of commit 0051e1e, passed every step on IHP
and then built ASAP7 into IHP's build folder, because the level's folder
came from the environment of the first make; it stopped at ASAP7's hash
check, and signoff.mk now names the folder of each level (63e87da). A second
run, of commit 63e87da, passed IHP's steps and ASAP7's hash check, and was
stopped during ASAP7's sign-off command when the fill was changed.

=================================  ===============================  ===========================  ===========================
Own check                          Target                           IHP                          ASAP7
=================================  ===============================  ===========================  ===========================
Floorplan, scan, utilization band  ``check-floorplan``              21 of 21, 49.86%             22 of 22, 51.59%
Keep-out free of fill              ``check-floorplan``              0 fill shapes                0 fill shapes
Shared ties                        ``check-ties``                   4 of 4: at most 8 loads,     3 of 3: at most 8 loads,
                                                                    83.3 um, 0.89%               16.1 um
Ties, bad case                     ``check-ties-bad``               fails, as it must            fails, as it must
Network region overflow            ``network-overflow``             0 on every layer             0 on every layer
Views against the final layout     ``check-views``, both timers     every step passes            every step passes
Views with planted faults          ``check-views-bad``              fails, as it must            fails, as it must
Shift models, both timers          ``check-views-shift``            every step passes            every step passes
Shift models with planted faults   ``check-views-shift-bad``        fails, as it must            fails, as it must
Scan shift through every chain     ``scan-shift``                   8 of 8 chains                8 of 8 chains
Scan shift on a broken copy        ``scan-shift-fault``             fails, as it must            fails, as it must
Four-state reset, final netlist    ``reset-x-netlist``              no control output unknown    no control output unknown
Timing with the fill as ground     ``fill-timing``                  +0.105 ns, +0.053 ns         (no fill)
Views against release 1.2's        ``compare-views``                1,163 abstract items, 808    520 abstract items, 1,098
                                                                    tables and pins flagged      tables and pins flagged
=================================  ===============================  ===========================  ===========================

The comparison with release 1.2's views is summed up in doc/integration.rst
(Release 2.0 against release 1.2): a new outline, every pin shape moved on
its own side, and a clock tree 185 ps shorter on IHP ``clk``.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 858f197, with an empty home folder:
``ci: 20 steps ran, 20 passed, 0 failed`` in 353 s. The steps are both
levels' sign-off groups lock, design, bench, coverage and mutants, the
four-state reset check and its bad case, synthesis and layout through
placement, equivalence of the placed netlist, early sign-off, the floorplan
check and its bad case, and the tie check and its bad case. Where the clone
has no locked files beside it the lock group reports not applicable; in the
working checkout ``signoff lock`` passes.

Not run or not met
------------------

* The kit's extra IHP DRC rules (``signoff/falaise_ihp_extra.toml``, 83
  minutes on one core) failed on commit 1cba01b's GDS with 2,900 markers,
  all on the fill: MxFil.a1 (least fill width 1.0 um) 24, 1,208, 472, 204
  and 44 on Metal1 to Metal5, and MxFil.b (fill spacing 0.42 um) 1, 522,
  287, 117 and 21. The strips' pieces follow the wires' jogs, and two parts
  of one piece met across a corner closer than 1 um, which the script's
  square shrinking and growing could not see. The finishing stage now checks
  the merged fill of each layer for width and spacing as the deck does
  (``flow/scripts/fill_clean.py``, with KLayout) and takes out every shape
  that a marker touches, pass after pass: 4,619, 1,106 and 44 shapes in
  three passes, then none, 0.4 point of Metal2's density and 0.2 of
  Metal3's. On the GDS of commit dc9f289, whose final DEF the release
  run rebuilt, the extra rules then passed: 0 markers in 862 rules, 83
  minutes.
* Activ stays under the kit's density rules on IHP (D2-2, D2-13). Squares of
  1 to 1.7 um in the p-well strips were not tried.
* Sign-off's extraction does not read the fill; ``make fill-timing`` stands
  in with an upper bound.
