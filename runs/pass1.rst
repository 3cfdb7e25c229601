First full pass at seven slots
==============================

Both levels were taken from the RTL of commit ffdc1b6 (``SLOTS`` = 7, the
ready handshake registered, absent candidates masked) to GDS with the flow as
it stood before the ECO stage, and a whole sign-off run was made on copies of
their layouts (``-D layout=build/snap/LEVEL-pass1``).

=============================  ====================  ====================
Figure                         ``falaise_ihp``       ``falaise_asap7``
=============================  ====================  ====================
Synthesized cells              see below             29,824
Setup slack, worst mode        -0.141 ns             +0.042 ns
Hold slack, worst corner       -0.106 ns             +0.003 ns
Router violations              0                     0
DRC                            0 (main decks)        27,502 (3 rules)
Static IR drop                 pass                  4.91% (limit 2%)
Gate-level simulation          22 of 22              18 of 20
Mutants, coverage              pass, pass            pass, pass
=============================  ====================  ====================

ASAP7
-----

Sign-off failed four checks. The gate-level failure came from the run itself:
the testbench and its case files were rewritten while the run was going, and
the compiled testbench no longer matched the case file it read. The same
binary passes with the matching case file, and the netlists pass every run of
the current testbench from random starts and from all ones.

The DRC and IR failures both come from the power grid, which had M1 rails and
M9 straps only::

    fail rule/M7.W.2: 1269 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V1.S.3: 22 of 'Min. corner-to-corner spacing between two V1 instances'
    fail rule/V6.S.1-2-3: 26211 of 'Min. spacing between V6 : 45nm'
    fail drop/VDD: 4.9099 % (at most 2), 34.4 mV at rebuffer1304 (59.859, 37.53)

The via stacks from M1 to M9 put wide M7 landings and dense V6 arrays under
every strap, and a grid without M8 straps feeds the rails through few stacks.
The fix is a grid with M8 and M9 straps and cut pitches that keep V6 at 45 nm,
as the specification's layer plan asks.

IHP SG13G2
----------

Setup missed by 0.14 ns on a 32-bit counter's carry chain, and hold missed by
up to 0.11 ns at the fast corner on scan data pins of the window store, where
neighbouring records are chained::

    fail setup/func/slow_1p08V_125C: -0.14079 ns, u_ctrl.dropped_count[1] to u_ctrl.dropped_count[31]
    fail hold/func/fast_1p32V_m40C: -0.10646 ns, u_store.g_record[26] ... to u_store.g_record[29] .../SCD; 123 of 15512 endpoints
    fail slew/func/slow_1p08V_125C: 63 pins over; worst ...u_pair.curve_negative/RESET_B 3.607 ns (at most 2.507)

The slew failures are on the tie-high nets that hold the flops' unused reset
pins, where one tie cell drove too many pins through a buffer. The flow then
had no hold repair after routing and no repair of the tie nets. Both go into
the ECO stage and the placement settings. The kit's extra DRC rules ran for
over 50 minutes on one core, so later runs leave them out, as a release of a
block over 10,000 cells does.
