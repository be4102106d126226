.. ====================================================================
.. 35_release.rst
.. Release run of the six layouts, release 1.6
.. ====================================================================

====================================================
Run 35: release run of the six layouts, release 1.6
====================================================

1 Cause
=======

Release 1.6 adds the fmetal revision, a metal-only change of the final
revision's routed layout that adds STATUS bit 4 DRAINED and ID bit 3
(runs 33 and 34), and holds the base and metal layouts to release 1.1,
the final's to release 1.3, the 150 MHz grade's to release 1.4 and the
single-port derivative's to release 1.5. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 365e74a with
an empty build folder and HOME, from 14:10 to 15:44 on 2026-12-22
(93 min, 5,596 s). It built the six layouts, compared the five released
GDS with their digests (each with its broken copies), compared the fmetal
revision's masks with release 1.3's and its cells with the final's of the
same build (with broken copies), started the kit's extra DRC rules on all
six layouts (two at a time) and the eight bench jobs in the background,
ran the sign-off command under the release bars and the project's own
checks on each layout and on the wait configurations of the final and
the fmetal revision, and collected the background results at its end.
Nothing else ran on the machine during the run but the hand-off views
(section 4). The largest memory in use, sampled every 30 s, was 25.8 GB
of 47 GB, at 14:29, while the layouts' last steps, the extra DRC runs and
the bench builds ran together.

Two earlier starts did not finish:

- On commit 7cbdd5e, started at 06:15, the machine ran out of memory at
  about 07:00, while six extra DRC runs and eight bench jobs ran beside
  the base's sign-off run, and the base's sign-off process was killed.
  Commit 365e74a then lets at most two extra DRC runs go at a time
  (``DRC_EXTRA_JOBS``); it changes no design source, constraint or layout
  script.
- On commit 365e74a, started at 07:02, the six layouts were built, the
  GDS and mask comparisons passed and the eight bench jobs ended with
  exit 0 by 07:50. The working session ended at about 08:00 while the
  base's sign-off run went on, and the build folder was lost with it.
  Nothing of that start is used here.

2 Result
========

All 112 steps passed. The eight sign-off runs ended with SIGNOFF PASS
under the release bars: 30 checks passed on the base and the
derivative (N/A: frozen, rebuilt, levels, faults) and 31 on the final,
its wait configuration, the grade, the metal revision and the fmetal
revision and its wait configuration (N/A: rebuilt, levels, faults).
Every record check passed (16 of 16 on the base and metal revisions, 21
of 21 on the others), and every goal held, among them the fmetal
revision's power goals (49.855 mW of 52.185 mW computing, 3.726 mW of
6.523 mW waiting) and its cells added, moved and removed (0). The steps
and their times are listed below.

