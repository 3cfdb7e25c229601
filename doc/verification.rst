Falaise-TCR verification
========================

Falaise-TCR is verified against the interface specification from its ports
and registers alone. A Python reference model computes every result word, a
generator turns directed and random windows into case files, and a
self-checking testbench plays the case files through one RTL, checking the
stream and AHB-Lite rules in every cycle. The same testbench runs on both
levels (``falaise_ihp`` and ``falaise_asap7``), in Verilator and in the
four-state simulator, and the sign-off command uses it for its testbench,
gate-level, coverage and mutant checks. Two scripts of the project cover
what the sign-off command does not: a scan shift simulation of each final
netlist and a four-state check that no control output is unknown after
reset.

Reference model
---------------

``model/falaise_model.py`` implements the specification's rules for one
window: slot placement and drops, pair scores and both cuts, best neighbours
with ties to the lower slot, mutual links, the sweeps up to ``MAX_SWEEPS``,
and the clone search with the lowest source. It marks a window limited when
sweep ``MAX_SWEEPS`` still changed a count, and keeps the five counters as
the core does, with ``rst_n`` clearing them (Falaise-TCR interface
specification, section Counters). Its one notion of time is the latency of
each window, which it gives in ``clk`` cycles from the window's sweep count by
the rule of the specification (section Stream timing).
``python3 model/test_model.py`` runs its directed checks, fifteen cases
worked out by hand from the specification and four that confirm the intent
of generated windows. One of these holds the sweep count and the limited flag
of 200 generated windows, at every ``MAX_SWEEPS``, to the length L of the
window's longest chain.

For a window that races a configuration set, the generator runs the model
on the old set and on the new one and writes both outcomes into the case
file. It asserts that the results are the same and that only the latency and
the limited flag differ, so the testbench has nothing else to choose between.
It does the same for the window sent back to back behind a racing window,
and for the first window after a write made during continuous traffic.

Note that a window one sweep short (L = ``MAX_SWEEPS`` + 1) already has its
final counts, because a chain over L rows settles after L - 1 sweeps. Its
results and its latency are those of a window that settles in exactly its
last allowed sweep (L = ``MAX_SWEEPS``), so ``SWEEP_LIMITED`` is the only
output that tells the two apart. The model's checks hold this, and the
testbench reads the counter back after each group of such windows.

``python3 model/gen_cases.py`` writes one case file per run into
``tests/cases/``. Each file is generated from a fixed seed, so it changes only
when the model or the generator changes, and its first line says so. A case
file holds configuration writes, windows with their beats and expected
results, and reset entries. Its format is given in the testbench guide
(Falaise-TCR testbench, section Case files).

Testbench runs
--------------

A run plays one or more case files in turn (``+test=config,config_starve``).
For each file the testbench clears its own state, applies both resets
together, and plays the file. At each counter check of the file and at the
end of the file it compares the five counters exactly with its own counts,
and its counts of ``WINDOWS`` and ``SWEEP_LIMITED`` with the model's. At the
end of each file it expects ``STATUS`` to read 0. A run passes when its last
line is ``BENCH PASS``. The sign-off command takes at most twelve runs, and
takes them from the level's design file, which lists twelve runs over the
thirteen case files. ``config`` and ``config_starve`` share a run, and
``workload`` stays alone in its run because it gives the throughput figure
and the activity for power. The ``clusters`` run adds ``+valid_at_reset``,
which offers the first window from power-up (see Power-up with TVALID high).

=================  ==========================================================
Case file          What it covers
=================  ==========================================================
``workload``       34 full windows back to back with ``s_axis_tvalid`` high
                   across TLAST and a window of one record between the last
                   two, the throughput and latency figures, and register reads
                   in the background
``partial``        rows with fewer than S records, overflowing rows with drops
                   anywhere in the stream, windows of one record
``backpressure``   five kinds of flow on both streams, changing per window,
                   and register reads in the background
``core_reset``     ``rst_n`` alone in each phase of a window, falling at eight
                   points of the ``clk`` cycle, and ``rst_n`` under
                   ``test_mode``, each after a limited window and followed by
                   a counter check
``bus_reset``      ``hresetn`` alone in each phase, transfers refused while it
                   is low, the first transfer after it, and ``hresetn`` under
                   ``test_mode``, each after a limited window and followed by
                   a counter check
``both_resets``    both resets together, each reset in each cycle of a
                   configuration transfer (also with a second write waiting)
                   and of a counter snapshot, with counter checks after each
                   group
``ahb``            every register rule, errors, clamping, ``SWEEP_LIMITED``
                   and its neighbours by one address bit, and counter reads
                   while short windows move the counters, the last 80 of them
                   limited or not at ``MAX_SWEEPS`` = 2, and 40 of these with
                   ``CLONES`` rising just before ``WINDOWS``
``config``         configurations written during and between windows, a
                   second write in each cycle of the first one's handshake,
                   and ``CTRL`` written during a window whose limit changes
                   with it
``config_race``    a set lowering ``MAX_SWEEPS`` from 8 to 1, with the first
                   beat of a two-record chain window offered in each of 48
                   ``clk`` cycles across the set's arrival, the next window
                   right behind it on the same set, and a third after one idle
                   cycle on the new set
