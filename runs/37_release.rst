.. ====================================================================
.. 37_release.rst
.. Release run of the six layouts, release 1.7
.. ====================================================================

====================================================
Run 37: release run of the six layouts, release 1.7
====================================================

1 Cause
=======

Release 1.7 gives the fmetal revision's ``clk`` spare gate the enable
``push || X`` as a second metal-only change of the final's routed layout
(run 36), and holds the base and metal layouts to release 1.1, the
final's to release 1.3, the 150 MHz grade's to release 1.4 and the
single-port derivative's to release 1.5. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 57d4f1b with
an empty build folder and HOME, from 17:56:45 to 19:26:56 on 2026-12-22
(90 min, 5,410 s). It built the six layouts, compared the five released
GDS with their digests (each with its broken copies), compared the fmetal
revision's masks with release 1.3's and its cells with the final's of the
same build (with broken copies), started the kit's extra DRC rules on all
six layouts (two at a time) and the eight bench jobs in the background,
ran the sign-off command under the release bars and the project's own
checks on each layout and on the wait configurations of the final and
the fmetal revision, and collected the background results at its end.
Nothing else ran on the machine during the run but the hand-off views
(section 4). The largest memory in use, sampled every 30 s, was 25.6 GB
of 47 GB, at 18:15, while the extra DRC runs, the bench jobs and the
base's sign-off run went together.

2 Result
========

All 112 steps passed. The eight sign-off runs ended with SIGNOFF PASS
under the release bars: 30 checks passed on the base and the derivative
(N/A: frozen, rebuilt, levels, faults) and 31 on the final, its wait
configuration, the grade, the metal revision and the fmetal revision and
its wait configuration (N/A: rebuilt, levels, faults). Every record check
passed (16 of 16 on the base and metal revisions, 21 of 21 on the
others), and every goal held, among them the fmetal revision's power
goals (48.614 mW of 48.856 mW and 52.185 mW computing, 2.433 mW of
2.533 mW and 6.523 mW waiting) and its cells added, moved and removed
(0). The steps and their times are listed below.

