Release 1.3: power and area recovery on release 1.2's layouts
=============================================================

Release 1.3 is release 1.2 with cells of its routed layout resized, given a
slower threshold (ASAP7) or, where they are buffers and inverter pairs,
removed, to bring utilization and power back towards the specification's
figures without moving a cell or changing the function. The start is release
1.2's final database, rebuilt from committed files (release 1.0 from commit
0302b5b, release 1.1's change, release 1.2's metal change) and confirmed by
the hash of its final DEF against release 1.2's release run
(``flow/release-1.2.sha256``: IHP ``b4532d2ac593``, ASAP7 ``c89e400f627d``).

Analysis of release 1.2
-----------------------

The tables come from ``make release-1.3`` (the report step on release 1.2's
layout, ``build/LEVEL_1.3/recovery/start``) and from the sign-off command's
power check on release 1.2 (``signoff run signoff/LEVEL_1.2.toml --only
power,slack,electrical``), joined by ``scripts/recovery_tables.py``. A cell's
class comes from its master (registers, clock gates, ties, taps, fill), from
the clock nets that it drives (clock tree), and otherwise from the name that
the step which inserted it gave it (``hold*``, ``rebuffer*``, ``fanout*``,
``input*``, ``output*``); the rest are synthesis's buffers and inverters and
other logic. Power by class is each instance's power at the workload, where a
net's switching power belongs to its driver. The worst setup slack of a class
is the worst slack at the slow corner, either mode, through any output pin of
its cells; for clock cells it is that of the data paths that they clock.

IHP SG13G2
~~~~~~~~~~

Cells by class:

===========================================  ===========  =========  ========  ====================
Class                                        cells start  um2 start  mW start  worst setup ns start
===========================================  ===========  =========  ========  ====================
registers                                    7,807        495,806.6  14.003    0.227               
clock gates                                  115          3,547.2    0.319     0.316               
clock tree buffers                           3,430        60,684.4   5.933     0.227               
slew, capacitance and fanout repair buffers  648          5,131.1    0.238     0.276               
setup repair buffers and inverters           6,546        51,795.7   2.341     0.227               
hold buffers                                 1,282        11,858.9   0.080     0.470               
port buffers                                 179          1,357.2    0.122     0.474               
other buffers and inverters                  7,304        46,504.9   1.139     0.227               
other logic                                  25,222       264,018.8  1.678     0.227               
spares                                       473          5,405.1    0.000     0.415               
tie                                          7,941        57,632.6   0.000                         
tap                                          0            0.0        0.000                         
fill                                         275,566      965,015.9  0.000                         
===========================================  ===========  =========  ========  ====================

Cell area by region, without fill and taps:

=======  =========
Region   um2 start
=======  =========
csr      68,332.1 
ingest   11,532.3 
match    298,944.2
network  600,060.2
other    4,699.3  
output   20,174.3 
=======  =========

Drive strengths of buffers, inverters and other logic:

=====  ===========
Drive  cells start
=====  ===========
1      36397      
2      2635       
4      544        
8      134        
16     10         
=====  ===========

Power at the workload, typical corner:

=========================  ========
Power at the workload      mW start
=========================  ========
power                      25.854  
internal power             18.373  
switching power            7.468   
leakage power              0.013   
clock power                6.252   
sequential power           14.003  
combinational power        5.600   
all but the clock network  19.602  
=========================  ========


ASAP7
~~~~~

Cells by class:

===========================================  ===========  =========  ========  ====================
Class                                        cells start  um2 start  mW start  worst setup ns start
===========================================  ===========  =========  ========  ====================
registers                                    7,807        2,849.4    2.108     0.025               
clock gates                                  115          30.2       0.045     0.025               
clock tree buffers                           1,712        201.3      1.143     0.025               
slew, capacitance and fanout repair buffers  441          37.2       0.097     0.045               
setup repair buffers and inverters           2,683        180.6      0.569     0.045               
hold buffers                                 3,104        253.6      0.068     0.073               
port buffers                                 179          13.6       0.031     0.073               
other buffers and inverters                  6,703        299.8      0.149     0.025               
other logic                                  15,614       2,081.0    0.599     0.025               
spares                                       352          39.7       0.000     0.175               
tie                                          50           2.2        0.000                         
tap                                          1,658        48.4       0.000                         
fill                                         190,808      5,390.6    0.000                         
===========================================  ===========  =========  ========  ====================

