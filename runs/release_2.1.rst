Release 2.1
===========

Release 2.1 is the ASAP7 build of release 2.0 as a 1.2 GHz speed grade:
``falaise_asap7`` with ``clk`` at 0.833 ns in the functional mode, the same
RTL (frozen at 0df8352), the same bench and case files, the same outline and
the same pins, so that the top level takes it with a new clock and new timing
models. Every other target is release 2.0's. The IHP build is not part of it,
and its final DEF keeps release 2.0's hash (``cd0ef0360607``). The plan is in
doc/plan.rst (Speed grade) and its review in doc/design_review.rst (rows SG-1
to SG-6).

Release 2.0's layout at 0.833 ns
--------------------------------

``make path-classes LEVEL=falaise_asap7 BUILD_DIR=DIR`` timed release 2.0's
routed ASAP7 layout, rebuilt by the release run of commit c546c16 (final DEF
``538ef5625c41``), on its own extraction with the constraints of commit
d68ec98, which set ``clk`` to 0.833 ns and change nothing else. Timing only;
no flow step ran. Functional mode, slow corner; each endpoint falls in the
first class that its path matches (``flow/scripts/path_classes.tcl``):

=================  =========  ==========  ==========  ==============================================
Class              Failing    WNS (ps)    TNS (ps)    Worst path
                   endpoints
=================  =========  ==========  ==========  ==============================================
Crossings          0          --          --
Ports              26         -53.6       -923.6      ``m_axis_tready`` to ``u_out.result_data[10]``
Comparators        65         -83.0       -2,864.3    ``slope_folded[0]`` to ``candidate``, pair (5,2)
Minimum trees      91         -56.0       -2,304.8    ``candidate`` of pair (4,1) to
                                                      ``g_above[4].u_min_above.middle_path[0][0]``
Link array sweep   0          --          --
Match array        4          -10.6       -18.6       ``key_a_one[4]`` to ``match_vector[12]``
Output             0          --          --
Control            4          -17.4       -38.3       ``clone_event`` to ``clones_count[31]``
Row pair net       199        -59.5       -6,290.1    ``u_ctrl.pair_select[0]`` to
                                                      ``u_pairs.lower_operand[12]``
Ingest             2          -2.0        -2.7        ``input_record[56]`` to a record gate's enable
=================  =========  ==========  ==========  ==============================================

391 endpoints fail, all on ``clk``. The worst path runs 0.85 ns from the
``slope_folded[0]`` flop (``SDFHx1`` RVT, 100 ps from clock to output)
through nine ``FAx1`` of one ripple carry chain (about 0.40 ns), the
saturation and the comparison with the score cut. The row pair net's worst
path fans the pair select out through four buffers to 13 loads and then
runs through two carry chains of the lower operand's preparation. The
configuration's score cut reaches the comparators through ``BUFx2`` and
``BUFx3`` trees of up to 22 loads a stage and misses by 2.7 ps.

Layout runs
-----------

Every run is the whole flow from synthesis at 4 threads, 3.4 to 3.9 minutes
a run. The area is the flow's cell area after routing (fill and taps aside);
the percentage is the flow's own utilization, or the floorplan check's where
it names the check. Setup and hold are the flow's timing after the ECO stage
(slow corner for setup, fast for hold). A variant ran on a copy of the
checkout named, with only the change given; its settings were not committed
as such.

========  ===========  ===========================================  ==============  ==========
Run       Commit       What changed, and why                        Cells (um2)     Setup,
                                                                                    hold (ps)
========  ===========  ===========================================  ==============  ==========
A         d68ec98      ``clk`` at 0.833 ns in the constraints, so   5,904.3, 52.3%  +27, +8
                       that synthesis and every repair aim at it;
                       release 2.0's settings otherwise
B         a68bec5      threshold stage at placement: LVT for every  5,937.6, 52.6%  +33, +9
                       cell on a path within 10% of the period
                       (3,299 cells, 2,734 of them registers)
C         variant of   synthesis without RVT cells                  5,893.2, 52.2%  +24, +6
          a68bec5
