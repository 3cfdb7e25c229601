Release 1.2
===========

Release 1.2 of Falaise-TCR is commit 62b0d34. It lets the core take a
configuration set at a window boundary, as a metal-only change on release
1.1's final layouts (eco_1.2.rst). It was rebuilt from a fresh clone of that
commit, into an empty build folder, with one command::

    make signoff SIGNOFF_FLAGS=--release

For each level the command rebuilt release 1.0 from commit 0302b5b at 4
threads and checked its final DEF against ``flow/release-1.0.sha256``, ran
release 1.1's change, ECO and finishing stages and views, and checked that
final DEF against ``flow/release-1.1.sha256``. It then made the patched copy,
synthesized it, mapped the change onto spares, proved the changed netlist,
routed it and wrote the GDS, the picture and the views of both modes. The
sign-off command ran on release 1.2's configuration with the release bars,
and the project's own checks followed on the 1.2 layouts. It ended with
``signoff: every step passed on falaise_ihp falaise_asap7`` and exit status
0 after 3,330 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS falaise_ihp_1.2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS falaise_asap7_1.2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The frozen check passed against the rebuilt release 1.1 layouts (pins, pin
order, outline, placement, clock tree and base layers, and the supply layers
held as they were), 10 of 10 items on each level. The goals passed, 9 of 9
on each: the locked ones and the change's own, no cell added, removed,
resized or moved and at most 20 rerouted nets (8 on IHP, 5 on ASAP7). The
record check passed 23 of 23 items on each, the lock passed, and nothing is
pending. ``equiv`` and ``rtl`` proved the final netlist against the patched
copy's synthesis and RTL, and the function group ran the patched testbench,
its coverage and mutants, and its gate-level runs.

=================================  ==========================  ===========================  ===========================
Own check                          Target                      IHP                          ASAP7
=================================  ==========================  ===========================  ===========================
Floorplan and scan, final DEF      ``check-floorplan``         21 of 21 items               22 of 22 items
Keep-out free of fill              ``check-floorplan``         0 fill shapes                0 fill shapes
Network region overflow            ``network-overflow-1.2``    0 on every layer             0 on every layer
Views against the final layout     ``check-views``             every step passes            every step passes
Models in the sign-off timer       ``check-views``             14 of 14 groups per corner   14 of 14 groups per corner
Views with planted faults          ``check-views-bad``         fails, as it must            fails, as it must
Shift models, both timers          ``check-views-shift``       14 of 14 groups per corner   14 of 14 groups per corner
Shift models with planted faults   ``check-views-shift-bad``   fails, as it must            fails, as it must
Scan shift through every chain     ``scan-shift``              8 of 8 chains                8 of 8 chains
Scan shift on a broken copy        ``scan-shift-fault``        fails, as it must            fails, as it must
Four-state reset, final netlist    ``reset-x-netlist``         no control output unknown    no control output unknown
Proof on release 1.1's netlist     ``metal-equiv-bad``         not equivalent, as it must   not equivalent, as it must
Masks against release 1.1's        ``mask-compare``            12 of 33 layers, metal and   12 of 44 layers, metal and
                                                               via only                     via only
Mask comparison's own cases        ``mask-compare-selftest``   copy: none; moved cell:      copy: none; moved cell:
                                                               base layers named            base layers named
Views against release 1.1's        ``compare-views``           0 abstract differences,      2 abstract differences,
                                                               0 arcs flagged               0 arcs flagged
=================================  ==========================  ===========================  ===========================

The two abstract differences on ASAP7 are obstructions on M4 and M5 inside
the outline, where the change routed its nets (doc/integration.rst, Release
1.2 against release 1.1). The comparison lists differences for the top level
to take; it does not pass or fail.

Figures
-------

The figures equal those of the record runs in eco_1.2.rst, where release
1.1's stand beside them, and the final DEFs are the same files (IHP
``b4532d2ac593``, ASAP7 ``c89e400f627d``):

=====================================  ==============  ==============
Figure                                 IHP             ASAP7
=====================================  ==============  ==============
Setup slack, func, slow corner         +0.229 ns       +0.025 ns
Hold slack, every mode and corner      +0.032 ns       +0.005 ns
Port skew, worst corner                153 ps          24.4 ps
Cells added, removed, resized, moved   0               0
Nets rerouted                          8               5
Wire length                            4.30 m          0.298 m
Power, workload, typical corner        25.85 mW        4.81 mW
Static drop, worst rail                0.17%           0.95%
Window period                          137 cycles      137 cycles
``CFG_PENDING`` cleared, workload      269.5 clk       275.7 clk
Coverage, lines and branches           100%            100%
Mutants caught, all and control        30/30, 19/20    30/30, 19/20
=====================================  ==============  ==============

Times
-----

The run took 55.5 minutes on 4 threads a stage, from 18:26 to 19:21 UTC by
the build folder's file times and the log. For each level:

=====================================  ==========  ==========
Step                                   IHP         ASAP7
=====================================  ==========  ==========
Release 1.0 rebuilt, with its views    4.7 min     4.2 min
Release 1.1's change to its views      3.0 min     2.3 min
Release 1.2's stage to its views       1.5 min     1.8 min
Sign-off command                       12.2 min    6.8 min
Own checks, masks, view comparison     7.6 min     10.9 min
=====================================  ==========  ==========

The masks' self-test and the comparison of the two releases' GDS take about
three minutes of each level's own checks.

Open at release
---------------

The items that stay open are listed in the README: windows that start
between a configuration write and the read of ``CFG_PENDING`` = 0 may run on
either set, windows with dropped records take one cycle more for each,
ASAP7's utilization of 52.4% against 52%, the weak drivers on IHP's clock
ports, and the kit's extra IHP DRC rules, which were not run on release
1.2's GDS at the release (they ran later on its GDS rebuilt from committed
files, with 0 markers: recovery_1.3.rst).
