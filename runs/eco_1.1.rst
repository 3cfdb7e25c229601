Release 1.1: the counter change on release 1.0's layout
=======================================================

Release 1.1 adds ``SWEEP_LIMITED`` (doc/interface.rst, Counters) to release
1.0 without a new place and route. The change stage (flow/README.rst,
Functional change on release 1.0) starts from release 1.0's final database,
rebuilt from commit 0302b5b at 4 threads. Its final DEF hashes matched the
release run's on both kits (``flow/release-1.0.sha256``: IHP
``cc2783efa585``, ASAP7 ``f78a4834140f``). The figures below come from the
change, ECO and finishing stages and from ``signoff run --record`` on the
layout of commit 97f122a. The release run (release_1.1.rst) rebuilt the same
layout from a clean checkout, and its figures agree with these within the
record check's 2%.

What the change took in
-----------------------

Synthesis of the new RTL gave 39,650 cells on IHP (330 more than release
1.0) and 30,083 on ASAP7 (259 more), with 98 new registers on each. A
register-by-register proof of release 1.0's synthesized netlist against the
new one found three registers whose next state differs (``write_pending``,
``hreadyout`` and ``hresp``, from the decode of ``0x030``) and 32 whose cone
reads a new register (``hrdata``). The first attempt compared cone structure
instead, and marked 3,842 register inputs on IHP as changed, because
synthesis had rebuilt much of the logic in other shapes.

=========================================  ===============  ===============
Step                                       IHP              ASAP7
=========================================  ===============  ===============
Gates copied from the new netlist          714              576
Gates removed, driving nothing             255              186
Scan enable leaves for the new registers   26               11
Scan connections of release 1.0 changed    10               10
Spare cells, and their own tie cells       473, 129         352, 45
Nets routed again by the change stage      2,157            1,193
Router violations after the change stage   0                0
=========================================  ===============  ===============

The new registers joined leaf clock nets of near flops of their clock, and
each new bus went into a chain of its clock as one run. Chains 4, 5 and 6
(``clk``) and chain 7 (``hclk``) grew, and ``make scan-shift`` shifts through
all eight at their new lengths on both kits.

The sign-off command's frozen check compared the final layout with release
1.0's. Pins, pin order, outline and placement held, and the clock tree held
but for its new sinks:

========================  =======  =======
Frozen check figure       IHP      ASAP7
========================  =======  =======
``cells_added``           1,784    1,116
``cells_removed``         255      186
``cells_resized``         0        0
``cells_moved``           0        0
``nets_rerouted``         2,893    1,761
========================  =======  =======

No cell of release 1.0 moved or changed size. The removed cells are the gates
that drove only the old ``hrdata``, ``hresp``, ``hreadyout`` and
``write_pending`` cones, each listed by name in
``signoff/LEVEL.frozen.toml`` with the new registers and spare flops.

Timing on the way
-----------------

With the new gates at their synthesized sizes, the 32-bit increment of the
new counter, a ripple of 17 AND gates, left the change stage 2.86 ns short
on IHP::

   change: clk setup WNS -2.855 ns (slow), hold WNS 0.032 ns (fast)
   -2.855  clk  17  u_ctrl.sweep_limited_count[0]$_DFF_P_/CLK -> u_ctrl.sweep_limited_count[28]$_DFF_P_/D

The change stage now repairs the new logic before routing, with every cell of
release 1.0 dont_touch, at a setup margin of 0.3 ns on IHP
(``change_setup_margin``). That left +0.224 ns at sign-off against release
1.0's +0.242 ns, and the counter is now the worst path of the IHP ``func``
mode. ASAP7's worst path stays in the comparators, 8.6 ps better than before.

Spare cells
-----------

