.. ====================================================================
.. 34_fmetal_signoff.rst
.. Run record of the fmetal revision's sign-off groups and benches
.. ====================================================================

===================================================================
Run 34: sign-off groups, record rows and benches of fmetal
===================================================================

1 Runs
======

The layouts of run 33 went through the sign-off command in the main build
folder on 2026-12-22, each run in an output folder of its own, as listed
below. The testbench of the revision was the final's until the runs from
05:54 on, so the earlier runs that simulate it failed on its STATUS and
ID reads.

.. code-block:: text

   fmetal-trial1   logic timing layout, try D             04:43, 7 min, 19 passed;
                                                          equiv and rtl failed on read data bit 4
   iseo_tcn_final  slack of the final, for the change's
                   slack report                           04:43, 2 min, setup +0.91581 ns,
                                                          hold +0.10591 ns
   fmetal-trial2   equiv rtl frozen, try E                04:52, 5 min, 3 passed; rtl rests on
                                                          random cycles at 348 of 17,786 points
   fmetal-idle-trial  power ir, waiting window            05:00, failed: the final's bench
                                                          reads STATUS 0x15 for 0x05
   fmetal-decks    drc lvs gatesim, try E                 05:38, 26 min, drc (1,572 s) and lvs
                                                          passed; gatesim failed (final's bench)
   record_fmetal   bench size placement routing power
                   slack constrained exceptions sdc
                   clocks (--record)                      05:54, 5 min, 10 passed; 19 figures
                                                          written to runs/signoff.csv
   record_fmetal_idle  the same, waiting window           05:59, 5 min, 10 passed; 19 figures
   fmetal-gatesim  gatesim                                06:06, 3 min, 24 of 24 passed

Every group of the revision's configuration passed in at least one of
these runs on try E, except lock, design, coverage and mutants, which
``make REVISION=fmetal signoff-function`` ran and passed, and goals,
whose figures only a whole run measures. The whole runs of both
configurations are in the release run (run 35).

2 Timing of the change
======================

``scripts/eco_slack.py`` on the record run against the final's slack
run gives the paths of the change, which start or end at the level
register or end at read data bits 3 and 4 or the spare gate's enable
register, as listed below.

.. code-block:: text

   Mode   Corner              Setup     Hold  Worst setup path of the change
   func   fast_1p32V_m40C    +5.577   +0.171  u_axi_slave.request_address[3] to u_regs.response_rdata[4]
   func   slow_1p08V_125C    +1.356   +0.494  u_sequencer.wmem_rvalid to u_regs.response_rdata[3]
   func   typ_1p20V_25C      +4.100   +0.287  u_axi_slave.request_address[3] to u_regs.response_rdata[4]
   shift  fast_1p32V_m40C   +21.266   +0.171  rst_n to u_regs.response_rdata[4]
   shift  slow_1p08V_125C   +17.203   +0.494  rst_n to u_regs.response_rdata[4]
   shift  typ_1p20V_25C     +19.812   +0.287  rst_n to u_regs.response_rdata[4]
   worst hold func fast_1p32V_m40C: changed +0.106008 ns, start +0.105910 ns
   eco_slack: PASS, 6 modes and corners, 1 registers of the change

At the level register's D, setup is +4.953 ns (func, slow) and hold
+0.171 ns (func, fast). The spare gate's enable register has +0.145 ns of
hold at the fast corner. Read data bit 4's setup (+1.361 ns, slow) comes
through the new term. Every other figure of the block equals the final's:
setup +0.916, +1.323 and +1.556 ns, hold +0.241, +0.170 and +0.106 ns at
the slow, typical and fast corners, and ``feat_ready`` output setup
+1.715 ns.

3 Power
=======

The revision's power over the two windows of the Iseo-TCN design
specification, section 17.1, at the typical corner, is listed below
against the final's of release 1.3.

=========== ============== ======================= =============== ===========
Window      Final (run 28) fmetal (this run)       Difference      Goal
=========== ============== ======================= =============== ===========
computing   48.556 mW      49.855 mW               +1.299 mW       52.185 mW
waiting     2.433 mW       3.726 mW                +1.293 mW       6.523 mW
=========== ============== ======================= =============== ===========

The difference is the ``clk`` spare gate's subtree, which now runs in both
windows. Both goals hold with the tie-high on the gate's enable register.

4 Other checks
==============

The checks below ran on try E in the main build folder.

.. code-block:: text

   make REVISION=fmetal check-floorplan           all checks passed (8 chains, 4,954 scan flip-flops)
   make REVISION=fmetal clock-report              passed, port registers within 0.066 ns of their mean
   make REVISION=fmetal check-fourstate           PASS, no control output unknown
   make REVISION=fmetal check-fourstate-netlist   PASS, no control output unknown
   make REVISION=fmetal equiv-synth               EQUIVALENT (exit 0)
   make REVISION=fmetal equiv                     INCONCLUSIVE (exit 2), no relation between the registers
   make REVISION=fmetal eco-wires-bad             caught
   make REVISION=fmetal bench                     12 runs passed
   make fmetal-drained-check fmetal-drained-fault 216 passed, 6 of 6 faults detected
   make fmetal-results-check                      1,253 passed
   make bench-fmetal-bad                          fifo_only, second_stage, id_without_bit_3 and
                                                  enable_low caught by the bench, reset_one by
                                                  the level monitor

The scan shift check and spare report on the revision, with their start
and held cases, the mask comparisons and their broken copies, the latency
probe and the sign-off function groups (coverage 99.38 % of lines and
98.62 % of branches, mutants 28 of 30 and 20 of 20) ran in the folders of
their own clones on the same layout and sources, and run again in run 35.
The two surviving mutants are the final's (Iseo-TCN design
specification, section 17.7). Two mutants were proved equal to the design
and replaced by the sign-off command, one of them the spare gate's enable
register stuck at 1.
