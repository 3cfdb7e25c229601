Closure of the thin margins
===========================

The clean sign-off of commit 07c4da9 passed on both levels, but with margins
that a rename in synthesis or a second extraction could take away: an ASAP7
hold slack of 1.5 ps, an IHP port skew of 290 ps against 300 ps held by one
clock delay named after a synthesized instance, and control logic placed in
the channels between the regions. This record gives each fix at its cause
and the figures before and after. "Before" is the sign-off of 07c4da9, and
"after" is the layout of commit 0302b5b, rebuilt from a clean checkout by
``make signoff`` (release.rst). The RTL is unchanged (commit 6c847c1).

======================================  ========================  ========================
Item                                    Before (07c4da9)          After (0302b5b)
======================================  ========================  ========================
Die-area goal in the limits             absent                    in, passed on both
Pending list                            ``lock_planned_cells``    empty
Cells of no region (IHP / ASAP7)        1,073 / 884 placed in     26 / 21 buffers that
                                        the channels              no register reaches
IHP first global route, die overflow    3 tracks on Metal5        0 on every layer
Network region overflow, both kits      0 on every layer          0 on every layer
Wire length IHP / ASAP7                 5.08 m / 0.315 m          4.20 m / 0.289 m
Port skew IHP, slow / typical / fast    290 / 187 / 126 ps        144 / 151 / 140 ps
                                        (limit 300)               (limit 300)
Port skew ASAP7, SS / TT / FF           24.9 / 17.4 / 13.6 ps     14.7 / 11.7 / 10.6 ps
                                        (limit 47.2)              (limit 47.2)
Hold, IHP: ECO / sign-off               32 / 24.1 ps              32.4 / 32.3 ps
Hold, ASAP7: ECO / sign-off             4 / 1.5 ps                5.0 / 5.0 ps
Setup, IHP / ASAP7 (func, slow)         +0.259 / +0.043 ns        +0.242 / +0.017 ns
Sweep early stop at the ports           unspecified, mutant       specified, mutant
                                        survives                  killed
IHP DRC with the extra rules            never completed           0 markers, 74 minutes
``scan_en`` edge                        untimed everywhere        timed in the flow,
                                                                  reason for sign-off
Metal fill in the IHP keep-out          48,475 shapes             0, checked
Worst paths on record                   none                      below
Layout pictures                         grid hides the floorplan  regions, keep-out, pins
CI summary                              fixed product             counted from the steps
======================================  ========================  ========================

Limits and planned size
-----------------------

The die fixed at RTL freeze is now a goal of each level's limits (IHP
2,190,000 to 2,203,000 um2, ASAP7 12,560 to 12,630 um2). The dies are
2,201,702 and 12,625 um2, and the ``goals`` check passes on both. The limits'
``cells`` value is the sign-off's size reference, twice the specification's
first estimate, and is no miss, so the pending row is removed. The plan now
gives the synthesized counts at seven slots (39,320 and 29,824 cells) as the
planned size, with the first estimate beside them.

Logic in the channels
---------------------

``window_ctrl``, the three reset synchronizers and the compare clock gate
matched no unit of the floorplan, so the placer put them and their cones in
the 30 um (IHP) and 3 um (ASAP7) channels between the fenced regions. A
report of the first pass's placement (IHP) found them there:

.. code-block:: text

   channel ingest-network  cells: rebuffer 410, synthesized 72, u_ctrl 40, fanout 16, ...
   channel network-match   cells: synthesized 155, rebuffer 119, u_ctrl 112, remap 13, ...
   channel match-output    cells: synthesized 119, rebuffer 75, u_ctrl 73, remap 39, ...

The IHP congestion map (runs/images/congestion_falaise_ihp_07c4da9.png)
showed those channels at 90 to 100% over their whole height. The gates that
no region holds drive 2,922 pins in the network region, 165 in the CSR, 84 in
match and 68 in the output. ``window_ctrl`` drives the store's write enables,
the pair network and its clock gate, so it joins the network region with the
gate and the core reset synchronizer, whose pin lies on that region's south
edge. The hclk and ``hresetn`` synchronizers join the CSR region by the
AHB-Lite pins. The floorplan now lists the cells of no region (only buffers
that no register reaches), and placement reports every channel:

.. code-block:: text

   place: channel ingest-network  (47.7 7.6 77.7 1247.4), 323 cells, 260 nets across
   place: channel ingest-network  cells: rebuffer 312, fanout 11
   place: channel network-match   (1037.4 220.6 1067.4 1247.4), 69 cells, 721 nets across
   place: channel network-match   cells: rebuffer 69
   place: channel network-csr     (1037.4 7.6 1067.4 190.6), 7 cells, 758 nets across

At global route the IHP die has no overflow on any layer (Metal5 had 3
tracks), and the channel stripes are gone from the congestion map
(runs/images/congestion_falaise_ihp.png). ``window_ctrl`` settles at the
network region's south edge, next to the CSR, where a spot at 80 to 100%
remains around the network-csr channel. On ASAP7 the die's first overflow
moved from 47 to 48 tracks in all (M6 from 22 to 26, M4 from 11 to 9), all
outside the network region, and the detailed router cleared every one. The
network region has no overflow on any layer in either kit, by the router's
own global route and by ``make network-overflow``. Wire length fell by 17%
on IHP and 8% on ASAP7.

The network region grew by the cone's area, so the IHP match region, which
takes the rest of the width up to the output region, rose from 54.6% to 64.1%
density. It routed without overflow.

Port skew
---------

The port budgets count from the mean clock arrival, and the specification
holds every register on a port path to within 2% of the period or 0.3 ns
(IHP) and 5% or 30 ps (ASAP7). The ECO used to delay one clock pin named
``u_ctrl.window_done$_SDFF_PP0_``, which a rename in synthesis would drop
without a message, and left 290 ps at the slow corner. The clock tree stage
now finds the port registers by query (fanout of every timed input, fanin of
every output), and gives each group on a leaf net whose slow-corner arrival
lies more than half the limit before the mean a delay cell, chosen by trying
each and measuring the arrival. With ``window_ctrl`` in the network region
the tree clocks every port register within half the limit, so no delay was
needed on either kit. Stages and sign-off agree:

.. code-block:: text

   finish: port skew clk  slow    -0.143 of 0.300, mean 1.979, 143 registers, worst u_ingest.input_record[58]$_DFF_P_/CLK
   finish: port skew clk  fast    -0.140 of 0.300, mean 0.898, 143 registers, worst u_ingest.input_record[57]$_DFF_P_/CLK
   port_skew/func/slow_1p08V_125C/clk  0.15141 ns (at most 0.3)

Sign-off's port skew by corner, in ``func`` mode. The ``shift`` mode gives
the same figures for ``clk`` and smaller ones for ``hclk``, whose port
registers there are fewer (84 against 252):

=====  =====  =======  =======  =======
Kit    Clock  Slow     Typical  Fast
=====  =====  =======  =======  =======
IHP    clk    144 ps   151 ps   140 ps
IHP    hclk   6.3 ps   6.3 ps   6.0 ps
ASAP7  clk    14.7 ps  11.7 ps  10.6 ps
ASAP7  hclk   1.2 ps   1.2 ps   1.3 ps
=====  =====  =======  =======  =======

The limits are 300 ps (IHP ``clk``), 400 ps (IHP ``hclk``), 47.2 ps (ASAP7
``clk``) and 125 ps (ASAP7 ``hclk``). Every figure is under 80% of its limit
(240 ps and 37.7 ps for ``clk``).

Hold margin
-----------

The ECO aimed at 4 ps of hold on ASAP7 and sign-off found 1.5 ps. The same
timer, given both SPEF files of the final layout, gave the worst ASAP7 hold
path 8.1 ps on the flow's extraction and 1.4 ps on sign-off's. The router's
own extraction read clock nets 3 to 7% lighter than the open extractor that
sign-off runs, so the capture clock arrived early in the flow's view. On IHP
the flow's extraction came within 1 ps of sign-off's. The flow now extracts
every routed stage with the open extractor on the stage's DEF
(``flow/scripts/extract.tcl``), which gives sign-off's SPEF to every net. A
second fault then showed: the ECO compared slack rounded to 1 ps with its
margins, so 3.8 ps passed a 4 ps margin. It now compares slack to 0.1 ps and
ran two hold rounds on ASAP7. The ECO's final figures and sign-off's now
agree to 0.1 ps (IHP 32.4 and 32.3 ps, ASAP7 5.0 and 5.0 ps). The hold
buffers of those rounds took ASAP7's setup slack from 25 to 17 ps, still
above the ECO's setup margin of 3 ps.