Each region has spares for 1% of its logic cells, placed where its logic is
dense (flow/README.rst, Spare cells). A tie cell for every spare first put
IHP at 51.1% utilization, over the floorplan check's one point. The spares
now share the nearest tie-high net with room, which took their area from
10,248 to 6,341 um2. Every spare with its master, region and place:
``spares_falaise_ihp.inc`` and ``spares_falaise_asap7.inc``.

.. include:: spares_falaise_ihp.inc
   :end-line: 14

.. include:: spares_falaise_asap7.inc
   :end-line: 14

Release 1.0 and 1.1
-------------------

Release 1.0's figures are from its release run, those of 1.1 from the
sign-off run above. Slack is in ns, port skew in ps against its limit.

=====================================  ================  =================  ==================  ==================
Figure                                 IHP 1.0           IHP 1.1            ASAP7 1.0           ASAP7 1.1
=====================================  ================  =================  ==================  ==================
Setup, func, slow                      +0.242            +0.224             +0.017              +0.025
Setup, func, typical                   +1.444            +1.442             +0.187              +0.187
Setup, func, fast                      +1.882            +1.881             +0.242              +0.242
Hold, func, slow                       +0.187            +0.187             +0.022              +0.021
Hold, func, typical                    +0.102            +0.102             +0.016              +0.017
Hold, func, fast                       +0.032            +0.032             +0.005              +0.005
Port skew ``clk``, slow / typ / fast   144 / 151 / 140   147 / 153 / 141    14.7 / 11.7 / 10.6  24.4 / 19.9 / 17.4
                                       (limit 300)       (limit 300)        (limit 47.2)        (limit 47.2)
Port skew ``hclk``, slow / typ / fast  6.3 / 6.3 / 6.0   21.1 / 13.6 / 9.2  1.2 / 1.2 / 1.3     3.1 / 2.5 / 2.1
                                       (limit 400)       (limit 400)        (limit 125)         (limit 125)
Cell area (um2)                        983,960           1,003,742          5,874.7             5,988.7
Utilization, core less keep-out        50.0%             51.0%              51.4%               52.4%
Wire length                            4.196 m           4.297 m            0.289 m             0.298 m
Power at the workload, typical         25.32 mW          25.85 mW           4.716 mW            4.819 mW
Static drop, worst rail                0.170%            0.168%             0.954%              0.952%
Overflow in the network region         0 on every layer  0 on every layer   0 on every layer    0 on every layer
=====================================  ================  =================  ==================  ==================

Every port register stays within 80% of its skew limit at every corner: the
largest share is ASAP7 ``clk`` at the  slow corner, 24.4 of 47.2 ps (52%),
where new registers joined leaves that also clock ``working_config``.

The change, ECO and finishing stages took about two minutes on each kit at
4 threads (IHP: change 46 s, ECO 52 s, finishing and GDS under a minute).
The release run gives the time of a whole layout of release 1.0 beside it
(release_1.1.rst).

Open
----

* ASAP7 utilization is 52.4% against the 52% target, within the floorplan
  check's point. The outline is kept from release 1.0.
* The flow times ``scan_en`` at its port budget. On IHP one path of the tree
  ends 1 ps short of that budget after metal fill (``scan_en`` to
  ``u_cdc.clones_register[13]$_SDFFE_PP0P_/SCE``), and the tree takes
  2.26 ns against release 1.0's 2.14 ns. Sign-off holds ``scan_en`` constant
  in both modes (doc/constraints.rst).
* The kit's extra DRC rules ran once on the IHP GDS of release 1.1, in a run
  of their own on a working copy whose final DEF has the hash of the release
  run's (``df168faf6d8a``)::

      signoff run signoff/falaise_ihp_extra.toml --only drc --out build/so_ihp_extra

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 4019 s
             note: density was not checked

  The nine report databases hold 862 rule categories and no marker. The run
  took 67 minutes. Density is not checked by this run, as the note says; the
  release run's sign-off deck passed on both kits, without density rules
  either (the kit's density rules, run later, fail: density.rst).