.. code-block:: text

   PASS  final                    107 s
   PASS  final:final              111 s
   PASS  metal:final               31 s
   PASS  150:final                127 s
   PASS  sp:final                 120 s
   PASS  fmetal:final              34 s
   PASS  compare-release           21 s
   PASS  compare-release-final     12 s
   PASS  compare-release-final-bad    14 s
   PASS  compare-release-150       13 s
   PASS  compare-release-150-bad    15 s
   PASS  compare-release-sp        12 s
   PASS  compare-release-sp-bad    13 s
   PASS  compare-masks-fmetal      19 s
   PASS  compare-masks-fmetal-bad   109 s
   PASS  drc-extra-start            0 s
   PASS  background-start           0 s
   PASS  signoff-run              681 s
   PASS  check-floorplan            3 s
   PASS  check-scan-shift           1 s
   PASS  check-fourstate            0 s
   PASS  check-fourstate-netlist     1 s
   PASS  clock-report               3 s
   PASS  spare-report               1 s
   PASS  latency-probe              1 s
   PASS  final:signoff-run        460 s
   PASS  final:check-floorplan      2 s
   PASS  final:check-scan-shift     1 s
   PASS  final:check-fourstate      0 s
   PASS  final:check-fourstate-netlist     1 s
   PASS  final:clock-report         4 s
   PASS  final:spare-report         1 s
   PASS  final:signoff-run-idle   520 s
   PASS  final:check-scan-shift-bad     6 s
   PASS  final:spare-report-bad    18 s
   PASS  latency-probe-final        2 s
   PASS  compare-layouts            1 s
   PASS  kept-nets                  1 s
   PASS  bench-final-gate          58 s
   PASS  150:signoff-run          496 s
   PASS  150:check-floorplan        2 s
   PASS  150:check-scan-shift       2 s
   PASS  150:check-fourstate        0 s
   PASS  150:check-fourstate-netlist     1 s
   PASS  150:clock-report           8 s
   PASS  150:spare-report           2 s
   PASS  150:signoff-power-idle   105 s
   PASS  150:check-scan-shift-bad     5 s
   PASS  150:spare-report-bad      26 s
   PASS  150:clock-report-bad       6 s
   PASS  latency-probe-150          2 s
   PASS  compare-layouts-150        0 s
   PASS  kept-nets-150              2 s
   PASS  150:equiv                  5 s
   PASS  150:signoff-early         21 s
   PASS  150:check-fourstate-bad     1 s
   PASS  sp:signoff-run           460 s
   PASS  sp:check-floorplan         2 s
   PASS  sp:check-scan-shift        1 s
   PASS  sp:check-fourstate         0 s
   PASS  sp:check-fourstate-netlist     0 s
   PASS  sp:clock-report            7 s
   PASS  sp:spare-report            1 s
   PASS  sp:signoff-power-idle     87 s
   PASS  sp:check-scan-shift-bad     4 s
   PASS  sp:spare-report-bad       17 s
   PASS  sp:clock-report-bad        4 s
   PASS  latency-probe-sp           1 s
   PASS  kept-nets-sp               1 s
   PASS  sp:region-report           1 s
   PASS  sp:equiv                   4 s
   PASS  sp:signoff-early          19 s
   PASS  sp:check-fourstate-bad     0 s
   PASS  metal:signoff-run        432 s
   PASS  metal:check-floorplan      2 s
   PASS  metal:check-scan-shift     2 s
   PASS  metal:check-fourstate      0 s
   PASS  metal:check-fourstate-netlist     1 s
   PASS  metal:clock-report         2 s
   PASS  metal:spare-report         2 s
   PASS  latency-probe-metal        1 s
   PASS  latency-probe-metal-bad     1 s
   PASS  results-check              4 s
   PASS  results-fault             13 s
   PASS  metal:equiv               11 s
   PASS  metal:equiv-synth          7 s
   PASS  bench-metal-bad           43 s
   PASS  eco-slack                  1 s
   PASS  eco-slack-bad              3 s
   PASS  compare-masks             19 s
   PASS  compare-masks-bad         67 s
   PASS  fmetal:signoff-run       432 s
   PASS  fmetal:check-floorplan     2 s
   PASS  fmetal:check-scan-shift     1 s
   PASS  fmetal:check-fourstate     0 s
   PASS  fmetal:check-fourstate-netlist     1 s
   PASS  fmetal:clock-report        2 s
   PASS  fmetal:spare-report        2 s
   PASS  fmetal:signoff-run-idle   420 s
   PASS  fmetal:check-scan-shift-bad     5 s
   PASS  fmetal:spare-report-bad    29 s
   PASS  latency-probe-fmetal       1 s
   PASS  latency-probe-fmetal-bad     2 s
   PASS  fmetal:equiv-synth         6 s
   PASS  fmetal-drained-check       7 s
   PASS  fmetal-drained-fault       7 s
   PASS  bench-fmetal-drained      61 s
   PASS  fmetal:eco-slack           1 s
   PASS  fmetal:eco-slack-bad       3 s
   PASS  fmetal:eco-wires-bad       0 s
   PASS  background-wait            0 s
   PASS  drc-extra-wait             1 s

The base and metal GDS equal the digest of release 1.1, the final's the
digest of release 1.3, the grade's the digest of release 1.4 and the
derivative's the digest of release 1.5, in every layer, instance and
cell. The fmetal revision's GDS differs from release 1.3's only on
Metal1 to Metal4 and Via1 to Via3, and its 105,228 cell instances have
the same cell, placement and name as the final's of the same build. The
kit's extra DRC rules found no marker on any layout, and every broken
copy of the background bench jobs failed for the reason intended.

.. code-block:: text

   compare-masks-fmetal   fmetal       7 of 34 layers changed, all on the allowed list;
                                       105228 cell instances with the same cell,
                                       transformation and name; 359 sub-cells equal
   drc-extra              iseo_tcn         PASS  drc   3 of 3 items passed, 1042 s
                          iseo_tcn_final   PASS  drc   3 of 3 items passed,  829 s
                          iseo_tcn_metal   PASS  drc   3 of 3 items passed,  955 s
                          iseo_tcn_150     PASS  drc   3 of 3 items passed,  729 s
                          iseo_tcn_sp      PASS  drc   3 of 3 items passed,  737 s
                          iseo_tcn_fmetal  PASS  drc   3 of 3 items passed,  702 s
   background             bench-final-bad 9 of 9, bench-150-bad 10 of 10,
                          bench-final-gate-bad 14 of 14, bench-sp-bad 10 of 10,
                          bench-sp-collision-bad 10 of 10, bench-sp-gate-bad 12 of 12,
                          bench-fmetal-bad 11 of 11 copies caught;
                          bench-sp-collision passed, every case reached

3 Figures
=========