Sweep early stop
----------------

The interface specification now gives each window's latency as a function of
its sweep count (17 + n cycles when the sweeps stop early, 16 + MAX_SWEEPS
otherwise), the model computes it, and the testbench checks it on every
window of every run. The seed-2 mutant draw's "a count changed" stuck at 1
is now killed. The ``csr_cdc`` survivor stays, with the reason in
runs/mutants.rst: the specification leaves the choice between two
consistent snapshots free.

IHP DRC with the extra rules
----------------------------

The kit's extra rules had never run to completion on this block: the first
attempt was stopped after 50 minutes. They now have a configuration of their
own, ``signoff/falaise_ihp_extra.toml``, which shares every other setting
with the sign-off configuration and leaves the extra rules in. It ran once,
with its own output folder, on the final IHP layout (the DEF of the release
run, hash ``cc2783efa585``)::

    signoff run signoff/falaise_ihp_extra.toml --only drc -D layout=DIR --out build/signoff_drc_extra_final

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4429 s
   deck: ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

The run took 74 minutes, against 9.4 minutes for the 590 main rules in the
release run. The rules ran in nine decks side by side. Eight finished in 4 to
15 minutes, and the latch-up deck (``LU.c`` and ``LU.c1``, the reach of each
abutted well and substrate tie) alone took 72 minutes on one core. No rule
gave a marker, so nothing needed a fix. The density rules were not run
(``note: density was not checked``). Two earlier runs were stopped: on the
layout of commit 07c4da9 after 61 minutes, to free its core, and on that of
commit 3f8d128 after 37 minutes, when the keep-out fill was found and its GDS
was no longer the final one. Neither had a marker in the decks that had
finished.

scan_en
-------

Both sign-off modes hold ``scan_en`` by case analysis, and ``flow.sdc``
declared it false, so its tree was never timed: a trial of the shift mode
with ``scan_en`` free found a tree of weak repair buffers 2.9 ns too slow
for its 8 ns budget. The flow now times ``scan_en`` at its port budget on
``clk``, and the finishing stage reports its tree:

.. code-block:: text

   finish: scan_en reaches 7810 pins in at most 2.138 ns at the slow corner   (IHP)
   finish: scan_en reaches 7810 pins in at most 0.367 ns at the slow corner   (ASAP7)

doc/constraints.rst (Modes) gives the reason that the sign-off modes still
hold it constant: timed in the shift mode, every scan flop becomes a port
register, and the port skew rule then binds the whole tree.

Metal fill in the IHP keep-out
------------------------------

Writing the hand-off abstract showed that the IHP density fill covered the
keep-out on Metal1 to TopMetal2, since the fill step ignores routing
obstructions, and the floorplan check looked at cells, wires and the grid
only. The finishing stage now removes every fill shape that overlaps a
keep-out (48,813 on IHP, none on ASAP7, which has no metal fill), and the
floorplan check has an item for fill:

.. code-block:: text

   FAIL  keepout_fill   48475 metal fill shapes in the keep-out     (layout before commit 1b7c6a6)
   PASS  keepout_fill   0 metal fill shapes in the keep-out         (release)

The DRC run with the extra rules above was made on the GDS without that fill.

Worst paths
-----------

The three worst setup paths in ``func`` at the slow corner and the three
worst hold paths at the fast corner, from the sign-off reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of the runs above. The
hold paths are the same in both modes, since each is a scan connection
(``SCD`` or ``SI``) that the fast corner times in both. "Largest stage" is
the single cell with the largest delay on the data path.

IHP, setup (func, ``slow_1p08V_125C``):

=========================  ============================  ==========  ===============================================
Start                      End                           Slack (ns)  Largest stage
=========================  ============================  ==========  ===============================================
``u_match.key_b_zero[4]``  ``u_match.match_vector[54]``  +0.242      clock to output 0.53 ns (22 stages, 4.80 ns)
``u_out.pick_index[5]``    ``u_match.key_b_one[3]``      +0.257      ``sg13g2_nand4_1`` 1.40 ns (20 stages, 4.88 ns)
``u_out.pick_index[5]``    ``u_match.key_b_zero[3]``     +0.259      the same ``nand4_1`` (19 stages, 4.93 ns)
=========================  ============================  ==========  ===============================================

