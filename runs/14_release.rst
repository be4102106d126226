.. ====================================================================
.. 14_release.rst
.. Release run of both revisions from a clean checkout
.. ====================================================================

==================================================
Run 14: release run of both revisions, release 1.0
==================================================

1 Cause
=======

Release 1.0 delivers both revisions. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit efd5dc5 with
an empty build folder and an empty HOME. It rebuilt the base from its
sources to GDS, signed it off, ran the project's own checks of its layout,
then applied the ECO patch, built the final revision into the base's
floorplan, signed it off and checked it, and compared the two layouts.
Both sign-off runs applied the release bars, under which nothing may be
open. The hand-off views of both revisions were then built in the same
clone from these runs.

2 Result
========

The target took 44 minutes, from 00:18 to 01:02 on 2026-12-21, and all 15
steps passed. Both sign-off runs ended with SIGNOFF PASS, and every figure
equals that of runs 9 and 12. The last lines of the two runs are shown
below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1044 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_busy_pct=95.1 synth_cells=21529 ... setup_slack_ns=0.91462 hold_slack_ns=0.065665
   SIGNOFF PASS iseo_tcn: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_busy_pct=94.9 synth_cells=22877 ... setup_slack_ns=0.78641 hold_slack_ns=0.033008
   SIGNOFF PASS iseo_tcn_final: 31 passed; not applicable: rebuilt, levels, faults

The steps of the target are listed below with their time.

============================== ====== ========= ======================================
Step                           Result Time      Figure
============================== ====== ========= ======================================
signoff-run, base              pass   1,292 s   build to GDS and whole sign-off
check-floorplan                pass   3 s       utilization, keep-outs, pins, layers
check-scan-shift               pass   3 s       eight chains
check-fourstate, -netlist      pass   1 s, 1 s  no control output unknown after reset
clock-report                   pass   9 s       SRAM lead and aclk mean in their window
latency-probe                  pass   1 s       10 cycles, 1,680 channels
signoff-run, final             pass   1,342 s   build to GDS and whole sign-off
check-floorplan, final         pass   5 s
check-scan-shift, final        pass   4 s       eight chains
check-fourstate, -netlist      pass   0 s, 2 s
clock-report, final            pass   10 s
latency-probe-final            pass   3 s       11 cycles, 1,680 channels, residual
                                                layers 0, 2 and 4 and none
compare-layouts                pass   1 s       4 of 4 groups equal
============================== ====== ========= ======================================

3 Layout comparison
===================

The comparison of the two routed databases of this run is the record that
the final revision keeps the base's outline, pins, macro places and power
grid. Its output is shown below.

.. code-block:: text

   compare_layouts: .../base/6_final.odb against .../final/6_final.odb
   PASS  outline   die 2400.000 x 1600.000 um, core 15360 15120 2384640 1583820 dbu
   PASS  pins      207 and 207 pins, names, layers, shapes and places
   PASS  macros    10 and 10 macros, names, locations and orientations
   PASS  straps    3967 and 3967 shapes on Metal5 TopMetal1, stripes: VDD Metal5 30,
                   VDD TopMetal1 16, VSS Metal5 30, VSS TopMetal1 16
   compare_layouts: 4 of 4 groups equal

4 Hand-off
==========

``make handoff`` and ``make REVISION=final handoff`` then wrote the views
of each revision from this run and passed all 47 of their checks each.
Their figures are listed below.

================================== ============================ ============================
Check                              Base                         Final
================================== ============================ ============================
outline and pins                   2400 x 1600 um, 205 pins     2400 x 1600 um, 205 pins
wire capacitance slow, typ, fast   352.5, 314.7, 277.0 pF       384.9, 343.7, 302.5 pF
clock-to-output slow, typ, fast    2.141, 1.335, 0.896 ns       2.210, 1.382, 0.932 ns
worst IR drop VDD, VSS             0.800, 0.845 mV              0.968, 0.697 mV
================================== ============================ ============================

5 Not judged
============

The SRAMs are black boxes in DRC and LVS, density was not checked, the IR
drop is static with ideal supplies at the TopMetal1 pins, and 348 (base)
and 364 (final) compare points of the rtl check rest on 20,000 random
cycles. The two surviving mutants of each revision are discussed in the
Iseo-TCN design review, section 6.
