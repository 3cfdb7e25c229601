Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic from the RTL text, so both levels draw the same set. Each round ran
``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` on the
testbench of that round, and ``--only coverage`` alongside.

=====  ================================================  ===========  ===========
Round  Testbench                                         All (26)     Control (14)
=====  ================================================  ===========  ===========
1      ten runs, as first written                        27 of 30     17 of 20
2      position edges, near ties, every match line,      30 of 30     18 of 20
       resets pulsed under ``test_mode``, clusters run
3      wrapped differences, stale records in empty rows  30 of 30     18 of 20
=====  ================================================  ===========  ===========

The round 1 survivors were a position ceiling bit stuck at 0, a minimum-tree
key bit stuck at 0, one inverted match line, and ``test_mode`` failing to hold
the core reset off. Each now has a test that catches it.

Two control mutants survive every round, and no test at the ports can reach
them:

* ``csr_cdc`` line 136, the held snapshot load inverted. The registers then
  take a later snapshot that is still consistent, and the only harm is a
  crossing hazard that zero-delay simulation cannot show.
* ``link_array`` line 123, bit 2 of the up count of row 5, slot 2 stuck at 0.
  Row 5 has two rows above it, so that bit is never set.

A second draw (``--seed 2``) on the IHP level gave 26 of 30 and 18 of 20 on the
round 2 testbench and 28 of 30 and 18 of 20 on round 3. Round 3's new tests
came from it (a stuck valid bit of an empty slot, and a curvature difference
beyond the score field that did not saturate). One of its survivors is a
weakness of the testbench: with the flag "a count changed" stuck at 1, every
window runs all ``MAX_SWEEPS`` sweeps. Results and the latency bound are
unchanged, so the early stop of the sweep phase is not verified.

Coverage was 99.6% of lines and 99.4% of branches with the first testbench,
and is 100% (454 of 454 lines, 166 of 166 branches) on both levels after round
3, with one exclusion: the ``default`` item of the phase case in
``window_ctrl``, which no input reaches.

These runs used the RTL of commit 6c847c1 (``SLOTS`` = 7) and the testbench
of commit fbfa223.