The main figures of each layout are listed below, in ns where no unit is
given, from the sign-off command's reports of this run. Every figure of
the base, final, grade, derivative and metal runs equals run 35's
reports, and every figure of the fmetal revision equals run 36's.

========================= ========== ========== ========== ========== ========== ==========
Figure                    Base       Final      Grade      Derivative Metal      fmetal
========================= ========== ========== ========== ========== ========== ==========
Setup, func, slow         +0.906     +0.916     +0.093     +0.919     +0.715     +0.916
Setup, func, typical      +1.315     +1.323     +0.460     +1.325     +1.315     +1.323
Setup, func, fast         +1.551     +1.556     +0.659     +1.558     +1.551     +1.556
Hold, func, slow          +0.197     +0.241     +0.275     +0.205     +0.197     +0.241
Hold, func, typical       +0.118     +0.170     +0.150     +0.143     +0.118     +0.170
Hold, func, fast          +0.060     +0.106     +0.068     +0.091     +0.060     +0.106
Setup, shift, slow        +16.928    +17.444    +17.668    +16.582    +16.059    +17.191
Power, computing, mW      23.373     48.556     60.445     47.793     23.395     48.614
Power, waiting, mW                   2.433      3.044      2.304                 2.433
IR drop, VDD, %           0.083      0.134      0.089      0.064      0.083      0.134
IR drop, VSS, %           0.061      0.075      0.085      0.075      0.061      0.075
Synthesized cells         21,529     22,987     22,918     23,135     21,450     23,004
Cell area, um2            532,289    563,192    567,307    556,005    532,289    563,192
Mutants, all and control  28/30,     28/30,     28/30,     28/30,     28/30,     28/30,
                          20/20      20/20      20/20      20/20      20/20      20/20
========================= ========== ========== ========== ========== ========== ==========

The base's and the metal revision's shift setup in the run records of
releases 1.2 to 1.6 and in the README (+17.272 and +16.107 ns) were not
the sign-off command's worst shift setup: its reports of run 35 give
+16.928 and +16.059 ns, as do those of this run, and the README now gives
these. The grade's power is at 150 MHz, and its and the derivative's
waiting power come from their power-only runs. The fmetal revision's hold
at the fast corner is +0.105984 ns against the final's +0.105910 ns. In
its wait configuration the IR drop is 0.034 % (VDD) and 0.032 % (VSS).

The fmetal revision's own checks in this run gave the figures of run 36:
the change's paths at setup +1.356 ns or more (func, slow) and hold
+0.171 ns or more (func, fast), the new path into the gate's enable
register at +3.460 ns (func, slow) and +0.211 ns (func, fast), and the
worst hold of the block at the fast corner no thinner than the final's
(``fmetal:eco-slack``); 59 nets and 11,175.2 um of new wire on Metal1 to
Metal4 (``eco_wires.rpt``); the spare distance 192.5 um and the reach to
a full free cluster 468.0 um, with the enable register's D from
``spare_03_or2_0`` (``fmetal:spare-report``, and its ten broken copies);
every gate closed after the resets and all eight chains shifting
(``fmetal:check-scan-shift``, and its four broken copies, among them
release 1.6's tie-high); the ``aclk`` register mean -0.006 ns from the
``clk`` register mean (``fmetal:clock-report``); 11 cycles on all 1,680
channels with and without residual layers (``latency-probe-fmetal``);
the four-state check passed on the RTL and the netlist; the level monitor
found the level clocked at every edge where its D differs from its Q,
the gate open at 270 of 7,080 edges of the computing window and 0 of
2,001 of the waiting window, and every closest case reached
(``bench-fmetal-drained``: 481, 19, 22, 1 and 5). Coverage was 99.38 % of
lines and 98.62 % of branches, and the mutant that holds the enable
register at 1 was proved equal to the design again.

4 Hand-off views
================

``make handoff`` ran in the release clone for each layout once its
whole sign-off run had passed, while the release run went on: the base
at 18:24, the final at 18:37, the grade at 18:49, the derivative at
19:00, the metal revision at 19:08 and the fmetal revision at 19:21.
Each passed its 47 checks, among them the fmetal revision's IR drop of
0.13 % (VDD) and 0.07 % (VSS).

5 Not checked
=============

The CI run of this commit (40 of 40 steps, 16 min 6 s) ran in a fresh
clone before the release run, alone on the machine. The project's
equivalence run on the fmetal revision's routed netlist was not run; it
ended inconclusive on release 1.6's layout (run 33).