.. code-block:: text

   PASS  final                     96 s
   PASS  final:final              107 s
   PASS  metal:final               28 s
   PASS  150:final                133 s
   PASS  sp:final                 115 s
   PASS  fmetal:final              29 s
   PASS  compare-release           21 s
   PASS  compare-release-final     13 s
   PASS  compare-release-final-bad    14 s
   PASS  compare-release-150       12 s
   PASS  compare-release-150-bad    16 s
   PASS  compare-release-sp        12 s
   PASS  compare-release-sp-bad    15 s
   PASS  compare-masks-fmetal      20 s
   PASS  compare-masks-fmetal-bad   112 s
   PASS  drc-extra-start            0 s
   PASS  background-start           0 s
   PASS  signoff-run              713 s
   PASS  check-floorplan            3 s
   PASS  check-scan-shift           1 s
   PASS  check-fourstate            1 s
   PASS  check-fourstate-netlist     0 s
   PASS  clock-report               5 s
   PASS  spare-report               2 s
   PASS  latency-probe              0 s
   PASS  final:signoff-run        516 s
   PASS  final:check-floorplan      2 s
   PASS  final:check-scan-shift     1 s
   PASS  final:check-fourstate      1 s
   PASS  final:check-fourstate-netlist     0 s
   PASS  final:clock-report         4 s
   PASS  final:spare-report         2 s
   PASS  final:signoff-run-idle   502 s
   PASS  final:check-scan-shift-bad     4 s
   PASS  final:spare-report-bad    18 s
   PASS  latency-probe-final        2 s
   PASS  compare-layouts            0 s
   PASS  kept-nets                  1 s
   PASS  bench-final-gate          52 s
   PASS  150:signoff-run          441 s
   PASS  150:check-floorplan        2 s
   PASS  150:check-scan-shift       1 s
   PASS  150:check-fourstate        0 s
   PASS  150:check-fourstate-netlist     0 s
   PASS  150:clock-report           7 s
   PASS  150:spare-report           2 s
   PASS  150:signoff-power-idle   100 s
   PASS  150:check-scan-shift-bad     6 s
   PASS  150:spare-report-bad      28 s
   PASS  150:clock-report-bad       5 s
   PASS  latency-probe-150          3 s
   PASS  compare-layouts-150        0 s
   PASS  kept-nets-150              2 s
   PASS  150:equiv                  5 s
   PASS  150:signoff-early         26 s
   PASS  150:check-fourstate-bad     0 s
   PASS  sp:signoff-run           467 s
   PASS  sp:check-floorplan         2 s
   PASS  sp:check-scan-shift        1 s
   PASS  sp:check-fourstate         1 s
   PASS  sp:check-fourstate-netlist     0 s
   PASS  sp:clock-report            9 s
   PASS  sp:spare-report            1 s
   PASS  sp:signoff-power-idle    103 s
   PASS  sp:check-scan-shift-bad     4 s
   PASS  sp:spare-report-bad       18 s
   PASS  sp:clock-report-bad        5 s
   PASS  latency-probe-sp           1 s
   PASS  kept-nets-sp               1 s
   PASS  sp:region-report           2 s
   PASS  sp:equiv                   4 s
   PASS  sp:signoff-early          22 s
   PASS  sp:check-fourstate-bad     1 s
   PASS  metal:signoff-run        458 s
   PASS  metal:check-floorplan      2 s
   PASS  metal:check-scan-shift     2 s
   PASS  metal:check-fourstate      0 s
   PASS  metal:check-fourstate-netlist     1 s
   PASS  metal:clock-report         2 s
   PASS  metal:spare-report         2 s
   PASS  latency-probe-metal        1 s
   PASS  latency-probe-metal-bad     1 s
   PASS  results-check              5 s
   PASS  results-fault             13 s
   PASS  metal:equiv               11 s
   PASS  metal:equiv-synth          6 s
   PASS  bench-metal-bad           46 s
   PASS  eco-slack                  1 s
   PASS  eco-slack-bad              1 s
   PASS  compare-masks             19 s
   PASS  compare-masks-bad         65 s
   PASS  fmetal:signoff-run       495 s
   PASS  fmetal:check-floorplan     3 s
   PASS  fmetal:check-scan-shift     2 s
   PASS  fmetal:check-fourstate     0 s
   PASS  fmetal:check-fourstate-netlist     1 s
   PASS  fmetal:clock-report        3 s
   PASS  fmetal:spare-report        1 s
   PASS  fmetal:signoff-run-idle   489 s
   PASS  fmetal:check-scan-shift-bad     6 s
   PASS  fmetal:spare-report-bad    29 s
   PASS  latency-probe-fmetal       2 s
   PASS  latency-probe-fmetal-bad     1 s
   PASS  fmetal:equiv-synth         8 s
   PASS  fmetal-drained-check       6 s
   PASS  fmetal-drained-fault       7 s
   PASS  bench-fmetal-drained      60 s
   PASS  fmetal:eco-slack           1 s
   PASS  fmetal:eco-slack-bad       2 s
   PASS  fmetal:eco-wires-bad       0 s
   PASS  background-wait            1 s
   PASS  drc-extra-wait             0 s

The base and metal GDS equal the digest of release 1.1, the final's the
digest of release 1.3, the grade's the digest of release 1.4 and the
derivative's the digest of release 1.5, in every layer, instance and
cell. The fmetal revision's GDS differs from release 1.3's only on
Metal1 to Metal4 and Via1 to Via3, and its 105,228 cell instances have
the same cell, placement and name as the final's of the same build. The
kit's extra DRC rules found no marker on any layout, and every broken
copy of the background bench jobs failed for the reason intended.

.. code-block:: text

   compare-release        base, metal  18 layers, instances and cells equal to release 1.1
   compare-release-final  final        equal to release 1.3
   compare-release-150    grade        equal to release 1.4
   compare-release-sp     derivative   79166 cell instances and 259202 via instances equal to release 1.5
   compare-masks-fmetal   fmetal       7 of 34 layers changed, all on the allowed list
                                       (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3);
                                       105228 cell instances with the same cell,
                                       transformation and name; 359 sub-cells equal
   *-bad                  each broken copy caught (cell, Metal5, master; fmetal:
                          renamed, Metal5, held layer)
   drc-extra              iseo_tcn         PASS  drc   3 of 3 items passed, 1082 s
                          iseo_tcn_final   PASS  drc   3 of 3 items passed,  684 s
                          iseo_tcn_metal   PASS  drc   3 of 3 items passed, 1093 s
                          iseo_tcn_150     PASS  drc   3 of 3 items passed,  690 s
                          iseo_tcn_sp      PASS  drc   3 of 3 items passed,  707 s
                          iseo_tcn_fmetal  PASS  drc   3 of 3 items passed,  742 s
   background             bench-final-bad 9 of 9, bench-150-bad 10 of 10,
                          bench-final-gate-bad 14 of 14, bench-sp-bad 10 of 10,
                          bench-sp-collision-bad 10 of 10, bench-sp-gate-bad 12 of 12,
                          bench-fmetal-bad 5 of 5 copies caught;
                          bench-sp-collision passed, every case reached

3 Figures
=========

The main figures of each layout are listed below, in ns where no unit is
given, from the sign-off command's reports of this run. Every figure of
the base, final, grade, derivative and metal runs equals run 32's, and
every figure of the fmetal revision that run 34 gives equals run 34's.

