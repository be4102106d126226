.. ====================================================================
.. 24_release.rst
.. Release run of the three revisions, release 1.3
.. ====================================================================

=======================================================
Run 24: release run of the three revisions, release 1.3
=======================================================

1 Cause
=======

Release 1.3 lowers the final revision's power while it computes and
while it waits, and holds the base and metal layouts to those of release
1.1. ``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit bcf74f7 with an empty build folder and an empty HOME, from 14:00 to
16:12 on 2026-12-21 (132 min). It built the three layouts, compared the
base and metal GDS with the digest of release 1.1, started the kit's extra
DRC rules on all three in the background, ran the sign-off command under
the release bars and the project's own checks on each revision and on the
final's wait configuration, and collected the extra rules at its end. A
CI run in another clone shared the machine from 14:07 to 14:33, as did a
run of the final's extra rules in the main build folder, stopped at 14:23.
The hand-off views of all three revisions were then built in the same
clone.

2 Result
========

All 46 steps passed. The four sign-off runs ended with SIGNOFF PASS under
the release bars, with 30 checks passed on the base and 31 on the final,
its wait configuration and the metal revision (N/A: frozen on the base,
rebuilt, levels and faults on each). The final's runs passed their goals
(power at most 52.185 and 6.523 mW) and their record checks (21 of 21
figures within 2 % of run 23's rows). The steps and their times are
listed below.

.. code-block:: text

   PASS  final                    373 s
   PASS  final:final              409 s
   PASS  metal:final               74 s
   PASS  compare-release           64 s
   PASS  drc-extra-start            0 s
   PASS  signoff-run             1613 s
   PASS  check-floorplan            7 s
   PASS  check-scan-shift           6 s
   PASS  check-fourstate            1 s
   PASS  check-fourstate-netlist     2 s
   PASS  clock-report              14 s
   PASS  spare-report               4 s
   PASS  latency-probe              1 s
   PASS  final:signoff-run       1415 s
   PASS  final:check-floorplan      5 s
   PASS  final:check-scan-shift     3 s
   PASS  final:check-fourstate      1 s
   PASS  final:check-fourstate-netlist     1 s
   PASS  final:clock-report        10 s
   PASS  final:spare-report         4 s
   PASS  final:signoff-run-idle  1201 s
   PASS  final:check-scan-shift-bad    10 s
   PASS  final:spare-report-bad    53 s
   PASS  latency-probe-final        3 s
   PASS  compare-layouts            1 s
   PASS  kept-nets                  3 s
   PASS  metal:signoff-run       1120 s
   PASS  metal:check-floorplan      5 s
   PASS  metal:check-scan-shift     5 s
   PASS  metal:check-fourstate      1 s
   PASS  metal:check-fourstate-netlist     2 s
   PASS  metal:clock-report         6 s
   PASS  metal:spare-report         4 s
   PASS  latency-probe-metal        2 s
   PASS  latency-probe-metal-bad     2 s
   PASS  bench-final-bad          874 s
   PASS  results-check             12 s
   PASS  results-fault             39 s
   PASS  metal:equiv               25 s
   PASS  metal:equiv-synth         10 s
   PASS  bench-metal-bad          266 s
   PASS  eco-slack                  2 s
   PASS  eco-slack-bad              3 s
   PASS  compare-masks             49 s
   PASS  compare-masks-bad        136 s
   PASS  drc-extra-wait             0 s

The base and metal GDS equal the digest of release 1.1 in every layer,
instance and cell, and every figure of the base and metal sign-off runs
equals run 20's. The kit's extra DRC rules found no marker on any layout.

.. code-block:: text

   compare-release  base   PASS  layers    18 layers equal to the release
                           PASS  instances 122480 cell instances and 248866 via instances equal
                           PASS  cells     358 sub-cells equal
                    metal  PASS  layers    18 layers equal to the release
                           PASS  instances 122480 cell instances and 249574 via instances equal
                           PASS  cells     359 sub-cells equal
   drc-extra        iseo_tcn        PASS  drc   3 of 3 items passed, 2868 s
                    iseo_tcn_final  PASS  drc   3 of 3 items passed, 2157 s
                    iseo_tcn_metal  PASS  drc   3 of 3 items passed, 2812 s

3 Figures
=========

The main figures of each revision are listed below, in ns where no unit is
given, against release 1.2 (run 20) for the final revision. Power of the
final is given over its two windows, and release 1.2's windows come from
run 21.

========================= ============== ============== ============== ==============
Figure                    Base           Final, 1.2     Final, 1.3     Metal
========================= ============== ============== ============== ==============
Setup, func, slow         +0.906         +0.915         +0.916         +0.715
Setup, func, typical      +1.315         +1.323         +1.323         +1.315
Setup, func, fast         +1.551         +1.556         +1.556         +1.551
Hold, func, slow          +0.197         +0.284         +0.241         +0.197
Hold, func, typical       +0.118         +0.158         +0.170         +0.118
Hold, func, fast          +0.060         +0.074         +0.106         +0.060
Setup, shift, slow        +17.272        +17.645        +17.444        +16.107
Power, mW                 23.37 (run)    54.932, 13.047 48.556, 2.433  23.39 (run)
IR drop VDD, VSS          0.083, 0.061 % 0.093, 0.068 % 0.134, 0.075 % 0.083, 0.061 %
Synthesized cells         21,529         22,911         22,987         21,450
Cell area, um2            532,289        564,525        563,192        532,289
Random compare points     348            364            350            349
Coverage, lines           99.30 %        99.36 %        99.38 %        99.32 %
Coverage, branches        98.47 %        98.58 %        98.61 %        98.52 %
Mutants, all and control  28/30, 20/20   28/30, 20/20   27/30, 20/20   28/30, 20/20
========================= ============== ============== ============== ==============

The final's power figures are those of the computing and the waiting
window. Its IR drop is signed off at the computing power, and the wait
configuration's at 2.433 mW. The final's worst setup path still runs from
``aresetn`` into its synchronizer's first stage, and its worst fast hold
from ``feat_valid`` into its pin register. Its three surviving mutants
hold the engine gate open longer than needed (the settled-state term of
ENABLE at 0 stuck at 0, the frame term stuck at 1, the command term
inverted), which changes no port. The routed clock report gives the
``clk`` register mean at 2.007 ns with 0.226 ns of skew at the slow
corner, the SRAM pins 0.672 ns ahead of it and the ``aclk`` register mean
0.005 ns below it. The spare report finds 37 clusters within 192.5 um of
every cell and 74 spare flip-flops behind the two spare gates.

4 Hand-off views
================

``make handoff``, ``make REVISION=final handoff`` and ``make
REVISION=metal handoff`` were run one after the other in the same clone
after the release run, and each passed 47 of 47 checks of its views
against the passed sign-off run of its layout, for example:

.. code-block:: text

   final  PASS  timing    shift fast  setup +21.3282 ns (15 paths), hold +0.1059 ns (15 paths)
          PASS  ir        VDD  worst drop 1.610 mV, 0.13% of 1.2 V, limit 3%

The final's views carry the computing window's IR report. The wait
configuration has no views of its own, since its layout is the final's.

5 Not checked
=============

The SRAMs are black boxes in DRC and LVS, density was not checked (the
chip's fill step owns it), and IR drop is static with ideal supplies at
the TopMetal1 pins. The waiting power rests on the SRAM models' zero power
for a deselected macro. The final's surviving mutants were not proved
equal, and the base's proofs ran on the base RTL only. Between 348 and 350
compare points of each RTL comparison rest on random cycles. The release
run shared the machine for its first 33 minutes, so its times are longer
than alone.
