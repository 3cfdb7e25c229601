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
arcs of the inputs contain and the clock-to-output arcs do not, and with each
gate input timed on its own, as OpenSTA times it. Time a model with the same
derates as the rest of your level, and one corner's model in each timing
session. The drivers in ``func.sdc`` and ``shift.sdc`` name a cell but no
library, so that each corner takes the cell from its own library.

The setup arcs of ``hresetn`` and ``rst_n`` against ``clk`` count from the
``clk`` pin, with the block's clock insertion delay already taken off. A
``set_max_delay -ignore_clock_latency`` bound on these ports, as the block's
own constraints use, cannot take that delay out of a model, so it is
optimistic by the insertion delay (1.71 ns for ``hresetn`` on IHP at the slow
corner, 21.17 ns of slack against 19.46 ns flat). Time these ports against
the models as plain setup, or time them flat.

Checking the views
~~~~~~~~~~~~~~~~~~

Two checks hold the views to the final layout, and ``make signoff`` runs both
after the views are built. ``make check-views LEVEL=...`` runs in the router,
which writes the views, and checks the abstract, the constraints and the
timing models. ``make check-views-signoff-timer LEVEL=...`` runs the timing
step alone in OpenSTA, the timer of the sign-off command and of most top
levels. Both take another build's views with ``CHECKED_VIEWS=DIR``, and the
router's check takes that build's layout with ``CHECKED_LAYOUT=DIR``. Each
step runs in a session of its own, and a check fails on any item below, and
on a missing file, a report that it cannot parse, or a session that does not
run to its end. The router's check takes about 10 s, and the sign-off timer's
about 1 minute on IHP and 2 minutes on ASAP7, most of it to read the SPEF
files.

============  ==================================================================
Step          Passes when
============  ==================================================================
abstract      the abstract has the die's size, and every pin of the final DEF
              with the same layers and rectangles (router only)
constraints   each mode's SDC reads on the final netlist with no name that
              matches nothing, and ``check_setup`` finds exactly what it finds
              for the mode's own constraints on the final layout (router only)
drivers       at each corner, every library that a mode's drivers name is
              loaded
timing        at each corner, the model in place of the block gives the
              block's own port timing within the tolerance
============  ==================================================================

For both modes and levels ``check_setup`` reports the same 27 names: ``rst_n``,
which has a bound and no input delay, and as unconstrained endpoints the 24
unread inputs and the data pins of the first stages of the two reset
synchronizers, which only ``rst_n`` reaches.

The timing step times the block from the final netlist and that corner's SPEF,
and the model under a top with the same ports, each in a session with only
that corner's libraries. Both read the same part of ``func.sdc``, the mode
that the models are written in: clocks, propagated clocks, case analysis,
loads, derates, false paths, and the drivers of the data inputs. The clock
ports are left undriven (see below). Port delays, uncertainty and the
``set_max_delay`` bounds are left out, because a model carries none of them.
Every port has a delay of zero against the port of each clock it serves, one
clock at a time:

================  ============================================  =====================
Group             Ports                                         Clocks
================  ============================================  =====================
stream inputs     ``s_axis_tdata``, ``s_axis_tvalid``,          ``clk``
                  ``s_axis_tlast``, ``m_axis_tready``
stream outputs    ``m_axis_tdata``, ``m_axis_tvalid``,          ``clk``
                  ``m_axis_tlast``, ``s_axis_tready``
AHB-Lite inputs   ``hsel``, ``haddr``, ``htrans``, ``hwrite``,  ``hclk``
                  ``hsize``, ``hwdata``, ``hready``
AHB-Lite outputs  ``hreadyout``, ``hrdata``, ``hresp``          ``hclk``
resets            ``hresetn``, ``rst_n``                        ``clk`` and ``hclk``
scan              ``scan_in``, ``scan_out``, ``scan_en``,       ``clk``, and ``hclk``
                  ``test_mode``                                 for chain 7
================  ============================================  =====================

The step compares the setup and hold of each input, and the latest and
earliest output time after the clock edge of each output. The model is
optimistic where it gives a shorter setup or hold, an earlier latest output
or a later earliest output than the block, and pessimistic the other way. The
step fails on either beyond the tolerance, and on a port that is timed in only
one of the two. A port that is untimed in both passes, such as an unread
input, a constant output, or ``scan_en`` and ``test_mode``, which the
functional mode holds. The tolerance is a quarter percent of the ``clk``
period (``VIEW_TOLERANCE_SHARE`` in ``views.mk``), 14.3 ps on IHP and 2.4 ps
on ASAP7.

The table gives the largest optimism (+) and pessimism (-) in ps of each group
over its ports and figures, from ``make check-views`` and ``make
check-views-signoff-timer`` on views written from release 1.0's final layout
by the current views script:

=====  ================  =============  =============  =============  =============  =============  =============
Kit    Group             slow, router   slow, OpenSTA  typical,       typical,       fast, router   fast, OpenSTA
                                                       router         OpenSTA
