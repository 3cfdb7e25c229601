Integration notes
=================

Falaise-TCR is delivered as one hardened block per kit, with no macros inside
it. This note is for the owner of the top level that places it.

Views
-----

``make views LEVEL=falaise_ihp`` (or ``falaise_asap7``) writes the hand-off
views into ``build/LEVEL/views/``:

=============================  ==================================================
File                           Contents
=============================  ==================================================
``falaise_tcr.gds``            the merged layout, fill included
``falaise_tcr.lef``            the abstract, with pins and obstructions
``falaise_tcr_slow.lib``       timing model at the slow corner (also ``typical``
                               and ``fast``), each written in its own session
``falaise_tcr_CORNER.spef``    parasitics of the final layout per corner
``falaise_tcr.v``              the final netlist, scan chains stitched
``func.sdc``, ``shift.sdc``    the block's constraints by mode
``model.sdc``                  the constraints the timing models were written
                               from, without the driving cells of the ports
=============================  ==================================================

The timing models leave out the driving cell of each port, so that the top
level adds its own drivers. Use one corner's model per timing session.

Pins and floorplan
------------------

Segments enter on the west edge and results leave on the east edge. The
AHB-Lite port, ``clk`` and ``rst_n`` are on the south edge, ``clk`` near the
middle. ``scan_in`` pins are on the west edge and ``scan_out`` pins on the
east edge. On IHP the results sit below the keep-out in the north-east corner.

The keep-outs hold no cell, no wire and no grid of the block, and the top
level may use them as the specification intends: the IHP square of a quarter
of the die width in the north-east corner for the temperature and process
monitor, and the ASAP7 square of a fifth of the die width, centred a third of
the width in from the west edge, for the TSV field.

=========  ======================  ============  =================  ==================
Kit        Die                     Signal wires  Block grid         Supply pins
=========  ======================  ============  =================  ==================
IHP        1754.40 x 1254.96 um    Metal1-5      TopMetal1, 2       TopMetal2 straps
ASAP7      132.84 x 95.04 um       M1-M7         M8, M9             M9 straps
=========  ======================  ============  =================  ==================

Connect the chip's grid to the block's top straps along their length. The
static drop was judged with the block fed there (3% allowed on IHP, 2% on
ASAP7), so a top level that feeds fewer points must add its own drop to the
block's.

Clocks, resets and budgets
--------------------------

``clk`` and ``hclk`` are asynchronous. Port budgets count from the mean clock
arrival at the block's registers, so a top level that balances its tree to
that arrival sees the budgets of the specification (doc/constraints.rst lists
them). ``rst_n`` is asynchronous and synchronized inside the block on both
edges. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires. Hold each reset low for four ``hclk`` plus four ``clk`` periods at
least (doc/interface.rst, Resets).

Test
----

In the ``shift`` mode, drive ``scan_en`` and ``test_mode`` high and shift the
eight chains from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 on ``clk``
with 1,063 or 1,064 flops, chain 7 on ``hclk`` with 252 flops. On ASAP7 the
scan flops have only an inverted output, so a chain of odd length inverts the
pattern. Keep ``scan_en`` and ``test_mode`` low in functional mode.