Cell area by region, without fill and taps:

=======  =========
Region   um2 start
=======  =========
csr      416.6    
ingest   79.5     
match    1,816.3  
network  3,513.3  
other    28.8     
output   134.0    
=======  =========

Drive strengths of buffers, inverters and other logic:

=====  ===========
Drive  cells start
=====  ===========
1      18767      
2      5747       
3      629        
4      136        
5      47         
6      20         
8      7          
10     3          
11     1          
=====  ===========

Threshold mix of the standard cells, fill and taps aside:

=========  ===========  ===========  ================
Threshold  cells start  share start  leakage uW start
=========  ===========  ===========  ================
SLVT       3,087        8.0%         40.54           
LVT        6,187        16.0%        10.67           
RVT        29,401       76.0%        4.32            
=========  ===========  ===========  ================

Power at the workload, typical corner:

=========================  ========
Power at the workload      mW start
=========================  ========
power                      4.808   
internal power             3.009   
switching power            1.742   
leakage power              0.056   
clock power                1.188   
sequential power           2.108   
combinational power        1.512   
all but the clock network  3.620   
=========================  ========


What the analysis shows
~~~~~~~~~~~~~~~~~~~~~~~

On IHP, 20.3 mW of the 25.85 mW at the workload is in the registers, the
clock tree and the clock gates, which the recovery leaves as they are, and
the 7,941 tie cells take 57,600 um2 (5.7% of the cell area) and no power.
The cells that the recovery may change are the buffers and inverters of
setup repair, of slew, capacitance and fanout repair and of synthesis
(103,400 um2, 5.4 mW with the switching of the nets that they drive) and the
other logic (264,000 um2, 1.7 mW), nearly all of it at drive 1 already.
Utilization is 50.94% over the core less its keep-out as the floorplan check
measures it; 50.0% asks for about 18,500 um2 less, 1.8% of the cell area. Power
must fall by 0.53 mW, 2.1%.

On ASAP7 the registers, clock tree and gates take 3.44 mW of 4.81 mW;
leakage at the typical corner, the sign-off power corner, is 0.056 mW, of
which the 3,087 SLVT cells (8.0% of the standard cells) take 41 uW. 52.0%
asks for 44 um2 less (0.7%), and power must fall by 0.088 mW (1.8%).

The plan
~~~~~~~~

Set from these figures before the recovery's first run:

* Remove buffers and inverter pairs of repair and synthesis with setup slack
  to spare, and give the rest of the buffers, inverters and logic the
  smallest drive of their function that their slack allows, at their own
  origin; on ASAP7 give every such cell the slowest threshold of its
  footprint that its slack allows (RVT, else LVT; never SLVT).
* Expected on IHP: about 2,500 removals (18,000 um2) and about 1,000 new
  sizes (2,500 um2), which puts utilization at about 50.0%, at the edge of
  the target. A removal saves the buffer's internal power and its input pin's
  switching, not the wire that it drove, so power should fall by 0.2 to
  0.3 mW, short of the 0.53 mW asked: a miss is expected.
* Expected on ASAP7: about 900 removals (55 um2) and sizes (18 um2), below
  52%, and power 0.06 mW lower from them plus 0.02 to 0.03 mW of leakage from
  thresholds, near the 4.72 mW asked.

Targets and the guard
---------------------

The targets stand in the 1.3 configurations where the command takes them
(``[[goal]]`` ``power_mw`` at most 25.32 and 4.72 mW, ``cells_moved`` 0,
``cells_added`` at most 8,000 and 4,000 filler cells) and in the project's own
checks where it does not: utilization at most 50.0% and 52.0% over the core
less its keep-out (``make check-floorplan FLOORPLAN_FINAL=1
FLOORPLAN_AT_MOST=1``), and the guard (``make guard``,
``scripts/guard_check.py``). The guard reads the final timing reports of the
report step (every endpoint's setup slack at the slow corner in both modes,
the worst hold of each mode at the slow, typical and fast corners, the
electrical violations and every cell's master and place) and fails where an
endpoint ends below the smaller of its release 1.2 slack and 5% of the clk
period (286 ps, 47 ps), compared at the reports' 1 ps; where a worst hold is
below release 1.2's at that corner and mode; where a slew or capacitance
limit breaks; where a register, clock, hold, port, spare, tie or tap cell is
changed or removed or a cell moves; where a cell other than filler is added;
and, on ASAP7, where a cell goes to SLVT or SLVT passes 28%. ``make
guard-bad`` plants one endpoint 10 ps under its bound in a copy of the final
reports; the guard fails on it and names it, on both kits.

Attempts
--------

Each attempt ran the whole stage from release 1.2's rebuilt database at 4
threads, then the report step and the guard after each round of the timing
ECO. The figures are the report step's (area and utilization over the flow's
free core area) and the guard's.

