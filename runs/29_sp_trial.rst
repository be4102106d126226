.. ====================================================================
.. 29_sp_trial.rst
.. Run record of the single-port derivative's floorplan trial
.. ====================================================================

=====================================================
Run 29: floorplan trial of the single-port derivative
=====================================================

1 Setup
=======

The derivative's RTL (the final's with the single-port history wrapper
and ID 0x15E1_7C07) was synthesized with the final's constraints,
unchanged, into 23,145 cells with the single-port macros, 148 more than
the final's 22,997 (the wrappers' address multiplexers). It was placed in
the new outline by the derivative's flow variant, at commits 5d29579 to
75df0fb, on 2026-12-21 from 22:20 to 22:39. Each attempt ran from the
floorplan through global routing in about five minutes with 8 threads.

The outline and the macro places, as the floorplan script built them, are
listed below. The start utilization is the locked rule's, on the base
netlist's cells; the derivative's own netlist, with its tie cells and
taps, filled 55.9 % of the core at the floorplan stage.

.. code-block:: text

   die                2013.00 x 1342.00 um          2,701,446 um2
   core               (15.36, 15.12) to (1997.76, 1326.78), 2,600,235 um2
   start              1,324,362 / 2,600,235         50.93 %
   history banks 0-3  west stack, x 15.36 to 432.00
   history banks 4-7  east stack, x 1581.12 to 1997.76
     bank 0 / 4       y  151.20 to  342.54   MX, pins up
     bank 1 / 5       y  476.28 to  667.62   R0, pins down
     bank 2 / 6       y  676.62 to  867.96   MX, pins up
     bank 3 / 7       y 1001.70 to 1193.04   R0, pins down
   weight bank 0      (613.92, 1134.00) to (1398.40, 1325.34), R0, pins south
   weight bank 1      (613.92,   15.12) to (1398.40,  206.46), MX, pins north

Each bank keeps a 40 um halo. A channel of 130 um leaves 50 um between
the halos, 13 rows of 416.64 um (20,474 um2), which was fixed before the
bands. The stack is 1041.8 um tall with the rows snapped, which leaves
bands of 94 and 96 um of rows above and below the stacks once the halos
are taken off (41,426 and 43,152 um2 beside each stack). The central column is 1069 um wide
between the stacks' halos. The weight banks with their halos take 231 um
at each end, which leaves 848 um of height for the middle of the column.

2 Attempts
==========

Four attempts led to the floorplan as built. What each changed and what
it gained are listed below.

===== ========================================== ===================================================
Try   Change                                     Outcome
===== ========================================== ===================================================
A     the final's hooks in the new outline       the spare cluster step failed: a cell of the first
                                                 placement in the two-row gap between banks 5 and 6
                                                 stayed 222 um from any legal cluster spot after 40
                                                 added clusters. Cells inside a macro halo are now
                                                 left out of the cluster reach, since the legalizer
                                                 moves them out (368 in the first placement of attempt D). Then
                                                 placed at +0.843 ns with ideal clocks.
B     capture registers and ties fixed in the    the legalizer refused fixed cells under a hard
      channel rows, the rows closed with one-row blockage, so the rows are closed in the spans
      hard blockages                             between the fixed cells. Placed at +0.964 ns. At
                                                 global route four write pins of bank 4 missed the
                                                 0.6 ns slew limit (``A_DIN[26]`` at 1.18 ns): their
                                                 hold and slew buffers had been legalized into the
                                                 band below the bank, about 300 um round it, and the
                                                 tree stage had 33 limit misses.
C     blockages on the pin side of each bank     the rows below the lower banks in the bands had
      only                                       been closed too; the west bands gained 3,000 and
                                                 5,700 um2 of cells
D     channel rows opened after the timing-      buffers stand beside the pins: 0 limit misses at
      driven placement                           the tree stage and at global route, overflow 0
===== ========================================== ===================================================

Attempts C and D ran as one run (the layout of run 30). The capture
registers stand within 66.7 um of their pins, and each channel holds 158
tie cells and one spare cluster, because its far end lies 400 um from
the mouth and no cluster outside it reaches that far.

3 Regions
=========

The region report (``make REVISION=sp region-report``) of the placed
block of attempt D is listed below. Row area is the rows clear of the
macros and their halos, and cell area counts every standard cell but fill
and taps.

================ ========= ========= ======= ===========================================
Region           Rows um2  Cells um2 Density Largest units (um2)
================ ========= ========= ======= ===========================================
west band south  43,152    12,461    28.9 %  ingress 9,876, buffers 1,684, spare 555
west band north  41,426    13,394    32.3 %  AXI slave 7,963, buffers 4,162, spare 626
west channel 0   20,474    7,161     35.0 %  capture 4,151, ties 1,742, spare 555, buffers 428,
                                             write-back 285
