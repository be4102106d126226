.. ====================================================================
.. 27_grade_signoff_groups.rst
.. Run record of the 150 MHz grade's sign-off groups and record rows
.. ====================================================================

============================================================
Run 27: sign-off groups and record rows of the 150 MHz grade
============================================================

1 Runs
======

The grade's layout of run 26 (commit 0dbfa2b, built in the main build
folder) went through the sign-off command by groups, before its first
whole run in the release run. Each group ran in an output folder of its
own, on 2026-12-21 between 18:20 and 18:47.

.. code-block:: text

   function_150  lock design bench coverage mutants        5 passed
   timing_150    corners parasitics slack clocks electrical
                 sdc constrained exceptions               8 passed
   record_150    bench size placement routing power slack
                 constrained exceptions sdc clocks        10 passed; record: 19 figures were
                                                          written to runs/signoff.csv
   rest_150      gatesim equiv rtl structure crossings
                 frozen macros grid antenna ir lvs        11 passed; goals failed, since
                                                          this run measured no figure of
                                                          the bench or the die
   iseo_tcn_150_idle_power  power                         1 passed, power_mw=3.044

The goals are judged in a whole run, which measures the bench's occupancy
and the die together. The kit's extra DRC rules ran on the same layout
with ``make REVISION=150 drc-extra``.

2 Figures
=========

The figures of the record run and the other groups are listed below.

================================ ==========================================
Figure                           Value
================================ ==========================================
setup, slow, typical, fast       +0.093, +0.460, +0.659 ns (``feat_data[22]``)
hold, slow, typical, fast        +0.275, +0.150, +0.068 ns (fast at ``feat_valid``)
shift setup                      +17.668 ns
port skew, ``clk`` and ``aclk``  0.152 and 0.015 ns at the slow corner
power, computing window          60.445 mW (47.195 us at 150 MHz)
power, waiting window            3.044 mW
IR drop, VDD and VSS             0.089 %, 0.085 %
synthesized cells                22,918 (size check 21,799 of 97,500)
cell area, utilization           567,307 um2, 55.8 %
bench                            12 of 12 runs, 9.4 s, ``mac_busy_pct`` 94.9
coverage, mutants                99.38 %, 98.61 %; 28 of 30 and 20 of 20
================================ ==========================================

The two surviving mutants are those of the final (section 17.7 of the
Iseo-TCN design specification). Both only add engine clock edges while
every engine register holds its value.

3 Project checks
================

The project's own checks ran on the same layout and passed, and each of
their broken copies failed, as listed below.

.. code-block:: text

   check-floorplan          8 chains, 4,956 of 4,956 scan flip-flops traced
   check-scan-shift         8 chains return the pattern after exactly their length,
                            engine and spare gates closed by their enables
   check-scan-shift-bad     skip: caught; open: caught (engine gate enable tied high)
   check-fourstate(-netlist) no control output unknown; the broken copy: 5 unknown
   clock-report             derated SRAM lead 1.140 ns at the worst of 384 capture
                            registers; broken tree: lead -1.686 ns, caught
   spare-report             38 clusters, 193.8 um reach, 76 spare flip-flops behind
                            2 gates; three broken gate copies caught
   latency-probe-150        1,680 channels at 11 cycles, plain and with residual layers;
                            late, lane and drop copies caught
   compare-layouts-150      die, core, 207 pins, 10 macros, 3,967 strap shapes equal
   kept-nets-150            18 of 18 select terms in the netlist and the routed DEF
   equiv (placed netlist)   EQUIVALENT

4 Not checked
=============

The whole run of the grade's configuration, with its goals and the record
check, ran first in the release run (run 28).