1. Margins 0.15 ns (IHP) and 15 ps (ASAP7) above the guard at every edited
   cell, metal fill of the signal layers drawn again over the whole die, no
   ECO rounds. IHP: 2,270 removals and 675 new sizes, 985,232 um2 (50.04%;
   the floorplan check failed it by a hair over 50.00%), but setup at the
   slow corner ended at -0.245 ns on 10 endpoints. ASAP7: 884 removals,
   886 sizes and 3,112 threshold swaps, 5,912 um2 (51.8%), with 15 endpoints
   below their bound by 1 ps and hold at the slow corner 17 against 21 ps.
   The sign-off command's power check on these layouts gave 25.676 mW (IHP)
   and 4.724 mW (ASAP7). The paths showed the cause: the edit step judges a
   removal on an estimate of the merged net's wires, and once routed such nets
   were up to 0.8 ns slower.
2. Margins 0.08 ns and 0.03 ns (IHP removals and sizes), rounds of the timing
   ECO that undo the edits on the worst failing path of each endpoint, and
   hold buffers given smaller sizes too. IHP stalled after three rounds at
   985,809 um2 (50.1%) with 43 endpoints below their bound and none of their
   paths holding an edit; ASAP7's hold fell to -8 ps with the smaller hold
   buffers, which were then left as they were. Tracing the stalled paths
   found four causes: the layout escapes brackets in names, so removals that
   merged onto a register's output net were not found on the paths; the
   whole-die fill raised the capacitance of nets that kept their route by 7
   to 14% (``u_match.key_a_zero[8]``, -169 ps); a threshold swap rerouted the
   cell's nets although the footprint is the same; and the router moved the
   wires of clock nets beside the changed nets (4 on IHP, 41 on ASAP7), which
   moved a capture clock by 19 ps and hold at a scan input to -8.6 ps.
3. Names read without escapes, fill kept and cut only where the new wires
   come within its spacing (1.0 um on IHP), threshold swaps routed as they
   were, up to 20 failing paths an endpoint undone in a round, and from the
   second round the edits near the failing paths too. The undoing diverged:
   putting 2,873 edits back on IHP rerouted as many nets and left 136 to 164
   endpoints below their bound (50.8 to 50.9%). Holding every routed net
   fixed while the router works left 107 pins of changed nets without
   access.
4. Cells on and beside the paths within 0.3 ns of the guard, or within 0.03
   ns of the worst hold, left out; clock nets held fixed while the router
   works, except where a clock wire on the pin layers lies within 1 um
   (0.3 um on ASAP7) of a pin of a changed net; then edits with such pins left
   out too, so that every clock net is held. The guard then held on ASAP7 with
   no edit at all; on IHP 363 edits (31 removals) still left 15 endpoints below
   their bound.
5. No removals, new sizes on IHP, new sizes and threshold swaps on ASAP7,
   the protections of attempt 4 for sizes, and up to five ECO rounds that
   undid the edits on the failing paths in place (commit 8eebaea). Neither
   kit held the guard: on IHP two endpoints of the comparators ended 2 to
   3 ps under their release 1.2 slack (``u_match.key_b_zero[3]``, 251
   against 254 ps) and the worst hold at the fast corner was 30.7 against
   32.1 ps; on ASAP7 six endpoints ended 1 ps under and hold 0.4 ps under at
   each corner, with no edit left on their paths to undo.
