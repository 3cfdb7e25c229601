Design review
=============

The plan was reviewed before design work by reading only the requirements and
the plan, working concrete cases through it and recomputing its budgets. Each
row below is a fault that could be shown with a failing case, the fix that was
taken into the specification (doc/interface.rst and doc/plan.rst), and the
test or run that covers it. A second round read the fixed plan again and added
rows R2-1 to R2-3. Every row of these two rounds is covered by a passing test or run.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With every input going straight into a flop, ``m_axis_tready`` is seen
       a cycle late, so the output register either repeats or overwrites a
       result and one result per cycle is out of reach (about 217 cycles per
       window at S = 8 against 160). The same rule leaves ``hreadyout`` unable
       to answer an address phase.
     - serious
     - Outputs come from flops, and inputs reach their first flops through
       shallow logic. ``m_axis_tready`` drives the output load enable behind
       a two-entry skid buffer, and the AHB-Lite address phase is decoded into
       the ``hreadyout``, ``hresp`` and ``hrdata`` flops.
     - Bench runs with ready toggling every cycle and the sustained workload
       (``FIGURE window_cycles``); AHB-Lite run with IDLE and read after write.
   * - DR-2
     - Back-to-back windows with ``tvalid`` held high: a registered ready can
       fall only after the TLAST beat, so the next window's first beat is
       taken with no room for it in the store.
     - serious
     - Superseded by R2-1: the ready flop falls at the edge that takes TLAST,
       using ``tvalid`` and ``tlast`` directly, so no beat follows TLAST and
       no hold register is needed.
     - Workload run with ``tvalid`` high across TLAST, every window compared
       with the model.
   * - DR-3
     - ``rst_n`` asserted between edges leaves a synchronously reset ready
       high until the next edge, so a beat is taken by logic in reset.
     - serious
     - Superseded by R2-2: ``rst_n`` is synchronized on both edges and the
       ready flop falls one cycle before the core's synchronous reset acts.
     - Reset run with an assertion that no handshake completes while the core
       is in reset.
   * - DR-4
     - Keeping both cluster IDs in the store made the match array read all
       1,280 stored ID bits every output cycle, across the network's region.
     - serious
     - The cluster IDs live in the match array's own 128 entries, written at
       intake over a narrow bus, and the store keeps only the 36 compare bits of each record.
     - Placement congestion map of each kit and the overflow measured in the
       network's region: zero on every layer on both kits (runs/pass2.rst).
   * - DR-5
     - A partial window gave 64 results, with empty slots keyed on stale or
       unknown cluster IDs that could be flagged as clones.
     - serious
     - One result per kept record in index order, TLAST on the last, and
       empty slots never match.
     - Partial and overflowing windows compared with the model; four-state
       simulation with no unknown control output.
   * - DR-6
     - A release synchronizer on ``hresetn`` keeps the AHB-Lite side in reset
       for two cycles after release, so the master's first write is lost.
     - serious
     - ``hresetn`` is used directly as the ``hclk`` domain's synchronous reset
       and timed as an AHB-Lite input, and ``test_mode`` overrides it.
     - AHB-Lite write and read in the first cycle after ``hresetn`` rises.
   * - DR-7
     - With a toggle handshake, the configuration after a reset of one domain
       depended on how many writes came before, and a reset right after a
       toggle could load a mix of old and reset bits.
     - serious
     - Either reset, brought into the other domain, clears both halves of the
       crossing; held data changes only while request equals acknowledge; the
       whole configuration is sent once after any reset and the core takes no
       record until it has it.
     - Each reset alone in each cycle of a configuration transfer, from a
       random start, checked against the configuration the specification
       puts in force.
   * - DR-8
     - On ASAP7, with every wide unit east of the TSV keep-out, the east side
       held about 81% of the cell area in 60% of the core.
     - serious
     - The network's region sits east of the keep-out and the ingest, link,
       match, encoder and register units west of it and around it, about half
       the area on each side. The floorplan reports each region's density.
     - ASAP7 placement density per region and the congestion map in the run
       record.
   * - DR-9
     - An outline sized to 50% / 52% on the first placed netlist ends near 57
       to 64% after scan, the clock tree and repair.
     - minor
     - The trial outline allows for growth, and the outline is fixed from the
       routed area of the first full pass.
     - Routed utilization measured by the floorplan check: 49.6% on IHP
       and 52.04% on ASAP7 after the outline was fixed (runs/pass2.rst).
   * - DR-10
     - The row-pair operands were counted at 36 bits per record, without the
       valid bit that the comparator needs.
     - minor
     - The valid bit of each record comes from its row's slot counter and
       travels with the operands: 37 bits for the upper row, and for the
       lower row its slope, curvature, valid bit and a precomputed position
       window (53 bits).
     - Synthesis and placement of the trial netlist.
   * - DR-11
     - With ``MAX_SWEEPS`` below 7, a three-record chain ends with lengths 2,
       3 and 2, so a chain can flag its own members.
     - minor
     - The specification states that counts can be partial below 7 sweeps,
       and the model reproduces it.
     - Bench run with ``MAX_SWEEPS`` of 1 to 3 compared with the model;
       directed model test.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A beat held after TLAST can end a window by itself. With a full window
       followed at once by a one-record window, the second window's only beat
       waits in the hold register until the first window's last result has
       left, about 110 cycles after its last beat against the 28-cycle limit,
       and a beat of a third window can then overwrite the hold register.
     - serious
     - The ready flop clears at the edge that accepts TLAST, from ``tvalid``
       and ``tlast`` directly. No beat follows TLAST, and the hold register
       and its rule are removed.
     - Workload run, windows 32 to 34: a full window, a one-record window
       and another full window with ``tvalid`` held high, latency measured
       on every window.
   * - R2-2
     - An asynchronous assertion of ``rst_n`` changed ``s_axis_tready`` and
       the synchronously reset flops at any time, inside the sender's setup
       window and the fitter's, where static timing does not look.
     - serious
     - ``rst_n`` is synchronized to ``clk`` on both edges. Ready is lowered
       through its D input one cycle before the core's synchronous reset
       acts, and is an ordinary scan flop.
     - Core reset run, ``rst_n`` falling at eight points within the clock
       cycle, with a check that the ``clk`` outputs change only just after a
       rising edge; the crossing check of sign-off on the reset
       synchronizers.
   * - R2-3
     - A reset held just long enough for one ``hclk`` edge let the core
       restart about 20 ns before the ``hclk`` half of the handshake was
       cleared, so the core took a stale request as its configuration.
     - serious
     - Each reset must be held for at least four ``hclk`` plus four ``clk``
       periods, so both halves and their synchronizers are clear before
       either side restarts.
     - Both-resets run, each reset at its minimum length in each cycle of a
       configuration transfer with a second write waiting.

