Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic from the RTL text, so both levels draw the same set. Each round ran
``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` on the
testbench of that round, and ``--only coverage`` alongside. Round 4 ran both
in one call, ``--only lock,design,bench,coverage,mutants -j 4``.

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
=====  ================================================  ===========  ===========

The round 1 survivors were a position ceiling bit stuck at 0, a minimum-tree
key bit stuck at 0, one inverted match line, and ``test_mode`` failing to hold
the core reset off. Each now has a test that catches it.

Round 4 gave the same scores on both levels. Its sign-off lines on IHP were::

    PASS  mutants      2 of 2 items passed, 128 s
            note: survivor 90 (control): rtl/csr_cdc.sv:136: u_cdc.snapshot_launch inverted as the condition of 'snapshot_held <= {clones_count, dropped_count, records_count, windows_count};', in the logic of u_cdc.snapshot_held
            note: survivor 96 (control): rtl/link_array.sv:123: u_link.up_count[113] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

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

Survivors
---------

Two control mutants of the main draw survive every round. The second draw
keeps a variant of the first of them and two mutants of all modules.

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

Coverage
--------

Coverage was 99.6% of lines and 99.4% of branches with the first testbench,
and is 100% (454 of 454 lines, 166 of 166 branches) on both levels from round
3 on, round 4 included, with one exclusion: the ``default`` item of the phase
case in ``window_ctrl``, which no input reaches.

Rounds 1 to 3 used the RTL of commit 6c847c1 (``SLOTS`` = 7) and the
testbench of commit fbfa223. Round 4 used the same RTL, which has not changed
since, with the testbench, model and case files that add the latency check.
Its second draw ran ``--only lock,design,bench,mutants --seed 2``.