=====  ================  =============  =============  =============  =============  =============  =============
IHP    stream inputs     +0.1 / -0.1    +3.2 / -1.1    +0.1 / -0.1    +1.5 / -0.6    +0.1 / -0.1    +1.5 / -0.3
IHP    stream outputs    +0.0 / -4.8    +1.0 / -5.9    +0.1 / -1.2    +0.6 / -1.8    +0.1 / -0.9    +0.3 / -1.1
IHP    AHB-Lite inputs   +0.1 / -3.4    +4.3 / -3.2    +0.1 / -2.8    +1.8 / -1.3    +0.1 / -3.8    +0.4 / -2.2
IHP    AHB-Lite outputs  +0.0 / -1.5    +0.4 / -1.8    +0.0 / -0.4    +0.0 / -0.4    +0.0 / -0.3    +0.1 / -0.5
IHP    resets            +0.0 / -0.1    +2.0 / -0.3    +0.0 / -0.2    +1.4 / -0.8    +0.0 / -0.1    +1.2 / -0.1
IHP    scan              +0.3 / -3.6    +1.1 / -4.0    +0.1 / -0.8    +0.4 / -1.3    +0.1 / -0.6    +0.5 / -0.8
ASAP7  stream inputs     +0.0 / -0.1    +0.1 / -0.1    +0.0 / -0.1    +0.2 / -0.1    +0.0 / -0.0    +0.0 / -0.1
ASAP7  stream outputs    +0.0 / -0.5    +0.0 / -0.5    +0.0 / -0.3    +0.0 / -0.4    +0.0 / -0.4    +0.0 / -0.4
ASAP7  AHB-Lite inputs   +0.1 / -0.2    +0.1 / -0.2    +0.1 / -0.2    +0.1 / -0.3    +0.1 / -0.1    +0.1 / -0.2
ASAP7  AHB-Lite outputs  +0.0 / -0.2    +0.0 / -0.3    +0.0 / -0.1    +0.0 / -0.2    +0.0 / -0.1    +0.0 / -0.1
ASAP7  resets            +0.0 / -0.1    +0.1 / -0.1    +0.0 / -0.1    +0.1 / -0.1    +0.0 / -0.0    +0.0 / -0.1
ASAP7  scan              +0.0 / -0.6    +0.2 / -0.6    +0.0 / -0.3    +0.0 / -0.3    +0.0 / -0.3    +0.1 / -0.4
=====  ================  =============  =============  =============  =============  =============  =============

The differences that remain have three causes:

================================  ==============================================
Groups                            Cause
================================  ==============================================
outputs, pessimistic              The model interpolates its tables, and the
                                  10 fF (IHP) and 3 fF (ASAP7) output loads lie
                                  between the points of its load axis (1.2 and
                                  23.4 fF, 2.9 and 23 fF).
AHB-Lite inputs, pessimistic      The address inputs fan out to many
                                  registers, and their setup arcs come out a
                                  few ps above the block's own figure.
IHP, OpenSTA, optimistic          The two timers give a few weak gates other
                                  output slews (a NOR3 on the ``s_axis_tlast``
                                  path 172 ps in OpenSTA against 167 ps in the
                                  router), and the models carry the router's.
================================  ==============================================

The faults that the checks are meant to find are larger by far. On the same
views with the slow model in place of the fast one, every group fails in both
timers, by up to 2.7 ns on IHP and 344 ps on ASAP7.

Release 1.0's own views fail both checks. Their drivers name the slow
library, which a typical or fast session lacks, so either timer stops reading
``func.sdc`` and ``shift.sdc`` at the first driver. Their ASAP7 models were
written with the router's default of timing inputs that carry one signal as
switching together, and they come out pessimistic by up to 16.4 ps
(``s_axis_tlast`` setup, slow) and 10.2 ps (``hwdata[0]`` hold, slow) in both
timers. Their timing otherwise passes, with the same figures as above but for
the IHP AHB-Lite inputs, which are up to 5.2 ps pessimistic. The views script
now writes the drivers without a library and the models with each input timed
on its own.

Clock ports
~~~~~~~~~~~

The clock ports stay undriven in the timing step, because your clock tree
delivers them and a lumped pin capacitance cannot show how the block's clock
port wire shields a weak driver. On IHP that wire carries 0.083 pF from the
``clk`` pin to the root buffer of the tree (0.046 pF for ``hclk``), and the
model gives the pin 0.109 pF (figures of release 1.2's views, not measured
again on release 2.0). With the ``sg13g2_buf_4`` of ``func.sdc`` on
``clk``, flat timing has the driver take 160.6 ps at the slow corner, and
timing with the model 142.6 ps. ``make check-views-signoff-timer
CHECK_CLOCK_DRIVERS=1`` drives the clock ports too, and then gives the IHP
models the largest differences below. Setup at the inputs and the earliest
output come out optimistic, and hold and the latest output pessimistic, by
about the same amount on every port of a clock. At the slow corner the setup
of ``hresetn`` in release 1.2 was 18.2 ps optimistic against ``clk`` and
10.1 ps against ``hclk``. Measured again on release 2.0's IHP layout and on
release 2.1's ASAP7 layout (runs/release_2.1.rst, Hand-off measurements):

=======  ============  =============  ============  =============  ============  =============
Corner   IHP 1.2       IHP 1.2        IHP 2.0       IHP 2.0        ASAP7 2.1     ASAP7 2.1
         ``clk``       ``hclk``       ``clk``       ``hclk``       ``clk``       ``hclk``
=======  ============  =============  ============  =============  ============  =============
slow     26.3 ps       12.4 ps        23.1 ps       8.1 ps         2.28 ps       0.67 ps
typical  20.2 ps       8.7 ps         16.9 ps       6.7 ps         2.18 ps       0.46 ps
fast     15.3 ps       7.5 ps         14.3 ps       5.5 ps         2.32 ps       0.30 ps
=======  ============  =============  ============  =============  ============  =============

