.. ====================================================================
.. 28_release.rst
.. Release run of the four layouts, release 1.4
.. ====================================================================

=====================================================
Run 28: release run of the four layouts, release 1.4
=====================================================

1 Cause
=======

Release 1.4 adds the 150 MHz grade of the final revision and holds the
base and metal layouts to release 1.1 and the final's to release 1.3.
``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit c066310 with an empty build folder and an empty HOME, from 18:47 to
20:58 on 2026-12-21 (130 min). It built the four layouts, compared the
base and metal GDS with the digest of release 1.1 and the final's with the
digest of release 1.3 (with the latter's broken copies), started the kit's
extra DRC rules on all four and the three broken-copy benches in the
background, ran the sign-off command under the release bars and the
project's own checks on each layout and on the final's wait configuration,
and collected the background results at its end. A CI run in another
clone shared the machine from 18:48 to 19:08, and a run of the grade's
extra DRC rules in the main build folder until about 19:00. The hand-off
views of all four layouts were then built in the same clone.

2 Result
========

All 65 steps passed. The five sign-off runs ended with SIGNOFF PASS under
the release bars, with 30 checks passed on the base and 31 on the final,
its wait configuration, the grade and the metal revision (N/A: frozen on
the base, rebuilt, levels and faults on each). Every record check passed
(the grade's 21 of 21 figures within 2 % of run 27's rows), and the
grade's goals (occupancy at least 90 %, die area, width and height) held.
The steps and their times are listed below.

.. code-block:: text

   PASS  final                    288 s
   PASS  final:final              270 s
   PASS  metal:final               72 s
   PASS  150:final                277 s
   PASS  compare-release           55 s
   PASS  compare-release-final     29 s
   PASS  compare-release-final-bad    28 s
   PASS  drc-extra-start            0 s
   PASS  background-start           0 s
   PASS  signoff-run             1415 s
   PASS  check-floorplan            5 s
   PASS  check-scan-shift           3 s
   PASS  check-fourstate            1 s
   PASS  check-fourstate-netlist     1 s
   PASS  clock-report              10 s
   PASS  spare-report               3 s
   PASS  latency-probe              2 s
   PASS  final:signoff-run       1446 s
   PASS  final:check-floorplan      5 s
   PASS  final:check-scan-shift     3 s
   PASS  final:check-fourstate      0 s
   PASS  final:check-fourstate-netlist     2 s
   PASS  final:clock-report         8 s
   PASS  final:spare-report         3 s
   PASS  final:signoff-run-idle   954 s
   PASS  final:check-scan-shift-bad     7 s
   PASS  final:spare-report-bad    32 s
   PASS  latency-probe-final        3 s
   PASS  compare-layouts            1 s
   PASS  kept-nets                  2 s
   PASS  bench-final-gate         273 s
   PASS  150:signoff-run          915 s
   PASS  150:check-floorplan        3 s
   PASS  150:check-scan-shift       3 s
   PASS  150:check-fourstate        0 s
   PASS  150:check-fourstate-netlist     2 s
   PASS  150:clock-report          10 s
   PASS  150:spare-report           3 s
   PASS  150:signoff-power-idle   186 s
   PASS  150:check-scan-shift-bad    10 s
   PASS  150:spare-report-bad      44 s
   PASS  150:clock-report-bad       7 s
   PASS  latency-probe-150          3 s
   PASS  compare-layouts-150        1 s
   PASS  kept-nets-150              2 s
   PASS  metal:signoff-run        990 s
   PASS  metal:check-floorplan      4 s
   PASS  metal:check-scan-shift     3 s
   PASS  metal:check-fourstate      1 s
   PASS  metal:check-fourstate-netlist     2 s
   PASS  metal:clock-report         4 s
   PASS  metal:spare-report         3 s
   PASS  latency-probe-metal        0 s
   PASS  latency-probe-metal-bad     1 s
   PASS  results-check              9 s
   PASS  results-fault             33 s
   PASS  metal:equiv               22 s
   PASS  metal:equiv-synth         10 s
   PASS  bench-metal-bad          199 s
   PASS  eco-slack                  1 s
   PASS  eco-slack-bad              3 s
   PASS  compare-masks             40 s
   PASS  compare-masks-bad        110 s
   PASS  background-wait            0 s
   PASS  drc-extra-wait             1 s

The base and metal GDS equal the digest of release 1.1 and the final's
equals the digest of release 1.3, in every layer, instance and cell. Every
figure of the base, final and metal sign-off runs equals run 24's, and
every figure of the grade's equals run 27's. The kit's extra DRC rules
found no marker on any layout, and every broken copy of the three
background benches failed for the reason intended.

.. code-block:: text

   compare-release        base   PASS  layers    18 layers equal to the release
                                 PASS  instances 122480 cell instances and 248866 via instances equal
                                 PASS  cells     358 sub-cells equal
                          metal  PASS  layers    18 layers equal to the release
                                 PASS  instances 122480 cell instances and 249574 via instances equal
                                 PASS  cells     359 sub-cells equal
   compare-release-final  final  PASS  layers    18 layers equal to the release
                                 PASS  instances 105228 cell instances and 266432 via instances equal
                                 PASS  cells     359 sub-cells equal
   compare-release-final-bad     cell: caught, metal5: caught, master: caught
   drc-extra              iseo_tcn        PASS  drc   3 of 3 items passed, 2730 s
                          iseo_tcn_final  PASS  drc   3 of 3 items passed, 2101 s
                          iseo_tcn_metal  PASS  drc   3 of 3 items passed, 2736 s
                          iseo_tcn_150    PASS  drc   3 of 3 items passed, 2170 s
   background             bench-final-bad 9 of 9, bench-150-bad 10 of 10,
                          bench-final-gate-bad 6 of 6 copies caught

3 Figures
=========

The main figures of each layout are listed below, in ns where no unit is
given. The final's power is given over its two windows, and the grade's
over the same windows at 150 MHz.

========================= ============== ============== ============== ==============
Figure                    Base           Final          Final, 150 MHz Metal
========================= ============== ============== ============== ==============
Setup, func, slow         +0.906         +0.916         +0.093         +0.715
Setup, func, typical      +1.315         +1.323         +0.460         +1.315
Setup, func, fast         +1.551         +1.556         +0.659         +1.551
Hold, func, slow          +0.197         +0.241         +0.275         +0.197
Hold, func, typical       +0.118         +0.170         +0.150         +0.118
Hold, func, fast          +0.060         +0.106         +0.068         +0.060
Setup, shift, slow        +17.272        +17.444        +17.668        +16.107
Power                     23.373 mW      48.556 mW,     60.445 mW,     23.395 mW
                                         2.433 mW       3.044 mW
IR drop, VDD              0.083 %        0.134 %        0.089 %        0.083 %
Synthesized cells         21,529         22,987         22,918         21,450
RTL registers proved      4,288 of 4,636 4,532 of 4,882 4,531 of 4,882 4,291 of 4,640
Coverage, lines           99.30 %        99.38 %        99.38 %        99.32 %
Mutants                   28 of 30       28 of 30       28 of 30       28 of 30
========================= ============== ============== ============== ==============

The registers that the sign-off command's RTL check did not prove are
compared over 64 random runs of 20,000 cycles, with no difference. The
final's mutants are 28 of 30 since its bench times the engine start and
stop (27 of 30 in run 24). The grade's worst setup path is the feature
input ``feat_data[22]`` into its register at the pin, and its worst fast
hold is at ``feat_valid``.

4 Hand-off
==========

``make handoff`` with REVISION base, final, metal and 150 ran in the
release clone after the run, from 21:12 to 21:14, and wrote the views of
each layout from the same sign-off runs: netlist, database, DEF, GDS,
abstract LEF, Liberty of each corner in a session of its own, SPEF of
each extraction corner, SDC of both modes, and the timing and IR reports.
Each passed its 47 checks.

.. code-block:: text

   base   47 checks passed  IR VDD 0.08 %, VSS 0.06 %  shift fast hold +0.0599 ns
   final  47 checks passed  IR VDD 0.13 %, VSS 0.07 %  shift fast hold +0.1059 ns
   metal  47 checks passed  IR VDD 0.08 %, VSS 0.06 %  shift fast hold +0.0600 ns
   150    47 checks passed  IR VDD 0.09 %, VSS 0.09 %  shift fast hold +0.0679 ns

5 Not checked
=============

The grade's whole sign-off ran only under the release bars, which leave
the kit's extra DRC rules to their own runs. The figures of the final's
wait configuration equal those of the final but for its power.