Release 1.1: the ``SWEEP_LIMITED`` counter
------------------------------------------

The change was reviewed before the RTL changed, by reading only the
requirements, the changed sections of the specification and the plan, and by
working these cases through them: windows limited at ``MAX_SWEEPS`` = 1 and
7, windows that settle in their last allowed sweep, a ``CTRL`` write while a
window is in flight, each reset alone during a snapshot, a read at the edge
where a snapshot is written, and the snapshot's added width on the crossing.
Each row is a fault that a case could show. The fixes are in the
specification (doc/interface.rst) and the plan (doc/plan.rst). Where the
implementation already behaved as the fixed text says, the fix is in the text
alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SL-1
     - ``MAX_SWEEPS`` = 1 with a two-row chain, or 7 with an eight-row chain:
       the last allowed sweep changes a count and the counts come out
       complete. The text called a limited window one whose counts are
       partial, so one reading counts the window and the other does not.
     - serious
     - A window is limited when ``MAX_SWEEPS`` < L. Its counts are partial
       only when ``MAX_SWEEPS`` < L - 1, and a window with
       L = ``MAX_SWEEPS`` + 1 is still counted.
     - Sweeps run: at every ``MAX_SWEEPS`` from 1 to 8, windows with
       L = ``MAX_SWEEPS`` and L = ``MAX_SWEEPS`` + 1, each group followed by
       a read of ``SWEEP_LIMITED`` held to the model.
   * - SL-2
     - The link array's change bit is registered, so at the edge that ends
       the sweep phase it still holds the sweep before the last. A flag
       taken there counts ``MAX_SWEEPS`` = 3 with a three-row chain (1 for
       0) and misses ``MAX_SWEEPS`` = 1 with a two-row chain (0 for 1).
     - serious
     - The plan takes the flag at the first edge after the sweep phase, from
       the change bit of the last sweep, with no logic added to the sweep
       path.
     - Sweeps run as for SL-1. A copy of the RTL that counts the
       L = ``MAX_SWEEPS`` windows failed 10 of the 11 runs.
   * - SL-3
     - The plan said every functional flop resets. A reset of the held
       snapshot while the other side samples it can write a mixed snapshot
       (``SWEEP_LIMITED`` above ``WINDOWS``), and the same holds for the
       configuration set under ``hresetn``.
     - serious
     - The plan states that the held data of both crossings has no reset and
       loads only at a take, as the RTL already has it.
     - Core-reset, bus-reset and both-resets runs: a reset in a chosen cycle
       of a counter snapshot and of a configuration transfer, then all five
       counters read back, held to the model and to
       ``SWEEP_LIMITED`` <= ``WINDOWS``. The reset times are those of these
       runs, not a sweep over every point of the handshake.
   * - SL-4
     - The plan let ``hresetn`` act directly as the ``hclk`` reset, so
       ``test_mode`` would not hold it inactive, and a pulse in capture
       would reset ``CTRL`` and the counter registers.
     - serious
     - The plan states that ``test_mode`` holds ``hresetn`` inactive before
       it acts, as the RTL already has it.
     - Reset runs: each reset and both pulsed under ``test_mode``, with
       ``STATUS`` and all five counters read while the resets are held off
       and after.
   * - SL-5
     - A set that reaches the core at the edge that accepts a window's first
       beat had two readings: the window runs with the old
       ``MAX_SWEEPS`` = 8 (latency 19, no count) or the new 1 (latency 17,
       counted).
     - serious
     - The specification says that the core takes a set only in a cycle in
       which it is idle and no beat is offered or accepted, so such a window
       keeps the configuration it had. Under back-to-back windows the set
       waits and ``CFG_PENDING`` stays 1, which is release 1.0's behaviour.
       A user can expect a written configuration to reach a window boundary
       under continuous traffic too. The RTL does not do that, and this
       release may change nothing but the counter, so that weakness stays
       open as a listed miss.
     - Config-race run: the first beat of a two-row window swept in steps of
       one ``clk`` cycle across the arrival of a set, each window's latency
       and count held to one configuration, and back-to-back windows held to
       the earlier one. The starvation run (``make bench-misses``) fails on
       release 1.1, as listed. Release 1.2 takes the set at the window
       boundary (rows CB-1 to CB-13): its testbench on the patched copy runs
       the starvation run as a passing run (``make bench-misses-1.2`` lists
       no miss), and its config-race run holds back-to-back windows to the
       new rule.
   * - SL-6
     - The time from ``rst_n`` falling to the counter registers reading 0
       was not given.
     - minor
     - The registers are cleared within four ``hclk`` edges after ``rst_n``
       falls.
     - Core-reset run reads the counters after each reset. The four-edge
       bound itself is not measured.
   * - SL-7
     - "Within 6 ``hclk`` plus 6 ``clk`` cycles" had no starting point. From
       the edge where a window is counted, the bound is 8 ``hclk`` plus 4
       ``clk`` cycles with the crossing paths at their constrained delay.
     - minor
     - The specification gives 4 ``hclk`` cycles from the take and 8
       ``hclk`` plus 4 ``clk`` cycles from the count.
     - Every run waits for the snapshot before its final counter read. The
       bound itself is not measured.
   * - SL-8
     - Two reads can return different snapshots, so ``WINDOWS`` then
       ``SWEEP_LIMITED`` can read 5 and 6.
     - minor
     - The specification gives the read order that shows
       ``SWEEP_LIMITED`` <= ``WINDOWS``.
     - AHB-Lite run: counter sequences in every order during traffic, each
       ``SWEEP_LIMITED`` held to the ``WINDOWS`` reads after it.
   * - SL-9
     - A byte write to ``0x030`` read as OKAY under one sentence and as
       ERROR under another.
     - minor
     - A write of another size than a word gets the ERROR response at
       ``0x030`` as at every address.
     - AHB-Lite run: ``0x030`` read at every size and written as a word
       (OKAY, nothing changes), written as a byte and a halfword (ERROR).
   * - SL-10
     - A window with no kept record would run no sweep and could inherit the
       last window's flag.
     - none
     - No fault: the first record of a window always finds its row empty and
       is kept, so every window runs its sweeps and writes its own flag.
     - Not applicable.
   * - SL-11
     - The plan's list of buses that leave the network's region left out the
       counters, which now carry 160 bits to the snapshot.
     - minor
     - The plan lists them. The RTL keeps the counters in ``window_ctrl``,
       as release 1.1 changes nothing else.
     - Network-region overflow on the final layouts (0 on every layer
       required).
   * - SL-12
     - The plan's utilization figures did not follow from its table, and
       release 1.1 adds cells to a fixed outline.
     - minor
     - The plan gives both releases' figures from the final reports. ASAP7
       reaches 52.4% against its 52% target.
     - Final reports of both releases. The ASAP7 excess stays open.
   * - SL-13
     - The plan's latency sum gave 25 cycles against the specified 24.
     - minor
     - The plan gives the fixed part and the sweep phase as the
       specification does.
     - Every run measures each window's latency against the model.
   * - SL-14
     - At ``MAX_SWEEPS`` = 8, the reset value, no window is limited, so a
       bench that never writes ``CTRL`` cannot see a stuck counter.
     - note
     - None needed.
     - Sweeps, config and AHB-Lite runs write ``CTRL`` below 8.
   * - SL-15
     - The counter wraps after 2\ :sup:`32` windows, which no run reaches.
     - note
     - None needed.
     - The model's wrap is tested on its own. The RTL's wrap is not run.
   * - SL-16
     - Software written for release 1.0 may probe ``0x030`` for an ERROR.
     - note
     - The specification says that a read of ``0x030`` that completes with
       OKAY tells release 1.1.
     - AHB-Lite run: ``0x030`` answers OKAY and ``0x03C`` ERROR.