6. The reading of attempt 5's paths found five causes, each mended in this
   attempt (commit 077435c):

   * The global router, run incrementally, rips up and reroutes every net
     that it finds changed, and a threshold swap or a new size marks the
     cell's nets so: on ASAP7 9,546 nets were marked and 4,906 got new wires,
     where 4 nets had new pins. The stage now reads every unchanged net's
     wires, takes them off their nets before the incremental global route
     ends, holds them as special wiring while the changed nets are routed in
     detail, and gives them back; it routes nothing when only thresholds
     changed.
   * A coarse 2 um test of clock wires beside changed pins left 32 IHP clock
     nets free for the router. The test now reads the pin-layer shapes of
     each clock wire against each changed pin; a net with a shape within the
     margin gets its own wire back after routing.
   * The edit step judged a cell by its own output, while the timer carries
     the worst slew of all inputs forward: ``g_lower[5].g_upper[5].u_pair.candidate``
     on ASAP7 went from 44.7 to 44.3 ps through the slew at ``_44651_/Y``.
     A settle step now times every endpoint of both modes and each scene's
     worst hold with all edits in, before routing, and undoes size and
     threshold edits on the failing paths, on their loads and on two levels
     of their fan-in until none fails.
   * Undoing an edit in place routed its nets anew, and a long changed net
     was rerouted beside held wires (IHP ``net8651``, 1.78 mm: coupling from
     0.053 to 0.168 pF, a broken capacitance limit and -0.250 ns). No new
     size is given on a net with more than 200 um (IHP) or 20 um (ASAP7) of
     wire, and an ECO round now runs the whole stage again from release
     1.2's layout with the cells on and beside the failing paths left out,
     so that their nets keep their start wires exactly.
   * A capture clock branch, ``clknet_4_6_0__00003_``, was 0.22 fF lighter
     after routing and moved ``u_pairs.lower_operand[229]`` and its
     neighbours by -0.4 ps. The clock nets that reach the protected cells
     join the protection, with the present wires of an edit's nets.

   The guard held on both kits: IHP after three runs of the stage with 97
   new sizes (238 um2), ASAP7 at the first run with 1 new size and 4,290
   threshold swaps.
7. Removals turned on again, with a test of each removal's merged net on
   its own wires (no removal where the joined nets have more than 100 um on
   IHP or 10 um on ASAP7), each protected cell counted by its reason, and
   the clock protection narrowed to the branches below the common point of
   the launch and capture cells of paths within 5 ps (IHP) or 2 ps (ASAP7)
   of the guard, or 3 ps or 1 ps of the worst hold: a change on the common
   branch moves both arrivals alike. Of the IHP buffers and inverters,
   4,795 were protected by their place beside a protected path, 4,286 by a
   pin there, 1,919 by a pin beside a clock wire and 1,957 by their own
   wires beside a protected wire, leaving 1,359 candidates; 158 were removed
   (1,158 um2) with 107 new sizes, 50.9%. The guard then failed by 0.4 to
   0.6 ps at five ``u_pairs.lower_operand`` endpoints and stayed so through
   the rounds: ``clknet_4_6_0__00003_`` came out lighter again, because
   free nets next to changed pins (``_29466_`` among them) were drawn anew
   beside it. On ASAP7 the funnel was 4,447 by clock, 3,677 by place, 1,290
   by pin and 104 by wire, leaving 301 candidates, of which 4 were removed;
   the guard held.
8. The committed settings (commit 1929fbb): attempt 7's stage with
   removals off on IHP and on for repair, setup and synthesis buffers on
   ASAP7. The result is below.

Result
------

Both kits end with the committed settings of attempt 8, and on both the
guard holds at every endpoint of both modes, at every corner's worst hold
and at the electrical limits. Neither meets its utilization or power
target. These are the figures of a rebuild of commit 1929fbb from an empty
build folder (``make release-1.3 LEVEL=...``, 4 threads), whose release 1.2
start matched ``flow/release-1.2.sha256`` on both kits, and of the sign-off
command on its layouts (``signoff run signoff/LEVEL_1.3.toml --record``),
which gave SIGNOFF OPEN on both kits: every check passed but the power goal
and the count of bench runs, the two pending rows. The stage repeats exactly
at 4 threads: the same commit built in an earlier build folder gave the same
cells, nets and figures.

IHP: the first run of the stage gave 119 cells a smaller drive and the guard
failed at 3 endpoints by under 1 ps; two ECO rounds left 9 and then 10 cells
out, and the third run kept 110 new sizes (263.1 um2), routed 254 nets again
with 58,692 nets held (3,547 of them clock nets) and 1,638 signal nets left
free beside the changed pins, with no violation left by the router. ASAP7:
the first run held the guard, with 4 buffers removed (0.2 um2), 1 new size
and 4,290 threshold swaps, 5 nets routed again and 39,847 held (1,829
clock nets).

