Release 1.1
===========

Release 1.1 of Falaise-TCR is commit 30d05ea. It adds the ``SWEEP_LIMITED``
counter to release 1.0 (commit 0302b5b) by a functional change on release
1.0's final layouts (eco_1.1.rst). It was rebuilt from a fresh clone of that
commit, into an empty build folder, with one command::

    make signoff SIGNOFF_FLAGS=--release

For each level the command rebuilt release 1.0 from its commit at 4 threads,
with its views, and checked its final DEF against the hashes of release 1.0's
release run. It then synthesized the new RTL, ran the change, ECO and
finishing stages and wrote the views. The sign-off command ran with the
release bars, and the project's own checks followed on the final layouts. It
ended with ``signoff: every step passed on falaise_ihp falaise_asap7`` and
exit status 0 after 2,438 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS falaise_ihp: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS falaise_asap7: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The frozen check passed against the rebuilt release 1.0 layouts (pins, pin
order, outline, placement and clock tree, with the removed gates and new clock
sinks listed under ``except``). The record check compared each level's main
figures with runs/signoff.csv and passed (19 of 19 items on each). The lock
and the die-area goals passed. Nothing is pending.

=================================  =====================  ===========================  ===========================
Own check                          Target                 IHP                          ASAP7
=================================  =====================  ===========================  ===========================
Floorplan and scan, final DEF      ``check-floorplan``    21 of 21 items               22 of 22 items
Network region overflow            ``network-overflow``   0 on every layer             0 on every layer
Views against the final layout     ``check-views``        every step passes            every step passes
Models in the sign-off timer       ``check-views``        14 of 14 groups per corner   14 of 14 groups per corner
Views with planted faults          ``check-views-bad``    fails, as it must            fails, as it must
Scan shift through every chain     ``scan-shift``         8 of 8 chains                8 of 8 chains
Scan shift on a broken copy        ``scan-shift-fault``   fails, as it must            fails, as it must
Four-state reset, final netlist    ``reset-x-netlist``    no control output unknown    no control output unknown
Views against release 1.0's        ``compare-views``      4 abstract differences,      12 abstract differences,
                                                          543 arcs flagged             673 arcs flagged
=================================  =====================  ===========================  ===========================

The comparison with release 1.0's views lists differences for the top level
to take; it does not pass or fail. Its figures match those of eco_1.1.rst,
where each difference is explained.

Figures
-------

The figures equal those of the sign-off run in eco_1.1.rst, where release
1.0's stand beside them:

=====================================  ==============  ==============
Figure                                 IHP             ASAP7
=====================================  ==============  ==============
Setup slack, func, slow corner         +0.224 ns       +0.025 ns
Hold slack, every mode and corner      +0.032 ns       +0.005 ns
Port skew, worst corner                153 ps          24.4 ps
Synthesized cells                      39,650          30,083
Cell area                              1,003,742 um2   5,989 um2
Die area                               2,201,702 um2   12,625 um2
Wire length                            4.30 m          0.298 m
Power, workload, typical corner        25.85 mW        4.82 mW
Static drop, worst rail                0.17%           0.95%
Latency, longest window                24 cycles       24 cycles
Window period                          137 cycles      137 cycles
Coverage, lines and branches           100%            100%
Mutants caught, all and control        30/30, 19/20    30/30, 19/20
=====================================  ==============  ==============

Times
-----

The run took 40.6 minutes on 4 threads a stage, from 09:40 to 10:21 UTC
by the build folder's file times. For each level:

=====================================  ==========  ==========
Step                                   IHP         ASAP7
=====================================  ==========  ==========
Release 1.0 rebuilt, with its views    4.5 min     5.0 min
Synthesis, change, ECO, views          2.8 min     2.8 min
Sign-off command                       10.8 min    7.4 min
Own checks and view comparison         3.1 min     4.2 min
=====================================  ==========  ==========

Without the rebuild of release 1.0, the change takes 2.8 minutes a level
against 3.3 and 5.2 minutes for synthesis to GDS in release 1.0's release
run (release.rst).

Open at release
---------------

The items that stay open are listed in eco_1.1.rst (Open) and in the README:
the configuration that waits under back-to-back windows (a listed miss of the
testbench), ASAP7's utilization of 52.4% against 52%, the flow's own
``scan_en`` budget 1 ps short on IHP, and the grown setup arcs of the AHB-Lite
inputs, which the top level must take from the new models.