west channel 1   20,474    7,218     35.3 %  capture 4,151, ties 1,742, spare 555, buffers 486
east band south  43,152    18,757    43.5 %  write-back (result FIFO) 15,007, buffers 3,195
east band north  41,426    0         0.0 %   none
east channel 0   20,474    7,270     35.5 %  capture 4,144, ties 1,800, spare 555, buffers 423
east channel 1   20,474    7,109     34.7 %  capture 4,137, ties 1,800, spare 555, buffers 403
column north     47,186    11,331    24.0 %  register file 5,144, buffers 2,967, AXI slave 2,540
column middle    901,204   420,008   46.6 %  buffers 173,446, register file 53,995, requantizer
                                             49,045, write-back 36,489, gather 27,742
column south     47,186    19,242    40.8 %  write-back 8,181, ingress 7,285, buffers 3,186
all regions      1,246,628 523,952   42.0 %
================ ========= ========= ======= ===========================================

The register file (59,209 um2) stands 91 % in the middle of the central
column and 9 % beside the north weight bank, and none of it in the
north-west band. The AXI slave (10,504 um2) stands 76 % in the band, with
its pin registers, and 24 % beside the weight bank. In attempt B, with
the band rows beside the banks closed, the band held 40 % of the AXI
slave and 7,653 um2 in all. The density outside the macros and halos is
42.0 %, against the plan's estimate of about 45 %. The north-east band
holds no logic, because no port enters there.

4 Timing and congestion
=======================

The worst placed paths by class at the slow corner (``make REVISION=sp
place-paths``), with the SRAM clock pins 0.36 ns ahead as an ideal
latency, are listed below.

======================== ======= ====== ========= =====================================================
Class                    Slack   Levels Endpoints Worst path
======================== ======= ====== ========= =====================================================
SRAM read                +1.324  1      384       weight bank 1 ``A_DOUT[61]`` to its capture register
SRAM input               +4.891  5      110       write enable register to bank 2 ``A_MEN``
reset input              +1.431  4      4         ``aresetn`` into the synchronizer bypass
feature port             +1.465  3      34        ``feat_ready`` register to its port
result port              +1.803  9      74        ``res_ready`` to the result data registers
AXI port                 +7.937  7      108       ``axi_wvalid`` to the write data register
register file to aclk    +2.167  21     14        request address to ``u_regs.response_rdata``
scale multiply           +1.700  45     123       ``partial_low[0]`` to ``product[39]``
rounding and saturation  +2.689  23     484       layer shift to ``clamped[4]``
tap pointer              +2.150  24     376       ``u_sequencer.layer`` to ``write_row_base[8]``
adder tree               +1.721  37     340       ``u_mac.sum[2]`` to ``u_mac.sum[23]``
gather crossbar          +4.439  12     127       core reset to the valid address register
write-back               +2.113  13     657       sequencer state to ``hist_write_data[227]``
sequencer                +2.223  16     226       core reset to ``weight_write_enable[0]``
register file            +1.361  23     1,849     core reset to ``u_regs.wmem_row[7]``
other                    +1.685  23     653       allocator index to ``region_size[10]``
======================== ======= ====== ========= =====================================================

Every class kept more than 1.3 ns. The weight banks' reads are the
slowest SRAM reads, as the review expected (R34). The global route of
attempt D left no gcell edge over capacity, and its tightest area, in the
middle of the central column, was at 98 % of what detailed routing can
fill (104 % in attempt B). Demand over the adjusted capacity by region is
listed below (the flow holds back 65 % of Metal2 and 50 % of Metal3, so
a value above 1 can still have free tracks).

=========================== ============ ============ ============ ============
Region                      Metal2       Metal3       Metal4       Metal5
                            mean / max   mean / max   mean / max   mean / max
=========================== ============ ============ ============ ============
channel, banks 0 and 1      0.26 / 1.90  0.25 / 0.93  0.08 / 0.47  0.19 / 0.69
channel, banks 2 and 3      0.25 / 1.71  0.23 / 0.93  0.07 / 0.31  0.19 / 0.62
channel, banks 4 and 5      0.26 / 1.52  0.25 / 0.82  0.08 / 0.39  0.19 / 0.69
channel, banks 6 and 7      0.25 / 1.33  0.25 / 0.93  0.08 / 0.39  0.18 / 0.69
edge of weight bank 0       0.30 / 1.90  0.25 / 0.93  0.13 / 0.71  0.18 / 0.55
edge of weight bank 1       0.24 / 0.95  0.23 / 0.93  0.14 / 0.71  0.21 / 0.69
whole die                   0.20 / 1.90  0.17 / 1.17  0.14 / 0.94  0.13 / 1.03
=========================== ============ ============ ============ ============

The congestion map shows the west channel mouths and the trunk from
them to the north-west band as the busiest area outside the column,
where the AXI and register file nets run north. With no overflow and
every class positive, the layout went on to detailed routing (run 30).

5 Not checked
=============

The region report counts a cell in the region that holds its centre, and
treats the two-row gaps between banks as halo. The slacks of this record
rest on ideal clocks; the SRAM class is judged at the tree stage by the
derated lead (run 30). Attempt A's trial was not routed.
