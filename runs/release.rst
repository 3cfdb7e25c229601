Release 1.0
===========

Release 1.0 of Falaise-TCR is commit 0302b5b. It was
rebuilt from a fresh clone of that commit, into an empty build folder, with
one command::

    make signoff SIGNOFF_FLAGS=--release

The command rebuilt each level from RTL to GDS with its hand-off views, ran
the sign-off command with the release bars, and then the project's own
checks on the final layouts. It ended with ``signoff: every step passed on
falaise_ihp falaise_asap7``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS falaise_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS falaise_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared each level's main figures with runs/signoff.csv
and passed (19 of 19 items on each), and the die-area goals passed. Nothing
is pending. With the release bars the sign-off command leaves out the kit's
extra DRC rules on IHP, as it does for any block of over 10,000 cells. They
ran to completion on the same GDS in a run of their own (closure.rst). The
final IHP DEF of the release run has the same hash as the one that run read.

=================================  =====================  ===========================  ===========================
Own check                          Target                 IHP                          ASAP7
=================================  =====================  ===========================  ===========================
Floorplan and scan, final DEF      ``check-floorplan``    21 of 21 items               22 of 22 items
Network region overflow            ``network-overflow``   0 on every layer             0 on every layer
Views against the final layout     ``check-views``        every step passes            every step passes
Views with planted faults          ``check-views-bad``    fails, as it must            fails, as it must
Scan shift through every chain     ``scan-shift``         8 of 8 chains                8 of 8 chains
Scan shift on a broken copy        ``scan-shift-fault``   fails, as it must            fails, as it must
Four-state reset, final netlist    ``reset-x-netlist``    no control output unknown    no control output unknown
=================================  =====================  ===========================  ===========================

Figures
-------

From the release run's sign-off reports:

=====================================  ==============  ==============
Figure                                 IHP             ASAP7
=====================================  ==============  ==============
Setup slack, func, slow corner         +0.242 ns       +0.017 ns
Hold slack, every mode and corner      +0.032 ns       +0.005 ns
Port skew, worst corner                151 ps          14.7 ps
Synthesized cells                      39,320          29,824
Cell area                              983,960 um2     5,875 um2
Die area                               2,201,702 um2   12,625 um2
Wire length                            4.20 m          0.289 m
Power, workload, typical corner        25.3 mW         4.72 mW
Static drop, worst rail                0.17%           0.95%
Latency, longest window                24 cycles       24 cycles
Window period                          137 cycles      137 cycles
Coverage, lines and branches           100%            100%
Mutants caught, all and control        30/30, 18/20    30/30, 18/20
=====================================  ==============  ==============

Times
-----

The run took 27.5 minutes on 4 threads a stage. For each level:

=====================================  ==========  ==========
Step                                   IHP         ASAP7
=====================================  ==========  ==========
Synthesis to GDS, with the views       3.3 min     5.2 min
Sign-off command                       9.9 min     7.3 min
Own checks                             0.8 min     1.0 min
=====================================  ==========  ==========

Open at release
---------------

The items that stay open are listed in closure.rst (Left open): ASAP7's
setup slack of 17 ps, a congested spot by the IHP network-csr channel, the
shift mode's untimed ``scan_en`` edge, the view check's timer, and the two
control mutants that no port test reaches (mutants.rst).
