.. ====================================================================
.. 20_release.rst
.. Release run of the three revisions, release 1.2
.. ====================================================================

=======================================================
Run 20: release run of the three revisions, release 1.2
=======================================================

1 Cause
=======

Release 1.2 puts RESULTS_SENT into the final revision and lays it out
again, and holds the base and metal layouts to those of release 1.1.
``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
3b82a9b with an empty build folder and an empty HOME, from 08:24 to 09:55
on 2026-12-21 (90 min 55 s). It built the three layouts, compared the base
and metal GDS with the digest of release 1.1, started the kit's extra DRC
rules on all three in the background, ran the sign-off command under the
release bars and the project's own checks on each revision, and collected
the extra rules at its end. The hand-off views of all three revisions were
then built in the same clone.

2 Result
========

All 43 steps passed. The three sign-off runs ended with SIGNOFF PASS under
the release bars, with 30 checks passed on the base and 31 on the final and
metal revisions (N/A: frozen on the base, rebuilt, levels and faults on
each). The steps and their times are listed below.

.. code-block:: text

   PASS  final                          169 s
   PASS  final:final                    184 s
   PASS  metal:final                     65 s
   PASS  compare-release                 55 s
   PASS  drc-extra-start                  0 s
   PASS  signoff-run                   1333 s
   PASS  check-floorplan                  4 s
   PASS  check-scan-shift                 4 s
   PASS  check-fourstate                  0 s
   PASS  check-fourstate-netlist          2 s
   PASS  clock-report                    10 s
   PASS  spare-report                     3 s
   PASS  latency-probe                    2 s
   PASS  final:signoff-run             1201 s
   PASS  final:check-floorplan            4 s
   PASS  final:check-scan-shift           2 s
   PASS  final:check-fourstate            0 s
   PASS  final:check-fourstate-netlist     2 s
   PASS  final:clock-report               7 s
   PASS  final:spare-report               5 s
   PASS  latency-probe-final              2 s
   PASS  compare-layouts                  1 s
   PASS  kept-nets                        2 s
   PASS  metal:signoff-run             1155 s
   PASS  metal:check-floorplan            5 s
   PASS  metal:check-scan-shift           4 s
   PASS  metal:check-fourstate            1 s
   PASS  metal:check-fourstate-netlist     1 s
   PASS  metal:clock-report               5 s
   PASS  metal:spare-report               4 s
   PASS  latency-probe-metal              1 s
   PASS  latency-probe-metal-bad          3 s
   PASS  bench-final-bad                518 s
   PASS  results-check                   11 s
   PASS  results-fault                  113 s
   PASS  metal:equiv                     24 s
   PASS  metal:equiv-synth               11 s
   PASS  bench-metal-bad                321 s
   PASS  eco-slack                        3 s
   PASS  eco-slack-bad                    3 s
   PASS  compare-masks                   50 s
   PASS  compare-masks-bad              164 s
   PASS  drc-extra-wait                   1 s

The base and metal GDS equal the digest of release 1.1 in every layer,
instance and cell, and every figure of the base and metal sign-off runs
equals run 17's. The kit's extra DRC rules found no marker on any layout.

.. code-block:: text

   compare-release  base   PASS  layers    18 layers equal to the release
                           PASS  instances 122480 cell instances and 248866 via instances equal
                           PASS  cells     358 sub-cells equal
                    metal  PASS  layers    18 layers equal to the release
                           PASS  instances 122480 cell instances and 249574 via instances equal
                           PASS  cells     359 sub-cells equal
   drc-extra        iseo_tcn        PASS  drc   3 of 3 items passed, 2447 s
                    iseo_tcn_final  PASS  drc   3 of 3 items passed, 1864 s
                    iseo_tcn_metal  PASS  drc   3 of 3 items passed, 2434 s

3 Figures
=========

The main figures of each revision are listed below, in ns where no unit is
given, against release 1.1 (run 17) for the final revision.

========================= ============== ============== ============== ==============
Figure                    Base           Final, 1.1     Final, 1.2     Metal
========================= ============== ============== ============== ==============
Setup, func, slow         +0.906         +0.534         +0.915         +0.715
Setup, func, typical      +1.315         +1.058         +1.323         +1.315
Setup, func, fast         +1.551         +1.371         +1.556         +1.551
Hold, func, slow          +0.197         +0.130         +0.284         +0.197
Hold, func, typical       +0.118         +0.074         +0.158         +0.118
Hold, func, fast          +0.060         +0.031         +0.074         +0.060
Setup, shift, slow        +17.272        +15.948        +17.645        +16.107
Power, workload, mW       23.37          24.01          23.80          23.39
IR drop VDD, VSS          0.083, 0.061 % 0.079, 0.064 % 0.093, 0.068 % 0.083, 0.061 %
Synthesized cells         21,529         22,877         22,911         21,450
Cell area, um2            532,289        562,961        564,525        532,289
Random compare points     348            364            364            349
Coverage, lines           99.30 %        99.34 %        99.36 %        99.32 %
Coverage, branches        98.47 %        98.54 %        98.58 %        98.52 %
========================= ============== ============== ============== ==============

The final's worst setup paths run from ``aresetn`` and ``rst_n`` into the
first stages of their synchronizers, which now stand at their pins, through
a hold delay cell each (run 19). Its worst hold path runs from the history
write-data register to an SRAM data input. The metal revision's change has
setup +0.715 ns or more and hold +0.168 ns or more in every mode and
corner, and its worst fast hold is +0.059933 ns against the base's
+0.059899 ns (``make eco-slack``). The masks changed by the metal revision
are those of run 17: Metal1 +401/-180, Metal2 +1430/-773, Via1 +209/-174,
Via2 +466/-193, Metal3 +1745/-388, Via3 +400/-0 and Metal4 +736/-0 shapes.

4 Hand-off views
================

``make handoff``, ``make REVISION=final handoff`` and ``make
REVISION=metal handoff`` were run side by side in the same clone after the
release run, each about 50 s, and each passed 47 of 47 checks of its views
against the passed sign-off run of its layout, for example:

.. code-block:: text

   final  PASS  timing    shift fast  setup +21.4964 ns (15 paths), hold +0.0741 ns (15 paths)
          PASS  ir        VDD  worst drop 1.120 mV, 0.09% of 1.2 V, limit 3%

5 Not checked
=============

The SRAMs are black boxes in DRC and LVS, density was not checked (the
chip's fill step owns it), and IR drop is static with ideal supplies at the
TopMetal1 pins. The surviving mutants' proofs ran on the base RTL only.
Between 348 and 364 compare points of each RTL comparison rest on random
cycles. The extra DRC runs shared the machine with the rest of the release
run, so their times are longer than alone.
