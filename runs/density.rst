The kit's density rules on the IHP layouts
==========================================

The sign-off configurations leave the kit's density rules out (``[decks]``
has no ``density``), and every DRC run of the sign-off command so far ended
with ``note: density was not checked``. These rules were run once, on their
own, on the IHP GDS of every release, each rebuilt from committed files at
commit f51a4e4 with its final DEF matching its committed hash (release 1.0
``cc2783efa585``, 1.1 ``df168faf6d8a``, 1.2 ``b4532d2ac593``; release 1.3's
``8e287657ddd7`` is that of the Result in recovery_1.3.rst), with the
configuration ``signoff/falaise_ihp_density.toml`` (the sign-off settings
with ``[decks] density = true``), one run a layout::

    signoff run signoff/falaise_ihp_density.toml -D layout=build/release-1.0/src/build/falaise_ihp --only drc --out build/signoff_density10_ihp
    signoff run signoff/falaise_ihp_density.toml -D layout=build/falaise_ihp --only drc --out build/signoff_density11_ihp
    signoff run signoff/falaise_ihp_density.toml -D layout=build/falaise_ihp_1.2 --only drc --out build/signoff_density12_ihp
    signoff run signoff/falaise_ihp_density.toml -D layout=build/falaise_ihp_1.3 --only drc --out build/signoff_density13_ihp

All four fail, on the same rules (release 1.2's lines; 560 to 615 s each):

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 560 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/AFil.g2: 2 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 6 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density, minimum 35%)
           fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 12 windows each (800 x 800 um, minimum 25%)

The deck's density table:

=========  =======  =======  =======  =======  ================
Layer      1.0      1.1      1.2      1.3      Kit's bounds
=========  =======  =======  =======  =======  ================
Activ      28.97%   29.16%   29.16%   29.15%   35% to 55%
GatPoly    17.39%   17.31%   17.31%   17.31%   at least 15%
Metal1     23.60%   23.85%   23.85%   23.85%   35% to 60%
Metal2     11.65%   11.65%   11.67%   11.67%   35% to 60%
Metal3     16.83%   17.02%   17.02%   17.01%   35% to 60%
Metal4     17.52%   17.28%   17.29%   17.29%   35% to 60%
Metal5     21.26%   21.25%   21.25%   21.24%   35% to 60%
TopMetal1  32.35%   32.35%   32.35%   32.35%   25% to 70%
TopMetal2  32.49%   32.49%   32.49%   32.49%   25% to 70%
=========  =======  =======  =======  =======  ================

What it means. The global rules (``AFil.g``, ``Mx.j``) judge a whole chip;
on the block alone they give what its area brings to the chip's figure. The
window rules (``AFil.g2``, ``MxFil.h``) judge any 800 um square of the chip,
and the block, 1,754 by 1,255 um, holds windows that fail on it alone. The
cause is the block's fill: the finishing stage runs OpenROAD's
``density_fill`` with the platform's fill rules on Metal1 to Metal5 only,
which stops well short of the kit's 35%, puts no fill on Activ or GatPoly,
and is taken out of the keep-out, which the specification keeps empty.
Release 1.0's finishing stage drew the fill, and the later releases kept it,
cut it and redrew it with the same rules, so the four releases differ by
under a quarter of a point.

What it means for the top level. The chip's fill must bring the block's area
to the kit's densities. The block's timing was signed off with its own fill
only, and fill added over it changes the coupling of its wires: in the
recovery's attempt 2 (runs/recovery_1.3.rst), fill drawn again over the whole
die raised the capacitance of nets that kept their route by 7 to 14% and cost
one path 169 ps, where the IHP block has 229 ps of setup slack. A top that
fills over the block must therefore extract and time the block with that fill
(flat, or with views written from it); the block's own timing views do not
hold for it. doc/integration.rst, Density and fill, says so to the top-level
owners.

Not done: no release fills the block to the kit's densities, so the item is
open (README). Doing so is a change of every metal layer and of Activ and
GatPoly fill, with a new timing closure and sign-off. ASAP7 was not run: the
sign-off command has no density rules for that kit (``error run: asap7 has no
density or Magic rules``).

Release 2.0
-----------