Release 1.2: the configuration taken at the window boundary
-----------------------------------------------------------

The change was reviewed before its patch was written, by reading only the
requirements, the changed sections of the specification and the plan, and by
working these cases through them: a set arriving in each phase of a window,
at the edge that accepts a window's last result and at the edge that accepts
the next window's first beat, ``s_axis_tvalid`` held high and with gaps of
one cycle, a ``CTRL`` write at the take, each reset alone at the take,
``MAX_SWEEPS`` 8, 1 and 8 on three back-to-back windows, a counter snapshot
at the take, and the bound on the time to ``CFG_PENDING`` = 0. The cases that
showed no fault include every phase of arrival, the take costing the stream
no cycle, and the snapshot at the take. Where the RTL already behaved as the
fixed text says, the fix is in the text alone. The covering runs are those of
the patched copy's testbench (``make bench-1.2``), on both kits. Since release
2.0 the patches are part of the main sources and the same runs are those of
``make bench``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-1
     - After ``rst_n`` with the upstream block holding ``s_axis_tvalid``
       high, no cycle is idle in the sense of "no beat offered", so the
       configuration sent after release is never taken and ready never
       rises. The same holds after ``hresetn`` late in a window.
     - serious
     - An idle cycle is one without a window in flight and with no beat
       accepted in it or in the cycle before, which is what the RTL tests.
       While the core holds no configuration ready is low, so such cycles
       follow whatever ``s_axis_tvalid`` does.
     - Core-reset, bus-reset and both-resets runs end with windows offered
       from the release, ``hresetn`` alone in each of the last 30 results of
       a window (``FIGURE reset_ready_cycles``). Since release 2.0 the
       ``clusters`` run also powers up with ``tvalid`` high
       (``+valid_at_reset``).
   * - CB-2
     - Stream timing read as ready high in the boundary cycle, the
       configuration transfer as ready rising at its end: a set arriving in
       that cycle had two outcomes, and the period 136 or 137 cycles.
     - serious
     - Ready is low in the boundary cycle and rises at the edge that ends it,
       which is the take edge, while the core holds a configuration. The
       next first beat is accepted one edge later at the earliest.
     - Every run checks that a window offered by the boundary starts two
       edges after the last result before it, and measures 137 cycles a
       window.
   * - CB-3
     - ``hresetn`` whose clear reaches the core at or near a take had no
       stated outcome: the next window could run on the written set or
       wait for the reset configuration.
     - serious
     - ``hresetn`` reaches the core at the second or third ``clk`` edge after
       it falls. A set taken before that edge is kept by the window that it
       starts. A set not yet taken is then discarded.
     - Bus-reset run, ``hresetn`` at 22 offsets around a boundary with a set
       received: each window is held to one of the two allowed sets, and the
       window after it to the reset set. Both outcomes occur.
   * - CB-4
     - Windows of 8 beats in every row at S = 7 (one dropped per row) take
       145 cycles, beyond 16 * S + 32, and the bound on ``CFG_PENDING``
       rested on 144.
     - serious
     - The period is B + K + 25 cycles at most for B beats with K kept. Full
       windows (all kept) take 16 * S + 25. The ``CFG_PENDING`` bound is
       given from the periods of the windows concerned, with its figure for
       full windows.
     - Config-race run, twelve 64-beat windows: 145 cycles each
       (``FIGURE config_clear_window_cycles``), ``CFG_PENDING`` within the
       bound. Model test of the period with drops.
   * - CB-5
     - Software cannot tell which window first used a set, nor force 8, 1, 8
       on three given windows, and two writes in successive cycles may share
       one set.
     - minor
     - The specification says when a set is launched, that each window uses
       exactly one set, and that a window started between a write and
       ``CFG_PENDING`` reading 0 may use either set. No register is added.
     - Config-race run: ``MAX_SWEEPS`` 8, 1, 8 on three full windows, each
       held to its own latency, results and ``SWEEP_LIMITED``; racing
       windows held to the allowed sets.
   * - CB-6
     - The bound assumed a round trip between two takes that was not stated,
       so a short window between them could make the set wait one more
       window.
     - minor
     - The round trip is at most 3 ``hclk`` plus 2 ``clk`` cycles (12.5
       ``clk`` on IHP, 10 on ASAP7), shorter than the shortest window of 20
       cycles.
     - Config-race run, six one-record windows after a write; workload and
       config-race runs time ``CFG_PENDING`` (worst 280.0 ``clk`` on IHP,
       283.7 on ASAP7, against 313.0 and 307.9).
   * - CB-7
     - The plan gave about 16 * S + 27 cycles a window where its own count
       gives 16 * S + 25.
     - minor
     - The plan gives the count and 16 * S + 25.
     - ``FIGURE window_cycles`` 137 at S = 7.
   * - CB-8
     - The specification counted ``WINDOWS`` at the edge that accepts the
       last result, the plan one edge later.
     - minor
     - ``WINDOWS`` and ``SWEEP_LIMITED`` count at the edge after it, which
       ends the boundary cycle. A snapshot at that edge holds neither count
       of the window.
     - Counter reads held to the model in every run; the edge is not
       measured on its own.
   * - CB-9
     - No time was given for ``CFG_PENDING`` to read 1 after ``rst_n``
       falls, so a read just after a take could return 0.
     - minor
     - ``CFG_PENDING`` reads 1 from the fourth ``hclk`` edge after ``rst_n``
       falls. Where ``rst_n`` meets a take, ready stays low.
     - Core-reset run reads ``STATUS`` after each reset; a read in every
       ``hclk`` cycle around the take is not run.
   * - CB-10
     - "Both resets behave the same in all three releases" did not hold for
       ``hresetn`` under continuous traffic.
     - minor
     - The sentence covers ``rst_n``, and the ``hresetn`` difference (ready
       up to one cycle earlier in release 1.2) is stated.
     - Bus-reset run of both testbenches.
   * - CB-11
     - Reading ``SWEEP_LIMITED`` before ``WINDOWS`` can give
       ``SWEEP_LIMITED`` > ``WINDOWS`` if ``rst_n`` falls between the reads.
     - minor
     - The exception is stated.
     - None; the text alone changed.
   * - CB-12
     - A transfer presented while ``hresetn`` is low had no outcome:
       "no transfer accepted" with ``hreadyout`` high is not an AHB-Lite
       response.
     - minor
     - Such a transfer completes with OKAY, reads return 0 and writes are
       ignored.
     - None in this release; the response is that of the RTL since release
       1.0.
   * - CB-13
     - "Take" named both the source's load of held data and the core's copy,
       and one table row compared edges of the two asynchronous clocks.
     - note
     - The plan says launch for the first. The row speaks of a write while a
       set is in flight or being taken.
     - None needed.

