Timing constraints
==================

Falaise-TCR has two clocks, the core clock ``clk`` and the AHB-Lite fabric
clock ``hclk``, which are asynchronous to each other. The constraints time
each clock on its own, give every port a budget from the clock of its
interface, and bound the few paths that cross between the clocks. They are
written once for each kit, under ``constraints/ihp`` and ``constraints/asap7``.
The ASAP7 files are in ps and fF, and the IHP files in ns and pF.

Files
-----

==================  ==========================================================
File                Contents
==================  ==========================================================
``func.sdc``        functional mode: ``scan_en`` and ``test_mode`` held at 0
``shift.sdc``       scan shift mode: ``scan_en`` and ``test_mode`` held at 1
``flow.sdc``        functional clocks with ``scan_en`` and ``test_mode`` free,
                    read by synthesis and the layout flow
``clocks.sdc``      clocks, uncertainty and derates, sourced by the three above
``ports.sdc``       drivers, loads and port budgets by interface
``crossings.sdc``   bounds on the paths between ``clk`` and ``hclk``
==================  ==========================================================

Each mode file sets the periods and budgets of its mode and then sources the
shared files from its own folder, so you can read it from any working folder.
Sign-off times ``func`` and ``shift``. The flow reads ``flow.sdc``, in which
no case analysis fixes the scan enable, so that the scan multiplexers stay
sensitized and hold repair also covers the shift paths. Paths that start at
``test_mode`` are left untimed there, because it holds one value for a whole
test session and would otherwise be repaired against the crossing bounds.
Paths from ``scan_en`` keep its port budget on ``clk``, so that its tree is
built and repaired to reach every scan flop within the functional period.

Clocks
------

=======  ===============  ==========  ==========
Clock    Mode             IHP         ASAP7
=======  ===============  ==========  ==========
clk      func             5.714 ns    833 ps
hclk     func             20 ns       2500 ps
clk      shift            20 ns       10000 ps
hclk     shift            20 ns       10000 ps
=======  ===============  ==========  ==========

ASAP7's ``clk`` is 833 ps from release 2.1 on, the 1.2 GHz speed grade;
releases 1.0 to 2.0 ran it at 943 ps (1.06 GHz), and the figures below that
follow the period (the scan ports' budgets, what the budgets leave inside the
block and the crossing bounds) were then those of 943 ps.

Every clock carries a setup uncertainty of 170 ps on IHP and 28 ps on ASAP7,
and a hold uncertainty of 50 ps and 8 ps. On-chip variation is a derate of
5% on cells and nets, early (0.95) and late (1.05), on data and clock paths
alike.

On IHP the uncertainty takes 0.17 / 5.714 = 3.0% of the core period, and on
ASAP7 28 / 833 = 3.4%. The late derate then leaves a register-to-register
path (5.714 - 0.17) / 1.05 = 5.28 ns on IHP and (833 - 28) / 1.05 = 767 ps
on ASAP7 of delay before derating, less the capture flop's setup time. Once
the clock tree is built, the derates also cost up to 10% of the part of the
insertion delay that the launching and capturing flops do not share, so you
should keep the tree shallow where the paths are long.

Port budgets
------------

A port budget is the part of the period used outside the block. It is set as
an input or output delay against the mean arrival of the clock at the
registers. Before the clock tree is built this is the clock port itself. After
it (``::clock_tree_built`` set to 1) the delay is taken from a register whose
arrival is nearest the mean, so the budget follows the tree. Every input is
driven by ``sg13g2_buf_4`` (IHP) or ``BUFx4_ASAP7_75t_R`` (ASAP7), clocks
included, and every output drives 10 fF (IHP) or 3 fF (ASAP7). Every minimum
delay is 0, so hold is checked at the port with no outside help.

=====================================================  =====  =====  ==========  ==========
Ports                                                  Dir    Clock  IHP         ASAP7
=====================================================  =====  =====  ==========  ==========
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``  in     clk    2.29 ns     377 ps
``s_axis_tready``                                      out    clk    2.29 ns     377 ps
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``  out    clk    2.86 ns     472 ps
``m_axis_tready``                                      in     clk    2.86 ns     472 ps
``hresetn`` and the other AHB-Lite inputs              in     hclk   10 ns       1250 ps
``hreadyout``, ``hrdata``, ``hresp``                   out    hclk   10 ns       1250 ps
``scan_in[6:0]``, ``scan_out[6:0]``                    both   clk    2.29 ns     333 ps
``scan_in[7]``, ``scan_out[7]``                        both   hclk   8 ns        1000 ps
``scan_en``, ``test_mode``                             in     clk    2.29 ns     333 ps
``rst_n``                                              in     none   bound only  bound only
=====================================================  =====  =====  ==========  ==========

