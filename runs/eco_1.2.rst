Release 1.2: the configuration take on release 1.1's layout, in metal
=====================================================================

Release 1.2 lets the core take a configuration set at a window boundary
(doc/interface.rst, Configuration transfer), so that a set written under
continuous traffic reaches the next window. It is a metal-only change on
release 1.1's final layout of each kit: no cell is added, removed, moved or
resized, fill and tie cells included, and only metal and via layers change.
The start is release 1.1's final database, rebuilt from committed files
(release 1.0 from commit 0302b5b, then release 1.1's change stage), and
confirmed by the hash of its final DEF against release 1.1's release run
(``flow/release-1.1.sha256``: IHP ``df168faf6d8a``, ASAP7 ``0fe510c5f20b``).
The figures below come from the stage's logs and from ``signoff run
--record`` on layouts built from the files of commit 62b0d34, which the
release run (release_1.2.rst) rebuilt from a clean checkout with the same
final DEF on both kits.

The logic change
----------------

The RTL change is one line of ``window_ctrl`` (``eco/rtl_config_boundary.patch``):
``config_allowed`` becomes the idle term or ``window_clear``, with no beat
accepted in that cycle. ``window_clear`` marks the boundary cycle, in which
ready is low and rises at its end, so the take adds no register and costs the
stream no cycle. Synthesis of the patched copy gives 39,717 cells on IHP and
29,979 on ASAP7 (39,650 and 30,083 for release 1.1), with the same 7,807
registers. The difference comes from the logic optimizer reshaping unrelated
logic; the layout does not take that netlist. It takes the smallest edit of
release 1.1's netlist that gives the new function, and the equivalence
checker proves the edited netlist equal to the patched RTL's synthesis before
any wire is drawn (tools/README.rst, Metal-only change).

In both netlists the take is an AND of ``~core_clear``, the request toggle
against the acknowledge, the idle term and no beat accepted. The idle term
(phase IDLE without ``input_valid``) is on a net of its own, and the inverse
of ``window_clear`` is already there too, so the edit replaces the idle term
at the take's gate by the idle term or ``window_clear``:

=====  ===================================================  ==============================
Kit    Edit                                                 Spares
=====  ===================================================  ==============================
IHP    NOR3 ``_33183_`` input B: the inverted idle term     NOR2 of the idle term and
       (``net9218``) gives way to NOR2(idle term,           ``window_clear``, INV of
       ``window_clear``)                                    ``_00250_`` (``~window_clear``)
ASAP7  OA211 ``_40715_`` input C: the idle term             NAND2 of the inverted idle
       (``net1062``) gives way to NAND2(``~idle``,          term (``net1061``) and
       ``~window_clear``)                                   ``_23656_`` (``~window_clear``)
=====  ===================================================  ==============================

The map (``flow/KIT/metal_map.tcl``) names the nets that the edit joins,
each with the cell that must drive it in the start, and the script stops if
the start differs. It takes each gate from the free spare of its kind nearest
to the centre of the cells that it joins, frees its tied inputs and wires it
in. The old inverter of the idle term on IHP (``rebuffer9218``) is left
driving nothing. The spares used:

=====  ========================  =========================  ========================  ==================
Kit    Spare                     Master                     Gate                      Place (um)
=====  ========================  =========================  ========================  ==================
IHP    ``spare_match_nor2_3``    ``sg13g2_nor2_1``          ``idle_or_boundary_n``    1125.600, 355.320
IHP    ``spare_network_inv_21``  ``sg13g2_inv_1``           ``window_clear``          993.600, 359.100
ASAP7  ``spare_match_nand2_1``   ``NAND2x1_ASAP7_75t_R``    ``idle_or_boundary``      33.426, 22.680
=====  ========================  =========================  ========================  ==================

The IHP spares lie 76 and 117 um from the centres of the cells that they
join, since the take's gates stand between the match and network regions
where the nearest free spares of those kinds are. The slowest path through the new gate, at
the slow corner in OpenSTA on the views' netlist and SPEF without derate,
ends at ``u_cdc.working_config[27]`` with +0.42 ns on IHP and at
``working_config[12]`` with +175 ps on ASAP7, so no path needed a second
choice of spares or an inverter pair. Sign-off's timing below, with 5% OCV
in both modes at every corner, covers them too. The spare tables
``runs/spares_1.2_falaise_ihp.inc`` and ``runs/spares_1.2_falaise_asap7.inc``
give every spare with its place, the gate each used one carries, and the free
ones left in each region: 471 of 473 on IHP and 351 of 352 on ASAP7. The
layout pictures (doc/images) mark the used spares.

Routing and fill
----------------

The route step applies the same edits again, checks that its netlist equals
the proved one, unroutes the nets whose pins changed and routes them with the
incremental global route and the detailed router. On IHP it routed 7 nets:
the two new ones, the three that gained or lost a pin, and two shared tie
nets that lost the spares' inputs. On ASAP7 it routed 5. The router left no
violation on either kit.

The IHP layout carries metal fill, which the router does not see. The step
takes out the fill on Metal1 to Metal5 within 5 um of the changed nets' pins
and wires, draws it again there with the kit's fill rules, and leaves the
fill of the supply layers as it was. A first run also cleared and redrew fill
on TopMetal1 and TopMetal2, which the frozen check reported as changes of
those layers, so the step now keeps to the signal layers. ASAP7 has no metal
fill.

Frozen check and masks
----------------------

The sign-off command's frozen check compared the final layout with the
rebuilt release 1.1 database, keeping pins, pin order, outline, placement,
clock tree and base layers, with the supply layers (TopVia1 to TopMetal2 on
IHP, V7 to M9 on ASAP7) named in ``layers``, which the command holds as they
were. The command reads ``layers`` as layers that must not change, so the
signal layers that the change may use are given in the configuration's
comment. The goals, set before the first run, were 0 cells added, removed,
resized and moved, and at most 20 rerouted nets:

==================  =====  =====
Figure              IHP    ASAP7
==================  =====  =====
``cells_added``     0      0
``cells_removed``   0      0
``cells_resized``   0      0
``cells_moved``     0      0
``nets_rerouted``   8      5
==================  =====  =====

The command counts one net more on IHP than the stage routed, the inverter
output that lost its wire. ``make mask-compare`` XORs release 1.1's and
1.2's GDS layer by layer (``scripts/mask_compare.py``). The layers that
change, all metal or via:

=====  ==========================================================  ==============
Kit    Layers changed                                              Of the layers
=====  ==========================================================  ==============
IHP    Metal2 to Metal5 (drawing and filler), Via1 to Via4         12 of 33
ASAP7  M2 to M7, V1 to V6                                          12 of 44
=====  ==========================================================  ==============

Metal1 does not change on IHP, since the new vias land on the cells' own
pin shapes, and neither does any supply layer's fill. ASAP7's new nets
reach up to M7. Each comparison of the full GDS took about 50 s at 4
threads.

Its self-test (``make mask-compare-selftest``) gives an empty list for a copy
of release 1.1's GDS, and names Activ, GatPoly, Cont, pSD and NWell with
Metal1 for a copy with one scan flop moved by a site on IHP (14 base layers
with M1, M2 and V1 on ASAP7).

Before and after
----------------

From ``signoff run`` on release 1.1 (its release run) and on release 1.2
(``--record``). Setup and hold are the functional mode's. The shift mode's
slacks are unchanged to the ps. Port skew is the worst port register from
the mean clock arrival, and the flow's figures for each clock and corner are
the same before and after to 1 ps.

=======================================  ==============  ==============  ==============  ==============
Figure                                   IHP 1.1         IHP 1.2         ASAP7 1.1       ASAP7 1.2
=======================================  ==============  ==============  ==============  ==============
Setup slack, slow                        +0.224 ns       +0.229 ns       +25.4 ps        +25.4 ps
Setup slack, typical                     +1.442 ns       +1.442 ns       +187.1 ps       +186.2 ps
Setup slack, fast                        +1.881 ns       +1.881 ns       +241.9 ps       +240.9 ps
Hold slack, slow                         +0.187 ns       +0.187 ns       +21.1 ps        +21.1 ps
Hold slack, typical                      +0.102 ns       +0.102 ns       +16.6 ps        +16.6 ps
Hold slack, fast                         +0.032 ns       +0.032 ns       +5.5 ps         +5.4 ps
Port registers from mean arrival         152.8 ps        152.9 ps        24.4 ps         24.4 ps
Utilization, core less keep-out (flow)   51.0%           51.0%           52.4%           52.4%
Wire length                              4,297,279 um    4,297,686 um    297,854 um      297,912 um
Vias                                     451,627         451,633         424,567         424,598
Power at the workload, typical           25.85 mW        25.85 mW        4.82 mW         4.81 mW
Static IR drop                           0.17%           0.17%           0.95%           0.95%
Network-region overflow, every layer     0               0               0               0
DRC violations                           0               0               0               0
=======================================  ==============  ==============  ==============  ==============

IHP's slow-corner setup slack is 4 ps higher than release 1.1's. Its cause
was not traced. The workload's power differs by its testbench, which in release 1.2
writes two configuration sets during the stream.

Run time
--------

From the release run's build folder (release_1.2.rst), at 4 threads:

==========================================  ==========  ==========
Step                                        IHP         ASAP7
==========================================  ==========  ==========
Release 1.0 rebuilt, with its views         280 s       253 s
Release 1.1's change, ECO, finish, views    177 s       137 s
Synthesis of the patched copy               8 s         6 s
Map onto spares                             1 s         2 s
Proof of the changed netlist                8 s         32 s
Route, fill, extraction and reports         38 s        25 s
GDS, picture and views of both modes        37 s        34 s
Release 1.2's stage in all                  92 s        106 s
==========================================  ==========  ==========

The metal-only change takes under two minutes a level, against about three
for release 1.1's functional change and three to five for synthesis to GDS
in release 1.0. Both final DEFs of the release run equal those of the record
runs (IHP ``b4532d2ac593``, ASAP7 ``c89e400f627d``).

What was not checked
--------------------

The stage's own timing report (``finish:`` lines of the route log) is the
router's; sign-off's timing above is the one that counts. The kit's extra IHP
DRC rules were not run on release 1.2's GDS at this release (release 1.1's
ran with 0 markers, eco_1.1.rst); they ran later on release 1.2's GDS rebuilt
from committed files, with 0 markers in 862 rule categories
(recovery_1.3.rst). The gate-level run of the patched testbench is the
sign-off command's (gatesim, 24 of 24 items on IHP).