Release 2.0: the new layout
---------------------------

Release 2.0 lays release 1.2's function out again on new outlines, with
shared ties, spares placed with the logic, a new clock tree and the block's
own metal fill. Rows D2-1 to D2-5 are the faults found in the release's plan
before it was written into doc/plan.rst. Rows D2-6 to D2-16 come from a
reading of doc/plan.rst (sections Floorplan, Tie cells, Spares, Clock tree,
Metal fill and density, Sizes and margins) with only the requirements beside
it, which recomputed its formulas and tables and worked cases through them.
Rows TB-1 to TB-3 are the changes to release 1.2's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D2-1
     - The kit's installed filler scripts fill only the holes of a seal
       ring, which a block has none of, so they draw no Activ, GatPoly or
       metal fill on it. With a seal ring they would also fill the keep-out,
       and their metal fill would exist in the GDS alone, where sign-off
       timing does not see it.
     - serious
     - The block's metal fill is the project's own script, drawn in the
       database before extraction, out of the keep-out, with the kit's
       figures typed in.
     - The density configuration on release 2.0's IHP GDS, and the keep-out
       check on the final layout (runs/release_2.0.rst).
   * - D2-2
     - At 50% utilization the rows are full of cells and plain fill cells. A
       3.4 um Activ fill square, 1.0 um from n-well edges and 0.42 um from
       Activ, fits in neither well strip of a 3.78 um row, so Activ stays
       near 29.7% against 35%, and the 800 um window over the keep-out near
       21% against 25%.
     - serious
     - Activ density is stated in the plan with its figures and given to
       the top level as the chip's share. The metal rules are the block's
       target.
     - The density configuration's per-rule results in the README and the
       integration notes.
   * - D2-3
     - The sign-off command's density setting takes every density rule or
       none, IHP rules cannot be waived and a release allows nothing open,
       so ``density = true`` in the sign-off configuration would fail the
       release on the Activ rules of D2-2.
     - serious
     - The sign-off configurations leave density out. The separate density
       configuration runs the kit's whole density deck on release 2.0's GDS,
       and each rule's result is listed.
     - That run, in runs/release_2.0.rst.
   * - D2-4
     - The sign-off command keeps the last value of a figure that a run
       prints twice, so a run playing two case files would report only the
       second file's latency, and the throughput figure comes only from the
       run named ``workload``.
     - minor
     - Each figure is printed once per run as the worst over its case files,
       and the workload case stays alone in its run.
     - The ``config,config_starve`` run prints ``latency_cycles`` 24, the
       first file's value, after 24 and 19 for its two files.
   * - D2-5
     - The clock power baseline named the clock-tree buffer class (5.93 and
       1.14 mW), not the clock network that the sign-off command reports
       (``clock_power_mw`` 6.252 and 1.188 mW, clock gates included).
     - minor
     - The target is the sign-off command's ``clock_power_mw`` against
       release 1.2's 6.252 and 1.188 mW.
     - The sign-off power figures of 2.0 against 1.2 in
       runs/release_2.0.rst.
   * - D2-6
     - The die-area table was computed from W = sqrt(1.4 x area): its
       smallest dies (1690.08 x 1205.82 um, 131.76 x 93.96 um) lie under the
       lower bounds, and its admitted areas could not be reproduced. The
       formula left open whether margins apply to each side, how the height
       is rounded and how much of the corner keep-out counts.
     - serious
     - The plan states the margins per side, the height in whole rows and the
       keep-out's part inside the core, and the table comes from the
       floorplan script's own solver over the dies on the grid.
     - The floorplan check on the final layouts (die, aspect, utilization)
       and the sign-off die-area goal.
   * - D2-7
     - The plan called the die-area bounds the specification's, gave an
       expected IHP area that did not follow from its own figures, left
       ASAP7's margin to its lower bound unstated, and offered a fallback
       that would miss the utilization band.
     - serious
     - The bounds are named as the block's die-area goal. The plan gives
       the first full pass's measured areas (912,010 and 5,874.0 um2), where
       they stand against the bounds on both kits, and no fallback.
     - The first full pass and the final layouts in runs/release_2.0.rst.
   * - D2-8
     - Choosing the narrowest die leaves at most 0.2 points of utilization
       for growth in closure, and a placed layout in CI, before the tree and
       repair, would read under the 49.5% floor of the band.
     - serious
     - The band applies to the final layout alone. The CI check on the
       placed layout holds utilization only to the upper figure, as it did
       before, and the outline may be set once more from a new area.
     - The CI floorplan check on the placed layout and the sign-off floorplan
       check on the final one, each with its own bar.
   * - D2-9
     - "2% of the period or 300 ps" read as either figure (114 or 300 ps on
       IHP), the mean arrival was undefined, and a delay per leaf net seemed
       to move the leaf's other registers.
     - serious
     - The plan states "whichever is more" (300 ps, 47 ps), the mean over
       every register of the clock, and that the delayed port registers get
       a net of their own behind the delay cell.
     - The sign-off clock check at the slow and fast corners on the routed
       layouts (``port_skew_ns``).
   * - D2-10
     - The tie split named one reach of 85 um on both kits, on a 132 um wide
       ASAP7 die whose check allows 20 um. The distance metric was not given,
       and tie-high and tie-low loads seemed to be pooled.
     - serious
     - The plan gives the cluster reach per kit (85 and 16 um), Manhattan
       distance between cell centres in both the split and the check, and
       separate groups for each polarity.
     - The tie check on the placed layout in CI and on the final layouts,
       and its case with one tie over its load limit.
   * - D2-11
     - The tie share, 0.94%, was taken over the placed cell area, which the
       routed area exceeds. Over the routed area of the trial pass it reads
       about 0.85%.
     - minor
     - The plan gives the share over the routed area of the first full pass
       (0.89%), and the tie check measures it on the final layout.
     - The tie check's ``tie_area`` item on the final IHP layout.
   * - D2-12
     - The keep-out takes 8.8% of the IHP die, so 35% over the die needs
       about 38.4% outside it, and an 800 um window at the north-east corner
       is 30% keep-out, so the rest of it needs about 35.6%. Squares of 5 um
       at 0.42 um spacing would reach about 85% in empty areas, over the 60%
       maximum. TopMetal1 and TopMetal2 are metal layers too.
     - serious
     - The fill's settings are given per layer, and the density run judges
       every layer, TopMetal1 and TopMetal2 included, over the die and in
       every window.
     - The density configuration's per-rule results on release 2.0's GDS.
   * - D2-13
     - Activ stays at 29% against 35%, and about 22% in the corner window
       against 25%, in a kit whose rules allow no waiver. A square of
       1.78 um might fit between the well edges if the kit's Activ fill
       minimum were 1 um, and decap cells in place of plain fill cells would
       add Activ.
     - serious
     - No fix in this release. The kit's rules allow Activ fill from 1.0 um
       wide (AFil.a1), 1.0 um from NWell (AFil.d), 1.1 um from Cont and
       GatPoly (AFil.c) and 0.42 um from Activ (AFil.c1), so squares of up
       to about 1.7 um might fit in the p-well strips over plain fill cells.
       That was not tried, and the 3.4 um square of D2-2 is not the least
       the rules allow. The kit's notes report that decap cells in the rows
       break rule M1.b. The Activ shortfall stays the chip's share, as D2-2
       and D2-3 state, and is listed as open.
     - The density configuration's per-rule results in the README and the
       integration notes. Not covered by a fix.
   * - D2-14
     - With half the ASAP7 cells on each side of the keep-out, the east side
       would run near 43% and the west side near 65%, so the network region's
       overflow would not be measured at 52%.
     - minor
     - No fix. The regions are sized from their units' own cell area, and
       the final report gives each region's density (network 60%, match
       61% on the trial pass), so neither side is light.
     - The finishing stage's region densities and the network overflow in
       runs/release_2.0.rst.
   * - D2-15
     - The unit table gave the match array 128 cluster entries, where seven
       slots use 112, and the S x 90 operand bits did not seem to add up to
       2 x S x 36.
     - minor
     - The table says 128 entries, 112 of them built at seven slots. S x 90
       stands: the upper operand is 37 bits and the lower one 53, which
       carries the position window in place of the position.
     - The register counts of synthesis (7,807 registers).
   * - D2-16
     - The plan drew the fill before extraction but did not say that the
       ECO stage, which reroutes, leaves the fill correct.
     - minor
     - The fill is drawn in the finishing stage, after the ECO stage's
       routing, so every route that sign-off reads has its fill around it.
     - Sign-off DRC and the density run on the final GDS.
   * - TB-1
     - The sign-off command takes at most twelve bench runs, and thirteen
       case files must run; it keeps the last value of a figure printed
       twice.
     - change
     - A run plays a list of case files (``+test=config,config_starve``),
       each from both resets with every check of its own, and prints each
       figure once as the worst over its files. Against release 1.2's bench
       (commit 0df8352) 225 lines were added and 79 removed: the end-of-file
       checks moved into a task ``finish_case`` that keeps the run's worst
       figures, ``clear_case`` and ``start_case`` reset the bench's state
       for each file, and the main block loops over the list.
     - The twelve runs on both kits, and D2-4's run.
   * - TB-2
     - Power-up with ``s_axis_tvalid`` already high had not been run since
       release 1.0.
     - change
     - ``+valid_at_reset`` offers the first window with ``tvalid`` high from
       the fall of both resets through power-up: 62 lines added and 11
       removed. The run checks that ready stays low and the output at its
       reset values in reset, that the core takes the reset configuration
       and then the held beat, and that ``STATUS`` reads 1 after release.
     - The ``clusters +valid_at_reset`` run on both kits.
   * - TB-3
     - The patched copy's case folder is no longer built, so every run
       failed to load its case file.
     - change
     - The default case folder is ``tests/cases`` (1 line added, 2 removed).
     - Every run.

