.. ====================================================================
.. 30_sp_layout.rst
.. Run record of the single-port derivative's layout and first sign-off
.. ====================================================================

===============================================================
Run 30: layout and first sign-off of the single-port derivative
===============================================================

1 Layout
========

The floorplan of run 29 (attempt D) went through the tree, global and
detailed routing by ``make REVISION=sp final`` at commit 75df0fb, on
2026-12-21 from 22:36 to 22:40. The record lines of the flow are listed
below.

.. code-block:: text

   cts    setup 0.916 (func slow) hold 0.149 (func fast) limits 1 cells 30352 util 57.3 %
   grt    setup 0.915 (func slow) hold 0.142 (func fast) limits 0 overflow 0 cells 30989 util 57.5 %
   route  setup 0.919 (func slow) hold 0.079 (func fast) limits 0 overflow 0 drc 0 cells 30990
   final  setup 0.919 (func slow) hold 0.079 (func fast) limits 0 drc 0, check_routes 0 markers,
          0 antenna violations, area 556005 um2, util 57.5 %

The router converged with no marker. The limit at the tree stage was one
slew in the shift mode, which the global route stage's repair removed.
The layout was built again at da88b26 after a comment in the grid script
and the wrapper's assertion changed. The floorplan database came out
byte-equal, so no later stage ran and the GDS is the same file.

2 Clock tree
============

The routed clock report (``make REVISION=sp clock-report``) is listed
below, at the slow corner unless marked.

.. code-block:: text

   slow   clk registers            4781    1.969    2.082    2.156    0.187
   slow   clk port registers         76    1.981    2.089    2.118    0.136
   slow   aclk registers            169    2.044    2.062    2.096    0.052
   slow   clk SRAM pins              10    1.331    1.366    1.402    0.071
   PASS  sram-lead   slow SRAM pins 0.715 ns ahead of the clk register mean (0.70 +- 0.15)
   PASS  aclk-mean   slow aclk register mean -0.020 ns from the clk register mean (+- 0.15)
   PASS  port-window slow clk  port registers, worst -0.100 ns from the mean
   lead        slow 384 capture registers, mean nominal lead 0.700 ns
   PASS  sram-lead   slow derated lead 0.450 ns at u_gather.hist_capture[105]
                     from g_hist[3] A_DOUT[9] (at least 0.36)
   sram-pins   slow input setup    4.688 ns   hist_write_enable[2] to bank 2 A_MEN
   sram-pins   slow input hold     0.192 ns   hist_write_data[67] to bank 2 A_DIN[3]
   sram-pins   fast input setup    6.637 ns
   sram-pins   fast input hold     0.079 ns   hist_write_data[66] to bank 2 A_DIN[2]
   sram-pins   fast output hold    1.841 ns   bank 5 A_DOUT[2] to its capture register

The bound of 0.36 ns is the final's worst derated lead on its routed tree
(0.499 ns, measured with the same script on the final's routed database
of release 1.3) less the 0.14 ns that the review allows. The broken tree
of ``clock-report-bad`` (SRAM branch on a register leaf) reads -1.707 ns
for the lead and -2.059 ns for the derated lead, and both fail. The
repairs put in 1,042 hold cells, 274 of them delay cells, against the
final's 1,125 and 533.

3 First whole sign-off
======================

``make REVISION=sp signoff-run`` ran the whole configuration on this
layout from 22:41 to 23:11 (29 min 39 s). It ended with SIGNOFF FAIL: 29
checks passed and the record check failed, because ``runs/signoff.csv``
had no row of the derivative yet (run 31 wrote them). The figures are
listed below.

================================ ==========================================
Figure                           Value
================================ ==========================================
setup, slow, typical, fast       +0.919, +1.325, +1.558 ns (``aresetn``)
hold, slow, typical, fast        +0.205, +0.143, +0.091 ns (write data of
                                 bank 2 into ``A_DIN[2]``)
output setup, ``feat_ready``     +1.776 ns at the slow corner
shift setup                      +16.582 ns
port skew, ``clk`` and ``aclk``  0.085 and 0.014 ns at the slow corner
power, computing window          47.793 mW (macros 23.807 mW)
IR drop, VDD and VSS             0.064 %, 0.075 %
synthesized cells                23,135 (size check 21,903 of 97,500)
cell area, utilization           556,005 um2, 57.5 %
die area                         2,701,446 um2, 2013 x 1342 um
routing                          2.35 m, 240,780 vias, 0 violations
DRC, LVS, antennas               0, clean (79,166 instances), 0
bench                            12 of 12 runs, 8.3 s, ``mac_busy_pct`` 94.9
coverage, mutants                99.38 %, 98.62 %; 28 of 30 and 20 of 20
gate-level simulation            24 of 24 items on the synthesized and
                                 routed netlists, with the history macro's
                                 model shell
================================ ==========================================

The project's own checks passed on the same layout: floorplan (56.4 %
placed, 10 macros, halos, orientation, 205 ports on their edges, 8
chains of 4,950 scan flip-flops), scan shift with the gates closed (7
chains of 683 and one of 169) and its three broken copies, four-state
RTL and netlist and the broken copy, kept register select terms (18 of
18 in the netlist and the DEF), spare report (35 clusters, 630 cells,
194.4 um at most, 70 spare flip-flops behind two held-off gates) and its
four broken copies, and the latency probe (11 cycles on all 1,680
channels in the plain and three residual runs) and its broken copies.

4 Not checked
=============

The four-state RTL check and the latency probe failed at first on the
wrapper's assertion, which fired on unknown enables before the reset.
The assertion now judges known values only, and both pass. The history
macro's model shell checks the macro pins, where the wrapper's read
mask hides a meeting of a read and a write, so in the netlist runs a
meeting would show only as a lost read in the bench's results (run 31).