D         variant of   stage rule unset, and a power recovery       5,916.1, 52.4%  +40, +9
          a68bec5      after the tree's hold repair, which changed
                       no cell
E         bd5e45d      ASAP7 synthesis at high effort, which also   5,840.3, 51.7%  +21, +9
                       builds at medium and keeps the better
F         fa414b6      release 2.0's pins, fixed from its final     5,986.1, 53.0%  +24, +6
                       DEF (E had placed them anew, SG-6)
G         variant of   a threshold-only setup repair ahead of each  5,886.8, 52.1%  +47, +8
          fa414b6      full one
H         variant of   setup and hold margins of 5 ps               5,941.0, 52.6%  +30, +6
          fa414b6
I         variant of   G and H together                             5,823.8,        +28, +6
          fa414b6                                                   check 51.54%
J         3f35c96      G with a hold margin of 5 ps                 5,863.8,        +40, +7
                                                                    check 51.89%
K         d35e8ad      the rows beside the keep-out's top and       5,923.1, 52.4%  +52, +8
                       bottom edges cut across its width
L         a33905b      hold repair may use the kit's delay cells    5,881.2, 52.1%  +55, +4
M         2e3f963      margins of 0 on the global routes; the ECO   5,856.9, 51.8%  +12, +4
                       stage keeps its own on the extraction
N         variant of   M9 strap pairs on both sides of the          5,802.8, 51.4%  +16, +3
          2e3f963      keep-out, pitch 4.743 um
N1        variant of   N with the setup margin of 10 ps on the      5,822.2, 51.5%  +42, +6
          2e3f963      global routes
N2        5d4877b      N's grid with the stage margins of L         5,821.3,        +43, +7
                                                                    check 51.52%
========  ===========  ===========================================  ==============  ==========

What each run decided:

* A met 0.833 ns with release 2.0's flow and no other change, but its cells
  lay 28 um2 above the band's top (5,876 um2 on this outline). Timing was
  never the binding target after A; the band was (SG-1).
* B's rule swapped 2,734 registers to LVT. Their shorter clock-to-output
  needed more hold cells on the shift paths, and the area rose by 33 um2.
  The rule stays in ``flow/scripts/vt_assign.tcl``, unset.
