Runs
====

Each row is a run that decided something. Slack figures are the sign-off
command's where the stage is ``signoff``, else the flow's own at its stage
(slow corner for setup, fast for hold, ``func`` mode; the change stage's TNS
leaves out the flow's own ``scan_en`` budget). Overflow is the
global-route overflow inside the ``network`` region, by the flow's router,
in tracks. DRC counts the sign-off deck's markers. Area is standard-cell area.

=====================  ==========  =======  ===========  ==========  =========  ==========  ========  ============  =================
Run                    Commit      Level    Stage        WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC           Area (um2)
=====================  ==========  =======  ===========  ==========  =========  ==========  ========  ============  =================
synthesis, 8 slots     6cad222     IHP      synthesis    met         0          n/a         n/a       n/a           814,392
synthesis, 8 slots     6cad222     ASAP7    synthesis    met         0          n/a         n/a       n/a           5,455
pass 0, 8 slots        763f266     IHP      placement    -0.294      -0.91      +0.07       n/a       n/a           1,038,009
pass 0, 8 slots        763f266     IHP      routing      -0.415      n/a        +0.045      0         n/a           1,118,599
pass 0, 8 slots        763f266     ASAP7    placement    +0.029      0          +0.002      n/a       n/a           6,490
pass 0, 8 slots        763f266     ASAP7    routing      -0.035      -0.83      +0.005      14        n/a           6,987
pass 1, 7 slots        ffdc1b6     IHP      signoff      -0.141      -0.44      -0.106      not read  0 (main)      not read
pass 1, 7 slots        ffdc1b6     ASAP7    signoff      +0.042      0          +0.003      not read  27,502        5,904
pass 2, 7 slots        7097d0a     ASAP7    signoff      +0.019      0          +0.003      17        1,217         5,925
pass 2, 7 slots        7097d0a     IHP      signoff      +0.259      0          +0.024      0         0             977,417
pass 3, 7 slots        0af7390     ASAP7    signoff      +0.043      0          +0.0015     0         0             5,950
clean make signoff     07c4da9     IHP      signoff      +0.259      0          +0.024      0         0             977,417
clean make signoff     07c4da9     ASAP7    signoff      +0.043      0          +0.0015     0         0             5,950
closure, new places    3f8d128     IHP      signoff      +0.242      0          +0.032      0         0             983,960
closure, ECO to 0.1ps  806911a     ASAP7    signoff      +0.017      0          +0.005      0         0             5,875
release 1.0            0302b5b     IHP      signoff      +0.242      0          +0.032      0         0             983,960
release 1.0            0302b5b     ASAP7    signoff      +0.017      0          +0.005      0         0             5,875
extra DRC rules        0302b5b     IHP      drc only     n/a         n/a        n/a         n/a       0, 862 rules  n/a
1.1 change             97f122a     IHP      change       +0.211      0          +0.032      n/a       n/a           1,003,742
1.1 change             97f122a     ASAP7    change       +0.025      0          +0.006      n/a       n/a           5,987
1.1 sign-off, record   97f122a     IHP      signoff      +0.224      0          +0.032      0         0             1,003,742
1.1 sign-off, record   97f122a     ASAP7    signoff      +0.025      0          +0.005      0         0             5,989
release 1.1            30d05ea     IHP      signoff      +0.224      0          +0.032      0         0             1,003,742
release 1.1            30d05ea     ASAP7    signoff      +0.025      0          +0.005      0         0             5,989
extra DRC rules        30d05ea     IHP      drc only     n/a         n/a        n/a         n/a       0, 862 rules  n/a
1.2 first sign-off     4c6fb93     IHP      signoff      +0.229      0          +0.032      0         0             1,003,742
1.2 sign-off, record   62b0d34     IHP      signoff      +0.229      0          +0.032      0         0             1,003,742
1.2 sign-off, record   62b0d34     ASAP7    signoff      +0.025      0          +0.005      0         0             5,989
release 1.2            62b0d34     IHP      signoff      +0.229      0          +0.032      0         0             1,003,742
release 1.2            62b0d34     ASAP7    signoff      +0.025      0          +0.005      0         0             5,989
1.3 attempt 1          246a6e6     IHP      recovery     -0.245      -0.79      +0.032      n/a       n/a           985,232
1.3 attempt 1          246a6e6     ASAP7    recovery     +0.024      0          +0.007      n/a       n/a           5,912
1.3 attempt 5 stage    8eebaea     IHP      recovery     +0.251      0          +0.031      0         n/a           1,002,973
1.3 attempt 5 stage    8eebaea     ASAP7    recovery     +0.025      0          +0.005      0         n/a           5,987
1.3 sign-off, record   8eebaea     IHP      signoff      +0.252      0          +0.031      0         0             1,002,973
1.3 sign-off, record   8eebaea     ASAP7    signoff      +0.025      0          +0.005      0         0             5,989
1.3 attempt 8 stage    1929fbb     IHP      recovery     +0.227      0          +0.032      0         n/a           1,003,479
1.3 attempt 8 stage    1929fbb     ASAP7    recovery     +0.025      0          +0.0055     0         n/a           5,986
1.3 sign-off, record   1929fbb     IHP      signoff      +0.229      0          +0.032      0         0             1,003,479
1.3 sign-off, record   1929fbb     ASAP7    signoff      +0.025      0          +0.005      0         0             5,988
extra DRC rules        1929fbb     IHP      drc only     n/a         n/a        n/a         n/a       0, 862 rules  n/a
1.3 --release, clean   f51a4e4     IHP      signoff      +0.229      0          +0.032      0         0             1,003,479
1.3 --release, clean   f51a4e4     ASAP7    signoff      +0.025      0          +0.005      0         0             5,988
extra DRC rules        62b0d34     IHP      drc only     n/a         n/a        n/a         n/a       0, 862 rules  n/a
density rules          0302b5b     IHP      drc only     n/a         n/a        n/a         n/a       fail: 12      n/a
density rules          30d05ea     IHP      drc only     n/a         n/a        n/a         n/a       fail: 12      n/a
density rules          62b0d34     IHP      drc only     n/a         n/a        n/a         n/a       fail: 12      n/a
density rules          1929fbb     IHP      drc only     n/a         n/a        n/a         n/a       fail: 12      n/a
2.0 baseline           0df8352     IHP      finish       +0.219      0          +0.055      not read  n/a           994,866
2.0 baseline           0df8352     ASAP7    finish       +0.040      0          +0.007      not read  n/a           5,908
2.0 trial pass         fec7f78     IHP      finish       +0.341      0          +0.067      0         n/a           943,938
2.0 trial pass         fec7f78     ASAP7    finish       +0.043      0          +0.006      0         n/a           5,993
2.0 first full pass    bc2b176     IHP      finish       +0.365      0          +0.068      0         n/a           912,010
2.0 first full pass    bc2b176     ASAP7    finish       +0.038      0          +0.008      0         n/a           5,874
2.0 final layout       1cba01b     IHP      finish       +0.365      0          +0.068      0         n/a           912,010
2.0 final layout       1cba01b     ASAP7    finish       +0.027      0          +0.008      0         n/a           5,830
2.0 sign-off, record   1cba01b     IHP      signoff      +0.390      0          +0.067      0         0             912,010
2.0 sign-off, record   1cba01b     ASAP7    signoff      +0.027      0          +0.008      0         0             5,834
density rules          1cba01b     IHP      drc only     n/a         n/a        n/a         n/a       fail: 2       n/a
extra DRC rules        1cba01b     IHP      drc only     n/a         n/a        n/a         n/a       2,900 (fill)  n/a
2.0 fill cleaned       dc9f289     IHP      finish       +0.365      0          +0.068      0         n/a           912,010
2.0 sign-off, record   dc9f289     IHP      signoff      +0.390      0          +0.067      0         0             912,010
density rules          dc9f289     IHP      drc only     n/a         n/a        n/a         n/a       fail: 2       n/a
release 2.0            c546c16     IHP      signoff      +0.390      0          +0.067      0         0             912,010
release 2.0            c546c16     ASAP7    signoff      +0.027      0          +0.008      0         0             5,834
extra DRC rules        dc9f289     IHP      drc only     n/a         n/a        n/a         n/a       0, 862 rules  n/a
2.1 run A, 0.833 ns    d68ec98     ASAP7    finish       +0.027      0          +0.008      0         n/a           5,904
2.1 run E              bd5e45d     ASAP7    finish       +0.021      0          +0.009      0         n/a           5,840
2.1 run F, 2.0 pins    fa414b6     ASAP7    finish       +0.024      0          +0.006      0         n/a           5,986
2.1 run J              3f35c96     ASAP7    finish       +0.040      0          +0.007      0         n/a           5,864
2.1 run J sign-off     3f35c96     ASAP7    signoff      +0.046      0          +0.007      0         0             5,868
2.1 run K              d35e8ad     ASAP7    finish       +0.052      0          +0.008      0         n/a           5,923
2.1 run L              a33905b     ASAP7    finish       +0.055      0          +0.004      0         n/a           5,881
2.1 run N2, record     5d4877b     ASAP7    signoff      +0.042      0          +0.007      0         0             5,826
2.1 run M, record      2e3f963     ASAP7    signoff      +0.015      0          +0.004      0         0             5,861
2.1 run O, record      42b1e0e     ASAP7    signoff      +0.022      0          +0.005      1 (M4)    0             5,827
2.2 run A, record      f49596f     IHP      signoff      +0.390      0          +0.067      0         0 (density)   912,010
2.2 run A              f49596f     ASAP7    eco          +0.033      0          +0.006      0         n/a           5,925
2.2 run B              f49596f+    ASAP7    eco          +0.023      0          +0.006      0         n/a           5,781
2.2 run C              f49596f+    ASAP7    eco          +0.041      0          +0.007      0         n/a           5,898
2.2 run D              f49596f+    ASAP7    eco          +0.017      0          +0.005      0         n/a           5,861
2.2 run E, record      1cfb155     ASAP7    signoff      +0.017      0          +0.004      0         0             5,831
release 2.2            e2cfa6d     IHP      signoff      +0.390      0          +0.067      0         0 (density)   912,010
release 2.2            e2cfa6d     ASAP7    signoff      +0.017      0          +0.004      0         0             5,831
=====================  ==========  =======  ===========  ==========  =========  ==========  ========  ============  =================

The 1.1 extra DRC row ran on a working copy whose final IHP DEF has the
same hash as the release run's of 30d05ea (eco_1.1.rst), and the 1.2 row on
release 1.2 rebuilt from committed files at f51a4e4, whose final DEF matches
``flow/release-1.2.sha256`` (recovery_1.3.rst). The ``1.3 --release, clean``
rows are ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone: SIGNOFF
FAIL on both kits on the two pending rows alone (recovery_1.3.rst, A clean
checkout). The density rows are the kit's density rules, which the
sign-off configurations leave out, on each release's IHP GDS rebuilt at
f51a4e4; each fails 12 rules (density.rst).

Records
-------

* ``slots.rst``: the choice of seven slots from the first synthesis.
* ``pass1.rst``: the first whole sign-off of both levels, and what it led to.
* ``mutants.rst``: mutant rounds and coverage.
* ``pass2.rst``: sign-off after the ECO stage, the new ASAP7 grid and the
  fixed outline.
* ``closure.rst``: the thin margins of the first sign-off fixed at their
  cause, with the worst paths of each kit.
* ``release.rst``: the release run of 1.0.
* ``eco_1.1.rst``: release 1.1 taken into release 1.0's layout by the change
  stage, with the spare cells (``spares_falaise_ihp.inc``,
  ``spares_falaise_asap7.inc``) and the figures before and after.
* ``release_1.1.rst``: the release run of 1.1.
* ``eco_1.2.rst``: release 1.2 wired into release 1.1's layout in metal,
  with the spares used (``spares_1.2_falaise_ihp.inc``,
  ``spares_1.2_falaise_asap7.inc``), the changed masks and the figures before
  and after.
* ``release_1.2.rst``: the release run of 1.2.
* ``recovery_1.3.rst``: the power and area recovery on release 1.2's
  layouts, which is open: the analysis of release 1.2, the plan, eight
  attempts, the figures before and after, the masks and views against
  release 1.2, and two findings from reading release 1.2 again. The pictures
  ``images/recovery_falaise_ihp.png`` and ``images/recovery_falaise_asap7.png``
  mark the changed cells.
* ``density.rst``: the kit's density rules on the IHP GDS of every release,
  which fail on the block alone before release 2.0, and on Activ alone in
  release 2.0, and what that asks of the top level.
* ``release_2.2.rst``: decap cells on both kits and ASAP7's port cells: the
  layout runs and what each decided, the decap cells by region, the IHP
  density before and after, the port cells' transitions against releases
  2.0 and 2.1, the worst paths of both final layouts, the figures of 2.2
  against 2.1 and 2.0 (``figures_2.2_LEVEL.inc``, ``cells_2.2_LEVEL.inc``),
  the sign-off runs and the own checks.
* ``release_2.1.rst``: the ASAP7 speed grade at 0.833 ns: release 2.0's
  layout timed at the new period by path class, the layout runs A to O and
  what each decided, the worst paths of the final layout, the figures of 2.1
  against 2.0 (``figures_2.1_falaise_asap7.inc``,
  ``cells_2.1_falaise_asap7.inc``), power and energy, the clock ports' model
  offset and the ``scan_en`` margin on both kits, the sign-off runs and the
  own checks.
* ``release_2.0.rst``: release 2.0's layout runs, the clock tree of release
  1.2 broken down and 2.0's designed from it, the figures of 2.0 against 1.2
  (``figures_2.0_LEVEL.inc``, ``cells_2.0_LEVEL.inc``, ``spares_2.0_LEVEL.inc``),
  the sign-off runs and the own checks.

The 1.2 first sign-off row stands for two IHP runs on working copies up to
commit 4c6fb93, which failed the frozen check. The first named the layers
that the change may use under ``layers``, which the command holds as they
were; the configuration now names the supply layers there. The second found
the fill of TopMetal1 and TopMetal2 drawn again by the stage (eco_1.2.rst,
Routing and fill). The checks that ran besides it passed in both. The
1.2 record rows ran on layouts built from the files that commit 62b0d34
holds.

The 1.3 attempt 1 rows come from the stage's report step on working copies
whose flow settings differ from the commit named (runs/recovery_1.3.rst,
Attempts); the attempt 5 and 8 rows ran on layouts of the flow at the commit
named, the attempt 8 rows on a rebuild from an empty build folder. On
attempt 5's layouts the guard failed; on attempt 8's it holds. The 1.3
sign-off rows are not a release: all end with the power goal and the bench
run count open.

The 2.0 rows before sign-off are the finishing stage's own figures; the
final layout's IHP rows equal the first full pass's, since the outline did
not change and the fill is not extracted. The sign-off command compares its
main figures with ``signoff.csv``, which a run with ``--record`` writes.

The 2.1 rows are ASAP7 alone: its IHP layout is release 2.0's, whose final
DEF every 2.1 commit rebuilt unchanged. The run E row's figures are the
flow's at its finishing stage; its sign-off run with ``--record`` passed but
its pins had moved (release_2.1.rst). The N2 and M records were replaced by
O's, which ``signoff.csv`` holds. On O the flow's global route left 1 track
over on 1 gcell of M4 in the network region, which detailed routing cleared;
``make network-overflow``, the open global router on the routed DEF, gives 0
on every layer there.

The 2.2 rows of ASAP7 runs A to D are the ECO stage's timing on the extracted
wires; ``f49596f+`` is a variant of that commit with the change that
release_2.2.rst gives. The records of IHP run A and ASAP7 run E are the
final layouts, which a clean clone rebuilt with the same final DEF hashes;
their figures are in ``signoff.csv``. The IHP sign-off DRC runs the kit's
density rules from release 2.2 on.