Release 2.0 draws its own metal fill (``flow/scripts/metal_fill.tcl`` with
the kit's figures in ``flow/ihp/fill.tcl``) on Metal1 to Metal5 and both top
metals, in the database at the finishing stage, out of the keep-out. The
same configuration ran on the final GDS of commit dc9f289 (the layout whose
final DEF ``flow/release-2.0.sha256`` names), 12 minutes on one core::

    signoff run signoff/falaise_ihp_density.toml -D layout=DIR --only drc --out build/density_20_ihp

It fails on the two Activ rules alone. Every metal rule passes, the window
rules included:

.. code-block:: text

   pass deck ran 590 KLayout rules, density
   fail rule/AFil.g 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (845.52, 604.80) in falaise_tcr
   fail rule/AFil.g2 2 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1291.04, 800.00) in falaise_tcr, (1291.04, 809.60) in falaise_tcr

==========  ==========  ==========  ================  =====================================
Layer       1.2         2.0         Kit's bounds      Rules, result on 2.0
==========  ==========  ==========  ================  =====================================
Activ       29.16%      28.83%      35% to 55%        AFil.g fails, AFil.g2 fails in two
                                                      windows (24.33% and 23.92%), AFil.g1
                                                      and AFil.g3 pass
GatPoly     17.31%      17.47%      at least 15%      GFil.g passes
Metal1      23.85%      50.32%      35% to 60%        M1.j, M1.k, M1Fil.h, M1Fil.k pass
Metal2      11.67%      39.41%      35% to 60%        M2.j, M2.k, M2Fil.h, M2Fil.k pass
Metal3      17.02%      36.01%      35% to 60%        M3.j, M3.k, M3Fil.h, M3Fil.k pass
Metal4      17.29%      40.04%      35% to 60%        M4.j, M4.k, M4Fil.h, M4Fil.k pass
Metal5      21.25%      39.79%      35% to 60%        M5.j, M5.k, M5Fil.h, M5Fil.k pass
TopMetal1   32.35%      42.28%      25% to 70%        TM1.c, TM1.d pass
TopMetal2   32.49%      42.18%      25% to 70%        TM2.c, TM2.d pass
==========  ==========  ==========  ================  =====================================

The two failing Activ windows are the 800 um squares at the north-east
corner, which hold the keep-out. The deck prints a window's density only
where it fails, so the passing windows' figures are not known. The fill
keeps 0.6 um from signal wires and pins and 0.42 um from supply wires, cell
shapes and other fill (MFil.c, MFil.b), in squares of 1.0 to 5.0 um (MFil.a1,
MFil.a2), and the shapes that break the fill width or spacing rules once
merged are taken out (runs/release_2.0.rst). On commit 1cba01b, before that
step, Metal2 was 39.82% and Metal3 36.20%. Metal3, with the most signal
wire, has the least margin (1.0 point).

Activ cannot be filled in the rows. Every cell, plain fill cells included,
has n-well from 1.75 to 4.17 um in its 3.78 um row and a 0.30 um strip of
Activ along each row edge. With flipped rows, the p-region about a ground
rail is 3.50 um tall and the n-well about a supply rail 4.06 um. AFil.d
(1.0 um to NWell) leaves bands of 1.50 and 2.06 um, and AFil.c1 (0.42 um to
Activ) takes the middle 1.14 um of each around the edge strip, which leaves
0.18 and 0.46 um, under the 1.0 um least width of AFil.a1. Only the core's
margin ring, about 45,700 um2, could take Activ fill, which is worth 1 to 1.5
points at most, so the Activ shortfall is given to the chip.

The sign-off deck's own DRC, without density, passes on the same GDS (the
sign-off runs of runs/release_2.0.rst). Sign-off's extraction does not read
fill shapes: the finishing stage's SPEF of a layout with fill equalled the
one without, byte for byte apart from its date. ``make fill-timing`` times
the final layout with every fill shape moved onto a grounded net, which
gives each wire the most that the fill could add (floating fill couples
less). On release 2.0 it left 0.105 ns of setup slack at the slow corner,
against 0.390 ns in sign-off, and 0.053 ns of hold at the fast corner,
against 0.067 ns.

Release 2.2
-----------

Release 2.2 puts decap cells in 75% of each region's free rows, before
detailed routing, and fills the rest from ``sg13g2_fill_8`` down. Within
its outline a ``sg13g2_decap_8`` holds 42.1% Activ against 21.5% in a
``sg13g2_fill_2``, so the decap cells raise the block's Activ where the
rows' well edges leave no room for Activ fill. ``make density`` on release
2.2's GDS passes every rule with 0 markers: Activ 35.98% (35% to 55%, every
800 um window at 25% or more), GatPoly 23.32%, Metal1 40.04%, Metal2 to
Metal5 and both top metals as in release 2.0. Metal1 fell from 50.32%
because the metal fill keeps its spacing from the decap cells' Metal1.
The sign-off configuration of IHP runs the density rules from this release
on (runs/release_2.2.rst, Density).
