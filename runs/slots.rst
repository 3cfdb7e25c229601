Choice of SLOTS from the first synthesis
========================================

The specification plans about 31,000 cells on IHP SG13G2 and 45,000 on ASAP7,
with ``SLOTS`` accepted from 6 to 10 and the same value on both kits. The
first synthesis of the complete RTL was run at 8 and then at 7 and 6, flat,
at the target clocks (5.714 ns on IHP at the slow corner, 0.943 ns on ASAP7 at
SS with RVT and LVT cells), with the same constraints, and the cells counted
as synthesis reports them (buffers included, no scan, no clock tree).

=====  ===========  ==============  ===========  ==============
SLOTS  IHP cells    against 31,000  ASAP7 cells  against 45,000
=====  ===========  ==============  ===========  ==============
6      31,612       +2%             24,539       -45%
7      38,517       +24%            29,591       -34%
8      47,310       +53%            34,911       -22%
=====  ===========  ==============  ===========  ==============

Both counts grow with ``SLOTS`` (the comparator array grows with its square),
so 9 and 10 lie further above the IHP plan than 8 does and were not run. No
value meets both plans, because the ratio of the two kits' counts (about 1.3
IHP cells to one ASAP7 cell) is the reverse of the plan's (0.7). ``SLOTS`` is
set to 7, the value whose larger deviation from the two plans is smallest
(34%, against 45% at 6 and 53% at 8). The throughput limit then becomes
16 x 7 + 32 = 144 cycles per window.

The runs were made with the RTL of commit 6cad222 and the package's
``SLOTS`` edited in a copy.