``sweeps``         ``MAX_SWEEPS`` from 1 to 8 on chains of up to eight rows,
                   at each setting windows whose longest chain stops the
                   sweeps after each count up to it, and windows with
                   L = ``MAX_SWEEPS`` and L = ``MAX_SWEEPS`` + 1, each group
                   followed by a counter check, and after each limited
                   window ``WINDOWS`` and ``SWEEP_LIMITED`` read in turn
                   across the snapshot handshake
``ties``           tie rules, both cuts at the limit, the position window at
                   both ends of the field, close scores in every tree,
                   differences beyond the score field, records left in empty
                   rows, and cluster masks
``clusters``       every match line against every pairing of the two cluster
                   IDs, with true matches and misses by one bit
``config_starve``  a ``CTRL`` write lowering ``MAX_SWEEPS`` from 8 to 1 during
                   the first of six windows sent back to back with
                   ``s_axis_tvalid`` high across TLAST, three times, with the
                   new set in force from the third window on
=================  ==========================================================

The checks made in every cycle are listed in the testbench guide. The ones
that answer cases which are easy to get wrong are these:

* ``s_axis_tready`` and the ``m_axis`` outputs change only in the quarter
  cycle after a rising edge of ``clk``, also while ``rst_n`` falls between
  edges.
* From six ``clk`` cycles after ``rst_n`` falls until it rises, no beat is
  taken and ``m_axis_tvalid`` is low.
* Counter reads during traffic read the five counters in one order and then
  in the reverse order, and each value must come from a snapshot no older
  than that of the read before it.
* ``SWEEP_LIMITED`` never exceeds a ``WINDOWS`` value read after it in the
  same sequence, in every read of the counters.
* After each limited window of ``sweeps``, sixteen reads alternate
  ``WINDOWS`` and ``SWEEP_LIMITED``, starting 0 to 2 ``hclk`` periods after
  the last result in steps of one ``clk`` cycle from window to window. A
  ``WINDOWS`` register that takes a snapshot ahead of the others fails here
  at every seed (see Counter snapshots).
* After both resets, at the start of every case file, ``s_axis_tready``
  rises within the specification's bounds, more than 2 ``hclk`` plus 3
  ``clk`` periods and at most 3 ``hclk`` plus 4 ``clk`` periods after the
  release (see Ready after both resets).
* ``STATUS`` reads 1 right after a configuration write, and the next window
  runs with the configuration that the specification puts in force.
* The first result of every window that a reset does not drop appears
  exactly at the latency that the model gives for its sweep count, in every
  run and whatever the flow on ``m_axis``. This is the only check that sees
  the early stop of the sweeps, since the stop changes no result.

The review cases of the specification are placed as follows.

=============================================  ================================
Case                                           Run and entry
=============================================  ================================
Full window, then a one-record window with     ``workload``, windows 32 to 34
TLAST, then a third, ``tvalid`` high
``rst_n`` falling between ``clk`` edges        ``core_reset``, every reset
Each reset at its minimum length during a      ``both_resets``, second group
transfer with a second write waiting
Write and acknowledge in the same cycle        ``config``, last 14 windows
All five counters of one read sequence         ``ahb``, ``workload``,
                                               ``backpressure``
``CTRL`` write while a window is in flight     ``config``, last ten windows
Set reaching the core at the edge that         ``config_race``, every step
accepts a first beat
Set held while windows follow back to back     ``config_race``, second window
                                               of every step
Power-up with ``s_axis_tvalid`` already high   ``clusters``, window 0
=============================================  ================================

``rst_n`` is held for exactly four ``hclk`` plus four ``clk`` periods.
``hresetn`` is released at an ``hclk`` edge, so it is held for the smallest
whole number of ``hclk`` periods that reaches that length (six on both kits).

In the write and acknowledge sweep, the second write falls 0 to 13 ``hclk``
cycles after the first. A probe in a copy of the RTL showed that exactly one
of these delays puts the write in the cycle in which the acknowledge arrives,
on each kit.

The ``config_race`` run writes ``CTRL`` from 8 to 1 and offers the first beat
of a window with one record in row 0 and one in row 1, linked both ways, 0 to
47 ``clk`` cycles after the write begins. On the old set that window takes 19
cycles (two sweeps) and is not limited, and on the new set it takes 17 cycles
(one sweep) and counts in ``SWEEP_LIMITED``. A window that meets the set's
arrival must take exactly one of the two, and the counter check after each
step must agree with it. A window accepted before the write must take the
old set, and one offered after ``CFG_PENDING`` reads 0 the new set. A probe
in a copy of the RTL showed that one step on each kit puts the set's arrival
at the edge that accepts the first beat (step 13 on IHP, step 10 on ASAP7).

The core takes a set at the end of the first window boundary or idle cycle
after it arrives (Falaise-TCR interface specification, section Configuration
transfer). After a racing window on the old set the set is taken at that
window's boundary, so the second window of the step, sent with TVALID high
across TLAST, must run on the new set, and ``CFG_PENDING`` must read 1 until
the racing window's last result. The third window is offered one cycle after
``s_axis_tready`` rises, with TVALID low at that edge, and must also take the
new set. The testbench guide gives the rules for these windows (Falaise-TCR
testbench, section Racing configuration sets).

