Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic from the RTL text, so both levels draw the same set. Each round ran
``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` on the
testbench of that round, and ``--only coverage`` alongside. Round 4 ran both
in one call, ``--only lock,design,bench,coverage,mutants -j 4``, and rounds 5
and 6 ``--only design,bench,coverage,mutants -j 4``.

=====  ================================================  ===========  ===========
Round  Testbench                                         All (26)     Control (14)
=====  ================================================  ===========  ===========
1      ten runs, as first written                        27 of 30     17 of 20
2      position edges, near ties, every match line,      30 of 30     18 of 20
       resets pulsed under ``test_mode``, clusters run
3      wrapped differences, stale records in empty rows  30 of 30     18 of 20
4      exact latency of every window from the model's    30 of 30     18 of 20
       sweep count, windows that stop the sweeps after
       each count
5a     ``SWEEP_LIMITED`` against the model, limited      30 of 30     19 of 20 (IHP),
       windows before each reset, counter checks                      18 of 20 (ASAP7)
5b     every pair of counters read next to each other,   30 of 30     19 of 20
       more counter reads in traffic, CLONES rising
       just before WINDOWS
6      a set racing the first beat of a window           30 of 30     19 of 20
       (``config_race``), held while windows follow
       back to back
7      release 2.0: thirteen case files in twelve runs   30 of 30     19 of 20
       (``config`` and ``config_starve`` in one run),
       power-up with TVALID high in ``clusters``
=====  ================================================  ===========  ===========

The round 1 survivors were a position ceiling bit stuck at 0, a minimum-tree
key bit stuck at 0, one inverted match line, and ``test_mode`` failing to hold
the core reset off. Each now has a test that catches it.

Round 4 gave the same scores on both levels. Its sign-off lines on IHP were::

    PASS  mutants      2 of 2 items passed, 128 s
            note: survivor 90 (control): rtl/csr_cdc.sv:136: u_cdc.snapshot_launch inverted as the condition of 'snapshot_held <= {clones_count, dropped_count, records_count, windows_count};', in the logic of u_cdc.snapshot_held
            note: survivor 96 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

Round 5, ``SWEEP_LIMITED``
--------------------------

Release 1.1 added the counter ``SWEEP_LIMITED`` and widened the snapshot to
five counters (RTL of commit c638324). The draw follows the text of each
expression, so it changed where the RTL changed. The snapshot load of
``csr_cdc`` that survived rounds 1 to 4 is no longer drawn. Four mutants of
the main draw lie in new or changed logic: a bit of ``sweep_limited_register``
stuck at 1, the address match of ``mapped`` in ``csr_ahb``, the value of
``window_limited``, and, in control logic, the load condition of
``windows_register`` in the register block that now also loads
``SWEEP_LIMITED``.

Round 5a was the first testbench with the counter checks. On IHP every new
mutant was caught. On ASAP7 one survived::

    PASS  mutants      2 of 2 items passed, 148 s
            note: survivor 95 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)
            note: survivor 109 (control): rtl/csr_cdc.sv:153: u_cdc.snapshot_arrive inverted as the condition of 'end else if (snapshot_arrive) begin', in the logic of u_cdc.windows_register

With mutant 109, ``WINDOWS`` is loaded in every ``hclk`` cycle except the one
in which a snapshot arrives, so it shows the held snapshot up to two ``hclk``
cycles before the other four counters do. The counter read check sees this
only when another counter rises shortly before ``WINDOWS`` in the same
snapshot period and the two are read next to each other in that order. A
copy of ``csr_cdc`` with the same change, run with the testbench seeds 1 to
9, failed at 6 of 9 seeds on ASAP7 (not at seed 1, which the sign-off
command uses) and at 7 of 9 on IHP.

Round 5b answered it in the testbench. The four read orders now put every
pair of counters next to each other, half of the background reads are
counter sequences, and the ``ahb`` run ends with 40 windows in which
``CLONES`` rises one to three cycles before ``WINDOWS``. The same copy then
failed the ``ahb`` run at every seed from 1 to 9 on both levels. Copies that
load ``RECORDS`` or ``SWEEP_LIMITED`` the same way failed at least one run at
every seed on both levels. Mutant 109 is caught on both levels (the failing
run reported is ``backpressure`` on IHP and ``ahb`` on ASAP7). The sign-off
lines of round 5b on ASAP7 were::

    PASS  coverage     4 of 4 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 131 s
            note: survivor 95 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

Before the mutants, each new check was seen to fail on a copy of the RTL made
outside the repository, run in the four-state simulator.

================================================  ==============================
Fault in the copy                                 Runs that failed
================================================  ==============================
``window_limited`` set when the sweeps reach      all but ``clusters``
``MAX_SWEEPS``, so L = ``MAX_SWEEPS`` counts
``sweep_limited_count`` without its reset         all eleven
``sweep_limited_register`` not cleared            ``core_reset``, ``bus_reset``,
                                                  ``both_resets``
``SWEEP_LIMITED`` counting kept records           all eleven, also on
                                                  ``SWEEP_LIMITED`` > ``WINDOWS``
``SWEEP_LIMITED`` reading the held ``CLONES``     all eleven
``SWEEP_LIMITED`` taken from the live count       ``ahb``
``0x034`` mapped as well                          ``ahb``
the RTL of release 1.0 (``0x030`` gives ERROR)    all eleven
================================================  ==============================

The ``sweeps`` run also failed on a case file with one limited flag cleared,
where the bench's count no longer equals the model's, and on a case file with
no counter check entry.

Round 6, a set racing the first beat
------------------------------------

Round 6 adds the run ``config_race`` and uses the same RTL (commit c638324).
A set that lowers ``MAX_SWEEPS`` from 8 to 1 is written while the first beat
of a two-record chain window is offered 0 to 47 ``clk`` cycles after the
write begins. The racing window may take either set, as 19 cycles without a
limit or 17 cycles with one.

In its first form the run expected the next window, sent with TVALID high
across TLAST, to take the new set. It failed on the RTL on both levels, so
coverage and the mutants could not run. The IHP lines were::

    FAIL  bench        15 of 16 items passed, 34 s
            fail run/test=config_race,hclk_ns=20: BENCH FAIL config_race, cycle 159 at 907097: window 1: latency 19 cycles, expected 17 for 1 sweeps with MAX_SWEEPS 1, after: race: window 0, first beat 0 clk after the write began, latency 19, old set, accepted before the write
    ERROR coverage     1 of 2 items passed, 34 s
    ERROR mutants      0 of 1 items passed, 34 s
    SIGNOFF FAIL falaise_ihp (not signed off): 1 passed; failed: bench, coverage, mutants

The window after each racing window that took the old set (14 of 48 on IHP,
11 on ASAP7) ran on the old set again. ``window_ctrl`` lets the core take a
set only when ``config_allowed`` is high, that is in the idle phase with no
beat in the input register and none accepted. With TVALID held high between
windows no such cycle comes, so the set waits and ``CFG_PENDING`` stays 1.
The specification now states this rule (Falaise-TCR interface specification,
section Configuration transfer, and the table in section Where requests
meet), and the RTL is not changed in this release.

The run now checks that rule. The window sent back to back behind a racing
window must take the racing window's set. After a racing window on the old
set, ``CFG_PENDING`` must read 1 while that window is in flight, and no read
may return 0 before its last result. In every other step that window is a
single record. A third window, offered one cycle after ``s_axis_tready``
rises with TVALID low at that edge, must take the new set. A user's
expectation that a set written during continuous traffic is applied at a
window boundary is kept as the known miss ``config_starve``, which ``make
bench-misses`` and ``make bench-misses-asap7`` run outside the design files.
It fails on both levels as expected::

    bench: falaise_ihp miss config_starve: fails as known, expected miss
    bench:   BENCH FAIL config_starve, cycle 186 at 1061375: window 2: latency 19 cycles, expected 17 for 1 sweeps with MAX_SWEEPS 1

The figures of this round come from ``signoff run signoff/falaise_ihp.toml
--only design,bench,coverage,mutants --out build/so_tb_ihp3 -j 4`` and then
the same for ``falaise_asap7`` with ``--out build/so_tb_asap73``. The IHP
lines were::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     4 of 4 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 126 s
            note: survivor 95 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

ASAP7 gave the same verdicts and scores::

    PASS  coverage     4 of 4 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 125 s
            note: survivor 95 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

=============  ==========================  ==========  ==========  =========  ==========
Level          Testbench                   All         Control     Lines      Branches
=============  ==========================  ==========  ==========  =========  ==========
falaise_ihp    round 5b                    30 of 30    19 of 20    100 %      100 %
falaise_ihp    round 6, first form         not run     not run     not run    not run
falaise_ihp    round 6                     30 of 30    19 of 20    100 %      100 %
falaise_asap7  round 5b                    30 of 30    19 of 20    100 %      100 %
falaise_asap7  round 6, first form         not run     not run     not run    not run
falaise_asap7  round 6                     30 of 30    19 of 20    100 %      100 %
=============  ==========================  ==========  ==========  =========  ==========

Coverage is 470 of 470 lines and 172 of 172 branches on both levels. No
mutant of the draw is reported as caught by ``config_race``.

Its checks were seen to fail on copies made outside the repository, each run
alone in the four-state simulator with the testbench of this round.

==================================================  ============================
Bad input                                           First failure on IHP
==================================================  ============================
``config_allowed`` ignoring the input register      window 1: latency 17 cycles,
                                                    expected 18, and
                                                    ``CFG_PENDING`` read 0 before
                                                    its last result
``config_allowed`` ignoring the beat accepted in    window 1: latency 17 cycles,
that cycle                                          expected 18
``config_allowed`` needing two idle cycles in a     window 2: latency 19 cycles,
row                                                 expected 17
``config_allowed`` also high in the compare phase   window 0: first beat accepted
                                                    before the write, but latency
                                                    17 is not the old set's 19
``CFG_PENDING`` clearing once the set is launched   window 1 follows a racing
                                                    window on the old set, but
                                                    ``CFG_PENDING`` read 0 before
                                                    its last result
``CFG_PENDING`` never reading 1                     ``STATUS`` 0 right after
                                                    power-up, then as above
the core acknowledging a set it may not take yet    window 2: latency 19 cycles,
                                                    expected 17
case file with each racing window's two outcomes    window 0: first beat accepted
swapped                                             before the write, but latency
                                                    19 is not the old set's 17
case file pairing the new set's latency with the    ``SWEEP_LIMITED`` reads 16 at
old set's limit                                     check 15, expected 15
case file giving the new set a latency of 18        window 42: latency 17 cycles
                                                    fits neither set
case file without the outcomes of the windows       window 43: latency 17 cycles,
sent back to back                                   expected 18
case file cut after step 5                          the racing windows did not
                                                    span the write and the
                                                    clearing of ``CFG_PENDING``
case file with steps 30 to 47 alone, where every    as above, and no window
racing window takes the new set                     followed a racing window on
                                                    the old set with
                                                    ``CFG_PENDING`` checked
==================================================  ============================

ASAP7 failed on each copy of the RTL in the same way, and on the two case
files that were run there (the outcomes of the second windows left out, and
the cut after step 5). The copy that ignores the beat accepted in that
cycle passed every run of round 6 in its first form, because it took the
held set at the next window's first beat. It is caught now, since the
window sent back to back behind a racing window must keep the old set.
``make bench-misses`` was seen to fail in both ways that it reports. With
that copy, ``config_starve`` passes and the target reports that the miss is
gone. With a set also taken in the compare phase, the run fails first on
window 0 and the target reports a failure of another kind.

Round 7, release 2.0
--------------------

Round 7 runs the RTL of release 2.0, which has release 1.2's function, with
the testbench of that release. A run now plays a list of case files
(``+test=config,config_starve``), each from both resets with all of its
checks, and prints each figure once as the worst over its files. The twelve
runs that the sign-off command allows then carry all thirteen case files,
and ``config_starve``, a known miss until release 1.1, runs beside
``config``. The ``clusters`` run adds ``+valid_at_reset``, which holds the
first window's first beat with TVALID high from time 0 through both resets.

The figures come from ``signoff run signoff/falaise_ihp.toml --only
lock,design,bench,coverage,mutants --out build/tb_signoff_ihp -j 3`` and then
the same for ``falaise_asap7`` with ``--out build/tb_signoff_asap7``. The
IHP lines were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     4 of 4 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 189 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 95 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

ASAP7 gave the same verdicts and scores, with the bench check at 65 s,
coverage at 69 s and the mutants at 182 s. The mutant proved equivalent and
replaced is ``result_out`` line 106, ``source_found`` stuck at 1 as the
condition of the shown source, which is 0 whenever the source is not found.

=============  ==============  ==========  ==========  =========  ==========
Level          Testbench       All         Control     Lines      Branches
=============  ==============  ==========  ==========  =========  ==========
falaise_ihp    round 6         30 of 30    19 of 20    100 %      100 %
falaise_ihp    round 7         30 of 30    19 of 20    100 %      100 %
falaise_asap7  round 6         30 of 30    19 of 20    100 %      100 %
falaise_asap7  round 7         30 of 30    19 of 20    100 %      100 %
=============  ==============  ==========  ==========  =========  ==========

Coverage is 470 of 470 lines and 172 of 172 branches on both levels, with
the exclusion of the phase case's ``default`` item. Of the 49 caught
mutants, the command names ``partial`` as the failing run for 39 on both
levels, and ``clusters`` for three match-line mutants, which its case file
was written for. It names the run of ``config`` and ``config_starve`` for
one on IHP (a bit of a curvature difference stuck at 1). Whether any mutant
is caught only by the power-up with TVALID high was not checked.

The new checks were seen to fail on bad inputs before the run, with copies
of the RTL made outside the repository and run in Verilator on IHP. A core
that takes a set only while ``s_axis_tvalid`` is low fails the ``clusters``
run with ``+valid_at_reset`` at the watchdog and passes it without. A copy
with ``s_axis_tready`` unreset and ``ready_rise`` free of ``config_ok`` fails
with ready high while the core is in reset. A ``RECORDS`` register that no
reset clears fails the second file of ``+test=clusters,partial
+valid_at_reset`` with ``RECORDS reads 1568 right after power-up``. The
bench fails a case file that writes other than the reset values before its
first window (``+test=sweeps +valid_at_reset``), and an empty name in the
list. A copy whose ready does not wait for ``config_ok`` alone passed: its
window 0 was taken 5 cycles after release instead of 14, with the set
already in the core.

Second draw
-----------

A second draw (``--seed 2``) on the IHP level reviews the testbench against
mutants it was not written for.

=====  ===========  ===========
Round  All          Control
=====  ===========  ===========
2      26 of 30     18 of 20
3      28 of 30     18 of 20
4      28 of 30     19 of 20
5b     28 of 30     20 of 20
=====  ===========  ===========

Round 3's new tests came from this draw (a stuck valid bit of an empty slot,
and a curvature difference beyond the score field that did not saturate).

Round 4 answers the survivor that was a weakness of the testbench. With the
flag "a count changed" stuck at 1, every window runs all ``MAX_SWEEPS``
sweeps. Results do not change and the latency stays within its bound of 28
cycles, so the early stop went unchecked. The specification now gives each
window's latency exactly as a function of its sweep count (Falaise-TCR
interface specification, sections Chain length and Stream timing). The model
writes that latency into every window header, and the testbench compares the
first result of every window with it. In round 4 of the second draw this
mutant (number 109, ``rtl/link_array.sv:142``) is caught.

The new check was first seen to fail on a copy of ``link_array`` made outside
the repository with ``any_changed`` tied to 1. All eleven runs failed in
Verilator, each on exactly the windows whose sweeps stop before
``MAX_SWEEPS`` (307 windows in all), for example::

    BENCH FAIL sweeps, cycle 1491 at 8518145: window 15: latency 19 cycles, expected 18 for 1 sweeps with MAX_SWEEPS 3

In round 5b the second draw kept the clock gate and the pair pipeline's
reset value below, and caught its new mutants in the counter (a reset bit of
``sweep_limited_count``) and the snapshot handshake.

Survivors
---------

Two control mutants of the main draw survived rounds 1 to 4. The second draw
kept a variant of the first of them and two mutants of all modules. Only the
``link_array`` bit is left in the main draw of round 5.

* ``csr_cdc`` line 136, the held snapshot load inverted (main draw), or stuck
  at 1 (second draw). The held snapshot is then reloaded on every ``clk`` edge
  while its request crosses, so the registers take all four counters from the
  last edge before they are written, instead of the edge at which the
  request was launched.
* ``link_array`` line 123, bit 2 of the up count of row 5, slot 2 stuck at 0.
  Row 5 has two rows above it, so that bit is never set.
* An inverted clock at the clock gate of one record in the window store
  (second draw). The record is then written at the falling edge with the
  same data.
* A reset value of the row-pair pipeline in ``window_ctrl`` (second draw).
  The seven link writes of every window flush it before it is used.

In round 7 the only survivor on both levels is mutant 95, the
``link_array`` bit. No test can catch it, because no input sets that bit,
and it needs none.

The specification leaves the ``csr_cdc`` choice free at the ports, so no
test was added for it. Its rule for counters fixes three things. The four
values of one snapshot come from one ``clk`` edge, a snapshot reaches the
registers within 6 ``hclk`` plus 6 ``clk`` cycles, and a read whose address
phase ends at the edge where a snapshot is written returns the earlier one.
The first two are tested by the counter reads during traffic, and the mutant
keeps both. Its snapshot is still taken at one edge, and it is younger than
the correct one. The edge at which a snapshot is taken follows the
acknowledge of the one before, whose cycle the specification does not give,
so any edge that meets the bound is a valid choice. The edge at which the
registers are written is not seen at the ports either, and a read that
returned the new snapshot there would look the same as a snapshot written
one ``hclk`` edge earlier. The mutant's remaining harm is that the held bus
changes while ``hclk`` samples it, a crossing fault that zero-delay
simulation cannot show.

Release 2.1 (ASAP7 at 0.833 ns)
-------------------------------

The sign-off runs of release 2.1's ASAP7 layouts, with the locked bench
unchanged, caught 30 of 30 mutants of the whole draw and 18 of 20 of the
control draw. Beside ``u_link.up_count[113]``, survivor 109 inverts
``snapshot_arrive`` as the load condition of ``u_cdc.windows_register``:
that register then takes the held snapshot at every ``hclk`` edge but the
one where the handshake arrives, so it shows a new snapshot some two
``hclk`` cycles early and holds it through the arrival. Release 2.0's
sign-off at 0.943 ns caught the same mutant. No run has checked why 0.833 ns
does not; with ``hclk`` at exactly three ``clk`` periods the bench's counter
reads keep one phase against the snapshot handshake, which is the likely
cause. The bench is locked for release 2.1, so no test was added, and the
survivor is listed in the README.

Release 2.2, testbench rounds
-----------------------------

Release 2.2 changes the testbench alone. The RTL, the case files and the two
rule checkers are release 2.1's, and ``signoff lock`` prints ``LOCK PASS``.
The scratch copies named below were made in ``build/tb22`` and run in
Verilator with ``+verilator+seed+1``, as the sign-off command runs the bench.

Why 0.833 ns missed ``snapshot_arrive``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of ``csr_cdc`` whose ``windows_register`` loads on
``!snapshot_arrive``, with the other four registers unchanged, was run with
release 2.1's bench (commit 42b1e0e) at both ratios. At ``+period_ns=0.833
+hclk_ns=2.5`` all twelve runs passed. At ``+period_ns=0.943`` the ``ahb``
run failed with the line that release 2.0's round had reported::

    BENCH FAIL ahb, cycle 3021 at 2847860: SWEEP_LIMITED reads 10 in traffic, read 3 of 1 3 0 4 2 twice: no recent count at or after the snapshot of the read before (now 11)

A probe in a scratch copy of the bench printed the snapshot handshake's
launch edges, the counter edges and every counter read. At 0.833 ns the
handshake repeats every 9 ``clk`` cycles (3 ``hclk``) in 576 of 579 periods,
so it is locked to ``hclk``; at 0.943 ns it takes 8 cycles 582 times and
10 cycles 44 times. The lock is not the cause, though. The same copy fails
the ``ahb`` run at bench seeds 2 to 9 at 0.833 ns and passes only at seed
1, the one the sign-off command uses.

The mutant shows only when a read of ``WINDOWS`` falls in one of the two
``hclk`` edges at which the register runs ahead, and the next read, one edge
later, is of a counter that moved no later than ``WINDOWS`` in the same
snapshot period (``SWEEP_LIMITED`` after a limited window, or ``CLONES``
just before the window's end). The random reads give a run a few such
pairs at most.

=========  ======  =======================  =============  ============
``clk``    Seed    ``WINDOWS`` reads ahead  Such pairs     Failures
=========  ======  =======================  =============  ============
0.833 ns   1       16                       0              0
0.943 ns   1       19                       3              3
0.833 ns   2       19                       4              4
0.943 ns   2       20                       2              2
=========  ======  =======================  =============  ============

The catch was therefore a matter of chance at the sign-off seed, not a
property of the ratio, and the README's guess of a locked phase is wrong.

Snapshot reads after limited windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``sweeps`` run now waits for the last result of each limited window
(34 in the file), waits 0 to 2 ``hclk`` periods more in ``clk`` steps that
advance by one from window to window, and reads ``WINDOWS`` and
``SWEEP_LIMITED`` in turn, sixteen reads back to back, held to the same rule
as the reads during traffic. Both counters move at the same edge, so the
read after an early ``WINDOWS`` is always older (Falaise-TCR testbench,
section Counter snapshots). With the copy above:

==========================  ====================================  =================
Ratio                       Runs that fail                        Failing reads in
                                                                  ``sweeps``, seeds
                                                                  1 to 20
==========================  ====================================  =================
IHP, 5.714 ns and 20 ns     ``backpressure``, ``bus_reset``,      12 to 18
                            ``ahb``, ``sweeps``
ASAP7, 0.833 ns and 2.5 ns  ``sweeps``                            15 to 17
ASAP7, 0.943 ns and 2.5 ns  ``ahb``, ``sweeps``                   11 to 20
(release 2.0)
==========================  ====================================  =================

The first failure at 0.833 ns, and the line that the sign-off round below
reports for mutant 109 on ASAP7, is::

    BENCH FAIL sweeps, cycle 295 at 245360: SWEEP_LIMITED reads 1 after a limited window, read 1 of WINDOWS and SWEEP_LIMITED in turn: no recent count at or after the snapshot of the read before (now 2)

and at 0.943 ns::

    BENCH FAIL sweeps, cycle 833 at 785360: SWEEP_LIMITED reads 4 after a limited window, read 1 of WINDOWS and SWEEP_LIMITED in turn: no recent count at or after the snapshot of the read before (now 6)

Ready after both resets
~~~~~~~~~~~~~~~~~~~~~~~

Every case file now times the first rise of ``s_axis_tready`` after both
resets against the interface specification's bounds (section Resets,
Ready after both resets). Three copies of the RTL were run with all twelve
runs of each design file.

==========================================  ===========================  ========
Copy                                        Runs that fail on the bound  Bound
==========================================  ===========================  ========
``config_ok`` dropped from ``ready_rise``   all twelve, both levels      shortest
``config_take`` tied to 0, a core that      all twelve, both levels      longest
never takes a configuration
``config_allowed`` masked with              ``clusters`` with            longest
``s_axis_tvalid``, IHP                      ``+valid_at_reset``
==========================================  ===========================  ========

The first failures on IHP were::

    BENCH FAIL workload, cycle 28 at 158563: s_axis_tready rose 3.86 clk cycles after both resets ended, before the shortest wait of 2 hclk and 3 clk (10.00)
    BENCH FAIL workload, cycle 38 at 215703: s_axis_tready still low at clk edge 14 after both resets ended, the last within the longest wait of 3 hclk and 4 clk (14.50 clk cycles)
    BENCH FAIL clusters, cycle 38 at 215703: s_axis_tready still low at clk edge 14 after both resets ended, the last within the longest wait of 3 hclk and 4 clk (14.50 clk cycles)

On ASAP7 the first two read 3.56 clk cycles against 9.00, and clk edge 13
against 13.00. Release 2.1's bench had let the first copy pass the
power-up run and stopped the third at its watchdog after 20,001 cycles.

The third copy also fails six other runs on their
older checks. On the unchanged RTL ready rose at the 13th ``clk`` edge
after the release on IHP (once the 14th), at the 12th on ASAP7 at 0.833 ns,
and at the 11th or 12th at 0.943 ns, within the bounds of 11 to 15, 10 to
14 and 9 to 12.

A first form of the check took the time as ``$realtime * 1000.0``, which
Verilator 5.046 evaluates in whole ns, so on ASAP7 the bounds were off by
up to one ``clk`` cycle. It now reads ``$realtime`` into a variable first,
and the figures above come from that form. The bench's other uses of
``$realtime`` add or subtract and are exact.

``u_link.up_count[113]``
~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker was asked first. The reference was the RTL with
bit 2 of ``up_count`` of row 5, slot 2 held at 0, and the other side the
release RTL synthesized on IHP with its registers kept, with both clocks
and both resets, ``scan_en`` and ``test_mode`` held at 0. Two jobs, one
that lets each power-up of the netlist stand for one of the reference and
one that compares both after the reset, ended without an answer after 745 s
and 526 s of search. The checker found no relation between the registers
and no run in which the two differ, and it named that register as the only
point at which they part.

The bound was then proved with sby by k-induction, on copies of
``window_ctrl`` and ``link_array`` with every other input free, which
allows more behaviour than the block has. The clock gates of
``link_array`` are written as enables, since a latch gate passes exactly
the edges whose enable was high before them, with ``scan_en`` as the test
enable. Two assumptions stand in for the rest of the block: ``MAX_SWEEPS``
lies between 1 and 8, and it changes only after a cycle with
``config_allowed`` high. The argument:

* A count of row p rises in a sweep only in the first sweep, or when the
  same slot's partner in row p + 1 rose in the sweep before. Row 6 has no
  row above its pair, so its growth flags are set only by the first sweep
  and fall at the next tick of the count clock.
* The count of row 5, slot 2 can therefore rise at the first-sweep tick and
  at the tick after it, and at no other tick until the next clear. It is
  at most 2, so bit 2 stays 0.
* Every sweep phase is entered from the compare phase, whose first cycle
  clears the counts, and lasts at most ``MAX_SWEEPS`` cycles, so no second
  first sweep comes without a clear in between.

The property alone (bit 2 is 0 once a core reset and a clear have
happened) is not k-inductive at depth 24. With the invariants of the
argument added as assertions it is proved. A copy whose growth flags never
fall fails the property alone at step 18 of a bounded run, and covers show
the count reaching 2, also at the end of eight sweeps::

    $ python3 tests/formal/up_count_bound.py --out build/tb22/formal_run
    up_count bound:  successful proof by k-induction.
    up_count bound:  reached cover statement ... step 16
    up_count bound:  reached cover statement ... step 21
    UP_COUNT BOUND PASS
    $ python3 tests/formal/up_count_bound.py --out build/tb22/formal_bad --bad
    up_count bound:  failed assertion ... up_count_bound.sv:97.7-97.33 step 18
    up_count bound: the bad copy failed as it must
    UP_COUNT BOUND PASS

Before the first clear after power-up the bit holds its start value, and no
output reads the counts until a window, which clears them first. The
sign-off command still reports the mutant as a survivor, because its own
proof does not decide it within its time, so it stays listed with this
proof beside it.

Rounds
~~~~~~

The figures come from ``signoff run signoff/falaise_ihp.toml --only
lock,design,bench,coverage,mutants --out build/tb22_signoff_ihp -j 3`` and
then the same for ``falaise_asap7`` with ``--out build/tb22_signoff_asap7``.
The ASAP7 lines were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     4 of 4 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 180 s
            note: survivor 95 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

IHP gave the same verdicts, with the bench check at 37 s, coverage at 41 s
and the mutants at 158 s.

=============  ======================  ==========  ==========  =========  ==========  =====================
Level          Testbench               All         Control     Lines      Branches    Twelve runs together
=============  ======================  ==========  ==========  =========  ==========  =====================
falaise_ihp    release 2.1 (round 7)   30 of 30    19 of 20    100 %      100 %       2.0 s
falaise_ihp    release 2.2             30 of 30    19 of 20    100 %      100 %       1.73 s
falaise_asap7  release 2.1 (round 8)   30 of 30    18 of 20    100 %      100 %
falaise_asap7  release 2.2             30 of 30    19 of 20    100 %      100 %       1.81 s
=============  ======================  ==========  ==========  =========  ==========  =====================

The last column is ``rtl_simulation_s``, against the command's 40 s. The
only survivor on both levels is mutant 95. Mutant 109 is caught on ASAP7 by
``sweeps`` and on IHP by ``backpressure``, as before, and on IHP the copy
above also fails ``sweeps``. Three mutants now fail first on the ready
bound on both levels: ``config_take``'s comparison stuck at 0, the core
reset synchronizer's output inverted, and ``s_axis_tready`` stuck at 0.

Not run: the gate-level check, the second draw (``--seed 2``), and the
copies in the four-state simulator. The ready bound is checked only for
both resets released at the same instant.

Coverage
--------

Coverage was 99.6% of lines and 99.4% of branches with the first testbench,
and is 100% (454 of 454 lines, 166 of 166 branches) on both levels from round
3 on, round 4 included, with one exclusion: the ``default`` item of the phase
case in ``window_ctrl``, which no input reaches. On the RTL of release 1.1 it
is 100% (470 of 470 lines, 172 of 172 branches) on both levels in rounds 5a
and 5b, with the same exclusion, and in round 6.

Rounds 1 to 3 used the RTL of commit 6c847c1 (``SLOTS`` = 7) and the
testbench of commit fbfa223. Round 4 used the same RTL with the testbench,
model and case files that add the latency check. Its second draw ran
``--only lock,design,bench,mutants --seed 2``. Round 5 used the RTL of commit
c638324 with the testbench, model and case files of release 1.1, and its
second draw ran ``--only design,bench,mutants --seed 2 -j 4`` on IHP.
