.. ====================================================================
.. 17_release.rst
.. Release run of the three revisions from a clean checkout
.. ====================================================================

=======================================================
Run 17: release run of the three revisions, release 1.1
=======================================================

1 Cause
=======

Release 1.1 adds spare cells to the base and final layouts and the metal
revision, a metal-only change of the base. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 6f5619b with
an empty build folder and an empty HOME, from 04:45 on 2026-12-21. It
rebuilt the base from its sources to GDS with its spares, signed it off
and ran the project's own checks of its layout, then built and checked
the final revision in the base's floorplan, compared the two layouts, and
made the metal revision by its ECO stage on the base's routed database,
signed it off, proved its netlists equal to its RTL, ran its bench on the
broken copies of its RTL and compared its masks with the base's. All three
sign-off runs applied the release bars, under which nothing may be open.
The hand-off views of all three revisions were then built in the same
clone from these runs.

2 Result
========

All three sign-off runs ended with SIGNOFF PASS under the release bars,
and every figure equals its row in ``runs/signoff.csv``. The last lines of
the three runs are shown below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1073 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iseo_tcn: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 286 s
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iseo_tcn_final: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 291 s
   PASS  drc          3 of 3 items passed, 971 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iseo_tcn_metal: 31 passed; not applicable: rebuilt, levels, faults

The metal run's frozen check held the base layers (the same cells in the
same places, fill included), outline, pins, pin order and the layers
Metal5, TopMetal1, Via4 and TopVia1 to the base's routed DEF of the same
build, with 0 changes each. Its figures were cells_added 0, cells_removed
0, cells_resized 0, cells_moved 0 and nets_rerouted 144 (94 nets routed as
a whole and 50 branches), and its goals bound the first three at 0. The
equivalence tool proved the ECO netlist and the resynthesized netlist
equal to the patched RTL (``metal:equiv``, ``metal:equiv-synth``), and the
same check failed on the ECO netlist with two flip-flops' D inputs
swapped (``make REVISION=metal equiv-bad``, run at commit 06ce721 on the
same layout).

The slack of the change's paths, from the metal run's endpoint tables
(``make eco-slack``, run on this run's output at commit 4a822d5, which
added the script after the release commit):

.. code-block:: text

   Mode   Corner              Setup     Hold  Worst setup path of the change
   func   fast_1p32V_m40C    +3.460   +0.168  res_ready to spare_04_dff_0/D
   func   slow_1p08V_125C    +0.715   +0.485  u_axi_slave.request_address[2]$_DFFE_PP0P_/Q to u_regs.response_rdata[2]$_DFFE_PP0P_/D
   func   typ_1p20V_25C      +2.863   +0.282  res_ready to spare_04_dff_0/D
   shift  fast_1p32V_m40C   +20.999   +0.168  rst_n to u_regs.response_rdata[2]$_DFFE_PP0P_/D
   shift  slow_1p08V_125C   +16.107   +0.485  rst_n to u_regs.response_rdata[2]$_DFFE_PP0P_/D
   shift  typ_1p20V_25C     +19.279   +0.282  rst_n to u_regs.response_rdata[2]$_DFFE_PP0P_/D
   worst hold func fast_1p32V_m40C: metal +0.059933 ns, base +0.059899 ns
   eco_slack: PASS, 6 modes and corners, 4 registers of the change

The hand-off views were built in the same clone: ``make handoff``, ``make
REVISION=final handoff`` and ``make REVISION=metal handoff`` passed 47 of
47 checks each, each from its revision's run above. The steps of the
target are listed below with their result.