Power-up with TVALID high
-------------------------

With ``+valid_at_reset`` the testbench offers the first window of each case
file from the instant both resets fall, so at power-up ``s_axis_tvalid`` is
high from time 0 and stays high through the reset with the first beat held.
The interface specification gives the outcome (sections Resets, Stream
timing and Configuration transfer). No beat is taken and ``m_axis_tvalid``
is low from six ``clk`` cycles after the fall until release. After release
the core takes the reset configuration although TVALID is high, raises
``s_axis_tready``, and takes the held beat, and the window runs on the reset
configuration with the model's results and latency. ``STATUS`` reads 1 right
after release, and each counter read then gives 0 or a count that the
testbench saw within the last two snapshot periods. The case file may write
nothing but the reset values before its first window, or the run fails. The
``clusters`` run uses it, and its window 0 is taken 14 ``clk`` cycles after
release on IHP and 13 on ASAP7 (``FIGURE reset_ready_cycles``).

Each check was seen to fail on a bad input, with copies of the RTL made
outside the repository and run in Verilator on IHP.

===================================================  ==============================
Bad input                                            First failure
===================================================  ==============================
the core taking a set only while ``s_axis_tvalid``   ``clusters`` with
is low (``config_allowed`` masked with it)           ``+valid_at_reset``: ready still
                                                     low at the 14th ``clk`` edge,
                                                     the last within the bound (the
                                                     watchdog before release 2.2)
``s_axis_tready`` without its reset, and             ``s_axis_tready`` high while
``ready_rise`` without ``config_ok``                 the core is in reset, from the
                                                     sixth cycle
``RECORDS`` register not cleared by a reset,         ``RECORDS`` reads 1568 right
``+test=clusters,partial +valid_at_reset``           after power-up (in ``partial``)
``+test=sweeps +valid_at_reset``, whose first entry  the first window does not run
writes ``MAX_SWEEPS`` 1                              on the reset configuration
``+test=clusters,,partial``                          unknown test, then the case
                                                     file is missing
===================================================  ==============================

Ready after both resets
-----------------------

The interface specification bounds the first rise of ``s_axis_tready``
after the resets (section Resets, Ready after both resets). Every case file
starts with both resets released together at an ``hclk`` drive point, and
the testbench then holds the ready edge to more than 2 ``hclk`` plus 3
``clk`` periods and at most 3 ``hclk`` plus 4 ``clk`` periods after the
release, with or without ``+valid_at_reset``. A ready that is still low at
the last ``clk`` edge within the bound fails the run at once, before the
watchdog. The edges seen on the RTL, over the 13 power-ups of the twelve
runs, are these.

=================  ===================  ===================
Level              Bound, ``clk`` edge  Seen
=================  ===================  ===================
``falaise_ihp``    11th to 15th         13th (12 times),
                                        14th (once)
``falaise_asap7``  10th to 14th         12th
``falaise_asap7``  9th to 12th          11th (once), 12th
at 0.943 ns
=================  ===================  ===================

The bench releases both resets at the same instant, a quarter ``hclk``
period after an ``hclk`` edge, so the launch always comes 2.75 ``hclk``
periods after the release and the seen edges sit in the upper part of the
bound. The bound itself is the specification's, for any release phase.
Release orders other than both at once, and the wait after ``rst_n`` alone,
are not checked against it.

Each bound was seen to fail on a copy of the RTL made outside the
repository, in Verilator on both levels with the twelve runs of each design
file.

==========================================  =======================================
Copy                                        First failure, in all twelve runs
==========================================  =======================================
``config_ok`` dropped from ``ready_rise``   ready rose 3.86 ``clk`` cycles after
                                            the release, against more than 10.00
``config_take`` tied to 0, so the core      ready still low at the 14th ``clk``
never takes a configuration                 edge, the last within 14.50 cycles
==========================================  =======================================

The lines on IHP were::

    BENCH FAIL workload, cycle 28 at 158563: s_axis_tready rose 3.86 clk cycles after both resets ended, before the shortest wait of 2 hclk and 3 clk (10.00)
    BENCH FAIL workload, cycle 38 at 215703: s_axis_tready still low at clk edge 14 after both resets ended, the last within the longest wait of 3 hclk and 4 clk (14.50 clk cycles)

ASAP7 at 0.833 ns failed in the same way, at 3.56 cycles against 9.00 and
at the 13th edge against 13.00 cycles.

Until release 2.2 the first copy passed the power-up run, its window 0
taken 5 cycles after release instead of 14, and a core that never took its
configuration failed only at the watchdog, after 20,000 cycles, as the copy
masked with ``s_axis_tvalid`` in the table of the section before did.

Running
-------

=====================================  =======================================
Command                                What it does
=====================================  =======================================
``make bench``                         the IHP runs in the four-state
                                       simulator
``make bench-asap7``                   the ASAP7 runs in the four-state
                                       simulator
``make bench-verilator``               the IHP runs in Verilator
``make bench-verilator-asap7``         the ASAP7 runs in Verilator
``make bench-misses``                  the known misses on IHP, which must
                                       fail with their known lines
