.. ====================================================================
.. 15_spare_cells.rst
.. Run record of the spare cells in both layouts
.. ====================================================================

=================================================
Run 15: spare cells in the base and final layouts
=================================================

1 Change
========

``flow/spare_cells.tcl`` now runs after the first global placement and
before the scan stitch, for both revisions. It places clusters of 18
spare cells (Iseo-TCN design specification, section 15.4) on a staggered
300 um grid over the cells, pins and free rows of the first placement,
with one cluster each beside the register file, the AXI slave and the
write-back, and adds clusters while a point lies more than 200 um from
one. A square grid of 300 um left spots 212 um from every cluster, so the
rows are 260 um apart and every other one is shifted by half a pitch. The
port buffers that the flow adds later in the bottom-right corner stood up
to 497 um from a cluster when only the cells were covered, so the pins and
the free rows near cells and pins are covered too.

2 Result
========

The base layout holds 36 clusters (26 on the grid, 3 beside modules, 7
added) and the final 38. ``make spare-report`` on the routed DEFs of
commit 6d9d3d0:

.. code-block:: text

   spare_cells: 36 clusters (26 grid, 3 module, 7 added), 648 cells: nand2 72, nor2 72, and2 36,
                or2 36, inv 36, xor2 36, xnor2 36, mux2 36, a21oi 36, o21ai 36, buf 72, dff 72,
                tiehi 36, tielo 36
   PASS  clocks     72 spare flops: 2 on aclk, 70 on clk
   PASS  distance   largest 194.3 um from a standard cell to the nearest complete cluster
   (final)          largest 189.5 um, 38 clusters, 684 cells

``make spare-report-bad`` caught each broken copy: a cluster's cells
removed, a spare flip-flop moved 1000 um, a gate input taken off its tie.
``check-floorplan``, ``check-scan-shift``, ``equiv`` and
``check-fourstate-netlist`` passed on both revisions, with the spare
flip-flops on the chains. The figures before and after, in ns, are listed
below: the flow's extraction and, in parentheses, the sign-off command's
timing and layout groups (the record runs of section 3).

========================= ================ ================ ================ ================
Figure                    Base, release    Base, spares     Final, release   Final, spares
                          1.0                               1.0
========================= ================ ================ ================ ================
Setup, func, slow         +0.914 (+0.915)  +0.906 (+0.906)  +0.812 (+0.786)  +0.556 (+0.534)
Hold, fast                +0.081 (+0.066)  +0.075 (+0.060)  +0.058 (+0.033)  +0.043 (+0.031)
Global-route overflow     4 edges          1 edge           0                0
Router markers, antennas  0, 0             0, 0             0, 0             0, 0
Power (sign-off), mW      22.30            23.37            22.95            24.01
========================= ================ ================ ================ ================

The flow is deterministic. A rerun of the final revision with the spares
switched off gave +0.812 ns again, so the final's lower setup margin comes
from the placement that the spares disturb. Its worst paths are a
50-level requantizer path and ``rst_n`` into the core reset synchronizer,
which now lands near y = 1418 um instead of 1149 um. An arrangement with
a 190 um reach (40 clusters) gave +0.264 ns, so the 200 um reach stands.

3 What failed or was not kept
=============================

Two more clusters beside the register file's interrupt and read-data
registers were tried, for the metal change's logic. The clock tree step
then stopped: the SRAM branch of the tree had no rising ``clk`` arrival
at ``g_hist[0].u_hist_bank.u_sram/A_CLK`` (``(clk ^) r ---:---``), so the
balance of the SRAM lead could not be measured. That arrangement was
dropped, and the ECO's logic was kept near the interrupt register by its
own mapping instead (run 16). The clock balance now names such a pin in
its error.

The sign-off record rows of the base and final revision were written
again from partial runs (timing and layout groups) at commit 06ce721,
because the cell area, power, wire length and endpoints moved with the
spares.
