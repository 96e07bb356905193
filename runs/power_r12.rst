Power and cells of release 1.2
==============================

Release 1.1 met its idle targets, but under the workload its standard
cells took 22.19 mW at TT, 0.49 mW above release 1.0, and it placed
41,225 cells against 40,216. Release 1.2 makes the four changes of its
plan, and one more in the clock tree, each measured on a routed layout of
its own. The release layout takes 21.61 mW under the workload and places
38,161 cells, so every target of the release is met.

What ran
--------

Each step is a clean checkout built to the final layout with ``make final
THREADS=4`` (``make views`` for the last), then ``make`` of the
workload's power report at TT with the same activity window as release
1.1 (the sustained workload, core cycles 2000 to 6000). The steps build on each other in this order. The first
runs of the three middle steps (commits 4777e7c, 2868218 and 5a93edd) had
a fault in the restitch (see below), so those three were built again with
the fix of 659d149 applied to the checkout, and only the second builds
count here.

==============  =====================================  ==========================================
run             checkout                               change
==============  =====================================  ==========================================
r12-counters    d86de6b                                counter gates (RTL of 45341c4)
r12-chains      4777e7c, restitch fix of 659d149       chains stitched again by clock leaf
r12-tree        2868218, restitch fix of 659d149       full-rate gates at their centres, BUFx12f
                                                       leaves of up to 64 pins
r12-recovery    5a93edd, restitch fix of 659d149       one power recovery pass
r12-leaves      659d149                                leaf buffers sized for power
r12-sram-hold   9dfbcb9                                SRAM input hold buffers in the ECO stage
release-1.2     d264bbf, clean checkout, sign-off      none (the layout of ``r12-sram-hold``)
==============  =====================================  ==========================================

Each step on its own
--------------------

Cells are placed cells without fill, taps and SRAMs, at the tree stage
after hold repair and on the final layout. Hold buffers are counted on the
final layout by kind: on a scan hop within a clock leaf, on a scan hop
between leaves, and functional. Tree buffers include the eight SRAM clock
buffers and the ``clk_axi`` trims. Power is the standard cells' dynamic
power at TT in mW, split as the report groups it.

=============  ======  ======  =================  =====  =====  ======  =========  ======  ======
step           tree    final   hold buffers       tree   gates  power   registers  clock   other
               stage   cells   (within, between,  bufs.
               cells           functional)
=============  ======  ======  =================  =====  =====  ======  =========  ======  ======
release 1.0    --      40,216  2,699 (0, 2,453,   254    92     21.700  9.235      2.378   10.087
                               246)
release 1.1    40,498  41,225  3,540 (0, 3,061,   291    121    22.190  9.261      2.738   10.191
                               479)
r12-counters   40,363  41,030  3,364 (0, 2,942,   354    125    21.885  9.121      2.572   10.192
                               422)
r12-chains     37,984  38,192  574 (0, 154, 420)  354    125    21.606  9.092      2.573   9.941
r12-tree       37,849  38,100  538 (0, 108, 430)  259    125    21.888  9.123      2.629   10.137
r12-recovery   37,849  38,101  539 (0, 108, 431)  259    125    21.936  9.182      2.627   10.127
r12-leaves     37,904  38,132  550 (0, 105, 445)  259    125    21.603  9.114      2.467   10.023
r12-sram-hold  37,904  38,161  550 (0, 105, 445)  259    125    21.607  9.114      2.467   10.027
=============  ======  ======  =================  =====  =====  ======  =========  ======  ======

Release 1.0's figures are counted the same way on its final layout, rebuilt
for the release 1.1 power record; its tree stage was not kept.

- **Counter gates** (-0.31 mW). The 128 counter flops and their leaves no
  longer take an edge in every cycle, and took none in the window, which
  holds no error. Registers fall by 0.14 mW and the clock group by
  0.17 mW.
- **Chains by clock leaf** (-0.28 mW, -2,838 cells). The restitch left
  7,047 hops within a leaf and 203 between leaves. The tree stage's hold
  repair then inserted 370 buffers where it had inserted 2,688, and no hop
  within a leaf needed one, on any layout. Hold buffers on scan hops fell
  from 2,942 to 154, and the other logic by 0.25 mW.
