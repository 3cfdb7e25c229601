Falaise-TCR interface specification
===================================

Falaise-TCR resolves clones among TPC track segments. You stream one window of
segments into it over AXI4-Stream, it links each segment to its best mutual
neighbour in the pad rows above and below, measures the chains those links
form, and returns one result word per segment with a clone flag. Cuts and
counters are reached over AHB-Lite.

This document defines everything that can be seen at the ports and registers.
A testbench or a reference model built from it must match the RTL bit for bit
and cycle bounds as stated. Sizes are given for the parameter ``SLOTS`` (S, the
slots per pad row), which is 7 in both builds. ``SW`` is the width of a slot
index, 3 for S of 6 to 8 and 4 for S of 9 or 10.

Ports
-----

=================  =====  ======  ===========================================
Port               Dir    Width   Description
=================  =====  ======  ===========================================
``clk``            in     1       core clock
``rst_n``          in     1       core reset, active low, asynchronous input
``s_axis_tdata``   in     64      segment record
``s_axis_tvalid``  in     1       record valid
``s_axis_tlast``   in     1       last record of a window
``s_axis_tready``  out    1       record accepted when high with tvalid
``m_axis_tdata``   out    32      result word
``m_axis_tvalid``  out    1       result valid
``m_axis_tlast``   out    1       last result of a window
``m_axis_tready``  in     1       result accepted when high with tvalid
``hclk``           in     1       AHB-Lite clock, asynchronous to ``clk``
``hresetn``        in     1       AHB-Lite reset, active low, released
                                  synchronously to ``hclk``
``hsel``           in     1       slave select
``haddr``          in     12      byte address
``htrans``         in     2       transfer type
``hwrite``         in     1       write when high
``hsize``          in     3       transfer size
``hwdata``         in     32      write data
``hready``         in     1       previous transfer complete
``hreadyout``      out    1       transfer done
``hrdata``         out    32      read data
``hresp``          out    1       0 OKAY, 1 ERROR
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode, holds both resets inactive
``scan_in``        in     8       scan chain inputs
``scan_out``       out    8       scan chain outputs
=================  =====  ======  ===========================================

Every output is driven by a flip-flop. In functional mode ``scan_en`` and
``test_mode`` are 0. The bounds in this document hold with ``hclk`` slower
than ``clk`` and its period at most five ``clk`` periods (3.5 on IHP, 3.0 on
ASAP7 at 0.833 ns).

Segment record
--------------

One record per beat on ``s_axis_tdata``:

==========  ==========  ===========================================
Bits        Field       Encoding
==========  ==========  ===========================================
``15:0``    position    unsigned
``25:16``   slope       two's complement
``35:26``   curve       two's complement (local curvature)
``45:36``   cluster_a   unsigned cluster ID
``55:46``   cluster_b   unsigned cluster ID
``58:56``   row         pad row within the window, 0 to 7
``63:59``   reserved    ignored
==========  ==========  ===========================================

Windows and slots
-----------------

A window is the sequence of beats up to and including the beat with
``s_axis_tlast`` high. Each record is placed in the next free slot of its row,
in arrival order, so the first record of row r takes slot 0. A record that
finds its row already holding S records is dropped and counted in
``DROPPED``. A record that is kept is counted in ``RECORDS``. The kept record
in row r, slot s has the index ``{r, s}``, which is r * 2^SW + s; lower
indices come first in every order and tie rule below. Slots that are not
filled are empty: they produce no result, never link and never match.

Pair score and cuts
-------------------

For every kept record a in row r and every kept record b in row r + 1
(r from 0 to 6):

* ``dpos = |position(b) - position(a)|``
* ``score = min(255, |slope(b) - slope(a)| + |curve(b) - curve(a)|)``
* the pair is a candidate when ``dpos <= POS_CUT`` and ``score <= SCORE_CUT``.

Best neighbours
---------------

For a record a in row r < 7, ``best_above`` is the candidate partner b in row
r + 1 with the lowest score; among equal scores the lowest slot wins. For a
record b in row r > 0, ``best_below`` is the candidate partner a in row r - 1
with the lowest score, again with ties to the lowest slot. A record without a
candidate in that direction has no best neighbour there (its valid bit is 0).
Rows 7 and 0 have no best above and no best below.