Before and after, per kit (report step for slack, endpoints and area; the
sign-off command for power, port skew, drop and wire length; the floorplan
check for utilization):

====================================  ====================  ====================  ====================  ====================
Figure                                IHP 1.2               IHP 1.3               ASAP7 1.2             ASAP7 1.3
====================================  ====================  ====================  ====================  ====================
Setup, func, slow                     +0.227 ns             +0.227 ns             +24.8 ps              +24.8 ps
Setup, func, typical                  +1.347 ns             +1.347 ns             +182.4 ps             +171.9 ps
Setup, func, fast                     +1.800 ns             +1.800 ns             +238.1 ps             +234.5 ps
Setup, shift, slow                    +4.294 ns             +4.294 ns             +5.133 ns             +5.133 ns
Hold, func and shift, slow            +0.187 ns             +0.187 ns             +21.2 ps              +21.2 ps
Hold, func and shift, typical         +0.102 ns             +0.102 ns             +16.6 ps              +16.6 ps
Hold, func and shift, fast            +32.1 ps              +32.2 ps              +5.5 ps               +5.5 ps
Sign-off setup, slow with OCV         +0.229 ns             +0.229 ns             +25.4 ps              +25.4 ps
Sign-off hold, every corner and mode  +32.0 ps              +32.0 ps              +5.4 ps               +5.4 ps
Endpoints within 5% of the period     20                    20                    15                    14
Endpoints under their guard bound     (start)               0                     (start)               0
Port registers from the mean arrival  153 ps                153 ps                24.4 ps               24.4 ps
Utilization, core less keep-out       50.94%                50.93%                52.37%                52.37%
Cell area, fill and taps aside, um2   1,003,742             1,003,479             5,986.5               5,986.3
Logic at drive 1, 2, 4                36,397, 2,635, 544    36,507, 2,529, 540    18,767, 5,747, 136    18,766, 5,745, 136
SLVT, LVT, RVT cells                                                              3,087, 6,187, 29,401  1,496, 3,784, 33,391
SLVT share                                                                        8.0%                  3.9%
Power at the workload                 25.854 mW             25.853 mW             4.808 mW              4.759 mW
Internal, switching, leakage, mW      18.373, 7.468, 0.013  18.372, 7.467, 0.013  3.009, 1.742, 0.056   2.988, 1.738, 0.033
Clock network, the rest, mW           6.252, 19.602         6.252, 19.601         1.188, 3.620          1.188, 3.571
Static IR drop, worst rail            0.17%                 0.17%                 0.95%                 0.95%
Wire length                           4.2977 m              4.2978 m              0.2979 m              0.2979 m
Overflow in the network region        0                     0                     0                     0
DRC (sign-off deck), LVS              clean                 clean                 clean                 clean
Cells added, removed, resized, moved  (start)               122 fill, 0, 110, 0   (start)               11 fill, 4, 4,291, 0
Stage run time, 4 threads             (start)               7.5 min               (start)               6 min
====================================  ====================  ====================  ====================  ====================

The stage time runs from the start report to the guard's verdict on the
last round, reports included. The sign-off command's frozen check passed on
both (logic, pins, pin order, outline and clock tree against release 1.2's
DEF), and its ``equiv`` and ``rtl`` checks proved the final netlists against
release 1.2's patched synthesis and RTL; the equivalence checker proved the
recovered netlists against the same synthesis as well (``make
recovery-equiv``, exit 0 on both). Every own check of ``make signoff`` ran on
both rebuilt layouts: the network-region overflow is 0 on every layer, the
guard passes and ``make guard-bad`` fails on its planted endpoint, the view
checks of both modes pass in both timers and fail on their bad copies, scan
shifts through every chain and fails on the broken copy, the four-state
reset check passes on the netlist, and the mask comparison and its self-test
pass. The floorplan check fails on utilization alone (50.93% against at most
50.0%, 52.37% against at most 52.0%). The utilization of release 1.2 that
earlier versions of this record gave for IHP, 51.11%, was not the floorplan
check's; the check gives 50.94% on the rebuilt release 1.2 DEF.

The kit's extra IHP DRC rules ran in the background on the 1.3 GDS of the
rebuilt layout, in a run of their own while the other checks ran::

    signoff run signoff/falaise_ihp_extra.toml -D layout=build/falaise_ihp_1.3 --only drc

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7863 s
           note: density was not checked

