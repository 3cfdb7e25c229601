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