The ASAP7 models stay within 2.4 ps with the clock drivers. On IHP, drive
``clk`` and ``hclk`` from a strong buffer next to the pins, or time the ports
flat where a few tens of ps matter.

Comparing two releases
~~~~~~~~~~~~~~~~~~~~~~

``make compare-views LEVEL=... BASE_VIEWS=DIR NEW_VIEWS=DIR`` compares a new
release's abstract and timing models with a base release's, such as release
1.1's ECO against release 1.0. ``NEW_VIEWS`` is the level's own views unless
you give it. The abstract is either reported identical or each difference is
listed: size, class, pins added or removed, a pin's direction, use and
antenna figures, each pin shape added or removed, the layers that pins and
obstructions use, and the obstructions of each layer that changed, with their
area. For each corner, every table of every arc of every port is compared at
the base table's index points, with the new table interpolated there, and
``COMPARE_VIEWS_DIR`` (``build/LEVEL/compare_views``) gets the whole list with
the old and new value and the difference at the point of the largest
difference. An arc is flagged when it differs by more than the check's
tolerance (14.3 ps on IHP, 2.4 ps on ASAP7), or is added or removed, and a
pin when its capacitance moves by more than a tenth. The comparison fails on
a missing file, a missing section (a cell, its pins and arcs, the abstract's
size, pins and obstructions) and on any line it cannot parse.

