.. ====================================================================
.. 07_signoff_hold_margin.rst
.. Whole sign-off after raising the hold margin
.. ====================================================================

================================================
Run 7: whole sign-off with a larger hold margin
================================================

1 Cause
=======

Run 6 passed, but with 5.7 ps of hold slack at the fast corner on the
byte-mask pins of history bank 6 (``u_writeback.hist_write_mask[24]`` to
``A_BM[0]``). The flow's own extraction read 45 ps on the same path. The
flow extracts with the kit's single nominal model, while sign-off takes
the minimum RC at the fast corner, so the flow reads about 40 ps more
hold slack on these short SRAM input paths than sign-off does. A repair
margin of 0.1 ns therefore left too little at sign-off.

2 Fix
=====

The hold margin of every repair was raised from 0.1 ns to 0.15 ns (commit
2d71caf). The flow then read 81 ps of hold after extraction, for 365 more
cells, and the layout was signed off again (commit 2d71caf, 41 minutes).
The run ended with SIGNOFF PASS, 29 checks passed and five not
applicable, and its figures were recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed, 831 s
   figures: ... power_mw=22.301 setup_slack_ns=0.91462 hold_slack_ns=0.065665
   SIGNOFF PASS iseo_tcn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Before and after
==================

The worst slack of each mode and corner before and after the change is
listed below (ns).

====== =================== ============= ============= ============ ============
Mode   Corner              Setup, run 6  Setup, run 7  Hold, run 6  Hold, run 7
====== =================== ============= ============= ============ ============
func   slow_1p08V_125C     +1.215        +0.915        +0.180       +0.282
func   typ_1p20V_25C       +1.504        +1.321        +0.080       +0.150
func   fast_1p32V_m40C     +1.678        +1.555        +0.006       +0.066
shift  slow_1p08V_125C     +17.62        +17.55        +0.180       +0.282
shift  typ_1p20V_25C       +20.10        +20.05        +0.080       +0.150
shift  fast_1p32V_m40C     +21.43        +21.40        +0.006       +0.066
====== =================== ============= ============= ============ ============

The worst setup item in both runs is the bounded route of ``aresetn`` into
its synchronizer, which lost 0.3 ns to the added buffers. The worst data
path keeps more than 1.2 ns. The worst hold item is now a data pin of
weight bank 0 (``u_sequencer.weight_data[2]`` to ``A_DIN[34]``). The other
figures changed little, as listed below.

============================ ================= =================
Figure                       Run 6             Run 7
============================ ================= =================
Standard cells, cell area    28,682, 516,843   29,047, 520,386
                             um2               um2
Utilization                  54.4 %            54.5 %
Power, workload, typical     22.28 mW          22.30 mW
Static IR drop, worst net    0.071 %           0.070 %
Clock skew, port skew        0.183, 0.086 ns   0.186, 0.097 ns
DRC, LVS, antenna, router    clean             clean
============================ ================= =================

The project's own checks of this layout (floorplan and scan, scan shift
on all eight chains, four-state RTL and netlist, latency probe, clock
report, hand-off views) passed as well. The SRAM branch leads the
register mean by 0.690 ns at the slow corner, and the ``aclk`` register
mean lies 66 ps from the ``clk`` register mean.

4 Not judged
============

As in run 6, the SRAMs are black boxes in DRC and LVS, the IR drop is
static and fed over the block's own TopMetal1 pins, density was not
checked, and 348 compare points of the rtl check rest on random cycles.