========================= ========== ========== ========== ========== ========== ==========
Figure                    Base       Final      Grade      Derivative Metal      fmetal
========================= ========== ========== ========== ========== ========== ==========
Setup, func, slow         +0.906     +0.916     +0.093     +0.919     +0.715     +0.916
Setup, func, typical      +1.315     +1.323     +0.460     +1.325     +1.315     +1.323
Setup, func, fast         +1.551     +1.556     +0.659     +1.558     +1.551     +1.556
Hold, func, slow          +0.197     +0.241     +0.275     +0.205     +0.197     +0.241
Hold, func, typical       +0.118     +0.170     +0.150     +0.143     +0.118     +0.170
Hold, func, fast          +0.060     +0.106     +0.068     +0.091     +0.060     +0.106
Setup, shift, slow        +17.272    +17.444    +17.668    +16.582    +16.107    +17.203
Output setup, feat_ready  +1.747     +1.715     +0.577     +1.776     +1.749     +1.715
Power, computing, mW      23.373     48.556     60.445     47.793     23.395     49.855
Power, waiting, mW                   2.433      3.044      2.304                 3.726
IR drop, VDD, %           0.083      0.134      0.089      0.064      0.083      0.134
IR drop, VSS, %           0.061      0.075      0.085      0.075      0.061      0.075
Synthesized cells         21,529     22,987     22,918     23,135     21,450     23,039
Cell area, um2            532,289    563,192    567,307    556,005    532,289    563,192
Lines, branches, %        99.30,     99.38,     99.38,     99.38,     99.32,     99.38,
                          98.47      98.61      98.61      98.62      98.52      98.62
Mutants, all and control  28/30,     28/30,     28/30,     28/30,     28/30,     28/30,
                          20/20      20/20      20/20      20/20      20/20      20/20
========================= ========== ========== ========== ========== ========== ==========

The grade's power is at 150 MHz, and its and the derivative's waiting
power come from their power-only runs. The fmetal revision's hold at the
fast corner is +0.106008 ns against the final's +0.105910 ns. Its
synthesized cells are those of its patched RTL; its layout holds the
final's cells, of which the change uses 23 spares. Its worst shift setup
path is the change's, from ``rst_n`` to read data bit 4. In its wait
configuration the IR drop is 0.077 % (VDD) and 0.045 % (VSS).

The fmetal revision's own checks in this run gave the figures of run 34:
the change's paths at setup +1.356 ns or more (func, slow) and hold
+0.171 ns or more (func, fast), with the worst hold of the block at the
fast corner no thinner than the final's (``fmetal:eco-slack``); 54 nets
and 9,720.1 um of new wire on Metal1 to Metal4 (``eco_wires.rpt``,
written by the ECO stage in ``fmetal:final``); the spare distance 192.5 um and the
reach to a full free cluster 425.9 um (``fmetal:spare-report``); the
``clk`` spare gate open and every other gate closed after the resets,
and all eight chains shifting (``fmetal:check-scan-shift``); the
``aclk`` register mean -0.006 ns from the ``clk`` register mean
(``fmetal:clock-report``); 11 cycles on all 1,680 channels with and
without residual layers (``latency-probe-fmetal``); 216 model checks and
6 of 6 model faults (``fmetal-drained-check``, ``fmetal-drained-fault``);
and the level monitor on 785,814 edges, 49,525 of them with a beat
inside, with 5,119 sample edges (``bench-fmetal-drained``). The
synthesized netlist of its patched RTL was proved equal to the RTL
(``fmetal:equiv-synth``).

4 Hand-off
==========

``make handoff`` with REVISION base, final, 150, sp, metal and fmetal ran
in the release clone, each after its layout's sign-off run had passed
(base and final at 14:54, grade and derivative at 15:15, metal at 15:28,
fmetal at 15:43), and wrote the views of each layout from the same
sign-off runs. Each passed its 47 checks. The timing views are written
one corner per session.

.. code-block:: text

   base    47 checks passed  IR VDD 0.08 %, VSS 0.06 %  func fast hold +0.0599 ns
   final   47 checks passed  IR VDD 0.13 %, VSS 0.07 %  func fast hold +0.1059 ns
   150     47 checks passed  IR VDD 0.09 %, VSS 0.09 %  func fast hold +0.0679 ns
   sp      47 checks passed  IR VDD 0.06 %, VSS 0.08 %  func fast hold +0.0913 ns
   metal   47 checks passed  IR VDD 0.08 %, VSS 0.06 %  func fast hold +0.0599 ns
   fmetal  47 checks passed  IR VDD 0.13 %, VSS 0.07 %  func fast hold +0.1060 ns

5 Not checked
=============

The run took 93 minutes against run 32's 156 for one layout fewer. The
steps ran about twice as fast as in run 32 (the base's sign-off run
713 s against 2,767 s, the extra DRC runs 684 to 1,093 s against 3,145
to 3,840 s); the cause was not looked into. The extra DRC rules run
without the release bars, as in every release. The collision, gate and
level monitors run on the RTL only. The project's own equivalence run on
the fmetal revision's routed netlist is left out, because it ends
inconclusive (run 33); its routed netlist is held to the RTL by the
sign-off command's rtl and equiv checks of this run.