On release 1.0's views against themselves both kits come out identical. On
the views rewritten by the current script against release 1.0's, the
abstracts are identical. The ASAP7 models have 15 or 16 tables flagged at
each corner, by up to 16.3 ps (``s_axis_tlast`` setup), and the IHP fast model
has one (``s_axis_tvalid`` hold, 15.3 ps at the table's slowest edges), all
from the change of input timing above. ``make compare-views-planted`` moves
one pin by 1 um and makes one arc 50 ps longer in copies of the views, and
passes only when both are reported and the comparison fails on a missing
model and on a line that is no Liberty.

Planted faults
~~~~~~~~~~~~~~

``make check-views-bad`` copies the views, moves one pin of the abstract by
1 um and puts the slow model in place of the fast one, and passes only when
the router's check fails on both and the sign-off timer's check fails on the
model.

Shift-mode timing models
~~~~~~~~~~~~~~~~~~~~~~~~

To time your scan chains through the block, ``make views-shift LEVEL=...``
adds a timing model of the shift mode at each corner to
``build/LEVEL/views/``. The models are written from ``model_shift.sdc``, which
is ``shift.sdc`` without the drivers of the ports, each corner in a router
session of its own with only that corner's libraries and parasitics. Make
builds the views of ``make views`` first. With ``VIEWS_SHIFT_AFTER=`` it
writes the models into views that are already built, without looking at the
stages before them.

==================================  =============================================
File                                Contents
==================================  =============================================
``falaise_tcr_shift_CORNER.lib``    shift-mode timing model at ``slow``,
                                    ``typical`` and ``fast``, in the library
                                    ``falaise_tcr_shift_CORNER``
``model_shift.sdc``                 ``shift.sdc`` without the drivers of the
                                    ports
==================================  =============================================

Time a shift model at the shift clock (20 ns on IHP, 10 ns on ASAP7) with
``scan_en`` and ``test_mode`` held high. It carries the setup and hold of
every ``scan_in`` and the clock-to-output of every ``scan_out``, against
``clk`` for chains 0 to 6 and ``hclk`` for chain 7, and the other ports keep
the arcs that the shift mode times. Some arcs are absent by construction:

* ``scan_en`` and ``test_mode`` have no arc, because the mode holds them.
* ``hresetn`` has no arc against ``hclk``, because ``test_mode`` keeps it from
  the ``hclk`` registers. Its setup against ``clk`` stays.
* The hold of both resets is false-pathed, as in the functional mode, so
  neither the block nor a model times it.

``make check-views-shift LEVEL=...`` and ``make
check-views-shift-signoff-timer LEVEL=...`` check the shift models in the
router and in OpenSTA exactly as the timing step above checks the functional
ones, from the same part of ``shift.sdc``. The tolerance stays a quarter
percent of the functional ``clk`` period (14.3 ps on IHP, 2.4 ps on ASAP7),
and ``CHECKED_VIEWS`` and ``CHECK_VIEWS_CORNERS`` work as above. The hold of
the resets passes only while it is untimed in both the block and the model.
``make check-views-shift-bad`` moves both arcs of ``scan_out[5]`` from
``clk`` to ``hclk`` in the typical model and puts the slow model in place of
the fast one. It passes only when both checks fail, and the moved arc shows
as timed in the block and untimed in the model.

The largest optimism (+) and pessimism (-) in ps over all groups, from these
targets on release 1.2's views in its release run (runs/release_1.2.rst):

=====  ========  ==============  ==============
Kit    Corner    Router          OpenSTA
=====  ========  ==============  ==============
IHP    slow      +0.3 / -4.8     +9.7 / -6.0
IHP    typical   +0.2 / -3.4     +3.5 / -4.1
IHP    fast      +0.1 / -3.3     +0.6 / -3.3
ASAP7  slow      +0.1 / -0.9     +1.3 / -1.2
ASAP7  typical   +0.1 / -0.7     +0.8 / -0.8
ASAP7  fast      +0.1 / -0.5     +0.4 / -0.6
=====  ========  ==============  ==============

Both checks pass on both kits. On ASAP7 the kit's clock gate
(``ICGx1_ASAP7_75t_R``) gives its falling arc from ``CLK`` to ``GCLK`` under
a condition that is true while ``SE`` is high. With ``SE`` held high in
shift mode, OpenSTA then disables the plain arc beside it, and every
register behind a clock gate loses its rising clock in the flat block. The
check therefore reads, in OpenSTA only, a copy of each library with that
condition left out, written into the check's folder at run time. If you time
the block flat in OpenSTA in shift mode on ASAP7, do the same, or time the
scan chains against the models, which the router writes with the clock
through the gate. On the faulty views both checks fail on both faults for
both kits, with the slow model up to 4.5 ns (IHP) and 391 ps (ASAP7) off the
fast block (setup of ``haddr[11]`` and ``haddr[5]``).

Writing the models takes about 7 s for each kit, the router check 4 s, and
the OpenSTA check 1 minute on IHP and 2 minutes on ASAP7.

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
IHP    (1268.160, 786.240) to               the sector's temperature and process
       (1691.040, 1209.600)                 monitor
ASAP7  (30.780, 34.020) to                  the TSV field to the stacked memory
       (57.240, 60.480)                     die
=====  ===================================  ====================================

The keep-out holds no cell, no signal wire, no grid and no metal fill of the
block. The floorplan check of every ``make signoff`` confirms it on the final
DEF. The only metal of the block that reaches into it is the Metal1 rail
along its edges. You may place the monitor or the TSV field there and route
over it on any layer, keeping the kit's spacing to those rails and to the
block's pins on the edges around it. The IHP keep-out lies in the die's
north-east corner, so the monitor's own pins can reach the chip's routing
from its north and east sides.

Density and fill
----------------

The IHP block meets the kit's density rules on its own. Decap cells stand in
75% of each region's free row area and plain fill in the rest, and the block
carries its own metal fill on Metal1 to Metal5 and both top metals, drawn at
the finishing stage and kept out of the keep-out. The kit's density deck on
release 2.2's GDS (``make density``), and release 2.0's figures:

==========  ==========  ==========  ================  ============================
Layer       2.2         2.0         Kit's bounds      2.2's result
==========  ==========  ==========  ================  ============================
Activ       35.98%      28.83%      35% to 55%        passes, every 800 um window
                                                      too (AFil.g to g3)
GatPoly     23.32%      17.47%      at least 15%      passes
Metal1      40.04%      50.32%      35% to 60%        passes, windows too
Metal2      39.41%      39.41%      35% to 60%        passes, windows too
Metal3      36.01%      36.01%      35% to 60%        passes, windows too
Metal4      40.04%      40.04%      35% to 60%        passes, windows too
Metal5      39.79%      39.79%      35% to 60%        passes, windows too
TopMetal1   42.28%      42.28%      25% to 70%        passes
TopMetal2   42.18%      42.18%      25% to 70%        passes
==========  ==========  ==========  ================  ============================

IHP's sign-off configuration runs these rules from release 2.2 on
(``[decks] density = true``). The keep-out holds no fill and no cells: it is
yours, and the chip's fill there and around the block must meet the kit's
rules over the chip. Do not draw fill over the block itself.

The open extractor that sign-off uses does not read fill shapes, so sign-off
timed the block without its metal fill. ``make fill-timing`` times it with
every fill shape taken as ground, the most the fill can add. Release 2.2
keeps 0.108 ns of setup slack at the slow corner that way, against 0.390 ns
in sign-off, and 0.053 ns of hold at the fast corner, against 0.067 ns
(release 2.0: 0.105 and 0.053 ns). If your flow extracts fill,
expect the block's port timing to lie between the two. ASAP7 has no density
rules in the sign-off command, and its block has decap cells and no metal
fill.

Power grid
----------

=====  ==================================  =================  ====================
Kit    Block grid                          Supply pins        Drop at sign-off
=====  ==================================  =================  ====================
IHP    Metal1 rails, TopMetal1 and         17 VDD and 17 VSS  VDD 0.10%, VSS 0.17%
       TopMetal2 straps                    on TopMetal2       (limit 3%)
ASAP7  M1 rails, M8 straps, M9 strap       30 VDD and 30 VSS  VDD 1.08%, VSS 1.55%
       pairs                               on M9              (limit 2%)
=====  ==================================  =================  ====================

Connect the chip's grid to every supply pin along its whole length. Sign-off
judged the static drop with each pin shape held at the ideal supply, so the
figures above are the block's own share. The specification's limit is for
each rail of the chip, so the drop from the chip's bumps to these pins must
fit in what is left (2.8% on IHP, 0.45% on ASAP7 at the worst rail). The
figures come from release 2.0's sign-off run with ``--record``, whose record
is in runs/release_2.0.rst. The smaller ASAP7 die puts its clock tree's root
buffers closer together, and the drop rose from 0.95% in release 1.2.

Clocks and budgets
------------------

``clk`` and ``hclk`` are asynchronous to each other. The port budgets of the
timing constraints guide count from the mean clock arrival at the block's
registers, so you balance your clock tree to deliver each clock edge at the
block's ports that much earlier than at your own registers. The mean
arrivals from the clock port in release 2.0, from its sign-off run:

=====  ======  ==========  ==========  ==========  ======================
Kit    Clock   Slow        Typical     Fast        Release 1.2, slow
=====  ======  ==========  ==========  ==========  ======================
IHP    clk     1.796 ns    1.144 ns    0.766 ns    1.981 ns
IHP    hclk    0.516 ns    0.329 ns    0.225 ns    0.651 ns
ASAP7  clk     246.7 ps    176.1 ps    136.7 ps    249.8 ps
ASAP7  hclk    91.6 ps     67.5 ps     54.0 ps     100.5 ps
=====  ======  ==========  ==========  ==========  ======================

The new tree is 185 ps shorter on IHP ``clk``, so a top balanced to release
1.2's block must be balanced again. Every register on a port path lies
within 118 ps (IHP) or 13.6 ps (ASAP7) of that mean at every corner
(sign-off ``port_skew_ns``, limits 300 ps and 47 ps).

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
``rst_n`` is asynchronous and is synchronized inside the block. ``hresetn`` is
an AHB-Lite input with its port budget, so release it synchronously to
``hclk``. Hold each reset low for at least four ``hclk`` periods plus four
``clk`` periods, which is 102.9 ns on IHP and 13.8 ns on ASAP7 (13.3 ns at
0.833 ns, release 2.1). What each
reset does alone is specified in the interface specification (Resets).

Test
----

The block has eight scan chains, stitched by location, with every flop but
the 14 flops of the synchronizers:

=====  =====  ==========  ==========  ================================================
Chain  Clock  Flops, IHP  Flops,      ASAP7 output
                          ASAP7
=====  =====  ==========  ==========  ================================================
0-1    clk    1,072       1,072       see the scan shift check's chain list
2-6    clk    1,073       1,073       see the scan shift check's chain list
7      hclk   284         284         not inverted
=====  =====  ==========  ==========  ================================================

Release 2.0 stitches the chains anew, so they are balanced again. ASAP7's
scan flops have only an inverted output, so a chain inverts where it holds
an odd number of them; the scan shift check (``make scan-shift``) reads each
chain's parity from the final netlist. On IHP no chain inverts. In the ``shift`` mode, drive ``test_mode`` and
``scan_en`` high and shift each chain from ``scan_in[n]`` to ``scan_out[n]``
at the shift clock (50 MHz on IHP, 100 MHz on ASAP7). ``test_mode`` holds both
resets inactive inside the block. For capture, drive ``scan_en`` low and give
it time to reach every scan flop before the capture edge: its tree takes at
most 2.06 ns on IHP and 0.36 ns on ASAP7 at the slow corner (the finishing
stage's report of release 2.0), and 0.30 ns on ASAP7 in release 2.1. Within
the flow's own budget for it, an input delay of 40% of the ``clk`` period,
the tree leaves +0.318 ns of setup slack on IHP (release 2.0's layout) and
+0.028 ns on ASAP7 (release 2.1), by ``make scan-enable-margin``. In
release 2.2 the ASAP7 tree takes at most 0.310 ns and misses that budget by
0.0225 ns, because the budget counts from the mean ``clk`` arrival, which
rose by 26.3 ps, while the ``hclk`` scan flops keep their own: allow the tree
0.31 ns before the capture edge. Keep
``scan_en`` and ``test_mode`` low in functional mode.

Power
-----

Power at the sustained workload of the testbench (full windows back to back,
``clk`` at its sign-off period, ``hclk`` at 20 ns on IHP and 2.5 ns on
ASAP7), at the typical corner, from release 2.0's sign-off run with
``--record``. The activity comes from a simulation without cell delays, so
glitch power is left out.

=====  ============  ============  ========  ===================  =========  ================
Kit    Per instance  Clock         Leakage   Instances            Product    Release 1.2
=====  ============  ============  ========  ===================  =========  ================
IHP    24.32 mW      5.14 mW       0.012 mW  36 per detector      875.6 mW   25.85, 930.7 mW
ASAP7  4.633 mW      1.05 mW       0.052 mW  32 per accelerator   148.3 mW   4.808, 153.9 mW
=====  ============  ============  ========  ===================  =========  ================

The clock column is the clock network, tree and gates (``clock_power_mw``).
For 32 IHP blocks the product is 778.3 mW, and for 36 ASAP7 blocks 166.8 mW.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 is release 2.1's RTL, ports, cycle timing, outlines, pins and
clocks, with decap cells in both blocks, ASAP7's port cells fixed by rule,
and the IHP block's Activ density met inside its outline. For both kits,
replace the GDS, netlist, parasitics and timing models; the outline and
every pin stay. ``make compare-views`` of release 2.2's views against
release 2.1's (ASAP7) and release 2.0's (IHP), each rebuilt by its release
run:

======================  ============================  ==========================
Item                    ASAP7, 2.2 against 2.1        IHP, 2.2 against 2.0
======================  ============================  ==========================
Outline, keep-out       unchanged                     unchanged
Signal pins             none moved (210)              none moved (210)
Supply pins             none moved                    none moved
Other abstract items    obstructions on M2 to M7 and  none
                        on the threshold implant
                        layers (12 items)
Timing models           1,066 of 1,226 tables and     0 flagged; largest
                        pins flagged at the slow      difference 0.00 ps at
                        corner                        every corner
======================  ============================  ==========================

The IHP block's timing models equal release 2.0's: its placement, clock
tree and signal wires are release 2.0's, and only the free rows changed.
ASAP7's models change at the slow corner, at the point of each table where
the change is largest, by:

=========================  ======================  ======================
Arc                        2.2 against 2.1         2.2 against 2.0
=========================  ======================  ======================
Clock tree path            +7.6 to +23.7 ps        +5.7 to +23.6 ps
Input setup                -74 to +148 ps          -111 to +416 ps
Input hold                 -19 to +67 ps           -77 to +57 ps
Clock to output            -195 to +73 ps          -74 to +69 ps
Output transition          -455 to -224 ps         -80 to -54 ps
Pin capacitance            -0.7 to +1.8 fF         -0.5 to +6.0 fF
=========================  ======================  ======================

Every output port is now driven by a ``BUFx4`` SLVT cell and every input
port, but for the clocks and ``scan_en`` (a ``BUFx6f`` SLVT), feeds one
``BUFx2`` RVT cell at its pin, and these cells stay as the rule sets them
through every repair (flow/README.rst, Port cells). At release 2.0's largest
load of the models (92.16 fF), every output transition of release 2.2 is at
least 54 ps faster than release 2.0's at the slow corner, 39 ps at the
typical and 30 ps at the fast one (``make output-transitions``). The input
setup figures move with the input cells and the clock tree, whose latest
path is up to 23.7 ps longer.

What the top level changes:

* The mean ``clk`` arrival of the ASAP7 block, from the sign-off run of the
  final layout: 281.7 ps slow, 204.1 ps typical, 160.5 ps fast (release 2.1:
  255.4, 182.2 and 141.2 ps); ``hclk`` 97.3, 71.8 and 57.4 ps (89.8, 66.3 and
  53.2 ps). Balance your tree to the new figures. Every register on a port
  path lies within 14.6 ps of the mean (limit 41.65 ps). The IHP block's
  arrivals are release 2.0's.
* Density: the IHP block meets every rule of the kit's density deck on its
  own (Density and fill). Leave it unfilled, as before.
* Power per instance, from the sign-off runs of the final layouts, at the
  sustained workload and the typical corner:

  ======================  ====================  ====================
  Figure                  IHP, 2.2 (2.0)        ASAP7, 2.2 (2.1)
  ======================  ====================  ====================
  Power per instance      24.364 mW (24.322)    5.157 mW (5.231)
  Leakage                 0.0538 mW (0.0117)    0.0627 mW (0.0600)
  Decap cells' leakage    0.042 mW, 78% of it   not modelled
  Clock network           5.138 mW (5.138)      1.170 mW (1.248)
  36 instances            877.1 mW (875.6)      185.7 mW (188.3)
  32 instances            779.6 mW (778.3)      165.0 mW (167.4)
  ======================  ====================  ====================

  IHP's power rises by the decap cells' leakage alone, 0.79 nW a
  ``sg13g2_decap_8`` in the kit's Liberty. ASAP7's decap cells are not in the
  kit's Liberty, so sign-off's power leaves them out; the kit's device
  models give them about 0.2 uW in all (3,970 um2 of cells at 23.9 pA a
  ``DECAPx10`` RVT of 0.32 um2, at 0.7 V), under 0.01% of the block. ASAP7's clock network
  draws 0.078 mW less (its tree is a different build) and the rest moves
  with the cells that repair chose.
* Decoupling: 1.89 nF in the IHP block and about 45 pF (estimated) in the
  ASAP7 block, about 20 and 5 times the charge that each switches in a
  cycle at the workload.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is release 2.0's ASAP7 block as a 1.2 GHz speed grade: ``clk``
at 0.833 ns in the functional mode, the same RTL, ports and cycle timing
(137 cycles a window at seven slots, 17 to 24 cycles of latency), and every
other target as in release 2.0. The IHP block is release 2.0's, with the
same final DEF. For ASAP7, replace the GDS, netlist, parasitics and timing
models; the outline and every pin stay. ``make compare-views`` of release
2.1's views against release 2.0's, rebuilt by its release run from commit
c546c16:

======================  ==========================================================
Item                    ASAP7, release 2.1 against release 2.0
======================  ==========================================================
Outline, keep-out       unchanged, 132.084 x 94.50 um, keep-out 26.5 um square
Signal pins             none moved: same place, layer and shape for all 210
                        (flow/asap7/pins.tcl fixes them from release 2.0's DEF)
Supply pins             none moved: the M9 strap pairs keep release 2.0's pitch
Other abstract items    obstructions on M1 to M8 and on the threshold implant
                        layers, inside the outline (14 items)
Timing models           1,061 of 1,226 tables and pins flagged at the slow
                        corner (over 2.1 ps or a tenth of a pin's capacitance)
======================  ==========================================================

The differences of the timing models at the slow corner, at the point of
each table where they are largest:

=========================  ==============================================
Arc                        ASAP7, release 2.1 against release 2.0
=========================  ==============================================
Clock tree path, latest    -12.3 to +1.8 ps
Input setup                -107 to +286 ps
Input hold                 -96 to +35 ps
Clock to output            -107 to +200 ps
Output transition          +170 to +377 ps
Pin capacitance            -0.3 to +4.1 fF
=========================  ==============================================

The largest figures lie at the tables' extreme points (the slowest input
slew, or the largest load, 306.6 fF). The output buffers are ``BUFx2`` RVT
cells where release 2.0 had ``BUFx3`` SLVT cells, because the repair sized
them to the 3 fF load and the budgets that the constraints give and no
further: at the tables' largest load an output's transition is up to 377 ps
slower. Time your level with the new models at the loads that your wiring
gives. The setup limits of the minimum period fall by 64 to 113 ps, since
the block now runs at 0.833 ns.

What the top level changes:

* ``clk`` at 0.833 ns: the port budgets are the same in ps (377 ps for the
  segment ports and 472 ps for the result ports from the mean clock
  arrival), so they are a larger share of the cycle. The crossing bounds of
  the block's constraints follow the period.
* The mean clock arrivals from the clock port, from the sign-off run with
  ``--record`` of the final layout, and release 2.0's:

  =======  ======  ==========  ==========  ==========
  Release  Clock   Slow        Typical     Fast
  =======  ======  ==========  ==========  ==========
  2.1      clk     255.4 ps    182.2 ps    141.2 ps
  2.0      clk     246.7 ps    176.1 ps    136.7 ps
  2.1      hclk    89.8 ps     66.3 ps     53.2 ps
  2.0      hclk    91.6 ps     67.5 ps     54.0 ps
  =======  ======  ==========  ==========  ==========

  The ``clk`` tree is 8.7 ps longer at the slow corner; balance your tree to
  it. Every register on a port path lies within 18.8 ps of the mean (limit
  41.65 ps, 5% of the period).
* Hold each reset low for four ``hclk`` plus four ``clk`` periods, 13.3 ns at
  0.833 ns. A new configuration takes at most 292 ``clk`` plus 6 ``hclk``
  cycles, 0.26 us.
* Static drop: 0.83% on VDD and 0.81% on VSS (release 2.0: 1.08% and 1.55%),
  which leaves the chip 1.17% of the 2% limit at the worst rail. The rows
  beside the keep-out now end at the straps that feed them, so the block
  draws no current through rail ends west of and along the keep-out.
* Power per instance rises with the clock (Power at 0.833 ns, below).

Power at 0.833 ns
~~~~~~~~~~~~~~~~~

From the sign-off run with ``--record`` of release 2.1's final layout: the
sustained workload at ``clk`` 0.833 ns and ``hclk`` 2.5 ns, typical corner,
activity from a simulation without cell delays.

==============================  ==============  ==============
Figure                          2.1 (0.833 ns)  2.0 (0.943 ns)
==============================  ==============  ==============
Power per instance              5.231 mW        4.633 mW
Internal, switching, leakage    3.300, 1.871,   2.882, 1.699,
                                0.060 mW        0.052 mW
Clock network                   1.248 mW        1.049 mW
Clock energy per cycle          1.040 pJ        0.989 pJ
Energy per window, 7 slots      597.0 pJ        598.5 pJ
(137 cycles)
32 instances                    167.4 mW        148.3 mW
==============================  ==============  ==============

The energy of a window stays the same within 0.3%; the power rises by 12.9%
with the clock, whose frequency rises by 13.2%.

Release 2.0 against release 1.2
-------------------------------

Release 2.0 has release 1.2's function on a new layout, so it is a new hard
block: replace the abstract, the GDS, the netlist, the parasitics and the
timing models together, place the block again and route to its pins again.
``make compare-views`` of release 2.0's views against release 1.2's, rebuilt
from commit a45cdaf, lists what changed:

======================  ===========================  ===========================
Item                    IHP SG13G2                   ASAP7
======================  ===========================  ===========================
Outline                 1754.40 x 1254.96 um, now    132.84 x 95.04 um, now
                        1691.04 x 1209.60 um         132.084 x 94.50 um
Die area                2,201,702 um2, now           12,625 um2, now 12,482 um2
                        2,045,482 um2
Keep-out                438.6 um square, now         26.6 um square, now
                        422.9 um square              26.5 um square
Pin shapes moved        467 (every pin, same side    504 (every pin, same side
                        and order rules)             and order rules)
Other abstract items    antenna figures of 163       obstructions of every
                        pins, obstructions of        layer
                        Metal1 and Metal2
Flagged, slow corner    808 tables and pins of       1,098 tables and pins of
                        1,226                        1,226
======================  ===========================  ===========================

Each pin keeps its side and its group's stretch of the edge, but every pin
moves, because the edges are shorter: take the new places from the pin
tables above. The differences of the timing models at the slow corner, at
the point of each table where they are largest:

=========================  ========================  ========================
Arc                        IHP SG13G2                ASAP7
=========================  ========================  ========================
Clock tree path, latest    -103 to -279 ps           -11 to -22 ps
Input setup                -2,539 to +356 ps         -230 to +24 ps
Input hold                 -343 to +434 ps           -26 to +97 ps
Clock to output            -459 to +532 ps           -371 to -63 ps
Pin capacitance            -24.2 to +5.2 fF          -0.9 to +0.3 fF
=========================  ========================  ========================

The largest figures come from the tables' extreme points (the slowest input
slew or the largest load). The shorter clock tree is the main cause: the
block's registers are clocked 185 ps earlier on IHP ``clk``, so inputs have
more hold to meet and outputs arrive earlier. Balance your tree to the new
mean arrivals (Clocks and budgets) and time the top again with the new
models. The block's power falls by 1.5 mW on IHP and 0.18 mW on ASAP7
(Power), and it must not be filled over (Density and fill).

Release 1.1 against release 1.0
-------------------------------

Release 1.1 adds the ``SWEEP_LIMITED`` register at ``0x030`` (interface
specification, AHB-Lite), which answered ERROR in release 1.0. ``make signoff``
compares the views of each level with release 1.0's (``make compare-views``).

The abstract keeps its size, pins, pin shapes and pin order. Only its
obstructions differ, inside the outline and on the layers that the block
routes itself, where the change rerouted nets: Metal2 to Metal5 on IHP, M2 to
M7 and the threshold-voltage implants on ASAP7. A top level that keeps to the
block's routing rules sees no difference.

The timing models differ where the change reaches the ports. The AHB-Lite
address and control inputs now feed the new read and response cones, so their
setup grows: ``haddr[2]`` against ``hclk`` takes 6.55 ns at the slow corner on
IHP (3.49 ns in release 1.0) and 753 ps on ASAP7 (482 ps). Both stay within
their port budgets, which sign-off checks. Other arcs moved by up to a few
tens of ps with the new wires and the rewritten views (see above). The
largest change at each corner, by ``make compare-views``:

=====  ========  ==============================  ==============
Kit    Corner    Largest change                  Arcs flagged
=====  ========  ==============================  ==============
IHP    slow      +3.06 ns, ``haddr[2]`` setup    231 of 1,016
IHP    typical   +1.82 ns, ``haddr[2]`` setup    177 of 1,016
IHP    fast      +1.15 ns, ``haddr[2]`` setup    117 of 1,016
ASAP7  slow      +271 ps, ``haddr[2]`` setup     243 of 1,016
ASAP7  typical   +178 ps, ``haddr[2]`` setup     220 of 1,016
ASAP7  fast      +127 ps, ``haddr[2]`` setup     200 of 1,016
=====  ========  ==============================  ==============

Arcs are flagged above the view check's tolerance (14.3 ps on IHP, 2.4 ps on
ASAP7). Take the release 1.1 models into your timing, and time your AHB-Lite
paths to the block again.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 changes what your software sees under continuous traffic. With
``s_axis_tvalid`` held high, releases 1.0 and 1.1 never take a new
configuration, so a cut or ``MAX_SWEEPS`` written during the stream never
reaches a window and ``CFG_PENDING`` stays 1. Release 1.2 takes the set at a
window boundary. One of the three windows after the one in flight is the
first to use it, and ``CFG_PENDING`` reads 0 within three window periods of
the write (at most 292 ``clk`` plus 6 ``hclk`` cycles with full windows,
1.79 us on IHP and 0.29 us on ASAP7; interface specification, Configuration
transfer). Write, poll ``STATUS`` until ``CFG_PENDING`` is 0, and count every
window whose first beat you present after that as running on the new set. A
window started between the write and that read may run on either set. The
stream loses no cycle, and nothing else at the ports or registers changes.

Release 1.2 is a metal-only change: its base layers, cells, pins, outline and
clock tree are those of release 1.1, which the sign-off command's frozen
check confirms. ``make signoff`` compares the views of each level with
release 1.1's. On IHP the abstract and the timing models are unchanged, with
no difference in the abstract and no arc flagged at any corner. On ASAP7 the
abstract keeps its size, pins, pin shapes and pin order, and only its
obstructions on M4 and M5 differ, inside the outline, where the change routed
its nets. No arc of the ASAP7 models is flagged either, so a top level that
has taken release 1.1's views needs no new timing run for the block's ports.
The shift-mode models above are new in this release.

Release 1.3 against release 1.2 (not released)
----------------------------------------------

Release 1.3 is a power and area recovery on release 1.2's layouts: cells
with a smaller drive of the same function at their own place and, on ASAP7,
a slower threshold of the same footprint, with the function of release 1.2,
its pins, pin order, outline and clock tree kept. It has not been released,
since its utilization and power targets are not met (runs/recovery_1.3.rst).
Should it be taken, note:

* Its base layers change as well as metal and via: Activ, GatPoly and Cont
  on IHP (18 of 33 layers changed, TopMetal1 and TopMetal2 unchanged), and
  the active, gate cut, local interconnect, V0 and threshold implant layers
  on ASAP7 (23 of 44 layers changed, M8 and M9 unchanged). It needs a full
  mask set, not a metal change.
* The IHP abstract is identical to release 1.2's. The ASAP7 abstract keeps
  its size, pins, pin shapes and pin order; its obstructions differ on M3,
  M5, M6, M7 and the threshold layers, inside the outline.
* The timing models' port arcs move: ``s_axis_tvalid`` setup against
  ``clk`` grows by up to 135 ps at the slow corner on IHP, and
  ``s_axis_tlast`` and ``s_axis_tvalid`` setup by up to 69 ps on ASAP7
  (``make compare-views``: 8, 5 and 3 arcs flagged at slow, typical and fast
  on IHP; 10, 9 and 9 on ASAP7). They stay within the ports' budgets. Time
  the block on release 1.3's own views.
* Power at the workload, from the sign-off runs of commit 1929fbb's layouts:

=====  ============  ========  ===================  =========  ==============
Kit    Per instance  Leakage   Instances            Product    Release 1.2
=====  ============  ========  ===================  =========  ==============
IHP    25.85 mW      0.013 mW  36 per detector      930.7 mW   25.85, 930.7 mW
ASAP7  4.76 mW       0.033 mW  32 per accelerator   152.3 mW   4.81, 153.9 mW
=====  ============  ========  ===================  =========  ==============