The link from a up to b is mutual when ``best_above(a) = b`` and
``best_below(b) = a``. A record has at most one mutual link up and one down.

Chain length
------------

Each kept record holds two counts, ``up`` and ``down``, both 0 at the start of
the sweep phase. One sweep updates every record at once from the values
before the sweep:

* ``up(a) = up(b) + 1`` if a has a mutual link up to b, else 0
* ``down(b) = down(a) + 1`` if b has a mutual link down to a, else 0

Sweeps repeat until a sweep changes no count, or until ``MAX_SWEEPS`` sweeps
have run, whichever comes first. The chain length is
``up + down + 1`` (1 to 8). A chain over L rows settles after L - 1 sweeps.
With ``MAX_SWEEPS`` below 7 the counts of a long chain can be partial, and its
members can then flag each other as clones (with ``MAX_SWEEPS = 1``, a chain
of three records has lengths 2, 3 and 2).

The number of sweeps that run is the window's sweep count n. If the longest
chain of the window spans L rows (L is 1 when no link is mutual), sweep L is
the first that changes no count, and n is the smaller of ``MAX_SWEEPS`` and
L. The sweep count sets the window's latency (see Stream timing).

Clone rule
----------

Two cluster IDs x and y match when ``((x ^ y) & ~CLUSTER_MASK) == 0``; a 1 in
``CLUSTER_MASK`` makes that bit don't-care on both sides. Record i is a clone
when some kept record j has a longer chain (``length(j) > length(i)``) and
either cluster ID of i matches either cluster ID of j. The reported source is
the lowest such index j. A record is never a clone of a chain of equal
length, so it is never its own source.

Result word
-----------

One result per kept record leaves on ``m_axis_tdata``, in ascending index
order, with ``m_axis_tlast`` on the last result of the window. Fields are packed
from bit 0 upward; unused high bits are 0. At S = 8:

==========  ============  ==============================================
Bits        Field         Meaning
==========  ============  ==============================================
``2:0``     row           row of this record
``5:3``     slot          slot of this record
``8:6``     above_slot    slot of best_above in row + 1 (0 if none)
``9``       above_valid   best_above exists
``10``      above_mutual  the link up is mutual
``13:11``   below_slot    slot of best_below in row - 1 (0 if none)
``14``      below_valid   best_below exists
``15``      below_mutual  the link down is mutual
``19:16``   length        chain length, 1 to 8
``20``      clone         record is a clone
``23:21``   source_row    row of the clone source (0 if not a clone)
``26:24``   source_slot   slot of the clone source (0 if not a clone)
``31:27``   reserved      0
==========  ============  ==============================================

For other S, each slot field is SW bits wide and the fields keep this order,
so the word is 15 + 4 * SW bits (27 at S of 6 to 8, 31 at S of 9 or 10).

Stream timing
-------------

``s_axis_tready`` is high while the core is collecting a window. It falls at
the clock edge that accepts the beat with ``s_axis_tlast``, so no beat follows
TLAST within the same handshake: the next window starts only when ready rises
again. Ready is low in the window's boundary cycle, the cycle after the edge
that accepts its last result on ``m_axis``, and rises at the edge that ends it
if the core holds a configuration, or at the edge after it has taken one (see
Resets). The next window's first beat can be accepted at the edge after that
at the earliest. Beats presented while ready is low are not taken.

The latency from the edge that accepts the last beat of a window to the edge
after which ``m_axis_tvalid`` first shows that window's first result is at
most 28 cycles when ``m_axis_tready`` is high.

The early stop of the sweeps is seen in that latency. A window with sweep
count n has exactly the latency below, with ``MAX_SWEEPS`` taken from the
window's working configuration.

=================================  =========================
Sweep count                        Latency in ``clk`` cycles
=================================  =========================
n below ``MAX_SWEEPS``             17 + n
n equal to ``MAX_SWEEPS``          16 + ``MAX_SWEEPS``
=================================  =========================

The latency therefore lies between 17 and 24 cycles. It does not depend on
``m_axis_tready``, because every result of the previous window has been
accepted before the window's first beat is taken.

