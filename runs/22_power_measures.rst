.. ====================================================================
.. 22_power_measures.rst
.. Run record of the power measures of release 1.3
.. ====================================================================

==================================================
Run 22: power measures of the final revision
==================================================

1 Cause
=======

Run 21 measured release 1.2's final revision at 54.932 mW while computing
and 13.047 mW while waiting for a frame. The budget showed free-running
flip-flops and the clock tree as 96 % of the waiting power, and, while
computing, pin registers and an allocator that do no work. Each measure
below was built on the final alone and judged on a routed layout of its
own, since the sign-off command's power group needs routed nets (run 21,
section 5). Every layout was built from an empty final build folder in a
scratch clone, with the flow of the commit named.

2 Steps
=======

The following table gives each step's figures. Power is the sign-off
command's ``power_mw`` over the two windows, slack is the flow's own at
the routed stage (setup at the slow corner, hold at the fast one), and
area is the standard-cell area.

================================ ========= ======= =============== ==========
Layout                           Computing Waiting Setup / hold    Area (um2)
================================ ========= ======= =============== ==========
release 1.2 (run 21)             54.932    13.047  +0.914 / +0.084 564,525
data path gates, first layout    \-        \-      -1.341 (tree)   \-
data path gates                  49.201    7.136   +0.800 / +0.104 561,256
spare gates, enables tied low    54.072    12.355  +0.906 / +0.054 564,636
spare gates, register enables    48.438    6.435   +0.913 / +0.083 565,104
engine gate, all measures        48.556    2.433   +0.914 / +0.097 563,192
================================ ========= ======= =============== ==========

The tied-low spare gates were built on release 1.2's RTL. The register-
enable spare gates include the data path gates, and the last line holds
every measure of the release (commit 82cb5fd's sources and flow).

3 Data path gates
=================

The free-running pin registers of the history writes (368 flip-flops),
the history read addresses (72), the weight write data and mask (80), the
address unit's layer pointers (128) and the whole allocator load only
when their bank, pointer or check needs them, behind 19 clock gates. The
first layout missed setup by 1.341 ns at the clock tree stage on paths
from ``rst_n``:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_regs.response_rdata[6]$_DFFE_PP0P_
     0.337 ^ _18719_/X (sg13g2_a21o_2)
     2.973   data arrival time
     1.632   data required time (2.0 ns max_delay)
    -1.341   slack (VIOLATED)

Synthesis had folded the synchronizer's scan bypass multiplexer into the
new loads of the synchronized reset (``_18719_`` takes ``rst_n`` and the
second stage on its AND inputs), so ``scan_mode`` held at 0 no longer cut
the path. With the synchronized reset nets kept as nets of their own, the
bypass maps to one ``sg13g2_mux2_1`` again and setup returned to
+0.800 ns. Computing power fell by 5.73 mW and waiting power by 5.91 mW.

4 Spare gates
=============

The first spare gates were made by the layout with their enables on tie
cells. The sign-off command's constrained check then failed:

.. code-block:: text

   fail endpoints/func: 36 endpoints are unconstrained
   fail endpoints/shift: 38 endpoints are unconstrained: scan_out[0], scan_out[6], ...
   note: 36 register inputs are timed in no mode, by exceptions or case analysis

With a constant enable and ``scan_en`` held at 1 by the shift mode, timing
analysis passes no clock through the gate, so the spares and the scan
inputs after them were timed in no mode, and the shared tree hooks
stopped on registers without a clock arrival. The gates were moved into
the final's RTL with register enables that hold 0, which timing analysis
cannot treat as constants. The spares are then timed in both modes, the
constrained check passes (19 of 19) and no shared script needed a change.
The spare flip-flops' own power fell from 375 uW to 10 uW while
computing, and their subtree of 43 buffers takes 0.03 uW.

5 Engine gate
=============

With the engine gate, about 3,500 flip-flops, the gates below it and the
18 SRAM clock pins stop while the engine waits. The waiting power fell from
6.435 mW to 2.433 mW, and the gate is closed for 1,999 of the window's
2,002 cycles. Computing power rose by 0.118 mW, the gate cells and the
register tree's longer insertion delay (below).

The SRAM branch leaves the tree at its root, so the layout repeats the
engine gate there (section 17.3 of the plan). After that copy the branch
arrived late, and the lead of 0.7 ns was restored by delaying the register
tree's root, so the register mean's insertion delay rose and the SRAM
branch's lead and the ``aclk`` tree's target were derived again. The
clock tree stage's report gives them at the slow corner:

================================ ================ ===============
Figure                           Release 1.2      Engine gate
================================ ================ ===============
clk register mean (tree stage)   1.986 ns         2.264 ns
clk register mean (routed)       1.813 ns         2.007 ns
SRAM lead, tree stage            0.712 ns         0.699 ns
aclk register mean from clk's    \-               -0.025 ns
clk register skew (routed)       0.158 ns         0.226 ns
================================ ================ ===============

The sign-off command's timing groups (clocks, slack, electrical,
constrained, exceptions, sdc) passed on the engine gate's layout, with
setup +0.916 ns and hold +0.106 ns.

6 Budget after the measures
===========================

The following table gives the budget by kind of the last layout, in mW.

========================== ========= =======
Kind                       Computing Waiting
========================== ========= =======
weight SRAM reads          15.424    0.000
history SRAM reads         7.922     0.000
history SRAM writes        0.181     0.000
flip-flops, gated clock    12.199    0.003
flip-flops, free clock     1.270     1.308
clock tree                 5.870     1.056
combinational              3.589     0.002
hold and repair buffers    1.871     0.001
spare cells                0.018     0.008
clock gates                0.212     0.051
========================== ========= =======

While waiting, the register file, the AXI slave, the ingress and the tree
above the gates remain. Their figures rest on the SRAM models' zero power
for a deselected macro, so the waiting figures are estimates.

7 Not run
=========

Sizing for power and a tree with fewer levels were not tried: both
targets were met with margin by the gates. The layouts of this record
were built in a scratch clone; their sign-off runs were power and timing
groups only. Whole sign-off runs of the final's layout are runs 23 and
later.
