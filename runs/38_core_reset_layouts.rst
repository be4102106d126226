.. ====================================================================
.. 38_core_reset_layouts.rst
.. Run record of the AXI slave repair and the release 1.8 layouts
.. ====================================================================

=================================================================
Run 38: AXI slave at a core reset and the layouts of release 1.8
=================================================================

1 Cause
=======

The testbench's ``core_reset`` test holds a CTRL write that the slave has
accepted behind a read response that the master holds across core resets
of 4, 16 and 64 cycles, and a CTRL write whose address is accepted before
a four-cycle reset and whose data after it. On release 1.7's slave the
sign-off command's bench group failed it (``signoff run
signoff/iseo_tcn.toml --only bench``, 14 of 15 items, in a clone of
fa4a6d2 with the new testbench copy):

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL core_reset cycle 11677: CTRL write queued
   behind a held response at a 4-cycle core reset answered 00, SLVERR expected
   (interface section 5.3)

The slave cleared its held address and data only with the AXI reset, and
looked at the core reset only for the access that it was selecting or
that waited for the register file. A held access was therefore issued once
the synchronized reset was high again.

2 Fix
=====

Commit 71b43f3 gives the held write address, write data and read address
a stale flag each, set while the core reset is seen and cleared with the
part when its access is selected. A stale access is answered SLVERR and
never reaches the register file (Iseo-TCN design specification, section
22.1). The same bench group passed 15 of 15 items on the base. In a CI
run of commit bf7c815 (40 of 40 steps) the function checks of the base,
final, grade, derivative and fmetal revisions, with coverage and mutants,
passed.

3 Layouts
=========

Every layout was made again in the main build folder on 2026-12-23
between 03:44 and 06:13, first on the RTL change alone and then with each
mend of the flow. The tries are listed below, with setup and hold in the
flow's own report after routing. Several layouts ran side by side on 15
cores.