* C and D gained nothing that A had not; D's recovery changed no cell.
* E's synthesis at high effort gave 35 um2 less cell area after synthesis
  and 64 um2 less after routing, at the same slack. Its sign-off with
  ``--record`` passed (27 checks), but ``make compare-views`` against release
  2.0's views found 362 differences in the abstract: the floorplan had placed
  the pins anew along their sides. F fixes every signal pin at release 2.0's
  place, layer and shape (``flow/asap7/pins.tcl``, generated by
  ``scripts/pin_places.py`` from release 2.0's final DEF).
* On release 2.0's pins the placement's repair started from -41 ps (E:
  -26 ps) and rebuilt 844 cones of logic, and F routed 146 um2 more than E.
  G lets the repair swap thresholds alone first, which costs no area: 100
  um2 less. H's smaller margins alone took 45 um2 off; with G (I) they landed
  0.04 point above the band's floor; J keeps the setup margin at 10 ps and
  lowers only the hold margin, and lands 0.11 point under its top.
* J's sign-off failed one check, the static drop: VSS 3.82% (limit 2%) at
  ``clkbuf_leaf_1_clk``, on the rail along the keep-out's bottom edge. The
  M9 straps stop 0.04 um short of the keep-out, so that rail had no via
  stack over the keep-out's 26 um and was fed through M1 from its sides,
  and three ``BUFx12`` clock buffers stood on it. K cuts the row on each
  side of the keep-out across its width; the drop fell to 1.93%, now at the
  rail ends west of the keep-out, 4.1 um from the nearest VSS strap.
* In K, 92% of the hold cells (2,078 of J's 2,246) delayed a scan-in pin on
  a shift path. L lets hold repair use the kit's delay cells, which the
  dont_use list bars elsewhere: 46 um2 less after the clock tree stage. But
  the repair on the global routes then upsized 869 cells to reach its
  margin on estimates that read setup some 30 ps worse than the extraction
  did after routing, and L ended 5 um2 over the band.
* M repairs the global routes only where they miss and leaves the margins
  to the ECO stage, which repairs on the extracted wires as sign-off
  extracts them. The ECO stage found nothing to repair (setup +12 ps, hold
  +4 ps, above its margins of 3 and 4 ps).
* N moved the M9 strap pairs so that one stands on each side of the
  keep-out: the drop fell to 1.02% VSS and 0.99% VDD (sign-off drop check
  on N), and N2, with L's margins, signed off with ``--record`` (SIGNOFF
  PASS, setup +41.8 ps, hold +6.7 ps). But the new pitch moved the M9 supply
  pins: ``make compare-views`` found 59 VDD and 59 VSS pin shapes moved, and
  the chip's grid meets the block on M9. Commit 12b46e7 returned to release
  2.0's grid. N1 and N2 differ only in the hold margin on the global routes
  (0 and 5 ps), and both added about 600 hold cells there: that margin is
  not what L's global routes had paid for.

Routed cell area moved by up to 60 um2 between runs whose changes could not
account for it (K against J changed only the rows beside the keep-out, and
added 59 um2), which is about the band's width of 57 um2. Each setting above
was judged with that spread in mind, and the release's layout is one whose
every setting has a reason of its own. M landed at 51.83%, inside the band
and 0.17 point under its top; the release's layout, O, lands 0.02 point above
its floor.

After N2 came O, the release's layout: M with the cut rows west of the
keep-out ending at the last VSS strap.

========  ===========  ===========================================  ==============  ==========
Run       Commit       What changed, and why                        Cells (um2)     Setup,
                                                                                    hold (ps)
========  ===========  ===========================================  ==============  ==========
O         69a187a      the cut rows west of the keep-out end at     5,821.9,        +21, +5
                       the last VSS strap, 4.04 um short of it      check 51.52%
========  ===========  ===========================================  ==============  ==========

M's drop check gave VSS 1.93% at ``clkbuf_leaf_12_clk`` and
``clkbuf_leaf_10_clk``, on the rail ends between the last VSS strap west of
the keep-out and its edge. In O those rows end at that strap, and
sign-off's drop check gives 0.81% on VSS and 0.83% on VDD, lower than
release 2.0's 1.55% and 1.08%, with release 2.0's straps and supply pins.
Commit 42b1e0e holds the hashes of O's final DEF (``266cf3470f5b``) and of
IHP's, which is release 2.0's.

How the grade was reached
-------------------------

Against release 2.0's layout at 0.833 ns, the release's layout gains 105 ps
on the worst comparator path and more on every class:

* Synthesis at 0.833 ns with high effort kept a ripple carry chain in the
  comparators' score sum, eight ``FAx1`` instead of nine, and rebuilt the
  saturation and the comparison with the cut: the path of release 2.0's
  worst endpoint, ``slope_folded[0]`` to ``candidate`` of pair (5,2), now has
  +55.4 ps, and the worst comparator path of the release, pair (6,5),
  has 0.753 ns of data path against 0.848 ns and +22.8 ps.
* The configuration's score cut to the comparators, -2.7 ps on release
  2.0's layout, has +74.8 ps through the repair's fanout trees; no register
  was copied.
* The thresholds are the repair's, within the SLVT share: 8.4% SLVT, 15.6%
  LVT, 76.0% RVT (release 2.0: 8.1%, 15.0%, 76.9%). The threshold-only
  pass ahead of each repair swapped 1,600 to 1,800 cells a stage where the
  full repair would have sized them.
* The clock tree keeps release 2.0's targets: 691 tree cells (665), skew
  34.6 ps (45.3 ps), port registers within 18.8 ps of the mean (limit
  41.65 ps).

Setup endpoints of the final layout within 5% of the period (41.7 ps) in
the functional mode at the slow corner (``make path-classes`` with
``CLASS_SLACK=0.0417``): 25, all on ``clk`` (release 2.0: 18 within 5% of
its 0.943 ns):

=================  =========  ==========  ==============================================
Class              Endpoints  WNS (ps)    Worst path
=================  =========  ==========  ==============================================
Ports              6          +21.4       ``m_axis_tready`` to ``u_out.result_data[2]``
Comparators        17         +22.8       ``slope_folded[0]`` to ``candidate``, pair (6,5)
Minimum trees      2          +40.9       ``candidate`` of pair (5,2) to
                                          ``g_below[2].u_min_below.middle_key[1][3]``
Others             0          --
=================  =========  ==========  ==============================================

Worst paths of the final layout
-------------------------------

From the sign-off run with ``--record`` of commit 42b1e0e's layout (the
reports ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ======  =====  ==========  ==============================================================
Mode   Corner  Check  Slack (ns)  Worst path
=====  ======  =====  ==========  ==============================================================
func   SS      setup  +0.0218     ``m_axis_tready`` to ``u_out.result_data[2]``
func   TT      setup  +0.1186     ``m_axis_tready`` to ``u_out.result_data[5]``
func   FF      setup  +0.1685     ``m_axis_tready`` to ``u_out.result_data[5]``
func   SS      hold   +0.0175     ``u_pairs.upper_operand[224]`` to ``u_pairs.upper_operand[45]``
func   TT      hold   +0.0113     the same
func   FF      hold   +0.0053     the same
shift  SS      setup  +5.0742     ``haddr[11]`` to ``u_csr.hrdata[18]``
shift  TT      setup  +5.3702     the same
shift  FF      setup  +5.5351     the same
shift  all     hold   as func     the shift mode holds the same worst hold paths
=====  ======  =====  ==========  ==============================================================

The worst setup path takes ``m_axis_tready`` at its 472 ps budget through
a hold delay cell, the input buffer and the output stage's skid buffer
select, then fans out to 5 and 22 loads before the result register's load
enable; the worst hold path moves an upper operand from one row slot to the
next in one cycle.

Release 2.1 against release 2.0
-------------------------------

Sign-off figures, from the sign-off run with ``--record`` of commit
42b1e0e's layout and from release 2.0's release run of commit c546c16:

.. include:: figures_2.1_falaise_asap7.inc

Cells and area by class, by drive strength and by threshold, from the final
DEFs (``-`` counts cells whose name gives no drive, the delay cells
``HBnxp67`` among them):

.. include:: cells_2.1_falaise_asap7.inc

==========================================  ==================  ==================
Figure                                      2.1 (0.833 ns)      2.0 (0.943 ns)
==========================================  ==================  ==================
Endpoints within 5% of the period, ``clk``  25                  18
Utilization, floorplan check                51.52%              51.59%
SLVT share of cells                         8.4%                8.1%
Energy per window, 7 slots (137 cycles)     597.0 pJ            598.5 pJ
Clock energy per cycle                      1.040 pJ            0.989 pJ
Wire length (sign-off)                      292,867 um          289,487 um
Network-region overflow, every layer        0                   0
DRC (sign-off deck), LVS                    clean               clean
Static drop, VDD and VSS                    0.83%, 0.81%        1.08%, 1.55%
==========================================  ==================  ==================

Power rises by 12.9% with a clock 13.2% faster, so the energy of a window
stays within 0.3% of release 2.0's. Internal energy per cycle is 2.749 pJ
(2.718), switching 1.558 pJ (1.602): the hold cells are delay cells of 126
um2 where release 2.0 had 180 um2 of buffers, and 251 fewer repair buffers
switch. Clock energy per cycle rises by 5.1%, from 26 more tree buffers (691)
and from registers sized up on the paths at the new period (2,871.5 um2
against 2,850.2). Leakage, at the typical corner, rises from 52.1 to 60.3
uW with 82 more SLVT and 152 more LVT cells on the faster paths.

The bench's figures that count ``hclk`` edges move with the ratio of the
clocks, 3.00 ``clk`` periods to one ``hclk`` period against 2.65: a new
configuration under continuous traffic is taken in 267.1 ``clk`` cycles
at best and 285.1 at worst (release 2.0: 275.7 and 283.7), 89 to 95 ``hclk``
cycles (104 to 107), within the 292 ``clk`` plus 6 ``hclk`` of the
specification; from reset to ready takes 8 to 14 ``clk`` cycles (7 to 13),
since the synchronizers of the ``hclk`` side take more ``clk`` cycles. The
window period and the latencies are release 2.0's, which the goals hold:
137 cycles for every window, 19 to 24 cycles of latency.

Hand-off measurements
---------------------

Two items that release 2.0 did not measure again were measured on both
kits' final layouts (IHP: release 2.0's layout rebuilt at commit 69a187a with
the same final DEF; ASAP7: commit 42b1e0e's).

The clock ports' model offset: ``make check-views-signoff-timer
CHECK_CLOCK_DRIVERS=1`` drives the clock ports from the mode's driving cell
in both the flat timing and the model timing, and gives the largest
difference over every port of a clock:

=====  ========  ===============  ===============
Kit    Corner    ``clk`` ports    ``hclk`` ports
=====  ========  ===============  ===============
IHP    slow      23.1 ps          8.1 ps
IHP    typical   16.9 ps          6.7 ps
IHP    fast      14.3 ps          5.5 ps
ASAP7  slow      2.28 ps          0.67 ps
ASAP7  typical   2.18 ps          0.46 ps
ASAP7  fast      2.32 ps          0.30 ps
=====  ========  ===============  ===============

The check fails with the clock drivers in, as it must where a lumped pin
capacitance stands for the clock port's wire: 9 items over IHP's 14.3 ps
tolerance at the slow and the typical corner and 1 at the fast one, and 2
items a corner over ASAP7's 2.1 ps. With
the clock ports undriven, as the views are meant to be timed, every item
passes on both kits.

The ``scan_en`` tree's margin to the flow's budget (``make
scan-enable-margin``): the flow's constraints give ``scan_en`` an input delay
of 40% of the ``clk`` period on ``clk``.

=====  ==============  ==============  ======================================
Kit    Tree delay      Input delay     Worst setup slack from ``scan_en``
=====  ==============  ==============  ======================================
IHP    2.063 ns        2.286 ns        +0.318 ns, to an ``hclk`` register
                                       against the crossing bound
ASAP7  0.304 ns        0.333 ns        +0.028 ns, to
                                       ``u_cdc.sweep_limited_register[21]``
=====  ==============  ==============  ======================================

Congestion
----------

``make network-overflow`` runs the open global router on the routed DEF of
the final layout and gives 0 tracks over on every layer, M2 to M7, in the
network region, at 51.52%. The flow's own global route of that layout, before
detailed routing, left 1 track over on 1 gcell of M4 in the region, which
detailed routing cleared (0 violations); every earlier run's global route
had none there. The congestion map of the final layout:

.. image:: images/congestion_falaise_asap7_2.1.png

and its layout (``doc/images/falaise_asap7_2.1.png``), with the rows cut
beside the keep-out showing as the empty strip west of it and the empty rows
above and below it:

.. image:: ../doc/images/falaise_asap7_2.1.png

Sign-off
--------

With ``--record`` on the final layout (``signoff run
signoff/falaise_asap7.toml --record``, commit 42b1e0e's files and layout),
and on the layouts before it:

.. code-block:: text

   run J  SIGNOFF FAIL falaise_asap7 (not signed off): 26 passed; failed: ir
          fail drop/VSS: 3.8201 % (at most 2), 26.7 mV at clkbuf_leaf_1_clk (39.096, 34.02)
   run N2 SIGNOFF PASS falaise_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   run M  SIGNOFF PASS falaise_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   run O  SIGNOFF PASS falaise_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
          PASS  goals        13 of 13 items passed
          PASS  ir           2 of 2 items passed   (VDD 0.83 %, VSS 0.81 %)

The goals are the locked limits' four and the configuration's own: the
period of ``clk`` at most 0.8334 ns, and the bench's shortest and longest
window at 137 cycles and shortest and longest latency at 19 and 24 cycles.

The release run: a fresh clone of commit 42b1e0e under the project's folder,
into an empty build folder, with one command at 4 threads::

    make signoff SIGNOFF_FLAGS=--release

For each level it built the layout from the RTL, the GDS, the views of both
modes and the pictures, checked the final DEF against
``flow/release-2.1.sha256``, ran the sign-off command with the release bars
and then every own check. It ended with ``signoff: every step passed on
falaise_ihp falaise_asap7`` and exit status 0 after 40.3 minutes:

.. code-block:: text

   signoff: falaise_ihp final DEF matches, cd0ef0360607
   SIGNOFF PASS falaise_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff: falaise_asap7 final DEF matches, 266cf3470f5b
   PASS  slack        30 of 30 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 307 s
   PASS  ir           2 of 2 items passed, 364 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS falaise_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: every step passed on falaise_ihp falaise_asap7

IHP's final DEF is release 2.0's, so IHP's sign-off and own checks are
those of release 2.0's layout under release 2.1's files. Nothing is pending
(``signoff/pending`` is empty), and ``signoff lock`` passes on the commit.

=================================  ===============================  ===========================
Own check, release run             Target                           ASAP7 2.1
=================================  ===============================  ===========================
Floorplan, scan, utilization band  ``check-floorplan``              every item passes, 51.52%,
                                                                    SLVT 8.4%, 0 pins misplaced
Shared ties                        ``check-ties``                   at most 8 loads, 16.0 um
Ties, bad case                     ``check-ties-bad``               fails, as it must
Network region overflow            ``network-overflow``             0 on every layer
Views against the final layout     ``check-views``, both timers     every step passes
Views with planted faults          ``check-views-bad``              fail, as they must
Shift models, both timers          ``check-views-shift``            every step passes
Shift models with planted faults   ``check-views-shift-bad``        fail, as they must
Scan shift through every chain     ``scan-shift``                   8 of 8 chains, 0 wrong
Scan shift on a broken copy        ``scan-shift-fault``             fails, as it must
Four-state reset, final netlist    ``reset-x-netlist``              no control output unknown
Views against release 2.0's        ``compare-views``                no pin moved; 14 abstract
                                                                    items (obstructions)
=================================  ===============================  ===========================

On IHP every own check of release 2.0 passed again in the same run, fill
timing with the fill as ground and its bad case included.

Run times: a whole layout run at 4 threads took 3.4 to 3.9 minutes (runs A,
C, D, F); a sign-off run with ``--record`` about 7 minutes on ASAP7; the
release run 40.3 minutes for both levels.

Not run or not met
------------------

* The band's floor is met by 0.02 point (51.52% against 51.5%): routed cell
  area moved by up to 60 um2 between runs whose settings could not explain
  it, about the band's width.
* Setup slack is 21.8 ps and hold slack 5.3 ps at sign-off, thinner than
  release 2.0's 27.2 ps and 7.9 ps.
* The flow's own global route of the final layout left 1 track over on 1
  gcell of M4 in the network region, which detailed routing cleared; the
  open global router on the routed DEF gives 0 (Congestion).
* The output ports are driven by ``BUFx2`` RVT cells, where release 2.0 had
  ``BUFx3`` SLVT; at the models' largest load their transitions are up to
  377 ps slower (doc/integration.rst, Release 2.1 against release 2.0).
* A second control mutant survives at 0.833 ns (runs/mutants.rst, Release
  2.1); the bench is locked, and no test was added.
* The kit's extra IHP DRC rules and density rules were not run again: IHP's
  final DEF is release 2.0's, and the IHP GDS of release 2.1's release run
  equals that of release 2.0's release run record for record, the dates in
  the library and cell headers left out (a comparison of the two files run
  once, not a check of the project); they ran on release 2.0's GDS
  (runs/release_2.0.rst).
* The plan's speed grade section was written after the first five layout
  runs, not before the first.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 6195350, with an empty home folder:
``ci: 20 steps ran, 20 passed, 0 failed`` in about 6 minutes. Later commits
change the record alone.