With ``s_axis_tvalid`` held high and ``m_axis_tready`` held high, a window of
B beats of which K are kept takes exactly B + K + 1 cycles plus the window's
latency, at most B + K + 25, counted between the first beats of successive
windows. Full windows (8 x S beats, all kept) therefore follow each other
every 16 * S + 25 cycles or less, within the 16 * S + 32 of the requirements.
Each dropped record adds one cycle, so a window of 8 beats in every row at
S = 7 takes up to 145 cycles. Each cycle without a beat during intake adds
one more.

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold steady while
``m_axis_tready`` is low. ``m_axis_tvalid`` stays high from a window's first
result to its last, whatever ``m_axis_tready`` does. ``m_axis_tready`` may
change in any cycle. While ``m_axis_tvalid`` is low, ``m_axis_tdata`` and
``m_axis_tlast`` keep the last result that was sent (0 after ``rst_n``).

AHB-Lite
--------

The slave decodes ``haddr[11:2]``; ``haddr[1:0]`` are ignored. A transfer
starts when ``hsel``, ``hready`` and ``htrans[1]`` are all high at a rising
edge of ``hclk`` (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait
OKAY. A read returns the whole word whatever ``hsize`` says.

A transfer gets a two-cycle ERROR response (``hreadyout`` low with ``hresp``
high, then both high) when its address is not in the map below, or when it is
a write with ``hsize`` other than 3'b010. A transfer that gets the ERROR
response changes no register. ``hreadyout`` is low only in the first cycle of
an ERROR response. Release 1.1 added ``SWEEP_LIMITED`` at ``0x030``, which got
the ERROR response in release 1.0. It is now decoded like the other read-only
registers: a read, or a write with ``hsize`` 3'b010, completes with OKAY and
the write changes nothing, while a write of another size gets the ERROR
response. Software can tell release 1.1 from release 1.0 by a read of
``0x030`` that completes with OKAY. Every other transfer completes with zero
wait states and OKAY; writes to read-only registers are ignored.

Write data is taken in the data phase. ``hrdata`` is 0 except in the data
phase of an OKAY read, and ``hresp`` is 0 except in an ERROR response. A read whose address phase follows a
write to the same register returns the new value.

==========  =================  ====  =========  ==================================
Address     Register           Acc.  Reset      Fields
==========  =================  ====  =========  ==================================
``0x000``   ``INFO``           RO    see below  ``[7:0]`` S, ``[15:8]`` rows (8),
                                                ``[31:16]`` 0x4654
``0x004``   ``CTRL``           RW    0x8        ``[3:0]`` MAX_SWEEPS, 1 to 8
``0x008``   ``POS_CUT``        RW    0x0200     ``[15:0]`` position cut
``0x00C``   ``SCORE_CUT``      RW    0x40       ``[7:0]`` score cut
``0x010``   ``CLUSTER_MASK``   RW    0x000      ``[9:0]`` don't-care bits
``0x014``   ``STATUS``         RO    0x1        ``[0]`` CFG_PENDING
``0x020``   ``WINDOWS``        RO    0          windows completed
``0x024``   ``RECORDS``        RO    0          records kept
``0x028``   ``DROPPED``        RO    0          records dropped
``0x02C``   ``CLONES``         RO    0          results sent with clone = 1
``0x030``   ``SWEEP_LIMITED``  RO    0          windows whose last allowed
                                                sweep still changed a count
==========  =================  ====  =========  ==================================

Unused bits read 0 and ignore writes. A write to ``MAX_SWEEPS`` of 0 stores
1, and a write above 8 stores 8.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The four RW registers form the configuration. A write updates the register at
once, and the register reads back the new value. The configuration then moves
to the core in a handshake that carries all four registers as one set.
``CFG_PENDING`` is 1 from a configuration write (or from either reset) until
the core has acknowledged a set that contains it. The order of a write and an
acknowledge in the same cycle is free: ``CFG_PENDING`` then stays 1 and
another set follows.

A set is launched at the first ``hclk`` edge after the write's data phase at
which no set is in flight, and a value overwritten before its set is launched
is never used. A set launched at the edge that ends a write's data phase does
not carry that write. Writes made while a set is in flight share the next set.
The set reaches the core at most 2 ``clk`` edges after its launch, and the
acknowledge of a take reaches the ``hclk`` side at most 2 ``hclk`` edges after
the take. A set that carries a later write is launched one ``hclk`` edge after
that, so the round trip between two takes is at most 3 ``hclk`` plus 2 ``clk``
cycles (12.5 ``clk`` cycles on IHP, 10 on ASAP7 at 0.943 ns and 11 at
0.833 ns), less than the shortest window (20 cycles for one beat at
``MAX_SWEEPS`` = 1).

In release 1.2 the core copies a received set into its working configuration
at the end of the first window boundary or idle cycle at or after its
arrival. The boundary of a window is the cycle after the edge that accepts
its last result. An idle cycle is one in which no window is in flight, and
no beat is accepted in it or in the cycle before it. While the core holds no
configuration ready is low, so every cycle without a window in flight is
idle, whatever ``s_axis_tvalid`` does. A window uses the working
configuration in force at the edge that accepts its first record, for all of
its phases, so a set that arrives while a window is in flight, or at the
edge that accepts a window's first beat, is taken at that window's boundary.
The next window and every later one use it. Each window uses exactly one
set. After ``CFG_PENDING`` reads 0, every window whose first beat is
presented later uses the new set. A window whose first beat is accepted
after a write and before ``CFG_PENDING`` reads 0 may use the earlier set or
the new one.

A take costs the stream no cycle while the core holds a configuration, since
ready rises at the same edge. When it holds none, after either reset, ready
rises at the edge after the take.

With ``m_axis_tready`` held high, a read of ``STATUS`` returns
``CFG_PENDING`` = 0 if its address phase ends at least P2 plus the longer of
P1 and P3, plus 4 ``clk`` cycles and 6 ``hclk`` cycles, after the ``hclk``
edge that ends the write's data phase, unless another configuration write came
in between. P1, P2 and P3 are the periods (see Stream timing) of the window in
flight at the write and of the two windows after it. The worst case is a write
whose data phase ends at the edge that launches a set for an earlier write,
when that set reaches the core after the boundary cycle of the window in
flight has begun, so the write's own set is taken one boundary later. With
``s_axis_tvalid`` held high and full windows at S = 7, ``CFG_PENDING`` reads 0
within 292 ``clk`` plus 6 ``hclk`` cycles (1.79 us on IHP, 0.29 us on ASAP7 at
0.943 ns and 0.26 us at 0.833 ns).

Releases 1.0 and 1.1 take a set only in an idle cycle. Under back-to-back
windows with ``s_axis_tvalid`` held high a set then waits, ``CFG_PENDING``
stays 1, and the windows keep the earlier configuration. Release 1.2 takes
it at the boundary as above. A set that arrives while the core is idle, and
``rst_n``, behave the same in all three releases. After ``hresetn`` alone,
release 1.2 can take the reset configuration at the boundary of the window
in flight, and ready then rises at the edge after the one that ends the
boundary cycle. Releases 1.0 and 1.1 take it in the idle cycle that
follows, so in release 1.2 ready can rise one cycle earlier.

Counters
~~~~~~~~

The five counters are 32 bits and wrap. ``RECORDS`` and ``DROPPED`` count at
intake, ``CLONES`` when a result with clone = 1 is accepted, and ``WINDOWS``
at the edge after the one that accepts the last result of a window, which
ends the window's boundary cycle. ``SWEEP_LIMITED`` counts at the same edge
as ``WINDOWS``, by one for each window that was limited. A snapshot taken at
that edge holds neither count of that window.

A window is limited when its last allowed sweep, sweep ``MAX_SWEEPS``, still
changed a count, that is when its longest chain spans L rows with
``MAX_SWEEPS`` < L. Its sweep count n is then ``MAX_SWEEPS``. Its counts are
partial only when ``MAX_SWEEPS`` < L - 1 (see Chain length). A window with
L = ``MAX_SWEEPS`` + 1 has complete counts but is still limited, because the
block cannot tell that one more sweep would have changed nothing. A window
that settles in exactly its last allowed sweep (L = ``MAX_SWEEPS``, sweep L
changes no count) is not limited. With
``MAX_SWEEPS`` = 8 no window is limited, since L is at most 8. The
``MAX_SWEEPS`` that decides is the one in the window's working
configuration, so a ``CTRL`` write while a window is in flight does not
change whether that window counts. A window dropped by ``rst_n`` is not
counted, as it is not counted in ``WINDOWS``.

The registers hold a snapshot that the core refreshes continuously: all five
values of one snapshot are taken at the same ``clk`` edge, and a new one is
taken as soon as the previous one has been acknowledged. Since both counters
start together and ``SWEEP_LIMITED`` counts only with ``WINDOWS``, every
snapshot has ``SWEEP_LIMITED`` <= ``WINDOWS`` until ``WINDOWS`` first wraps. A
snapshot is written into the registers at most 4 ``hclk`` cycles after the
``clk`` edge where it is taken, so a count is in the registers at most 8
``hclk`` plus 4 ``clk`` cycles after the edge where it is counted. After
either reset, the next snapshot reaches the registers at most 8 ``hclk`` plus
4 ``clk`` cycles after the release, the later one after both resets. A read
whose address phase ends at the edge where a snapshot is written returns the
earlier snapshot. Each read returns the snapshot held at its address phase, so
two reads, the beats of a burst included, can return different snapshots. Read
``SWEEP_LIMITED`` before ``WINDOWS`` to see ``SWEEP_LIMITED`` <= ``WINDOWS``,
unless ``rst_n`` falls between the two reads. ``SWEEP_LIMITED`` behaves as the
other four counters under each reset alone and under both together (see
Resets).

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each
reset must be held low for at least four ``hclk`` periods plus four ``clk``
periods (102.9 ns on IHP, 13.8 ns on ASAP7 at 0.943 ns and 13.3 ns at 0.833 ns),
so that both halves of the
configuration and counter handshakes and their synchronizers are clear before
either side restarts. While ``test_mode`` is 1, both resets are held inactive
inside the block. A reset pulsed while ``test_mode`` is 1 has no effect if
``test_mode`` stays 1 until both resets have been high for at least two rising
edges of ``clk`` and of ``hclk``.

``rst_n`` is synchronized to ``clk`` on both edges. ``s_axis_tready`` falls
at the third ``clk`` edge after ``rst_n`` falls, and ``m_axis_tvalid`` at the
fourth, where the core's reset acts, so a beat can still be accepted at the
third edge and a result at the fourth. A synchronizer that goes metastable
adds one edge to each. A beat accepted at the third edge is dropped with its
window. No beat is accepted while the core is in reset, and
``m_axis_tvalid`` is low.

``rst_n`` alone drops the window in flight and any result not yet accepted,
clears the core's counters, and clears the counter registers and the
``clk``-facing half of the handshakes in the ``hclk`` domain. The counter
registers are cleared within four ``hclk`` edges after ``rst_n`` falls, and
a read whose address phase ends later returns 0 until the next snapshot. The registers
keep their values. ``CFG_PENDING`` reads 1 in every read whose address phase
ends at the fourth ``hclk`` edge after ``rst_n`` falls or later, until the
core has acknowledged the configuration sent after release; an earlier read
can return either value. After release, the ``hclk`` side sends the whole
configuration once, and ``s_axis_tready`` stays low until the core has it.
Where ``rst_n`` meets a take, ready stays low.
AHB-Lite accesses complete normally throughout.

``hresetn`` alone returns the registers to their reset values, clears the
counter registers until the next snapshot arrives, and, brought into the
``clk`` domain, clears the core's half of both handshakes. It reaches the core
at the second ``clk`` edge after it falls, or the third when its synchronizer
goes metastable. A set taken before that edge is kept, and the window that it
starts runs with it. From that edge on, a set that has not been taken is
discarded. A window whose first beat is accepted at the ``clk`` edge after
``hresetn`` reaches the core, or earlier, runs with the earlier configuration,
and the core finishes it. From the edge after that one, the core takes no
record of the next window until it has received the reset configuration. The
first AHB-Lite transfer after ``hresetn`` rises is served. A transfer
presented while ``hresetn`` is low completes with OKAY and no wait state, a
read returns 0 and a write is ignored.

Both resets together give the state after power-up: registers at reset values,
counters 0, no window in flight, ready low until the configuration has
arrived.

Ready after both resets
~~~~~~~~~~~~~~~~~~~~~~~

After both resets, ``s_axis_tready`` rises once the core has taken the reset
configuration, so the wait is set by the configuration handshake. The
``hclk`` side launches the set at the first ``hclk`` edge at which neither
reset holds it: the first edge after ``hresetn`` rises or the third after
``rst_n`` rises, whichever is later, because ``rst_n`` reaches the ``hclk``
side through a two-flop synchronizer. The set's request then passes two
``clk`` flip-flops, the core takes the set at the third ``clk`` edge after
the launch, and ready rises at the fourth. The core's own reset allows a
take from the fourth ``clk`` edge after ``rst_n`` rises and the third after
``hresetn`` rises. Because ``hclk`` is the slower clock on both kits, that
is always before the set arrives, so it does not lengthen the wait. The
same wait follows ``rst_n`` alone.

Counted from the later of the two releases, ready rises at a ``clk`` edge
within these bounds. The shortest is never reached, since ready rises at
an edge strictly later than it.

============================================  ========================  ========================
Releases                                      Shortest, exclusive       Longest
============================================  ========================  ========================
Both at once, or ``rst_n`` last               2 ``hclk`` + 3 ``clk``    3 ``hclk`` + 4 ``clk``
``hresetn`` 2 ``hclk`` cycles or more after   3 ``clk``                 1 ``hclk`` + 4 ``clk``
``rst_n``
============================================  ========================  ========================

Over every order of release, ready therefore rises more than 3 ``clk``
cycles and at most 3 ``hclk`` plus 4 ``clk`` cycles after the later release.
After ``hresetn`` alone with no window in flight, ready rises within the
second row's bounds, counted from the release of ``hresetn``. With a window
in flight, it rises at the later of that bound and the edge after the one
that ends the window's boundary cycle.

With both resets released together, as at power-up, ready is first high
after one of the ``clk`` edges below, counted from the release, and a beat
offered from the release is taken at the edge after it.

=================  ==========================  ===============
Level              ``clk`` and ``hclk``        ``clk`` edge
=================  ==========================  ===============
``falaise_ihp``    5.714 ns and 20 ns          11th to 15th
``falaise_asap7``  0.833 ns and 2.5 ns         10th to 14th
``falaise_asap7``  0.943 ns and 2.5 ns (2.0)   9th to 12th
=================  ==========================  ===============

These bounds take each synchronizer to pass a change in exactly two edges of
its clock. A first flip-flop that goes metastable can add one edge on each
of the two crossings, so in silicon the longest wait can grow by one
``hclk`` and one ``clk`` cycle.

Where requests meet
-------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Write while a configuration set is in flight   Register updated at once; the next set
                                               carries it; the set in flight is unchanged.
Write and acknowledge at the same edge         ``CFG_PENDING`` stays 1; a further set follows.
Received set while a window is in flight       Taken at the window's boundary, the cycle
                                               after its last result is accepted (release
                                               1.2). Releases 1.0 and 1.1 hold it until the
                                               core is idle with no beat offered.
Received set at the edge that accepts a        The window uses the configuration it had
window's first beat                            before that edge; the set is taken at that
                                               window's boundary (release 1.2).
Received set in a window's boundary cycle      Taken at the end of that cycle; the next
                                               window uses it (release 1.2).
``CTRL`` write while a set is in flight or     The set in flight is unchanged; the write is
being taken                                    carried by the next set.
``hresetn`` at a take                          A set taken before ``hresetn`` reaches the
                                               core is kept by its window; one not yet taken
                                               is discarded.
Read of a counter at a snapshot update         The earlier snapshot is returned.
Read right after a write to the same register  The new value is returned.
``rst_n`` during a configuration transfer      The set is discarded; the whole configuration
                                               is sent again after release.
``hresetn`` during a configuration transfer    The set is discarded; the reset configuration
                                               is sent after release.
Either reset during a counter snapshot         The snapshot is discarded; all five counters
                                               read 0 until the next one arrives.
``CTRL`` write while a window is in flight     The window keeps its working ``MAX_SWEEPS``
                                               for its sweeps and for ``SWEEP_LIMITED``.
Read of ``SWEEP_LIMITED`` at a snapshot        The earlier snapshot is returned, the same one
update                                         as for the other four counters.
``rst_n`` in the cycle a beat is presented     A beat is accepted only while ready is high;
                                               its window is dropped by the reset.
=============================================  ==============================================

Scan and test
-------------

With ``test_mode`` and ``scan_en`` high, the eight chains shift from
``scan_in[n]`` to ``scan_out[n]`` on the rising edge of their clock: chains 0
to 6 on ``clk`` and chain 7 on ``hclk``. Clock gates are transparent while
``scan_en`` is high. The chains are stitched in the layout, so ``scan_out[n]``
shows the last flip-flop of chain n; its value in functional mode is not
defined, and ``scan_in`` is ignored there.
