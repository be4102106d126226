.. ====================================================================
.. 25_grade_trial.rst
.. Run record of the 150 MHz grade's placement trial
.. ====================================================================

============================================================
Run 25: placement trial of the 150 MHz grade
============================================================

1 Setup
=======

The final revision's RTL of release 1.3, unchanged, was synthesized with
the grade's functional constraints (``clk`` 6.666 ns, ``aclk`` 13.332 ns,
port budgets in ns) and placed by the grade's flow variant in the base
outline. The grade's patch was empty, and the hooks that fix the feature
port registers at their pins and move the SRAM branch's gate were not yet
written. Placement has ideal clocks, so the SRAM clock pins were given
an ideal latency of -1.1 ns in the placer's session and in the trial's
path report (``make REVISION=150 place-paths``), which is the derated
worth of the planned 1.5 ns lead at a capture register. Scan flip-flops
and clock gates were in the netlist, and the derates and uncertainty are
the functional constraints'. Synthesis gave 22,888 cells and a worst
slack of -1.344 ns, which is the SRAM read without the lead.

2 Worst paths by class
======================

The report of the detailed placement at the slow corner is listed below
(one worst path for each class, out of the 5,563 worst endpoints).

======================== ======= ====== ========= =======================================================
Class                    Slack   Levels Endpoints Worst path
======================== ======= ====== ========= =======================================================
SRAM read                +0.156  3      384       history bank 7 ``B_DOUT[25]`` to its capture register
SRAM input               +3.031  4      165       ``u_tap_agu.hist_read_enable[7]`` to bank 7 ``B_MEN``
reset input              +0.979  7      4         ``rst_n`` into the synchronizer bypass
feature port             -0.030  1      34        ``feat_valid`` to ``u_ingress.valid_pin``
result port              +0.536  10     73        ``res_ready`` to the result FIFO's read pointer
AXI port                 +4.100  9      108       ``axi_awvalid`` to the write address register
register file to aclk    +0.855  20     27        request address to ``u_regs.response_rdata``
scale multiply           +0.616  31     116       ``u_requant.scale[2]`` to ``partial_low[31]``
rounding and saturation  +0.837  19     381       layer register to ``layer_residual_scale``
tap pointer              +0.848  24     345       ``u_sequencer.layer`` to ``u_tap_agu.read_row_base[8]``
adder tree               +0.352  33     335       ``u_mac.partial[2][0]`` to ``u_mac.sum[23]``
gather crossbar          +3.002  13     154       core reset to the tap valid register
write-back               +0.379  26     578       core reset to ``u_writeback.res_data[29]``
sequencer                +0.965  17     222       ``u_sequencer.layer[3]`` to ``dilation[2]``
register file            +0.607  24     1,831     core reset to ``u_regs.response_rdata[10]``
other                    +0.528  24     806       allocator index to ``region_size[9]``
======================== ======= ====== ========= =======================================================

The worst slack was -0.030 ns, 0.4 % of the period, and the total
negative slack -0.030 ns, so the trial met the rule of routing only within
about 5 % of the period. At 120 MHz the two-stage scale multiply had been
the worst data path after global placement at about 7.4 ns. Synthesized
for 6.666 ns it took 31 levels and kept +0.616 ns, and the adder tree with
the accumulation kept +0.352 ns.

3 Cause and outcome
===================

The only negative class was the feature port. ``u_ingress.valid_pin``
stood 858 um east and 483 um north of ``feat_valid``, pulled into the
core by its loads, so the route and two repair inverters took 0.41 ns of
the 1.27 ns that the budget leaves inside. At the tree stage of the same
netlist the path missed by 0.037 ns. No class needed an RTL change, so no
long path was cut, no logic was moved between stages and no stage was
added: the grade keeps the final's pipeline and its 11-cycle latency. The
fix went into the layout (run 26): the 34 registers at the feature ports
are fixed at their pins before the first placement.

4 Not checked
=============

The trial's slacks rest on ideal clocks with one lead for all 18 SRAM
pins. The SRAM class was judged at the tree stage (run 26), where the
derated lead at the worst capture register is measured.
