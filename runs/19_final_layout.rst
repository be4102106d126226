.. ====================================================================
.. 19_final_layout.rst
.. Run record of the final revision's release 1.2 layout
.. ====================================================================

============================================================
Run 19: the final revision's layout of release 1.2
============================================================

1 Cause
=======

The final revision of release 1.2 carries RESULTS_SENT, reads
0x15E0_7C07 and keeps its register file's select terms by name
(Iseo-TCN design specification, section 16). Its worst setup path in
release 1.1 ran from ``rst_n`` into the first stage of the core reset
synchronizer, which stood 1,422.9 um from its pin, because the stage was
free to move toward the loads of its reset tree. The layout was built
again by the final's flow variant, in the base outline, with changes in
files that only the final revision reads.

2 Changes
=========

``flow/reset_sync_final.tcl`` runs before the first placement. It places
the first stage of each reset synchronizer on the free site nearest its
reset pin, clear of halos, fixed cells and the strap columns, and fixes
it, so the spare clusters keep clear of it and the scan stitch orders it
by its new place. ``flow/pre_global_place_final.tcl`` then checks that
each stage is still there and that its chain goes on to its own second
stage.

With the two stages fixed, the spare script placed 36 clusters instead of
38, and a repair buffer of the first routed layout stood 206.1 um from the
nearest cluster, so the spare report failed. Row area whose cells would
lie more than 195 um from every cluster centre is now closed with
placement blockages before global placement (259 row spans, 0.13 mm2), and
``flow/pre_detail_route_final.tcl`` lifts them before the fill cells,
since bare spans broke the kit's extra DRC rules (run 18).

3 Result
========

The figures of release 1.1's final (run 17) and of this layout (the
partial record run of commit 050c143 for timing and power, the flow and
the project's reports for the rest) are listed below, in ns where no unit
is given.

========================================= ======================== ========================
Figure                                    Release 1.1 (run 17)     Release 1.2 (this run)
========================================= ======================== ========================
Setup, func, slow                         +0.534                   +0.915
Setup, func, typical                      +1.058                   +1.323
Setup, func, fast                         +1.371                   +1.556
Hold, func, slow                          +0.130                   +0.284
Hold, func, typical                       +0.074                   +0.158
Hold, func, fast                          +0.031                   +0.074
Power at the workload, typical            24.01 mW                 23.80 mW
Cell area (sign-off)                      562,961 um2              564,525 um2
Synthesized cells (sign-off count)        22,877                   22,911
Spare clusters, cells, largest distance   38, 684, 189.5 um        36, 648, 194.2 um
Core first stage to ``rst_n``             1,422.9 um               16.7 um
AXI first stage to ``aresetn``            46.4 um                  21.5 um
Router markers, antenna violations        0, 0                     0, 0
========================================= ======================== ========================

The worst setup paths are still the reset inputs, now through a hold
delay cell (``dlygate4sd3``, 0.62 ns at the slow corner) that the hold
repair puts in front of each first stage, because the shift mode checks
hold at its D input and the flop now sits at the pin.

.. code-block:: text

   setup/func/slow   0.91507 ns, aresetn to u_axi_reset.first_stage$_DFF_P_/D
   setup/func/typ    1.3227 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
   hold/func/fast    0.074102 ns, u_writeback.hist_write_data[255]$_DFF_P_/Q to
                     g_hist[7].u_hist_bank.u_sram/A_DIN[31]
   record            14 figures were written to runs/signoff.csv, not compared

The layout comparison with the base was equal in all four groups
(outline, 207 pins, 10 macros, 3,967 strap shapes), the latency probe
gave 11 cycles on all 1,680 channels, ``check-floorplan`` and
``check-scan-shift`` passed (8 chains, 7 x 683 and 168 flip-flops), and
``make kept-nets`` found all 18 kept nets in the synthesized netlist and
the routed DEF. The ``keep`` attribute costs 77 cells (22,921 against
22,844 in the synthesis log, 0.34%) and 800 um2.

4 Not judged
============

The partial runs are not a sign-off. The final's verdict is that of the
release run (run 20). The figures of the layout before the fill fix were
equal to these in every recorded figure.