Release 2.1: the ASAP7 speed grade
----------------------------------

Release 2.1 closes release 2.0's ASAP7 block at 0.833 ns with the same RTL,
pins and outline (doc/plan.rst, Speed grade). Rows SG-1 to SG-5 are the
design review notes of that plan, each with the run or check that covers
it. Row SG-6 was found by the view comparison of the first full layout at
0.833 ns, and row SG-7 by the sign-off drop check of run J. No RTL changed, so no change review of the RTL was needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - On the fixed outline the band of 51.5% to 52.0% leaves 5,819 to
       5,876 um2 of cell area. A flow that meets 0.833 ns by sizing and
       buffering can pass timing and still fail the band: the first full
       run at 0.833 ns met setup with 27 ps and routed 5,904.3 um2 (52.3%).
     - serious
     - Each setting is judged by routed cell area at the same slack, and
       the settings that cost no area go first: high-effort synthesis on
       ASAP7, a threshold-only setup repair ahead of each full one, a hold
       margin of 5 ps in place of 10, the kit's delay cells for hold repair,
       and on the global routes repair only where they miss.
     - The floorplan check on the final layout with ``FLOORPLAN_FINAL=1
       FLOORPLAN_AT_MOST=1``, which holds both edges of the band (51.52%);
       runs A to O in runs/release_2.1.rst.
   * - SG-2
     - The locked bench holds the window period only to its budget of
       16 x 7 + 32 = 144 cycles, so a block one cycle slower a window, or
       with other latencies, would pass it.
     - serious
     - The ASAP7 sign-off configuration has goals with ``min`` equal to
       ``max`` at release 2.0's figures: 137 cycles for the shortest and
       the longest window, 19 and 24 cycles for the shortest and the
       longest latency.
     - The goals of the release run of sign-off.
   * - SG-3
     - The fallback of a longer period covers only a missed period. A miss
       of any other target (the band, the SLVT share, drop, port skew,
       overflow) at 0.833 ns must leave the release open, not move the
       period.
     - serious
     - Every other target is a check or a goal of the release run or an
       own check of ``make signoff``; a miss stays in the pending list and
       the release run then ends open.
     - The release run and its own checks (runs/release_2.1.rst).
   * - SG-4
     - The shared flow scripts, hooks, synthesis script and stage list are
       read by both kits, so an ASAP7 change in them could change IHP's
       layout, which must keep release 2.0's final DEF.
     - serious
     - Each ASAP7 change in a shared file sits behind a test of the kit:
       settings that only ASAP7's setup defines (``repair_vt_first``,
       ``vt_slack_share``), a test of the kit in the synthesis script, and
       a pin file that only the ASAP7 folder holds. IHP is rebuilt after
       each such change and its final DEF compared with release 2.0's
       hash.
     - The release run's hash compare of both final DEFs against
       flow/release-2.1.sha256, whose IHP line equals release 2.0's.
   * - SG-5
     - Clock network power rises with the clock, so release 2.1's
       ``clock_power_mw`` against release 2.0's reads as a regression of
       the tree where none took place.
     - minor
     - The README's clock-power row for ASAP7 2.1 gives energy per cycle,
       ``clock_power_mw`` times the period, against release 2.0's. Release
       2.0's row against release 1.2 stays as it was.
     - The sign-off power figures of both release runs, in the README and
       runs/release_2.1.rst.
   * - SG-6
     - The floorplan placed the pins anew along their sides, by the new
       netlist's connections, so 362 items of the abstract moved against
       release 2.0's and the block was no drop-in.
     - serious
     - The ASAP7 floorplan places every signal pin at release 2.0's place,
       layer and shape from flow/asap7/pins.tcl, which scripts/pin_places.py
       generates from release 2.0's final DEF, and stops if a port has
       none.
     - ``make compare-views`` against release 2.0's views, and the stop on
       a copy of the pin file without ``hclk``.
   * - SG-7
     - The M9 straps stop short of the keep-out, so the rails along its top
       and bottom edges, and the rail ends between the last VSS strap west of
       it and its edge, are fed through M1 alone. At 0.833 ns the clock
       buffers on them dropped VSS by 3.82% (run J, limit 2%) and, with the
       top and bottom rows cut, by 1.93% (run M). Moving the straps (run N)
       moved the supply pins.
     - serious
     - The rows beside the keep-out are cut: above and below it across its
       width, and west of it to the last VSS strap, so that no cell stands
       on those rails. The straps and supply pins stay release 2.0's.
     - Sign-off's drop check on the final layout (0.81% VSS, 0.83% VDD) and
       ``make compare-views`` (no supply pin moved).