============================== ====== ========= ==============================================
Step                           Result Time      Figure
============================== ====== ========= ==============================================
signoff-run, base              pass   1,327 s   build to GDS and whole sign-off
check-floorplan                pass   4 s       utilization, keep-outs, pins, layers, 8 chains
check-scan-shift               pass   3 s       eight chains
check-fourstate, -netlist      pass   1 s, 1 s  no control output unknown after reset
clock-report                   pass   7 s       SRAM lead and aclk mean in their window
spare-report                   pass   4 s       36 clusters, 194.3 um
latency-probe                  pass   1 s       10 cycles, 1,680 channels
signoff-run, final             pass   1,324 s   build to GDS and whole sign-off
check-floorplan, final         pass   4 s
check-scan-shift, final        pass   3 s       eight chains
check-fourstate, -netlist      pass   1 s, 1 s
clock-report, final            pass   9 s
spare-report, final            pass   3 s       38 clusters, 189.5 um
latency-probe-final            pass   3 s       11 cycles, 1,680 channels
compare-layouts                pass   1 s       die, core, 207 pins, 10 macros, straps equal
signoff-run, metal             pass   1,051 s   ECO stage on the base and whole sign-off
check-floorplan, metal         pass   5 s       on the routed database, fill left out
check-scan-shift, metal        pass   4 s       the base's eight chains
check-fourstate, -netlist      pass   0 s, 2 s
clock-report, metal            pass   4 s
spare-report, metal            pass   5 s       78 spares used, listed
latency-probe-metal            pass   1 s       10 cycles, 1,680 channels
equiv, equiv-synth, metal      pass   24 s, 9 s ECO and resynthesized netlists equal to the RTL
bench-metal-bad                pass   746 s     9 broken copies of the metal RTL caught
compare-masks                  pass   43 s      7 layers changed, all on Metal1 to Via3
============================== ====== ========= ==============================================

The target took 4,591 s (76 minutes), 04:45 to 06:02, and all 29 steps
passed. CI (``.ci/run``) ran at the same time in another fresh clone of
the same commit and passed its 36 steps in 24 minutes.

3 Mask comparison
=================

The metal revision's GDS against the base's, from the release run's
``compare-masks`` step:

.. code-block:: text

   Masks changed
     Metal1.drawing       8/0          401 added      180 removed
     Metal2.drawing       10/0        1430 added      773 removed
     Via1.drawing         19/0         209 added      174 removed
     Via2.drawing         29/0         466 added      193 removed
     Metal3.drawing       30/0        1745 added      388 removed
     Via3.drawing         49/0         400 added        0 removed
     Metal4.drawing       50/0         736 added        0 removed

   PASS  layers    7 of 34 layers changed, all on the allowed list
   PASS  instances 122480 cell instances with the same cell and transformation, 248866 via instances compared as shapes (1081 added, 373 removed)
   PASS  cells     358 sub-cells with equal content, new via cells VIA_Via3_XY_s
   compare_masks: PASS, 3 of 3 groups equal or allowed (41 s)

4 Before and after
==================

The figures of release 1.0 (run 14) and release 1.1 (this run) are listed
below. Slack is in ns, from the sign-off command's timing of the func mode.

===================== ============== ============== ============== ============== ==============
Figure                Base 1.0       Base 1.1       Final 1.0      Final 1.1      Metal 1.1
===================== ============== ============== ============== ============== ==============
Setup, slow           +0.915         +0.906         +0.786         +0.534         +0.715
Setup, typ, fast      +1.321, +1.555 +1.315, +1.551 +1.221, +1.481 +1.058, +1.371 +1.315, +1.551
Hold, slow            +0.282         +0.197         +0.183         +0.130         +0.197
Hold, typ             +0.150         +0.118         +0.096         +0.074         +0.118
Hold, fast            +0.066         +0.060         +0.033         +0.031         +0.060
Cell area, um2        520,386        532,289        549,489        562,961        532,289
Wire length, mm       2,224.6        2,260.4        2,391.1        2,411.8        2,291.1
Power, mW             22.30          23.37          22.95          24.01          23.39
IR drop VDD, VSS (%)  0.067, 0.070   0.083, 0.061   0.081, 0.058   0.079, 0.064   0.083, 0.061
Spare cells           none           648            none           684            648, 78 used
Timed endpoints       22,808         22,952         24,050         24,202         22,968
===================== ============== ============== ============== ============== ==============

5 Not checked
=============

The sign-off command skipped the kit's extra DRC rules, as it does in a
release of over 10,000 cells, and did not check density. The SRAMs are
black boxes in DRC and LVS, and IR drop is static with ideal supplies at
the TopMetal1 pins. A whole ``make signoff`` without the release bars was
not run for release 1.1: at this size such a run spends over an hour in
the extra DRC rules for each revision. The metal revision's checks without
them were seen in run 16, and the base and final rows were renewed from
partial runs. Between 348 and 364 compare points of each RTL comparison
rest on random cycles.
