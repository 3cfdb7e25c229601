Integration notes
=================

Falaise-TCR is delivered as one hardened block per kit, with no macros inside
it. This note is for the owner of the top level that places it.

Views
-----

``make views LEVEL=falaise_ihp`` (or ``falaise_asap7``) writes the hand-off
views of the final layout into ``build/LEVEL/views/``, and ``make signoff``
builds them with every level:

=============================  ==================================================
File                           Contents
=============================  ==================================================
``falaise_tcr.gds``            the merged layout, fill included
``falaise_tcr.lef``            the abstract: size, every pin with its shapes, and
                               obstructions from the block's own metal
``falaise_tcr.v``              the final netlist, scan chains stitched, no fill
``falaise_tcr_CORNER.spef``    parasitics of the final layout at ``slow``,
                               ``typical`` and ``fast``
``falaise_tcr_CORNER.lib``     timing model at each of those corners
``func.sdc``, ``shift.sdc``    each mode's sign-off constraints, as read on the
                               final layout
``model.sdc``                  ``func.sdc`` without the drivers of the ports,
                               from which the timing models are written
=============================  ==================================================

The parasitics are those of the finishing stage, which extracts the final
DEF with the open extractor and the kit's via resistance and rules, as
sign-off does, so they equal sign-off's on every net. On IHP the capacitance
is scaled by 1.12 at the slow corner and 0.88 at the fast one. The abstract
and the constraints are written in one session, and each timing model in a
session of its own with only that corner's libraries and parasitics loaded.

The abstract leaves out the keep-out's routing blockages, which only keep the
block's own router out, so the keep-out is free in the abstract on every layer
but for the rails along its edges (see Keep-out below).

In ``func.sdc`` and ``shift.sdc`` the port budgets count from one register
clock pin, the one whose arrival lies nearest the mean clock arrival at all
three corners together. Sign-off picks that register at each corner on its
own, so a budget can differ from the signed-off one by that register's
distance from the mean at a corner.

The timing models leave out the drivers of the ports, so that you add your
own. They are written with the block's 5% derates, which the setup and hold
arcs of the inputs contain and the clock-to-output arcs do not. Time a model
with the same derates as the rest of your level, and one corner's model in
each timing session.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views LEVEL=...`` checks the views against the final layout in
about 10 s (IHP) and 15 s (ASAP7), in a separate session for each step, mode and corner, and ``make
signoff`` runs it after the views are built. It fails on any item below, and
on a missing file, a report that it cannot parse, or a session that does not
run to its end.

============  ==================================================================
Step          Passes when
============  ==================================================================
abstract      the abstract has the die's size, and every pin of the final DEF
              with the same layers and rectangles
constraints   each mode's SDC reads on the final netlist with no name that
              matches nothing, and ``check_setup`` finds exactly what it finds
              for the mode's own constraints on the final layout
timing        at each corner, the model in place of the block gives the
              block's own port timing within the tolerance
============  ==================================================================

For both modes and levels ``check_setup`` reports the same 27 names: ``rst_n``,
which has a bound and no input delay, and as unconstrained endpoints the 24
unread inputs and the data pins of the first stages of the two reset
synchronizers, which only ``rst_n`` reaches.

The timing step times the block from its netlist and SPEF, and the model under
a top with the same ports, each with the clocks, case analysis, loads and
derates of ``model.sdc``, no port drivers and no uncertainty. Every port has
a delay of zero against its clock's port. The step compares, port by port,
the setup and hold of the ``s_axis`` inputs, ``m_axis_tready`` and the
AHB-Lite inputs, and the latest and earliest output time after the clock edge
of the ``m_axis`` outputs, ``s_axis_tready`` and the AHB-Lite outputs. A port
that is untimed in both, such as an unread input or a constant output, is
counted and passes. A port that is timed in only one fails.

The tolerance is a quarter percent of the ``clk`` period, 14.3 ps on IHP and
2.4 ps on ASAP7. The model interpolates its tables, and the 10 fF (IHP) and
3 fF (ASAP7) output loads lie between the points of its load axis (1.2 and
23.4 fF, 2.9 and 23 fF). The setup arcs of the AHB-Lite address inputs, which
fan out to many registers, also come out a few ps above the block's own
figure. The faults that the check is meant to find are larger by far. Timed
without the derates, the ASAP7 models gave every output up to 16 ps early, and
the slow model in place of the fast one failed every group, by up to 237 ps.

=====  ========  =======================  =============================
Kit    Corner    Largest difference,      Largest difference,
                 inputs                   outputs
=====  ========  =======================  =============================
IHP    slow      +3.36 ps (``haddr``)     +4.81 ps (``s_axis_tready``)
IHP    typical   +3.84 ps (``haddr``)     +1.16 ps (``s_axis_tready``)
IHP    fast      +3.79 ps (``haddr``)     +0.87 ps (``m_axis_tdata``)
ASAP7  slow      +0.10 ps                 +0.53 ps
ASAP7  typical   +0.07 ps                 +0.33 ps
ASAP7  fast      +0.08 ps                 +0.38 ps
=====  ========  =======================  =============================

The router times the check, as it writes the models. OpenROAD gives a few
cells other delays than the router does (an ``AO32x1_ASAP7_75t_R`` on a
``hwdata`` path took 38 ps against 24 ps), so if you time the block and its
models in OpenROAD they differ by more. At the slow corner that was up to
14.7 ps on ASAP7 (``hwdata[9]`` hold, where the model is pessimistic) and
19.5 ps on IHP (``hresetn`` setup, where the model is optimistic, against a
budget that leaves 7 ns).

``make check-views-bad`` copies the views, moves one pin of the abstract by
1 um and puts the slow model in place of the fast one, and passes only when
the check fails on both.