- **Full-rate gates at their centres, BUFx12f leaves** (+0.28 mW). The
  builder had already moved the 17 gates to within 4 um of their
  registers' centre, so the placement before the tree changed little. With
  one cell in its list it built 259 buffers where it had built 354, all
  BUFx12f, and the clock group rose by 0.06 mW. The other logic rose by
  0.20 mW: timing repair after the tree sized the logic differently
  (setup +62.1 ps at the router's last report, against +41.8 ps), and we
  did not trace that further.
- **Power recovery** (+0.05 mW, one cell). The pass keeps 25 ps of setup
  slack at SS by the router's estimate after the tree. The sign-off must
  keep +15 ps. At release 1.0 the router's last figure lay 7.3 ps from the
  sign-off's, which we take as the error of the router's timing either
  way, and 2.7 ps more cover the estimate's change from the tree stage to
  the routed wires, where release 1.1's moved by +9.3 ps. So 15 + 7.3 +
  2.7 = 25 ps. The release layout kept +66.2 ps at the sign-off
  (``release-1.2a``) against +56.0 ps at the router's last report. The
  pass resized cells but left
  the same cell count, and the power moved within what repair moves from
  run to run. The router's recovery prices power by its own estimate, with
  no activity, so it saw little to gain.
- **Leaf sizes** (-0.33 mW). Each leaf buffer is now the first of BUFx4f,
  BUFx6f, BUFx8 and BUFx12f that keeps its registers within 55 ps of slew
  at SS (specification, Clocking), and 92 of the 215 leaves came out
  smaller (20 BUFx4f, 33 BUFx6f, 39 BUFx8). The clock group falls by
  0.16 mW and the other logic by 0.10 mW.

We measured why the tree step was needed before the last change. On the
``r12-recovery`` layout the tree buffers took 2.37 of the clock group's
2.63 mW, 0.72 mW of it internal, against 0.62 mW for all of release 1.0's
clock cells, while the 125 gates took 0.06 mW. Per edge at TT a BUFx12f
takes 4.1 fJ with its input pin, and a BUFx4f 1.5 fJ.

``r12-sram-hold`` is the release layout: the ECO stage adds a buffer in
front of each of 29 SRAM inputs (record of release 1.2), which the hold
buffer count leaves out, for 0.004 mW.

From run to run the logic's power moves by about 0.2 mW with the choices
of timing repair (``r12-tree`` against ``r12-chains``). The release's
margin on the workload target, 0.09 mW, is smaller than that, so a later
change to the flow can lose it.

Release 1.2 against 1.1 and 1.0
-------------------------------

Figures in mW at TT from ``reports/power_typ_*.txt`` of ``make -j3
power-report THREADS=2`` on the ``r12-sram-hold`` layout, which the release
run rebuilt file for file (record of release 1.2). The SRAM figures are
estimates (typical view only). A share is of the same release's workload
dynamic power.

=============  =======  =======  ========  =========  ======  ======  =======  ======  ======
activity       release  dynamic  share     registers  clocks  other   leakage  SRAMs   block
=============  =======  =======  ========  =========  ======  ======  =======  ======  ======
workload       1.0      21.700   --        9.235      2.378   10.087  0.0390   37.72   59.46
workload       1.1      22.190   --        9.261      2.738   10.191  0.0386   28.57   50.79
workload       1.2      21.607   --        9.114      2.467   10.027  0.0395   28.57   50.21
idle_held      1.1      1.269    5.7%      0.444      0.620   0.204   0.0496   1.03    2.35
idle_held      1.2      0.992    4.6%      0.315      0.473   0.203   0.0514   1.03    2.07
idle_toggling  1.1      1.343    6.1%      0.454      0.620   0.270   0.0496   1.03    2.42
idle_toggling  1.2      1.061    4.9%      0.324      0.473   0.264   0.0512   1.03    2.14
one_idle       1.1      16.621   --        6.846      2.013   7.761   0.0405   14.80   31.46
one_idle       1.2      16.170   --        6.671      1.800   7.699   0.0417   14.80   31.01
=============  =======  =======  ========  =========  ======  ======  =======  ======  ======

At SS and FF:

======  =========  ===========  ===========  ===========  ===========
corner  activity   dynamic 1.1  dynamic 1.2  leakage 1.1  leakage 1.2
======  =========  ===========  ===========  ===========  ===========
SS      workload   17.891       17.437       0.3361       0.3373
SS      idle_held  1.021        0.797        0.4295       0.4352
FF      workload   29.092       28.335       0.0229       0.0234
FF      idle_held  1.664        1.296        0.0276       0.0303
======  =========  ===========  ===========  ===========  ===========

Clock edges in the window of 3999 ``clk_core`` edges: under the workload
every SRAM edge is an access (31,992 reads and 15,996 writes), with both
ports idle no SRAM and no gate takes an edge, and with port B idle none of
its gates and SRAMs does. The counter gates took no edge in any activity,
since none holds an error, a clear or a reset in the window. The gate
table of each report counts the 109 ``ICGx1`` gates; the 16 SRAM gates
are counted at the SRAM pins, as in release 1.1.

Targets
-------

``make power-report`` ends with ``scripts/power_targets.py``, which holds
the reports and the final DEF to the release's targets and fails on a
miss. On the release layout it printed::

    PASS  workload: standard cells' dynamic power        21.607 mW, limit 21.70 mW
    PASS  idle_held: standard cells' dynamic power       0.992 mW, 4.6% of 21.607 mW, limit 20%
    PASS  idle_held: SRAM clock edges                    0 edges at 8 SRAMs in 3999 clk_core cycles, limit 0
    PASS  idle_toggling: standard cells' dynamic power   1.061 mW, 4.9% of 21.607 mW, limit 20%
    PASS  idle_toggling: SRAM clock edges                0 edges at 8 SRAMs in 3999 clk_core cycles, limit 0
    PASS  one_idle: port B's gated groups                0 edges at 48 gates in 5 groups, limit 0
    PASS  one_idle: port B's SRAM clock pins             0 edges at 4 SRAMs (4 expected), limit 0
    PASS  placed cells                                   38161 in the final DEF, limit 40216
    PASS  reports of this layout                         38161 standard cells in the workload report, 38161 placed
    9 of 9 targets met

The ``r12-leaves`` reports were made before the check joined the target,
and the same check passed all nine targets on them when run by hand
(workload 21.603 mW, 38,132 cells).

What was not run
----------------

The power figures of the three first, faulty runs of the middle steps
were measured and are left out of the table. SRAM power rests on the
typical-only view. The per-step layouts were not signed off; only the
release layout was.