+------+------------------------+------------------------------------------------------------------------+
| Try  | Flow                   | Outcome                                                                |
+======+========================+========================================================================+
| 1    | RTL change alone       | base routed, setup +0.911 ns, hold +0.077 ns (the flow's own report).  |
|      |                        | Final stopped by the route gate at setup -1.522 ns, from ``rst_n``     |
|      |                        | through the consensus gate ``_18799_`` (sg13g2_a21o_1) into            |
|      |                        | ``u_regs.response_rdata[8]``, under the 2.0 ns bound. Grade failed the |
|      |                        | capture check with 262 read bits buffered. Derivative failed in the    |
|      |                        | SRAM branch balance: no rising ``clk`` arrival at                      |
|      |                        | ``g_hist[0].u_hist_bank.u_sram/A_CLK``. Metal failed to join           |
|      |                        | ``_00864_``, the base's reset root, which had no straight piece of 3.2 |
|      |                        | um.                                                                    |
+------+------------------------+------------------------------------------------------------------------+
| 2    | bound ends at the      | base +0.919 / +0.105 ns, final +0.914 / +0.071 ns, derivative +0.916 / |
|      | first stage (d94a162)  | +0.051 ns. Grade failed in the SRAM branch balance, passed it on a     |
|      |                        | rerun, then failed the capture check on two read bits (``g_hist[2]``   |
|      |                        | B_DOUT[28], ``g_weight[1]`` A_DOUT[36]); with the read data nets held  |
|      |                        | +0.074 / +0.054 ns. Metal: two nets routed again whole, then an        |
|      |                        | antenna violation at ``spare_18_a21oi_0/B1`` on                        |
|      |                        | ``u_axi_slave.request_address[3]`` (Metal4 cumulative ratio 368.03     |
|      |                        | against 200, while the net's other pins saw 4 to 27); with branches    |
|      |                        | only on pieces that reach a pin below Metal5 routed clean. Fmetal      |
|      |                        | found no reset leaf until the root was taken behind the consensus      |
|      |                        | gate.                                                                  |
+------+------------------------+------------------------------------------------------------------------+
|      | record runs with       | the constrained check failed on the final, grade and derivative:       |
|      | ``--only`` on these    | ``port_hold: 1 ports are timed against a clock for setup, with hold    |
|      | layouts                | cut (give an asynchronous one a set_max_delay): rst_n``.               |
+------+------------------------+------------------------------------------------------------------------+
| 3    | 4.0 ns on every path   | base +0.914 / +0.102 ns. Final, grade and derivative failed in the     |
|      | from ``rst_n``         | SRAM branch balance; the final's register tree was rooted on           |
|      |                        | ``clkbuf_0_clk`` (sg13g2_inv_16), and the SRAM branch root copies the  |
|      |                        | register root. Metal -0.293 ns from ``request_address[12]`` through 13 |
|      |                        | spare gates in five clusters into ``u_regs.irq``, and -0.269 ns with   |
|      |                        | repeaters from 150 um. Dropped.                                        |
+------+------------------------+------------------------------------------------------------------------+
| 4    | 2.0 ns to the first    | base +0.918 / +0.037 ns, final +0.907 / +0.113 ns, grade +0.068 /      |
|      | stage and one period   | +0.045 ns, metal +0.918 / +0.038 ns, fmetal +0.623 / +0.113 ns.        |
|      | on every other path,   | Derivative: the ``aclk`` delay chain reached 40 pads with 0.310 ns     |
|      | buffer root for the    | left; with 80 allowed, 53 and 9 pads left the registers 4.5 ns apart,  |
|      | SRAM branch (3a83e5a)  | because each pad went before one of four tree buffers on the port net. |
|      |                        | With each pad before all of them +0.914 / +0.062 ns, 2 pads.           |
+------+------------------------+------------------------------------------------------------------------+

The SRAM branch failure of try 1 (derivative) and try 2 (grade) did not
come back in try 2's rerun, which differed by a guard for an inverting
tree root that did not act there. The guard stayed out until try 3 showed
the inverting root, and it stands in try 4. The cause of the rerun's
different tree was not found.

In try 1 the grade's 262 buffered read bits came with the unbounded
``rst_n`` paths, and in try 2 two were left. The commit message of
d94a162 says three; the reports of try 2 list two.

In try 4 the metal change takes 83 gates (56 logic gates and 27
buffers) and 4 flip-flops from 18 clusters, with 156 nets and 36,159.7 um
of new wire on Metal1 to Metal4. The fmetal change takes 26 gates (20
logic gates and 6 buffers) and 1 flip-flop from 10 clusters, with 59 nets
and 12,171.3 um. The fmetal stage's report is given below.

.. code-block:: text

   eco_fmetal: reset tree from _18799_ behind the scan bypass
   eco_fmetal: level register spare_29_dff_0, 261.9 um from the FIFO's registers
   eco_fmetal: read data register 1039.0 um from the level register
   eco_fmetal: gate enable register 990.8 um from the FIFO's registers
   eco_fmetal: 4 signals of the final feed the change through spare buffers beside their drivers
   eco_fmetal: u_regs.hit_status has no straight piece to join and is routed again
   eco_fmetal: 26 gates, 1 register, 41 nets to route, 18 nets of the final with new branches
   eco_wires: PASS, 59 nets, 12171.3 um, layers Metal1 Metal2 Metal3 Metal4

Try 3 ran on the working tree of bf7c815 with the 4.0 ns bound, which
was never committed. The release digests were written from try 4's build
of 3a83e5a (commit 453f4f2), and the record rows (commit 5bfbb67) from
``--record`` runs of the figure groups (bench, size, placement, routing,
power, slack, constrained, exceptions) on the same layouts. Those runs
gave the final 48.798 mW computing and 2.518 mW waiting, and the fmetal
revision 48.863 and 2.521 mW, above release 1.7's fmetal goal of
48.856 mW, which was the final of release 1.3 plus 0.3 mW. The goals were
taken again from the new final by the same rule, 49.098 and 2.618 mW.

4 Port timing probe
===================

A probe bench outside the repository ran the base and the final revision
at commit fa4a6d2 in Verilator, at 120 MHz. Edge 0 is the ``clk`` edge at
which the register file takes the CTRL write (``u_regs.accept`` high in the
cycle before). The results are listed below. They set the figures of the
Iseo-TCN interface, sections 4.2, 5.2, 6 and 8.2, and of the design
specification, section 6.1.

+----------------------------------------+--------------------------------+----------------------------+
| Case                                   | Base                           | Final                      |
+========================================+================================+============================+
| frame period, one 32-to-32 layer, K =  | 269, 269, 269, 269 cycles      | 269, 269, 269, 269 cycles  |
| 4 to 1, frames back to back            |                                |                            |
+----------------------------------------+--------------------------------+----------------------------+
| ENABLE = 1, network legal              | BUSY 1, check to 18, CLEARING  | the same, BUSY 0 at 543    |
|                                        | 19 to 530, RUNNING 531,        |                            |
|                                        | ``feat_ready`` 532, BUSY 0 at  |                            |
|                                        | 542                            |                            |
+----------------------------------------+--------------------------------+----------------------------+
| ENABLE = 1, TAPS = 0                   | CONFIG_ERROR 19, ERROR 20      | the same                   |
+----------------------------------------+--------------------------------+----------------------------+
| ENABLE = 0 while running, no frame     | ``feat_ready`` 0 at 2, RUNNING | the same                   |
|                                        | 0 at 3                         |                            |
+----------------------------------------+--------------------------------+----------------------------+
| ENABLE = 0 while running, first beat   | accepted and processed (8      | the same                   |
| at edge -2 to +2                       | result beats each)             |                            |
+----------------------------------------+--------------------------------+----------------------------+
| first beat offered at edge +3 to +5    | never accepted                 | the same                   |
+----------------------------------------+--------------------------------+----------------------------+
| ENABLE = 0 at edge 10 of the check, or | check or clear ends, stopped,  | the same                   |
| 110 of the clear                       | ``feat_ready`` stays 0         |                            |
+----------------------------------------+--------------------------------+----------------------------+
| failing check, ENABLE = 0 at edge 10   | CONFIG_ERROR only at 19, ERROR | the same                   |
|                                        | at 20                          |                            |
+----------------------------------------+--------------------------------+----------------------------+
| pass                                   | BUSY from the first beat's     | the same                   |
|                                        | edge, 0 one edge after the     |                            |
|                                        | last push                      |                            |
+----------------------------------------+--------------------------------+----------------------------+
| last push P, FRAME_DONE,               | P, P+1, P+1, P+2               | the same                   |
| ``res_valid``, transfer                |                                |                            |
+----------------------------------------+--------------------------------+----------------------------+
| take to ``axi_bvalid`` or              | 1 edge, weight read 7          | the same                   |
| ``axi_rvalid``                         |                                |                            |
+----------------------------------------+--------------------------------+----------------------------+
| AR, AW and W at one edge; AR two edges | write first; read first        | the same                   |
| before AW and W                        |                                |                            |
+----------------------------------------+--------------------------------+----------------------------+
| last beat pushed at the edge at which  | no RESULTS_SENT                | counted for the next event |
| RESULTS_SENT is set                    |                                |                            |
+----------------------------------------+--------------------------------+----------------------------+

The probe is not in the repository and runs in no check. Only the one
network above was used for the frame period and the BUSY edges.

5 Not checked
=============

The grade's, derivative's and fmetal revision's edges were not probed;
they share the final's sequencer. The review of the slave change
(Iseo-TCN design review, section 15) ran its random bench on the base
revision only.