Release 2.2
-----------

Release 2.2 adds decap cells to both blocks, fixes ASAP7's port cells by
rule and closes the testbench's listed gaps, on release 2.1's RTL, outlines,
pins and clocks (doc/plan.rst, Decoupling cells and port cells). Rows DC-1
to DC-6 are the design review notes of that plan, each with the run or
check that covers it. No RTL changed, so no change review of the RTL was
needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DC-1
     - A decap share chosen for decoupling alone (ten times the 96.5 pF
       switched a cycle is 0.97 nF, some 27,000 ``sg13g2_decap_8`` in 39%
       of the free rows) leaves the IHP block's Activ near 32.6%, under the
       kit's 35% (AFil.g).
     - serious
     - The Activ rule sets the share: ``sg13g2_decap_8`` holds 42.1% Activ
       against about 21% in the narrow fill cells, so 35% takes about 64% of
       the free rows. The plan sets 75% in every region, which leaves 25% of
       each region's free row area as plain fill, over the 10% that
       placement changes need, and the plain fill takes the wider
       ``sg13g2_fill_8`` and ``_4`` first.
     - ``make density`` on the final GDS (Activ 35.98%, every rule and
       window passing, 0 markers) and the sign-off runs with ``[decks]
       density = true``.
   * - DC-2
     - The bench's twelve runs catch a mutant only where their reads happen
       to meet its effect. The ``snapshot_arrive`` mutant showed only when
       a random ``ahb`` read of ``WINDOWS`` met one of two ``hclk`` edges,
       which at 0.833 ns against 2.5 ns and the sign-off seed never
       happened; the 3:1 clock ratio was not the cause.
     - serious
     - Directed ``WINDOWS`` and ``SWEEP_LIMITED`` reads after each limited
       window of the existing ``sweeps`` run, their start moved by one
       ``clk`` cycle a window over two ``hclk`` periods. Still twelve runs,
       1.7 to 1.8 s together, and the same window and latency figures.
     - The mutant caught on both kits in the sign-off rounds, and the
       mutated copy failing ``sweeps`` at seeds 1 to 20 at IHP 5.714/20 ns,
       ASAP7 0.833/2.5 ns and 0.943/2.5 ns (runs/mutants.rst, Release 2.2).
   * - DC-3
     - Decap cells placed after detailed routing, as fill, put their
       Metal1 beside routed Metal1 that did not allow for it, which breaks
       M1.b spacing on IHP. Their Metal1 lies 0.24 um inside the cells'
       side edges, so abutment alone is not the risk.
     - serious
     - The routing stage places them after the repair on the global routes
       and before detailed routing, FIRM, in the middle of each free
       stretch. The ECO stage takes out any decap cell under a new or
       resized cell before it legalizes.
     - Sign-off DRC on both final layouts (0 violations, the IHP deck with
       the density rules), the kit's extra IHP rules (``make extra-drc``,
       862 rules, 0 markers), the router's 0 violations, and the ECO rule
       seen to act on a cell moved onto a decap cell
       (runs/release_2.2.rst, Decap cells).
   * - DC-4
     - No ASAP7 Liberty of the kit has a decap cell, so sign-off's power
       counts ASAP7's decap cells as nothing, and a record that gave their
       leakage or capacitance as 0 would mislead.
     - minor
     - Their leakage and capacitance are written down as not modelled in
       sign-off, with estimates from the kit's device models
       (``scripts/decap_capacitance.py``). The flavor is RVT, which leaks
       least (23.9 pA a ``DECAPx10`` against 32.7 in LVT and 43.9 in SLVT)
       at nearly the same capacitance (3.95 fF against 4.01 and 4.06).
     - ``scripts/decap_capacitance.py``; the power figures of
       doc/integration.rst (Release 2.2 against release 2.1).
   * - DC-5
     - ``u_link.up_count[113]``, bit 2 of the upward count of row 5, slot
       2, survives every mutant round because no run sets it, and a
       survivor left without an argument could hide a missing test.
     - minor
     - Row 6 grows only in the first sweep, so a row-5 cell can rise only
       in the first sweep and the one after it before the next clear: its
       count reaches 2 at most and bit 2 is never set. The equivalence
       checker gave no answer (745 s and 526 s); a k-induction proof at
       depth 24 on copies of ``window_ctrl`` and ``link_array`` decides it.
       The mutant stays listed, since the sign-off command's own proof does
       not finish.
     - ``python3 tests/formal/up_count_bound.py`` (``UP_COUNT BOUND
       PASS``), whose ``--bad`` copy fails at step 18.
   * - DC-6
     - A repair that sizes the port cells to the constraints' 3 fF load
       moves the block's promise to the top level: release 2.1's outputs
       were up to 377 ps slower than release 2.0's at the models' largest
       load.
     - serious
     - A rule in the ASAP7 settings fixes each port's cell (``BUFx4`` SLVT
       on outputs, ``BUFx2`` RVT on inputs, ``BUFx6f`` SLVT on
       ``scan_en``) at its pin, dont_touch with the net to the pin, and the
       finishing stage stops on any other. At release 2.0's largest load no
       output transition may be slower than 2.0's by more than the view
       check's 2.1 ps.
     - ``make output-transitions`` against release 2.0's views (every
       transition 30 to 54 ps faster; 2.1's views fail it by 376.9 ps) and
       the finishing stage's port check (fails on release 2.1's layout,
       184 of 184).