The scan ports get 40% of their clock's period (0.4 x 5.714 = 2.29 ns on IHP
and 0.4 x 833 = 333 ps on ASAP7 for ``clk``). ``scan_en`` and ``test_mode``
reach both domains but are timed on ``clk``, which holds seven of the eight
chains. A second delay on ``hclk`` would time them from ``hclk`` into the
``clk`` domain as well, against the crossing bound. Their paths into the
``hclk`` domain are bounded as crossings instead. In shift mode every
port gets 40% of the shift period, which is 8 ns on IHP and 4000 ps on ASAP7.

What the budgets leave inside the block, in functional mode:

==================================  =============================  ========================
Path                                IHP                            ASAP7
==================================  =============================  ========================
``s_axis`` input to first flop      5.714 - 2.29 - 0.17 = 3.25 ns  833 - 377 - 28 = 428 ps
flop to ``s_axis_tready``           5.714 - 2.29 - 0.17 = 3.25 ns  833 - 377 - 28 = 428 ps
``m_axis_tready`` to first flop     5.714 - 2.86 - 0.17 = 2.68 ns  833 - 472 - 28 = 333 ps
flop to ``m_axis`` output           5.714 - 2.86 - 0.17 = 2.68 ns  833 - 472 - 28 = 333 ps
AHB-Lite, either way                20 - 10 - 0.17 = 9.83 ns       2500 - 1250 - 28 = 1222 ps
==================================  =============================  ========================

Each figure is before the 5% late derate, the flop's setup time and its
clock-to-output delay. The ``m_axis_tready`` input is the tightest, because it
drives the output register's load enable through the skid buffer's select.

Clock crossings
---------------

The clocks are never grouped and no path is declared false as a whole.
Every crossing keeps a maximum delay, measured from the launching edge with
clock latency ignored, and only its hold check is removed, which has no
meaning between asynchronous clocks.

=============================  ===============  ========  ========
Crossing                       Bound            IHP       ASAP7
=============================  ===============  ========  ========
hclk to clk                    one clk period   5.714 ns  833 ps
clk to hclk                    one clk period   5.714 ns  833 ps
``hresetn`` to clk             one hclk period  20 ns     2500 ps
``rst_n`` to both domains      one clk period   5.714 ns  833 ps
=============================  ===============  ========  ========

From hclk to clk cross the held configuration of ``csr_cdc``, its request
toggle and the snapshot acknowledge. From clk to hclk cross the counter
snapshot, its request toggle, the configuration acknowledge, and the fanout
of ``scan_en`` and ``test_mode`` into the hclk domain.

The held data of ``csr_cdc`` changes only while request equals acknowledge,
and the receiving side takes it two of its own edges after the synchronized
toggle arrives. A bound of one clk period keeps every bit of the word settled
before then, in both directions. ``hresetn`` is an AHB-Lite input of the hclk
domain, where it acts as a synchronous reset and keeps its port budget and
hold check. Only its path into the clk synchronizer is bounded, and one hclk
period leaves 10 ns on IHP and 1250 ps on ASAP7 after its budget. ``rst_n``
has no port budget. It reaches only the first stages of the reset
synchronizers in both domains, so a bound of one clk period on its wire is
enough. In shift mode the same bounds use the shift period.

Modes
-----

==========  ============  ==============  ===========================================
Mode        ``scan_en``   ``test_mode``   Use
==========  ============  ==============  ===========================================
``func``    0             0               functional timing at sign-off
``shift``   1             1               scan shift at sign-off, both resets held off
flow        free          free            synthesis, placement, clock tree, repair
==========  ============  ==============  ===========================================

Apart from their periods and budgets, the modes differ only in case analysis.

``scan_en`` switches between shift and capture, and neither sign-off mode
times that edge, because each holds it constant. Its timing is set by the
flow instead. ``flow.sdc`` times ``scan_en`` as an input at its ``clk``
budget (2.29 ns on IHP, 333 ps on ASAP7), so placement, the clock tree stage
and the ECO build and repair its tree until every scan flop sees the edge
within the functional period after the budget. The finishing stage reports
the tree's delay (the line ``scan_en reaches ... pins``), and the runs of
runs/closure.rst give it for each kit. Capture and shift run at the shift
clock (20 ns on IHP, 10 ns on ASAP7), so an edge that the tester drives
within the shift mode's port budget (40% of the period) settles at every
scan flop more than 9 ns (IHP) and 5 ns (ASAP7) before the next clock edge.

Timing the edge in the shift mode itself was tried and is not used. With
``scan_en`` free, every scan flop becomes a register on a port path, and the
specification's port skew rule (0.4 ns from the mean clock arrival at 20 ns)
then binds the spread of the whole clock tree, which is 0.86 ns on IHP. That
trial, on the layout of commit 07c4da9 before the flow timed ``scan_en``,
failed the rule by 0.08 ns and the setup check by 2.9 ns, on a tree of
weak repair buffers that the flow had left untimed.
The scan ports are in the
RTL, tied low until the chains are stitched after global placement, so every
file constrains them from the start.