IHP, hold (func and shift, ``fast_1p32V_m40C``):

============================================  ================================================  ==========  ========================
Start                                         End                                               Slack (ns)  Largest stage
============================================  ================================================  ==========  ========================
``u_store.g_record[53]...record_fields[18]``  ``u_store.g_record[61]...record_fields[18]/SCD``  +0.032      clock to output 0.135 ns
``u_pairs.upper_operand[15]``                 ``u_store.g_record[59]...record_fields[0]/SCD``   +0.036      clock to output 0.231 ns
``u_store.g_record[53]...record_fields[27]``  ``u_store.g_record[13]...record_fields[27]/SCD``  +0.036      clock to output 0.134 ns
============================================  ================================================  ==========  ========================

ASAP7, setup (func, ``SS``):

================================================  ==========================================  ==========  ======================================================
Start                                             End                                         Slack (ns)  Largest stage
================================================  ==========================================  ==========  ======================================================
``u_cdc.working_config[21]``                      ``g_lower[5].g_upper[5].u_pair.candidate``  +0.017      ``BUFx2`` fanout buffer 0.136 ns (16 stages, 0.838 ns)
``u_cdc.working_config[21]``                      ``g_lower[4].g_upper[4].u_pair.candidate``  +0.025      the same buffer (16 stages, 0.825 ns)
``g_lower[6].g_upper[2].u_pair.curve_folded[0]``  ``g_lower[6].g_upper[2].u_pair.candidate``  +0.026      clock to output 0.105 ns (19 stages, 0.860 ns)
================================================  ==========================================  ==========  ======================================================

ASAP7, hold (func and shift, ``FF``):

======================================  =========================================  ==========  ========================
Start                                   End                                        Slack (ns)  Largest stage
======================================  =========================================  ==========  ========================
``u_match.g_entry[38]...cluster_a[1]``  ``u_match.g_entry[12]...cluster_a[7]/SI``  +0.0050     clock to output 0.045 ns
``u_match.g_entry[52]...cluster_a[5]``  ``u_match.g_entry[12]...cluster_a[2]/SI``  +0.0061     clock to output 0.042 ns
``u_match.g_entry[38]...cluster_a[9]``  ``u_match.g_entry[12]...cluster_a[6]/SI``  +0.0081     clock to output 0.047 ns
======================================  =========================================  ==========  ========================

On IHP the clock is limited by the match array's key broadcast. The output
stage's ``pick_index`` selects the next record's cluster IDs, and the key
registers then drive 64 entries' comparisons into ``match_vector``, each a
path of about 4.8 ns. One ``nand4_1`` in the selection takes 1.40 ns because
it drives a wide load. For a faster clock the selection would be split from
the key registers by a register stage in the match unit's lookahead (one
more cycle of ``M``, within the latency bound), and the key's fanout would be
duplicated per group of entries.

On ASAP7 the clock is limited by the comparators themselves. Each pair's
score, the sum of the absolute slope and curvature differences saturated and
compared with the score cut, takes
16 to 21 stages, and the working configuration's cuts reach all 28
comparators of a row pair through a tree of ``BUFx2`` fanout buffers. For a
faster clock the working configuration would be copied into a register beside
each row pair's comparators (it changes only between windows), and the
score's addition would be registered before the cut, at one more cycle of
``P``.

Layout pictures and CI
----------------------

The pictures (doc/images) now color the cells by region, hatch the keep-out,
draw the pins on their sides and leave out the power grid. ``make ci`` lists
every step with its result and counts them.

Left open
---------

* ASAP7 keeps 17 ps of setup slack after the hold rounds, and its first
  global route overflows 48 tracks outside the network region (M6 22 to 26),
  which the detailed router clears.
* On IHP a spot at 80 to 100% of the routing capacity remains by the
  network-csr channel, and the match region stands at 64% density.
* The shift mode does not time ``scan_en``; the flow does, for the reason
  given above.
* The view check's models and block are timed by the router; OpenROAD's
  timer differs by up to 15 ps on a few ports (integration notes).