Pins
----

Segments enter on the west edge and results leave on the east edge, on IHP
below the keep-out. The AHB-Lite port is on the south edge under the CSR
region, ``clk`` and ``rst_n`` near the middle of the south edge, and
``scan_en`` and ``test_mode`` beside them. ``scan_in`` pins are on the west
edge and ``scan_out`` pins on the east edge. ``make pin-table LEVEL=...``
writes the tables below from the final DEF and ``func.sdc``. Positions are
the pin centres in the block's frame (origin at the die's lower left corner),
and the budget is the maximum input or output delay, whose minimum is 0.

IHP SG13G2:

.. include:: pins_falaise_ihp.inc

ASAP7:

.. include:: pins_falaise_asap7.inc

Keep-out
--------

=====  ===================================  ====================================
Kit    Corners in the block's frame (um)    Reserved for
=====  ===================================  ====================================
IHP    (1315.680, 812.700) to               the sector's temperature and process
       (1754.400, 1254.960)                 monitor
ASAP7  (30.996, 34.020) to                  the TSV field to the stacked memory
       (57.564, 61.020)                     die
=====  ===================================  ====================================

The keep-out holds no cell, no signal wire, no grid and no metal fill of the
block. The floorplan check of every ``make signoff`` confirms it on the final
DEF. The only metal of the block that reaches into it is the Metal1 rail
along its edges: 0.22 um along the south edge on IHP, and 9 nm along the
south and north edges on ASAP7. You may place the monitor or the TSV field
there and route over it on any layer, keeping the kit's spacing to those
rails and to the block's pins on the edges around it. The IHP keep-out lies
in the die's north-east corner, so the monitor's own pins can reach the
chip's routing from its north and east sides.

Power grid
----------

=====  ==================================  =================  ====================
Kit    Block grid                          Supply pins        Drop at sign-off
=====  ==================================  =================  ====================
IHP    Metal1 rails, TopMetal1 and         16 VDD and 17 VSS  VDD 0.17%, VSS 0.11%
       TopMetal2 straps                    on TopMetal2       (limit 3%)
ASAP7  M1 rails, M8 straps, M9 strap       29 VDD and 29 VSS  VDD 0.85%, VSS 0.95%
       pairs                               on M9              (limit 2%)
=====  ==================================  =================  ====================

Connect the chip's grid to every supply pin along its whole length. Sign-off
judged the static drop with each pin shape held at the ideal supply, so the
figures above are the block's own share. The specification's limit is for
each rail of the chip, so the drop from the chip's bumps to these pins must
fit in what is left (2.8% on IHP, 1.0% on ASAP7 at the worst rail). The
figures come from the release run, whose record is in runs/.

Clocks and budgets
------------------

``clk`` and ``hclk`` are asynchronous to each other. The port budgets of the
timing constraints guide count from the mean clock arrival at the block's
registers, so you balance your clock tree to deliver each clock edge at the
block's ports that much earlier than at your own registers. The mean
arrivals from the clock port, from the release run:

=====  ======  ==========  ==========  ==========
Kit    Clock   Slow        Typical     Fast
=====  ======  ==========  ==========  ==========
IHP    clk     1.979 ns    1.296 ns    0.898 ns
IHP    hclk    0.640 ns    0.405 ns    0.273 ns
ASAP7  clk     249.2 ps    178.7 ps    139.4 ps
ASAP7  hclk    97.8 ps     71.9 ps     57.5 ps
=====  ======  ==========  ==========  ==========

Every register on a port path lies within 151 ps (IHP) or 14.7 ps (ASAP7) of
that mean at every corner (closure record, Port skew).

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
``rst_n`` is asynchronous and is synchronized inside the block. ``hresetn`` is
an AHB-Lite input with its port budget, so release it synchronously to
``hclk``. Hold each reset low for at least four ``hclk`` periods plus four
``clk`` periods, which is 102.9 ns on IHP and 13.8 ns on ASAP7. What each
reset does alone is specified in the interface specification (Resets).

Test
----

The block has eight scan chains, stitched by location, with every flop but
the 14 flops of the synchronizers:

=====  =====  ======  =====================================================
Chain  Clock  Flops   ASAP7 output
=====  =====  ======  =====================================================
0-4    clk    1,063   inverted (the scan flops have only an inverted output)
5, 6   clk    1,064   not inverted
7      hclk   252     not inverted
=====  =====  ======  =====================================================

On IHP no chain inverts. In the ``shift`` mode, drive ``test_mode`` and
``scan_en`` high and shift each chain from ``scan_in[n]`` to ``scan_out[n]``
at the shift clock (50 MHz on IHP, 100 MHz on ASAP7). ``test_mode`` holds both
resets inactive inside the block. For capture, drive ``scan_en`` low and give
it time to reach every scan flop before the capture edge: its tree takes at
most 2.14 ns on IHP and 0.37 ns on ASAP7 at the slow corner (the finishing
stage's report, release run). Keep ``scan_en`` and ``test_mode`` low in
functional mode.

Power
-----

Power at the sustained workload of the testbench (full windows back to back,
``clk`` at its sign-off period, ``hclk`` at 20 ns on IHP and 2.5 ns on
ASAP7), at the typical corner, from the release run. The activity comes from
a simulation without cell delays, so glitch power is left out.

=====  ============  ========  ===================  =======
Kit    Per instance  Leakage   Instances            Product
=====  ============  ========  ===================  =======
IHP    25.3 mW       0.013 mW  36 per detector      911 mW
ASAP7  4.72 mW       0.055 mW  32 per accelerator   151 mW
=====  ============  ========  ===================  =======
