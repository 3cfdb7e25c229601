Design review
=============

The plan was reviewed before design work by reading only the requirements and
the plan, working concrete cases through it and recomputing its budgets. Each
row below is a fault that could be shown with a failing case, the fix that was
taken into the specification (doc/interface.rst and doc/plan.rst), and the
test or run that covers it. A second round read the fixed plan again and added
rows R2-1 to R2-3. Every row is covered by a passing test or run.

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