Its four report databases hold 862 rule categories and no marker. The run
took 131 minutes on one core, against 67 for release 1.1's GDS; for part of
that time it shared the machine with the sign-off runs and two CI runs. Density is not
checked by this run, as the note says, nor by the sign-off runs; the kit's
density rules, run on their own later, fail on the block alone
(runs/density.rst).

The same rules then ran on release 1.2's GDS, rebuilt from committed files at
commit f51a4e4 (final DEF ``b4532d2ac593``, as in ``flow/release-1.2.sha256``),
in a run of their own beside the clean-checkout run below::

    signoff run signoff/falaise_ihp_extra.toml -D layout=build/falaise_ihp_1.2 --only drc --out build/signoff_extra12_ihp

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4250 s
           note: density was not checked

Its nine report databases hold the same 862 rule categories and no marker
(71 minutes on one core). The extra rules have now run on the IHP GDS of
releases 1.0, 1.1, 1.2 and 1.3, with no marker on any.

``.ci/run`` on fresh clones of commits 10d4d5f, 92b1f4f, f51a4e4 and
da9a417, each with an empty home folder, ran 19 steps and passed all 19 (6.7,
6.4, 6.5 and 5.8 minutes); ``signoff lock`` passed.

A clean checkout
~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release``, the release command of the README,
ran on a fresh clone of commit f51a4e4 with an empty build folder, at 4
threads, both kits one after the other, in 68 minutes. It rebuilt release
1.0 from commit 0302b5b, then releases 1.1 and 1.2, each final DEF matching
its committed hash (IHP ``cc2783efa585``, ``df168faf6d8a``,
``b4532d2ac593``; ASAP7 ``f78a4834140f``, ``0fe510c5f20b``,
``c89e400f627d``), and then the recovery, whose final DEFs have the same
SHA-256 as the working build's of the Result above (IHP ``8e287657ddd7``,
ASAP7 ``1ce08037f028``). The sign-off command with ``--release``:

.. code-block:: text

   SIGNOFF FAIL falaise_ihp_1.3 (not signed off): 27 passed; failed: design, goals; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF FAIL falaise_asap7_1.3 (not signed off): 26 passed; failed: design, goals; not applicable: lock, macros, antenna, rebuilt, levels, faults

Each failed on its two pending rows alone, which a release run does not
excuse: ``design`` on ``bench/runs`` (13 runs, at most 12) and ``goals`` on
``power_mw`` (25.853 against at most 25.32 mW, 4.759 against 4.72 mW). Every
other check passed, the ``record`` check with 23 of 23 figures within its
bounds of runs/signoff.csv on each kit. The clone lay where no lock is
found, so ``lock`` was not applicable there; ``signoff lock`` in the working
checkout, whose files are those of the clone but for one comment in
signoff.mk, passed. Of the project's own checks, only the floorplan check
failed, on utilization (50.93% and 52.37%); network-region overflow, the
guard and its bad case, recovery-equiv, the view checks of both modes in
both timers and their bad cases, scan shift and its broken copy, the
four-state reset on the netlist, mask compare and its self-test and
compare-views all passed, with the figures of the Result. Release 1.3
therefore cannot be released while its pending rows stand.

A first invocation, with ``SIGNOFF_FLAGS="--release --record"`` as a comment
in signoff.mk suggested, rebuilt everything and ran the own checks with the
same results, but the sign-off command refused the two flags together
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``); the comment now says so.

What limits the targets
~~~~~~~~~~~~~~~~~~~~~~~

On IHP the registers, clock tree, clock gates and ties, which the recovery
leaves as they are, take 617,700 of the 1,003,742 um2 and 20.3 of the 25.85
mW. Of the 14,498 repair, setup and synthesis buffers and inverters (103,400
um2) that removal could take, attempt 7 found 12,957 protected, because they
lie on or beside the paths within 0.1 ns of the guard, have a pin beside
such a path or a clock wire, or have wires beside a protected wire; removing
even 158 of the rest moved the capture clock branch of the
``u_pairs.lower_operand`` endpoints by the wires that the router drew beside
it; these endpoints start at 227 to 283 ps, under the guard's 286 ps, so
their own slack is their bound. Resizing alone reaches 50.93%; 50.0% asks
for about 18,300 um2 less, the area of some
2,500 buffers. The power target asks for 0.53 mW less, and attempt 1, which
removed 2,270 buffers without the guard, reached only 25.68 mW: most of the
power is in the registers and the clock network.

