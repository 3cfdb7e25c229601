Sign-off after the ECO stage and the new ASAP7 grid
===================================================

The first full pass (pass1.rst) left setup and hold misses and slow tie nets
on IHP, and a grid on ASAP7 that broke two DRC rules and the drop limit. The
flow then gained an ECO stage on the routed database, and the ASAP7 grid was
rebuilt. Both levels were judged by whole sign-off runs with ``--record``.

Timing closure
--------------

The ECO stage repairs setup at the slow corner and hold at the fast corner in
both modes, on parasitics extracted per corner, and reroutes the changed nets.
Most of the gain came from causes found in the paths before it:

* The flow's platform values gave IHP vias 2 ohm against the kit's 20 ohm,
  which hid about 0.2 ns of clock skew. The flow now takes the kit's figure.
* Synthesis grouped the loads of each tie cell behind buffers, which gave the
  flops' unused reset pins slews of up to 5 ns. Every load now has its own
  tie cell, for about 5% more IHP area.
* Repair before routing now aims 0.1 ns (IHP) and 10 ps (ASAP7) beyond zero,
  and the ECO upsizes slow clock buffers to meet the clock slew limit.

The register that ends a window (``u_ctrl.window_done``) gets one delay
buffer on its clock in flow/ihp/eco.tcl, which brings the IHP port skew to
0.290 ns against the 0.300 ns limit.

ASAP7 grid
----------

The markers and the drop had separate causes in the same grid. Each stack
from the M1 rails to the M9 straps had 14 cuts, so its landings were about
1.5 um wide on M2 to M7, which breaks M7's 640 nm width limit and blocked
about 28% of the vertical tracks under each strap, where the router's own
overflow sat. Its outer V1 cuts had exactly 5 nm of M2 past them, which the
deck does not count as an end cap. The drop was along the 0.018 um rails,
about 70 ohm per um, with the nearest VSS strap 9.5 um away east of the
keep-out. The new grid uses three-cut stacks with 10 nm of M2 past the outer
cuts, narrow M9 straps in pairs every 5.4 um with one pair beside the
keep-out's east edge, and straps that end 0.04 um from the keep-out.

Figures
-------

==========================================  ===============  ===============
Figure (sign-off)                           before           after
==========================================  ===============  ===============
IHP setup slack, worst mode and corner      -0.141 ns        +0.259 ns
IHP hold slack                              -0.106 ns        +0.024 ns
IHP slew violations                         63 pins          0
IHP clock-pin slew at typical               160.7 ps         135.6 ps
ASAP7 setup slack                           +0.019 ns        +0.043 ns
ASAP7 hold slack                            +0.003 ns        +0.0015 ns
ASAP7 DRC markers beyond a stock block's    1,217            0
ASAP7 drop, VDD and VSS                     1.04%, 3.09%     0.59%, 0.63%
ASAP7 router overflow in ``network``        17 tracks        0
Verdict, IHP and ASAP7                      FAIL, FAIL       PASS, PASS
==========================================  ===============  ===============

The IHP run was made on the layout of commit 7097d0a and the ASAP7 run on
that of commit 0af7390. ``make signoff`` on a clean checkout of commit
07c4da9 then rebuilt both levels and gave the same figures and SIGNOFF PASS on
each, with every own check passing. The ASAP7 hold slack is thin, and any change of the
clock tree should be judged against it. The IHP run left out the kit's extra
DRC rules, as a release of a block over 10,000 cells does.

Congestion maps of the network region, drawn by flow/scripts/network_overflow.tcl
and reduced by ``make doc-images``: runs/images/congestion_falaise_ihp.png and
runs/images/congestion_falaise_asap7.png.
