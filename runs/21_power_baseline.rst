.. ====================================================================
.. 21_power_baseline.rst
.. Run record of release 1.2's power over two windows
.. ====================================================================

===========================================================
Run 21: release 1.2's final revision, computing and waiting
===========================================================

1 Cause
=======

Release 1.2 signed off 23.80 mW for the final revision (run 20). That
figure is an average over the whole workload run, about half of whose
cycles are the weight load over AXI4-Lite, so it describes neither the
power while the engine computes nor the power while it waits for a frame.
Release 1.3 sets its power targets against both states, so both were
measured first on release 1.2's final RTL and layout.

The final bench now prints the two windows of the workload run as FIGURE
lines (commit c283845), and the run gained a 25th frame. The RTL, the
flow and the layout are those of release 1.2: the final layout was
rebuilt at commit c283845 from an empty build folder, and its cell area
(564,525 um2), setup (+0.914 ns at the flow's own extraction) and cell
count equal run 20's. Only the testbench differs.

2 Windows
=========

The computing window is the occupancy figure's, from the last result beat
of frame 8 to that of frame 23. The waiting window starts at the
write response that clears IRQ_STATUS after the 24th frame (FRAME_DONE and
RESULTS_SENT raised, read and cleared) and ends at the first beat of a
25th frame, 2,000 ``clk`` cycles later, with both clocks running and no
other transfer on any port.

.. code-block:: text

   FIGURE mac_busy_pct 94.9
   FIGURE compute_from_ns 192527.901
   FIGURE compute_to_ns 251532.621
   FIGURE wait_from_ns 251759.306
   FIGURE wait_to_ns 268433.973
   FIGURE wait_cycles 2000

3 Figures
=========

Each configuration was run with ``--only power,ir`` in its own output
folder, side by side (``signoff/iseo_tcn_final.toml`` with the computing
window and ``signoff/iseo_tcn_final_idle.toml`` with the waiting one).
Both power checks passed their four items. The run's activity annotated
100 % of the 112,773 pins in both windows, clock pins included (the check
asks for 95 %).

.. code-block:: text

   iseo_tcn_final       PASS  power  4 of 4 items passed, 203 s
                        annotated: 100 % (at least 95), of 112773 pins
                        note: activity is counted from 192528 to 251533 ns of the run's 273409
                        PASS  ir     2 of 2 items passed, 329 s
                        figures: power_mw=54.932
   iseo_tcn_final_idle  PASS  power  4 of 4 items passed, 204 s
                        annotated: 100 % (at least 95), of 112773 pins
                        note: activity is counted from 251759 to 268434 ns of the run's 273409
                        PASS  ir     2 of 2 items passed, 332 s
                        figures: power_mw=13.047

The following table gives the sign-off command's figures of both windows.

======================= ========= =======
Figure                  Computing Waiting
======================= ========= =======
power_mw                54.932    13.047
internal_power_mw       45.398    10.446
switching_power_mw      9.524     2.591
leakage_power_mw        0.010     0.010
clock_power_mw          8.017     5.119
sequential_power_mw     17.676    7.922
combinational_power_mw  5.412     0.003
macro_power_mw          23.827    0.003
ir_drop_pct             0.117     0.093
======================= ========= =======

Neither figure can be compared with the whole run's 23.80 mW of run 20:
each covers one state of the engine, and the whole run is about half
weight load.

The waiting figure rests on the SRAM models, which give no power for a
macro whose enables are low even though its clock runs. Its 0.003 mW of
macro power is therefore an estimate, and so is every figure below that
counts SRAMs while they are deselected.

4 Budget
========

``scripts/power_budget.py`` sums the per-instance power file of each run
by unit and by kind. It traces the clock network through buffers,
inverters and clock gates in the routed DEF, so that a flip-flop counts
as gated when a clock gate stands between it and its port. It splits
each SRAM's power into reads and writes by the Liberty energy of each
access kind and the duty of its enables in the run (an estimate). The
kinds of both windows are given in the following table, in mW.

========================== ========= ======= ===============
Kind                       Computing Waiting Computing share
========================== ========= ======= ===============
weight SRAM reads          15.426    0.000   28.1 %
history SRAM reads         8.212     0.000   14.9 %
history SRAM writes        0.189     0.000   0.3 %
flip-flops, gated clock    10.022    0.003   18.2 %
flip-flops, free clock     7.280     7.553   13.3 %
clock tree                 7.881     5.016   14.3 %
combinational              3.592     0.002   6.5 %
hold and repair buffers    1.819     0.001   3.3 %
spare cells                0.375     0.366   0.7 %
clock gates                0.136     0.103   0.2 %
========================== ========= ======= ===============

While waiting, the engine's free-running flip-flops (write-back 2.37 mW,
sequencer 1.27, address unit 1.26, allocator 0.97) and the clock tree
take 96 % of the power. While computing, the SRAM reads take 43 %, the
data path's gated flip-flops 18 % and the clock tree 14 %. The free-
running pin registers of the history writes (1.65 mW), the allocator
(0.98 mW, idle after the enable check) and the spare flip-flops
(0.38 mW) are the largest shares that do no work while computing.

5 Not run
=========

The power check needs routed nets: on the placed DEF of the same layout
it stopped with "extraction found no routed net", so power measures of
this release are judged on routed layouts, which the flow reaches about
one minute after placement. The other sign-off groups were not run on
this layout, which is release 1.2's (run 20).