On ASAP7 the threshold swaps took leakage from 56 to 33 uW and power by
0.049 mW, more than half of the 0.088 mW asked; even with no leakage at all
the block would take 4.726 mW, so the rest must come from switching and
internal power, which only removals and smaller drives lower. Clock
protection held 4,447 of the candidates and place beside a protected path
3,677, leaving 301 candidates and 4 removals that the guard allowed. The
endpoints of the comparators (``g_lower[*].g_upper[*].u_pair.candidate``)
start 25 to 47 ps above zero, under 5% of the period, so they may not lose
even a picosecond, and the buffers on and beside them are the ones that
removal would need. Attempt 1, without the guard, reached 51.8% and 4.724
mW.

Both items stay pending: power in both 1.3 configurations as a goal, and
utilization as the floorplan check's failure, with the best figures above.
No spare was removed and the guard was not given up.

The pictures mark the cells that the recovery changed:
``runs/images/recovery_falaise_ihp.png`` and
``runs/images/recovery_falaise_asap7.png``.

Masks and hand-off
~~~~~~~~~~~~~~~~~~

``make mask-compare`` of release 1.2's and 1.3's GDS (layer by layer XOR,
``masks.mk``), on the rebuilt layouts of commit 1929fbb, finds base layers
changed as well as metal and via, which the top-level owners must take as a
full mask set:

* IHP, 18 of 33 layers: Activ, GatPoly, Cont (base; the smaller cells),
  Metal1 drawing, pin and text, Metal2 to Metal5 drawing and filler, Via1 to
  Via4. TopMetal1 and TopMetal2 and their vias are unchanged.
* ASAP7, 23 of 44 layers: the well and substrate pins, GCut, Active, LIG,
  LISD, V0, SDT and the SLVT and LVT implant layers (base; the threshold
  swaps, sizes and removals), M1 drawing and pin, M2 to M7, V1 to V4 and V6.
  V5, M8, M9 and their vias are unchanged.

``make mask-compare-selftest`` passed on both: a copy compared equal, a
moved cell changed its base layers, and a missing file failed.

``make compare-views`` against release 1.2's hand-off views: the IHP
abstract is identical (size, 212 pins and 1,752 obstruction shapes); the
ASAP7 abstract keeps its size, pins, pin shapes and pin order, and its
obstructions differ on M3, M5, M6 and M7 and on the threshold layers, inside
the outline, where the cells and wires changed. The timing models' port arcs
move by up to +135 ps on IHP (``s_axis_tvalid`` setup at the slow corner; 8,
5 and 3 arcs flagged at slow, typical and fast) and up to +69 ps on ASAP7
(``s_axis_tlast`` setup at the slow corner; 10, 9 and 9 flagged): smaller
drives and slower thresholds on the input paths lengthen them, within the
ports' budgets in the block's constraints, against which the sign-off
command's slack check passed. A top level must time release 1.3 on its own
views. doc/integration.rst gives these changes and release 1.3's power per
instance; its power table keeps the released figures, since release 1.3 is
not released.

Reading release 1.2 again
-------------------------

**IHP's slow-corner setup slack rose 4 ps with the metal-only change.**
Release 1.1's worst path is ``u_ctrl.pair_select[0]`` to
``u_pairs.lower_operand[227]`` at +0.223 ns; release 1.2's is
``u_ctrl.pair_select[0]`` to ``u_pairs.lower_operand[318]`` at +0.227 ns,
and the path to ``lower_operand[227]`` is +0.242 ns there. Its cells, nets and
wires are the same in both layouts (the net's routing in the DEF is identical),
but the output net of ``remap25737`` (``_12269_``) extracts at 17.64 fF
against 19.02 fF: the stage took the metal fill out around the changed nets'
pins and drew it again, and the new fill lies further from that wire. The
cell's delay falls from 0.398 to 0.384 ns and the path's slack rises 18.5 ps,
so the worst path moves to ``lower_operand[318]``, which the change left as
it was (the report step on both layouts, ``make release-1.3``).

**signoff validate on the pending list.** ``signoff help`` says that
``validate`` reads a configuration or a limits file. A pending list is
neither, so the error it gave is what the command is meant to do, not a fault;
the README no longer lists it.
