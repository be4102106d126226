.. ====================================================================
.. 32_release.rst
.. Release run of the five layouts, release 1.5
.. ====================================================================

====================================================
Run 32: release run of the five layouts, release 1.5
====================================================

1 Cause
=======

Release 1.5 adds the single-port derivative of the final revision and
holds the base and metal layouts to release 1.1, the final's to release
1.3 and the 150 MHz grade's to release 1.4. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 046a525 with
an empty build folder and HOME, from 00:21 to 02:57 on 2026-12-22
(156 min, 9,370 s). It built the five layouts, compared the base and metal GDS
with the digest of release 1.1, the final's with release 1.3's and the
grade's with release 1.4's (the latter two with their broken copies),
started the kit's extra DRC rules on all five and the six bench jobs
(broken RTL copies of the final, grade and derivative, the final's gate
monitor copies, the derivative's collision monitor and its copies) in the
background, ran the sign-off command under the release bars and the
project's own checks on each layout and on the final's wait
configuration, and collected the background results at its end.

A first start of the same run, on commit 5ae212c at 23:36, was stopped at
00:20 after its base sign-off had begun: a command meant to stop a bench
of the main build folder also ended the release clone's background bench
jobs, which then reported copies that had not run. The run was started
again from an empty build folder on commit 046a525, which adds only make
targets for the derivative's gate monitor that no step of the run uses.
Nothing else ran on the machine during the second start but the hand-off
views of the layouts already signed off, and a gate monitor run of the
derivative in the main build folder at low priority until 00:26.

2 Result
========

All 85 steps passed. The six sign-off runs ended with SIGNOFF PASS under
the release bars, with 30 checks passed on the base and the derivative
and 31 on the final, its wait configuration, the grade and the metal
revision (N/A: frozen on the base and the derivative, rebuilt, levels and
faults on each). Every record check passed (the derivative's 21 of 21
figures within 2 % of run 31's rows), and the goals of the grade and the
derivative (occupancy at least 90 %, die area, width and height) held.
The steps and their times are listed below.

.. code-block:: text

   PASS  final                    178 s
   PASS  final:final              205 s
   PASS  metal:final               53 s
   PASS  150:final                239 s
   PASS  sp:final                 202 s
   PASS  compare-release           55 s
   PASS  compare-release-final     25 s
   PASS  compare-release-final-bad    27 s
   PASS  compare-release-150       19 s
   PASS  compare-release-150-bad    23 s
   PASS  drc-extra-start            0 s
   PASS  background-start           0 s
   PASS  signoff-run             2767 s
   PASS  check-floorplan            6 s
   PASS  check-scan-shift           6 s
   PASS  check-fourstate            1 s
   PASS  check-fourstate-netlist     1 s
   PASS  clock-report              14 s
   PASS  spare-report               4 s
   PASS  latency-probe              1 s
   PASS  final:signoff-run       1229 s
   PASS  final:check-floorplan      2 s
   PASS  final:check-scan-shift     2 s
   PASS  final:check-fourstate      1 s
   PASS  final:check-fourstate-netlist     1 s
   PASS  final:clock-report         5 s
   PASS  final:spare-report         3 s
   PASS  final:signoff-run-idle   752 s
   PASS  final:check-scan-shift-bad     7 s
   PASS  final:spare-report-bad    28 s
   PASS  latency-probe-final        2 s
   PASS  compare-layouts            1 s
   PASS  kept-nets                  2 s
   PASS  bench-final-gate         230 s
   PASS  150:signoff-run          741 s
   PASS  150:check-floorplan        4 s
   PASS  150:check-scan-shift       2 s
   PASS  150:check-fourstate        0 s
   PASS  150:check-fourstate-netlist     1 s
   PASS  150:clock-report          12 s
   PASS  150:spare-report           2 s
   PASS  150:signoff-power-idle   135 s
   PASS  150:check-scan-shift-bad     6 s
   PASS  150:spare-report-bad      38 s
   PASS  150:clock-report-bad       7 s
   PASS  latency-probe-150          3 s
   PASS  compare-layouts-150        1 s
   PASS  kept-nets-150              2 s
   PASS  150:equiv                  7 s
   PASS  150:signoff-early         31 s
   PASS  150:check-fourstate-bad     0 s
   PASS  sp:signoff-run           828 s
   PASS  sp:check-floorplan         3 s
   PASS  sp:check-scan-shift        2 s
   PASS  sp:check-fourstate         1 s
   PASS  sp:check-fourstate-netlist     1 s
   PASS  sp:clock-report           11 s
   PASS  sp:spare-report            2 s
   PASS  sp:signoff-power-idle    141 s
   PASS  sp:check-scan-shift-bad     7 s
   PASS  sp:spare-report-bad       30 s
   PASS  sp:clock-report-bad        6 s
   PASS  latency-probe-sp           3 s
   PASS  kept-nets-sp               2 s
   PASS  sp:region-report           1 s
   PASS  metal:signoff-run        793 s
   PASS  metal:check-floorplan      4 s
   PASS  metal:check-scan-shift     3 s
   PASS  metal:check-fourstate      1 s
   PASS  metal:check-fourstate-netlist     1 s
   PASS  metal:clock-report         4 s
   PASS  metal:spare-report         4 s
   PASS  latency-probe-metal        1 s
   PASS  latency-probe-metal-bad     2 s
   PASS  results-check             10 s
   PASS  results-fault             34 s
   PASS  metal:equiv               20 s
   PASS  metal:equiv-synth          8 s
   PASS  bench-metal-bad          235 s
   PASS  eco-slack                  1 s
   PASS  eco-slack-bad              2 s
   PASS  compare-masks             29 s
   PASS  compare-masks-bad         97 s
   PASS  background-wait            0 s
   PASS  drc-extra-wait             0 s

The base and metal GDS equal the digest of release 1.1, the final's the
digest of release 1.3 and the grade's the digest of release 1.4, in every
layer, instance and cell. The kit's extra DRC rules found no marker on
any layout, and every broken copy of the five background bench jobs
failed for the reason intended.

.. code-block:: text

   compare-release        base, metal  18 layers, instances and cells equal to release 1.1
   compare-release-final  final        105228 cell instances, 266432 via instances, 359 cells
   compare-release-150    grade        105610 cell instances, 269053 via instances, 361 cells
   *-bad                  final, grade cell: caught, metal5: caught, master: caught
   drc-extra              iseo_tcn        PASS  drc   3 of 3 items passed, 3826 s
                          iseo_tcn_final  PASS  drc   3 of 3 items passed, 3220 s
                          iseo_tcn_metal  PASS  drc   3 of 3 items passed, 3840 s
                          iseo_tcn_150    PASS  drc   3 of 3 items passed, 3249 s
                          iseo_tcn_sp     PASS  drc   3 of 3 items passed, 3145 s
   background             bench-final-bad 9 of 9, bench-150-bad 10 of 10,
                          bench-final-gate-bad 14 of 14, bench-sp-bad 10 of 10,
                          bench-sp-collision-bad 10 of 10 copies caught;
                          bench-sp-collision passed, every case reached

3 Figures
=========

The main figures of each layout are listed below, in ns where no unit is
given. Every figure of the base, final, grade and metal runs equals run
28's, and every figure of the derivative's equals run 31's.

========================= ============== ============== ============== ============== ==============
Figure                    Base           Final          Final, 150 MHz Single-port    Metal
========================= ============== ============== ============== ============== ==============
Setup, func, slow         +0.906         +0.916         +0.093         +0.919         +0.715
Setup, func, typical      +1.315         +1.323         +0.460         +1.325         +1.315
Setup, func, fast         +1.551         +1.556         +0.659         +1.558         +1.551
Hold, func, slow          +0.197         +0.241         +0.275         +0.205         +0.197
Hold, func, typical       +0.118         +0.170         +0.150         +0.143         +0.118
Hold, func, fast          +0.060         +0.106         +0.068         +0.091         +0.060
Setup, shift, slow        +17.272        +17.444        +17.668        +16.582        +16.107
Power, computing          23.373 mW      48.556 mW      60.445 mW      47.793 mW      23.395 mW
Power, waiting                           2.433 mW       3.044 mW       2.304 mW
IR drop, VDD              0.083 %        0.134 %        0.089 %        0.064 %        0.083 %
Synthesized cells         21,529         22,987         22,918         23,135         21,450
Die area, um2             3,840,000      3,840,000      3,840,000      2,701,446      3,840,000
Mutants                   28 of 30       28 of 30       28 of 30       28 of 30       28 of 30
========================= ============== ============== ============== ============== ==============

4 Hand-off
==========

``make handoff`` with REVISION base, final, 150, sp and metal ran in the
release clone, each after its layout's sign-off run had passed (base at
01:38, final at 02:04, grade at 02:24, derivative at 02:48, metal at
03:00), and wrote the views of each layout from the same sign-off runs.
Each passed its 47 checks.

.. code-block:: text

   base   47 checks passed  IR VDD 0.08 %, VSS 0.06 %  shift fast hold +0.0599 ns
   final  47 checks passed  IR VDD 0.13 %, VSS 0.07 %  shift fast hold +0.1059 ns
   150    47 checks passed  IR VDD 0.09 %, VSS 0.09 %  shift fast hold +0.0679 ns
   sp     47 checks passed  IR VDD 0.06 %, VSS 0.08 %  shift fast hold +0.0913 ns
   metal  47 checks passed  IR VDD 0.08 %, VSS 0.06 %  shift fast hold +0.0600 ns

The derivative's abstract is 2013 x 1342 um with 205 signal pins, and
its supply pins are 14 pairs of TopMetal1 straps (Iseo-TCN integration
notes, section 13).

5 Not checked
=============

The run took 156 minutes against run 28's 130, because the five extra
DRC runs (3,145 to 3,840 s) and six bench jobs shared the machine with
the first sign-off runs, and the base's took 2,767 s against 1,415 s. The
machine's free memory fell to about 3 GB at 01:15, while 22 DRC processes
ran. The extra DRC rules run without the release bars, as in every
release. The collision monitor and the gate monitor run on the RTL only.