``make bench-misses-asap7``            the same on ASAP7
``make scan-shift LEVEL=L``            scan shift through the eight chains of
                                       ``build/L/final.v``
``make scan-shift-fault LEVEL=L``      the same on a copy with one scan
                                       connection cut, which must fail
``make reset-x LEVEL=L``               four-state reset check on the RTL
``make reset-x-netlist LEVEL=L``       the same on ``build/L/final.v``
``make reset-x-fault LEVEL=L``         the same on an RTL copy with a lost
                                       reset, which must fail
``make check-floorplan LEVEL=L``       floorplan and scan targets on the placed
                                       layout, or on the final one with
                                       ``FLOORPLAN_FINAL=1``
``make check-floorplan-bad LEVEL=L``   the same on a copy with a cell in the
                                       keep-out, which must fail
``make check-ties LEVEL=L``            the shared ties of the final layout (or
                                       ``TIES_DEF``) against their limits
``make check-ties-bad LEVEL=L``        the same on a copy with one tie over its
                                       load limit, which must fail
``make fill-timing LEVEL=L``           the IHP final layout timed with its metal
                                       fill as ground, both modes
``make fill-timing-bad``               the same on a layout without fill,
                                       which must fail
``make network-overflow LEVEL=L``      overflow by layer in the network region
``make check-views LEVEL=L``           the hand-off views against the final
                                       layout, in the router
``make check-views-signoff-timer``     the timing models of level ``L`` against
                                       the final netlist and SPEF, in OpenSTA
``make check-views-bad LEVEL=L``       both on views with a moved pin and
                                       the wrong corner's model, which must fail
``make compare-views LEVEL=L``         the abstract and timing models against
                                       the views in ``BASE_VIEWS``
``make compare-views-planted``         the same on copies of level ``L``'s
                                       views with a moved pin, a changed arc, a
                                       missing model and a line that is no
                                       Liberty, which must be reported or fail
=====================================  =======================================

The twelve runs of one level took 1.73 s together on IHP and 1.81 s on
ASAP7 in the sign-off command's Verilator build (``rtl_simulation_s``,
release 2.2's bench), well inside the 40 s that the command allows. Its
bench check took 37 s on IHP and 53 s on ASAP7, the build included. In
``make bench-verilator`` the runs took 2.2 s together on each level
(``config_race`` the longest), and in ``make bench`` and ``make
bench-asap7`` 4.0 s and 3.9 s. With their builds the four targets took
35 s, 30 s, 5 s and 5 s. All twelve pass on
both levels in both simulators (``make bench-verilator``, ``make
bench-verilator-asap7``, ``make bench`` and ``make bench-asap7``). With
release 2.2's bench all twelve also pass in Verilator at the testbench
seeds 2 to 9, on IHP and on ASAP7 at 0.833 ns and 0.943 ns. The sign-off
command's gate-level check passed all 24 items of each level with release
2.0's bench on release 2.0's netlists, in the sign-off runs with
``--record`` (runs/release_2.0.rst). It was not run with release 2.2's
bench.

Figures
-------

