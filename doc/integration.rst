.. ====================================================================
.. integration.rst
.. What the chip must provide around Iseo-TCN
.. ====================================================================

===========================
Iseo-TCN integration notes
===========================

1 Block
=======

Iseo-TCN is delivered as one hard block, ``iseo_tcn``, in IHP SG13G2. Its
ports are specified in the Iseo-TCN interface, section 2. The outline is a
3:2 rectangle of 2400 x 1600 um, fixed at RTL freeze (Iseo-TCN design
specification, section 9.1). The base and final revisions share the
outline, the pin locations, the macro placements and the power grid.

2 Clocks
========

``clk`` runs at 120 MHz and ``aclk`` at 60 MHz. ``aclk`` must be ``clk``
divided by two in the clock unit of the chip, with its rising edges aligned
to alternate rising edges of ``clk``. The block times every path between
the two clocks in one ``clk`` period and has no synchronizer between them.
The block constraints give the paths between ``clk`` and ``aclk`` the same
clock uncertainty as all other paths (0.25 ns for setup and 0.05 ns for
hold) and no extra term for a phase offset between the two pins. The
``aclk`` tree inside the block is built to the insertion delay of the
``clk`` registers, so the chip must drive the two clock pins with equal
latency, and any offset it leaves between them must be covered by the
chip's own timing of these paths. The insertion delays are given in the
Liberty views.

3 Resets
========

``rst_n`` and ``aresetn`` are active low and can change at any time. Each
is synchronized inside the block and is taken at the second rising edge of
its own clock. Assertion is synchronous as well as release, so the clock
must run while a reset is asserted. A reset must be held for at least four
cycles of its clock. Each reset acts alone, as the Iseo-TCN interface,
section 5.3, specifies.

The feature front end and the result receiver must share ``rst_n`` with
the block, because neither stream carries a frame marker. After a core
reset the front end restarts at a frame boundary, and the receiver drops a
partial result frame and counts beats from 0.

4 Port timing
=============

The port budgets are listed in the following table. They are the external
input and output delays of the functional mode, measured from the mean
clock arrival at the registers of the block. The last column gives the time
left inside the block before the 0.25 ns of setup uncertainty.

============ ======================== ===== ====== ======= ======= =======
Interface    Ports                    Edge  Clock  Input   Output  Inside
============ ======================== ===== ====== ======= ======= =======
feature      feat_*                   west  clk    5.4 ns  5.4 ns  2.93 ns
result       res_*                    east  clk    3.75 ns 3.75 ns 4.58 ns
interrupt    irq                      east  clk            3.75 ns 4.58 ns
AXI4-Lite    axi_*                    north aclk   6.7 ns  6.7 ns  9.97 ns
AXI clock    aclk, aresetn            north
scan         scan_*, in shift         south both   16 ns   16 ns   24 ns
core clock   clk, rst_n               south
============ ======================== ===== ====== ======= ======= =======

Every input is assumed driven by a sg13g2_buf_4 and every output loaded
with 20 fF. The feature stream is driven from unregistered FIFO outputs
over a long route, and the 5.4 ns outside the block must cover both. Inside
the block the feature, result and interrupt ports connect straight to
registers, except ``res_ready``, which drives only the load enable of the
output registers and the read pointer of the result FIFO.

5 Power
=======

The supply pins (VDD and VSS) are straps on TopMetal1 across the block.
The chip connects to them from TopMetal2. The block is timed at 1.08 V
and 125 C (slow) and 1.32 V and -40 C (fast, where the SRAM views are
characterized at -55 C). The block's limit for static IR drop is 3% of
the supply on each net, fed from its TopMetal1 pins at the power of the
workload run. The drop of the chip grid adds to it, so the chip must keep
its own grid's drop within what remains of its budget.

6 Layers
========

The block uses Metal1 to Metal5 for signals and the grid, and TopMetal1
for the supply straps. TopMetal2 is left free, and the chip can route over
the block on TopMetal2 only.

7 Scan
======

The block has eight scan chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Seven are on ``clk`` and one on ``aclk``. In shift mode
both clock pins run at 25 MHz from the tester, ``scan_en`` and
``scan_mode`` are 1, the clock gates are open, and the reset synchronizers
are bypassed, so ``rst_n`` and ``aresetn`` must be held at 1 during shift.
In functional mode ``scan_en`` and ``scan_mode`` must be 0, and
``scan_out`` is 0. The chain report built with the netlist gives the clock
and length of each chain.

8 Hand-off views
================

The views of a revision are built from its routed layout by ``make
handoff``, which writes them to the ``handoff`` folder of the build and
then checks them. The target depends on the final GDS, so the whole flow
runs first where a source has changed. The views are listed in the
following table.

========= ================== ====================================== ====================================
View      File               Made by                                Checked for
========= ================== ====================================== ====================================
GDS       iseo_tcn.gds       copy of the final GDS, SRAMs merged    present and not empty
LEF       iseo_tcn.lef       abstract of the routed database, each  outline of 2400 x 1600 um, one
                             layer in use blocked over the die      signal pin for each port bit of the
                                                                    netlist, VDD and VSS on TopMetal1
                                                                    alone, nothing on TopMetal2
Liberty   iseo_tcn_slow.lib  timing model of the routed block with  clock-to-output of the first arc
          iseo_tcn_typ.lib   the extracted parasitics, functional   falling from the slow view to the
          iseo_tcn_fast.lib  mode, one corner a session             typical view to the fast view
netlist   iseo_tcn.v         copy of the final Verilog netlist      port bits equal in number to the
                                                                    LEF's signal pins (205)
SPEF      iseo_tcn.spef      copy of the final extraction           present and not empty
SDC       iseo_tcn_func.sdc  constraints of each mode, read on the  present and not empty
          iseo_tcn_shift.sdc routed block and written back out
========= ================== ====================================== ====================================

The slow, typical and fast views are taken at 1.08 V and 125 C, 1.20 V
and 25 C, and 1.32 V and -40 C, the corners of the standard cells. Each
timing view is written in a session that loads its own corner alone,
because with several corners loaded the fast view would carry the slow
clock-to-output and hide hold misses at the chip. The timing views are
written from a copy of the functional constraints without the input
driving cell, which the timing model would otherwise count into every
arc. The chip's own drivers are timed against the input transition
tables instead. In functional mode ``scan_en``, ``scan_mode`` and ``scan_in``
are held at 0, so the scan ports carry no arcs. Shift mode has no view of
its own and is bounded by the budgets of section 4.

The kit's extraction rules hold one model, so one SPEF serves every
corner. The SDC files keep the driving cell and loads of section 4, and
each port budget is written against the register clock pin nearest the
mean arrival at the slow and fast corners, as the flow timed the block.

Each check is run once on broken copies of the views by ``make
handoff-bad``, and each must fail there: a LEF cut in half, a LEF with
the wrong outline, supplies moved to TopMetal2, the slow Liberty in place
of the fast one, and an empty SPEF.