Each run prints a figure once, after its last case file, as the worst over
its files, and lines that start with ``case`` give each file's own value
before that. The sign-off command takes a figure from the ``workload`` run,
or else from the first run that prints it, together with its smallest and
largest value over the runs. The limits are the specification's. The values
come from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` with ``--out build/tb_signoff_ihp`` and
``build/tb_signoff_asap7``, and the same values from ``make
bench-verilator``.

==============================  ===============  =============  ==================================
Figure                          IHP / ASAP7      Limit          Printed by
==============================  ===============  =============  ==================================
``slots``                       7                               ``workload``
``window_cycles``               137              144            ``workload``
``latency_cycles``              24, least 19     28             every run that times a window
                                                                with ``m_axis_tready`` high (19
                                                                in ``clusters``)
``config_clear_clk``            269.5 / 275.7    313.0 / 307.9  ``workload``, and 280.0 / 283.7
                                                                in ``config_race``
``config_clear_window_cycles``  137              B + K + 25     ``workload``, and 145 in
                                                                ``config_race``
``config_clear_hclk``           77.0 / 104.0                    ``workload``, and 80.0 / 107.0
                                                                in ``config_race``
``reset_ready_cycles``          8 to 16 /        none given     ``core_reset`` (16 / 12),
                                7 to 13                         ``bus_reset`` (8 / 7),
                                                                ``both_resets`` (15 / 13), and
                                                                the power-up of ``clusters``
                                                                (14 / 13)
==============================  ===============  =============  ==================================

The ``config_clear_clk`` limit is the bound of 292 ``clk`` plus 6 ``hclk``
cycles, in ``clk`` cycles. In the run of ``config`` and ``config_starve``
the first file has the longer latency (24 cycles, against 19), and the run
prints 24.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 26 and 14 of them. The draw depends on
the text of the RTL alone, so both levels draw the same mutants, apart from
one in the kit's clock gate wrapper. Each round below is a run of ``signoff
run signoff/<level>.toml --only lock,design,bench,mutants`` (round 4 with
``coverage`` in the same call, rounds 5 and 6 as ``--only
design,bench,coverage,mutants``). Rounds 5 and 6 are on the RTL of release
1.1, with ``SWEEP_LIMITED``, whose details are in the run record (Mutants and
coverage, sections Round 5 and Round 6). Round 6 runs the mutants on the
RTL, with ``config_race`` checking that a held set waits while windows follow
back to back. Round 7 is on the RTL of release 2.0 with the present
testbench, as ``--only lock,design,bench,coverage,mutants`` (section Round 7
of the same record), and its one survivor is the ``link_array`` bit below.

=====  ================================  ==========  ==========  ============
Round  Testbench                         All         Control     Level
=====  ================================  ==========  ==========  ============
1      as first written                  27 of 30    17 of 20    both
2      position window, near ties,       30 of 30    18 of 20    both
       match lines, ``test_mode``
3      also wrapped differences and      30 of 30    18 of 20    both
       empty rows
4      also the exact latency of every   30 of 30    18 of 20    both
       window, and windows that stop
       the sweeps after each count
5a     also ``SWEEP_LIMITED`` against    30 of 30    19 of 20    IHP
       the model and counter checks      30 of 30    18 of 20    ASAP7
       after resets and sweep limits
5b     also every pair of counters read  30 of 30    19 of 20    both
       next to each other, and
       ``CLONES`` rising just before
       ``WINDOWS``
6      also a set racing the first beat  30 of 30    19 of 20    both
       of a window (``config_race``),
       held while windows follow back
       to back
7      release 2.0: thirteen case files  30 of 30    19 of 20    both
       in twelve runs, and power-up
       with TVALID high
8      release 2.1: round 7's bench,     30 of 30    18 of 20    ASAP7
       locked, with ``clk`` at 0.833 ns
9      release 2.2: snapshot reads       30 of 30    19 of 20    both
       after limited windows, ready
       bounds after both resets
=====  ================================  ==========  ==========  ============

Round 8's second survivor, ``snapshot_arrive`` inverted as the load
condition of ``u_cdc.windows_register``, was caught at 0.943 ns, and the
bench was locked for release 2.1. Its catch had rested on the random reads
meeting it by chance, which at 0.833 ns they did at the bench seeds 2 to
9 but not at seed 1, the sign-off command's. Round 9 catches it on both levels, on ASAP7 through
the snapshot reads of ``sweeps`` (runs/mutants.rst, Release 2.2, testbench
rounds). The one survivor of round 9 is ``u_link.up_count[113]``, whose bit
no input can set. The sign-off command's own proof does not decide it in
its time, and a k-induction proof of the project does (see Upward count
bound).

The survivors of round 1 and the tests that answered them:

* ``row_pair_net``, bit 3 of the position ceiling of slot 2 stuck at 0. No
  window had a pair exactly at the ceiling in that slot. The ``ties`` run now
  places every slot at both ends of the position field, exactly at and one
  past each cut.
* ``min_tree``, bit 0 of a right-hand key stuck at 0 in a best-below tree.
  It shows only when two candidates differ by one. The ``ties`` run now has
  windows in which every record is a candidate of every neighbour with close
  scores.
* ``match_array``, one inverted bit in the comparison of an entry's second ID
  with the key's first. The ``clusters`` run now tests every match line and
  pairing, each bit in both directions.
* ``cell_reset_sync``, ``test_mode`` no longer holding the core reset off.
  ``core_reset`` and ``bus_reset`` now pulse the resets under ``test_mode``.

Two control mutants survived rounds 1 to 4, and no test at the ports can
tell them from the RTL. The first is no longer drawn in round 5, where the
line changed, and the second is the only survivor of round 5b:

* ``csr_cdc``, the load of the held counter snapshot inverted. The held
  snapshot is then reloaded while its request crosses to ``hclk``, so the
  registers take all the counters from a later edge. Every value read
  still comes from one snapshot taken at one edge, well within the
  specification's bound. The specification does not give the cycle of the acknowledge that
  starts a snapshot, nor the edge at which the registers are written, so it
  leaves the edge of each snapshot free within that bound. What is wrong is
  that the bus changes while ``hclk`` samples it, a crossing fault that
  zero-delay simulation cannot show.
* ``link_array``, bit 2 of the upward count of row 5 stuck at 0. Row 5 has
  only rows 6 and 7 above it, so its count never exceeds 2 and that bit is
  never set.

A second draw (``--seed 2``) was run on the IHP level as a review of the
testbench. It caught 26 of 30 and 18 of 20 on the round 2 testbench, 28 of
30 and 18 of 20 on round 3, and 28 of 30 and 19 of 20 on round 4. Round 3
added its tests for two of the survivors, a valid bit of an empty slot stuck
at 1 and a curvature difference beyond the score field that no longer
saturates. Round 4 added the exact latency check for a third, the sweep's
change flag stuck at 1, which runs every window for ``MAX_SWEEPS`` sweeps
without changing a result. The three survivors left cannot be told from the
RTL at the ports: an inverted clock at one record's clock gate (the record is
then written at the falling edge with the same data), a reset value of the
pair pipeline that seven link writes flush, and the snapshot load of
``csr_cdc`` stuck on, which is free for the reason above.

The survivor of round 5a on ASAP7 was the load condition of
``windows_register`` inverted, which shows ``WINDOWS`` up to two ``hclk``
cycles before the other counters. Round 5b reads every pair of counters next
to each other, makes half of the background reads counter sequences, and
ends the ``ahb`` run with 40 windows in which ``CLONES`` rises one to three
cycles before ``WINDOWS``, and the mutant is caught on both levels. The
second draw on the round 5b testbench caught 28 of 30 and 20 of 20, and left
the clock gate and the pair pipeline's reset value.

Coverage
--------

Each figure is from ``signoff run signoff/<level>.toml --only coverage`` (in
rounds 4 to 6 together with the mutants) over all runs of the round. The
limit is 90 % of lines and of branches.

=============  ==============================  ======================  ======================
Level          Testbench                       Lines                   Branches
=============  ==============================  ======================  ======================
falaise_ihp    as first written, ten runs      99.6 % (454 of 456)     99.4 % (166 of 167)
falaise_ihp    eleven runs, one exclusion      100 % (454 of 454)      100 % (166 of 166)
falaise_asap7  eleven runs, one exclusion      100 % (454 of 454)      100 % (166 of 166)
both           round 4, exact latency          100 % (454 of 454)      100 % (166 of 166)
both           round 5b, ``SWEEP_LIMITED``     100 % (470 of 470)      100 % (172 of 172)
both           round 6, ``config_race``        100 % (470 of 470)      100 % (172 of 172)
both           round 7, release 2.0            100 % (470 of 470)      100 % (172 of 172)
=============  ==============================  ======================  ======================

The one item that no run reaches is the default branch of the phase state
machine in ``window_ctrl``, with its two lines. The phase register is written
only with the five codes of its type, so no input reaches that branch, and
the sign-off configuration of each level excludes it with that reason.

Upward count bound
------------------

Bit 2 of the upward count of row 5, slot 2 (``u_link.up_count[113]``) is
never set, so its mutant changes no output. Run the proof with::

    python3 tests/formal/up_count_bound.py --out build/formal/up_count

The script writes copies of ``window_ctrl`` and ``link_array`` into the
work folder, with the clock gates written as enables and the count and
phase brought out, and proves with sby, by k-induction at depth 24, that
the bit stays 0 once a core reset and a clear of the counts have happened.
All other inputs of the two units are free, and ``MAX_SWEEPS`` is assumed
to lie between 1 and 8 and to change only after a cycle in which a set may
be taken. The invariants that make the proof inductive follow the argument:
row 6 grows only in the first sweep, so row 5 grows in the first sweep and
the one after it, and every sweep phase starts after a clear. Covers show
the count reaching 2. The script ends with ``UP_COUNT BOUND PASS`` and fails
if a rewritten line of the RTL is not found, if sby is missing, or if a
step does not pass. With ``--bad`` it runs a copy whose growth flags never
fall, and passes only when the bound then fails, which it does at step 18.
The equivalence checker did not decide the same question (runs/mutants.rst,
Release 2.2, testbench rounds).

Scan shift
----------

``make scan-shift LEVEL=L`` checks that a pattern passes through each of the
eight chains of the final netlist. It needs ``build/L/final.v`` and
``build/L/6_final.def``. If they are missing, run ``make finish LEVEL=L``
first.

``scripts/scan_chains.tcl`` reads the chain order from the layout. It follows
each chain from ``scan_in[n]`` through buffers and inverters to the scan input
of each flip-flop in turn, until it reaches ``scan_out[n]``, and counts the
flip-flops and the inversions. It fails on a branch, a loop, a chain that
ends anywhere else, or a scan flip-flop on no chain. ASAP7's scan flip-flops
have only an inverted output, so a chain of odd length inverts.

``scripts/scan_shift_tb.sv`` then holds ``scan_en`` and ``test_mode`` high,
drives both clocks at the shift period (20 ns on IHP, 10 ns on ASAP7), shifts
a pseudo-random sequence into every chain for the longest chain's length plus
300 cycles, and compares each ``scan_out[n]`` with the bit sent that chain's
length in cycles before, with the derived polarity. Every chain must show at
least 300 compared bits, none wrong and none unknown. The cell models are the
kits' own, and ``scripts/sim_cells.tcl`` adds ASAP7's RVT models under their
LVT and SLVT names, since the kit ships models of the RVT cells alone.

====================  =============================  ===========  =========
Level                 Chains (flip-flops)            Bits         Result
====================  =============================  ===========  =========
falaise_ihp           0 to 4: 1063, 5 and 6: 1064,   3,225        pass
                      7 (``hclk``): 252
falaise_asap7         the same, chains 0 to 4        3,225        pass
                      invert
====================  =============================  ===========  =========

``make scan-shift-fault LEVEL=L`` writes a copy of the netlist in which
``scripts/scan_break.tcl`` ties the scan input of the thousandth scan
flip-flop low, and runs the shift on it. On IHP chain 1 then shows 145 wrong
bits of 302 and the check fails, as it must. The chain order still comes from
the unbroken layout.

Four-state reset check
----------------------

``make reset-x LEVEL=L`` simulates the RTL in four states with every
flip-flop and every input unknown at the start. Both resets fall with the
other inputs still unknown. Once both have been held for their minimum
length, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are sampled
at every falling edge of ``clk``, and ``hreadyout`` and ``hresp`` at every
falling edge of ``hclk``. None may be unknown from then on, through the
release, a configuration write, the ``STATUS`` polls, one window of three
records with stalls on the result stream, and a counter read. Data inputs
are unknown whenever they are not qualified, and ``scan_in`` is unknown
throughout. ``make reset-x-netlist LEVEL=L`` runs the same on the final
netlist with the kit's cell models.

Both levels pass on the RTL and on their final netlists. ``make reset-x-fault
LEVEL=L`` runs the check on a copy of ``window_ctrl`` in which the flag that
records a received configuration keeps its value through the reset.
``s_axis_tready`` is then unknown after release, and the check fails on both
levels, as it must.

What is not covered
-------------------

* A read whose address phase ends at the edge where a snapshot is written
  must return the earlier snapshot. The edge at which the registers take a
  snapshot cannot be seen at the ports, and a read that returned the new
  value would look the same as a snapshot that arrived one edge earlier, so
  no port test can tell the two apart.
* The edge at which a snapshot is taken is checked only against the
  specification's bound, which is all that the ports show. A snapshot taken
  later than the acknowledge of the one before passes.
* A window that a reset drops before its first result is not timed.
* The counter read check finds a counter taken at another edge only where
  the counters move faster than the snapshot period. With ``CLONES`` read
  from the live count instead of the snapshot, a probe passed every run,
  because ``CLONES`` and ``WINDOWS`` move at nearly the same edge. The same
  probe on ``RECORDS`` failed the ``ahb`` run, and on ``SWEEP_LIMITED`` the
  ``ahb`` run.
* A copy of ``csr_cdc`` that loads one counter register in every ``hclk``
  cycle except the one in which a snapshot arrives fails at every testbench
  seed from 1 to 9, on both levels, for ``WINDOWS``, ``RECORDS`` and
  ``SWEEP_LIMITED`` (release 1.1's bench, at 0.943 ns on ASAP7). For
  ``DROPPED`` and ``CLONES`` it fails at three to five of the nine seeds,
  because in no run does another counter rise shortly before them while the
  counters are read. Only the ``WINDOWS`` copy has a directed test, the
  snapshot reads of ``sweeps``, which fail it at every seed from 1 to 20 on
  IHP and on ASAP7 at 0.833 ns and 0.943 ns. The random reads alone missed
  it at seed 1 at 0.833 ns. The other four copies were not run again with
  the present testbench.
* The scan check covers shift alone, without capture, in zero-delay
  simulation. Shift timing is the sign-off command's timing check in the
  shift mode.
* The four-state check is one short sequence from one unknown start. The
  testbench's runs on netlists from random and all-ones starts are the
  sign-off command's gate-level check.
* Sign-off's extractor does not read fill shapes, so the IHP block is
  signed off without its metal fill. ``make fill-timing`` times it with the
  fill as ground, an upper bound, and fails on negative slack; floating fill
  is not modelled.
* The ready bounds after reset are checked only with both resets released
  at the same instant, a quarter ``hclk`` period after an ``hclk`` edge, so
  the launch of the reset set always falls 2.75 ``hclk`` periods after the
  release. The other release orders and ``rst_n`` alone rest on the
  derivation in the specification. After a reset of one domain alone a core
  that never takes its configuration still fails only at the watchdog.
* The floorplan check found no fault of the keep-out's metal fill until it
  was given the item ``keepout_fill``: the IHP layouts before commit 1b7c6a6
  held 48,475 fill shapes there. It now fails on such a layout.
* The view check times the block and its models with the router's timer.
  OpenROAD's timer gives some cells other delays, and the same comparison in
  it differs by up to 15 ps on a few ports (the integration notes give the
  figures).
* The edge at which a configuration set reaches the core cannot be seen at
  the ports, so a window that races a set may take either set. A copy of
  ``window_ctrl`` that also takes a set at the edge that accepts a window's
  first beat is caught only by the window sent back to back behind a racing
  window, which then takes the new set.
* The ``STATUS`` read that returns ``CFG_PENDING`` 0 completes later than the
  set reaches the core on both kits, so the rule that a window offered after
  that read takes the new set has failed only on a bad case file. Copies of
  ``csr_cdc`` whose ``CFG_PENDING`` clears early or never reads 1 are caught
  by the check on the window that follows a racing window on the old set.

Known misses
------------

A known miss is a run that a user would expect to pass but that the design
fails, and that the RTL of the release may not fix. It is kept out of the
design files, so the sign-off command does not run it, and ``make
bench-misses`` and ``make bench-misses-asap7`` play it instead. The target
passes while the run fails with its known first line. It fails with "the
miss is gone, move the run into the bench" when the run passes, and it also
fails when the run fails in any other way.

No miss is listed. ``config_starve`` was the miss of release 1.1, whose core
took a set only in a cycle in which it was idle and no beat was offered or
accepted, so under back-to-back windows with ``s_axis_tvalid`` held high the
set waited. It failed on both levels with::

    BENCH FAIL config_starve, cycle 186 at 1061375: window 2: latency 19 cycles, expected 17 for 1 sweeps with MAX_SWEEPS 1

The core now takes a set at the window boundary, and ``config_starve``
passes on both levels in the run it shares with ``config``.

Release 1.2
-----------

Release 2.0 merged release 1.2's patches into ``rtl/``, ``model/``, ``tb/``
and ``tests/cases/``, so the main testbench (``make bench``) now runs what
this section describes, and the targets below are in commit 62b0d34 only.

Release 1.2 takes a configuration set at the window boundary (Falaise-TCR
interface specification, section Configuration transfer). Its RTL, model,
testbench and cases are patches in ``eco/`` that ``make patched-copy``
applies to a copy in ``build/release-1.2/src``. The design files
``designs/LEVEL_1.2.json`` point at that copy, and the twelve runs keep
their names, so the starvation case and the new directed cases sit in the
existing case files, and ``config_starve`` is a run of its own that must now
pass.

The copy's ``config_race`` run holds each racing window to the new rule. A
window runs on the new set once the set has reached the core, never returns
to the old set after a window on the new set, and sees ``CFG_PENDING`` read
1 until its last result while it is on the old set. For a write of one
register the set is also held to the edge at which it reaches the core,
which rests on the handshake of the plan (launch one ``hclk`` edge after the
write, two ``clk`` flip-flops). The run sweeps a write across a window of
eight linked rows and the start of the next one, with TVALID held high and
with one-cycle gaps. A probe on a scratch copy of the testbench showed that
on both levels some step puts the arrival in each phase, in the boundary
cycle and at the edge that accepts the next first beat. It also plays
``MAX_SWEEPS`` 8, 1 and 8 on three full windows back to back, each held to
its own latency, results and ``SWEEP_LIMITED``, six one-record windows after
a write, and twelve 64-beat windows with a record dropped in every row.
``workload`` writes two sets back to back during its full windows and times
``CFG_PENDING`` against its bound. Every run checks that a window offered by
the boundary starts two edges after the last result before it. The reset
runs end with windows offered while the core waits for its configuration.

=====================================  =======================================
Command                                What it does
=====================================  =======================================
``make patched-copy``                  the copy of ``rtl/``, ``model/``,
                                       ``tb/`` and ``tests/cases/`` with
                                       ``eco/*.patch`` applied
``make bench-1.2``                     the copy's IHP runs in the four-state
                                       simulator (``-asap7`` for ASAP7)
``make bench-verilator-1.2``           the same in Verilator
``make bench-misses-1.2``              the copy's known misses, none
=====================================  =======================================

Figures of the copy's runs, the same on both kits where one value is given:

==============================  ===============  ======================
Figure                          IHP / ASAP7      Bound
==============================  ===============  ======================
``window_cycles``               137              144
``latency_cycles``              24               28
``config_clear_clk``, worst     280.0 / 283.7    313.0 / 307.9 ``clk``
``config_clear_window_cycles``  145              B + K + 25 = 145
``reset_ready_cycles``          16 / 12          none given
==============================  ===============  ======================

The worst ``CFG_PENDING`` time comes from ``config_race`` over seeds 1 to 9.
The bound is 292 ``clk`` plus 6 ``hclk`` cycles, expressed in ``clk``
cycles. On the copy, ``signoff run`` with the functional groups gave lines
and branches 100%, mutants 30 of 30 and 19 of 20 on both kits. The one
survivor is the known one (bit 2 of row 5's upward count stuck at 0, which
no input can reach), and the draw puts no mutant on the changed line. Eight
hand mutants of that line that change behaviour were all caught, three of
them only once the exact arrival check was added. The 1.2 testbench fails
on the release 1.1 RTL (``workload``: ``CFG_PENDING`` still 1 after 322
``clk`` cycles, and ``config_race``), and ``make bench-misses-1.2`` fails
there too. Power-up with TVALID already high was not run on the copy. The
present testbench runs it (see Power-up with TVALID high). The copy's testbench has not been run at gate level outside the
sign-off command.

Release 1.3 (open)
------------------

Release 1.3 changes no function: its testbench and case files are release
1.2's, held by the sign-off command's lock. Its sign-off configurations run
the copy's twelve runs and ``config_starve``; the sign-off command takes at
most twelve bench runs, so its ``design`` check fails on the thirteenth,
which stands as a pending row starting with ``tool:``, and ``config_starve``
runs in ``make bench-misses-1.2`` on the copy's RTL instead; with the
command's version 1.6d the row still fails on the thirteenth run. On the
layouts of commit 1929fbb, rebuilt from an empty build folder, the sign-off
command's ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``equiv`` and
``rtl`` checks passed on both kits, and the equivalence checker proved both
recovered netlists equal to release 1.2's patched synthesis (``make
recovery-equiv``).

The recovery's guard (``make guard``, ``scripts/guard_check.py``) compares
the final timing reports with release 1.2's, endpoint by endpoint, and
``make guard-bad`` plants one endpoint 10 ps under its bound in a copy of the
reports, which the guard must fail and name; it did on both kits. On the
layouts of commit 8eebaea the guard itself failed by 1 to 3 ps; on those of
commit 1929fbb it passes on both kits, at every endpoint of both modes and
every corner's worst hold (runs/recovery_1.3.rst). The floorplan check
fails on those layouts on utilization alone, the target that the recovery
did not reach.
