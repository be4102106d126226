.. ====================================================================
.. integration.rst
.. What the chip must provide around Iseo-TCN
.. ====================================================================

===========================
Iseo-TCN integration notes
===========================

1 Block
=======

Iseo-TCN is delivered as one hard block, ``iseo_tcn``, in IHP SG13G2, in
three revisions, and the final revision also in a 150 MHz grade (section
12). The base revision ships with the current keyword model.
The final revision adds the per-layer residual add for the residual
keyword model. The metal revision is the base revision with the
RESULTS_SENT interrupt event, made as a metal-only change of the base
layout. All three have the ports of the Iseo-TCN interface, section 2, and
differ at the ports only in the ID value, the DESC_C registers and the
RESULTS_SENT bits (sections 9 and 10). The outline is a 3:2 rectangle of 2400 x 1600 um, fixed at
RTL freeze (Iseo-TCN design specification, section 9.1). The final
revision is placed into the base's outline, pin locations, macro
placements and power grid, so either can be dropped into the same place
on the chip. The layout comparison of the release run's routed databases
shows that these are equal (run 17 record, section 2).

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
workload run. The drop of the chip grid adds to it, so the limit is shared
between the two levels as listed below.

=============================== ============= ==================================
Share of the 3% on each net     Budget        Measured in the block
=============================== ============= ==================================
block, TopMetal1 pins to cells  0.5%          base 0.083% VDD, 0.061% VSS at
                                              23.37 mW (run 17), final 0.134%
                                              VDD, 0.075% VSS at 48.56 mW while
                                              computing (run 24)
chip grid, TopMetal2 down to    2.5%          not part of the block
the block's TopMetal1 pins
=============================== ============= ==================================

The chip connects to the block's TopMetal1 straps from TopMetal2 above
them, at 16 straps of each net spaced 150 um apart, and must keep the drop
of its own grid at the block's pins within 2.5% of the supply.

6 Layers
========

The block uses Metal1 to Metal5 for signals and the grid, and TopMetal1
for the supply straps. TopMetal2 is left free, and the chip can route over
the block on TopMetal2 only.

The block's GDS holds filler cells in its rows but no metal fill. Metal
fill and the density rules belong to the chip's fill step, which must cover
the block's area as it covers the rest of the die. The block's timing was
signed off without fill, so the chip's timing after fill must be run with
the chip's own extraction, and the margins of section 4 are not a fill
allowance.

7 Scan
======

The block has eight scan chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Seven are on ``clk`` and one on ``aclk``. In shift mode
both clock pins run at 25 MHz from the tester, ``scan_en`` and
``scan_mode`` are 1, the clock gates are open, and the reset synchronizers
are bypassed, so ``rst_n`` and ``aresetn`` must be held at 1 during shift.
In functional mode ``scan_en`` and ``scan_mode`` must be 0, and
``scan_out`` is 0. The chains are stitched by location, so their order
differs between the revisions. The lengths are listed below, and the chain
report built with each netlist names the first and last flip-flop of each
chain. The lengths include the spare flip-flops of section 10.3, and the
metal revision has the base's chains.

======= ======= ============= ==============
Chain   Clock   Base length   Final length
======= ======= ============= ==============
0       clk     649           684
1       clk     649           684
2       clk     649           683
3       clk     649           683
4       clk     649           683
5       clk     649           683
6       clk     648           683
7       aclk    171           172
======= ======= ============= ==============

8 Hand-off views
================

8.1 Views
---------

Each revision is handed off as a set of views in a folder of its own,
``build/handoff/base`` for the base and ``build/handoff/final`` for the
final revision. The layout views are taken from the routed layout of the
revision. The parasitics, the timing and drop reports and the sign-off
record are copied from a passed sign-off run of that same layout, and the
Liberty views are written from the parasitics of that run. The views are
listed in the following table with their files in
``build/handoff/<revision>/``.

======== ============================ ====================================== ======================================
View     File                         Made by                                Checked for
======== ============================ ====================================== ======================================
GDS      iseo_tcn.gds                 copy of the final GDS, SRAMs merged    present, and the GDS that the sign-off
                                                                             run read
DEF      iseo_tcn.def                 copy of the final DEF                  present, and the DEF that the sign-off
                                                                             run read
database iseo_tcn.odb                 copy of the routed database            present and not empty
netlist  iseo_tcn.v                   copy of the final Verilog netlist      port bits equal in number to the
                                                                             LEF's signal pins (205)
LEF      iseo_tcn.lef                 abstract of the routed database, each  outline of 2400 x 1600 um, one signal
                                      layer in use blocked over the die      pin for each port bit of the netlist,
                                                                             VDD and VSS on TopMetal1 alone,
                                                                             nothing on TopMetal2
SDC      iseo_tcn_func.sdc            constraints of each mode, read on the  present and not empty
         iseo_tcn_shift.sdc           routed block and written back out
SPEF     iseo_tcn_slow.spef           copy of the sign-off run's extraction  wire capacitance equal to the sign-off
         iseo_tcn_typ.spef            at each corner                         figure of its corner, and falling from
         iseo_tcn_fast.spef                                                  the slow to the typical to the fast
                                                                             view
Liberty  iseo_tcn_slow.lib            timing model of the routed block on    clock-to-output of the first arc
         iseo_tcn_typ.lib             its own corner's sign-off SPEF,        falling from the slow view to the
         iseo_tcn_fast.lib            functional mode, one corner a session  typical view to the fast view
timing   timing/MODE_CORNER_setup.rpt copy of the sign-off run's path        worst slack not negative and equal to
         timing/MODE_CORNER_hold.rpt  reports of each mode at each corner    the sign-off figure, setup paths in
                                                                             the setup reports and hold paths in
                                                                             the hold reports
IR drop  ir/VDD.rpt                   copy of the sign-off run's static      worst drop of each net within 3% of
         ir/VSS.rpt                   drop report and voltage map of each    the supply
         ir/VDD_voltage.csv           supply net
         ir/VSS_voltage.csv
record   iseo_tcn_signoff.json        copy of the sign-off run's report      verdict PASS with no check left out,
                                                                             made on the DEF and GDS handed off
======== ============================ ====================================== ======================================

8.2 Parasitics and timing
-------------------------

The slow, typical and fast views are taken at 1.08 V and 125 C, 1.20 V
and 25 C, and 1.32 V and -40 C, the corners of the standard cells. The
kit's extraction rules hold one model, so the sign-off run extracts the
layout once and writes one SPEF for each corner, with the wire
capacitance scaled by 1.12 at the slow corner, 1.0 at the typical corner
and 0.88 at the fast corner. The timing reports of the hand-off are the
sign-off run's reports on these files.

Each Liberty view is written from the SPEF of its own corner, so that the
chip times the block on the parasitics it was signed off with. Each is
written in a session that loads its own corner alone, because with several
corners loaded the fast view would carry the slow clock-to-output and hide
hold misses at the chip. The Liberty views are written from a copy of the
functional constraints without the input driving cell, which the timing
model would otherwise count into every arc. The chip's own drivers are
timed against the input transition tables instead. In functional mode
``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0, so the scan ports
carry no arcs. Shift mode has no view of its own and is bounded by the
budgets of section 4.

The SDC files keep the driving cell and loads of section 4, and each port
budget is written against the register clock pin nearest the mean arrival
at the slow and fast corners, as the flow timed the block.

8.3 Building the views
----------------------

``make handoff`` builds the views of the base, and ``make REVISION=final
handoff`` those of the final revision. The target depends on the final
GDS, so the whole flow runs first where a source has changed. It writes
and checks the layout views, then takes the revision's last whole
sign-off run from ``build/signoff``, or the run folder given in
``HANDOFF_RUN``. A sign-off run takes most of an hour, so the hand-off
never starts one. It accepts the run only if the run passed with no check
left out, read the same DEF and GDS as the views, and read sources, a
netlist and constraints that are all still unchanged. Only then does it
copy the run's views, write the Liberty views from the run's SPEF files
and check them all. A refused run leaves no parasitics, reports or Liberty
views in the folder, and the message names the command that makes a new
run. Until the final revision has a passed sign-off run of its own layout,
``make REVISION=final handoff`` stops after the layout views.

``make handoff-bad`` builds the views and then breaks copies of them, and
each broken copy must fail its own check. The copies hold a LEF cut in
half, a LEF with the wrong outline, supplies moved to TopMetal2, the slow
Liberty view in place of the fast one, an empty SPEF, the slow SPEF in
place of the fast one, a violated setup slack, a setup report in place of
a hold report, a VSS drop above the limit, and a sign-off record of
another DEF or of a failed run. It also breaks copies of the run folder,
and the hand-off must refuse each of them. These are a missing run, a
failed run, a run on another GDS and a run whose design list has changed
since.

9 Revisions
===========

Software tells the revisions apart by the feature bits of the ID register
(section 10.1). The final revision adds one descriptor word for each layer,
DESC_C at 0x0180 + 4l, which holds the residual factor and its enable. In
the base revision these addresses answer SLVERR. A driver for the residual
model must test ID bit 1 before it writes DESC_C. From release 1.2 the
final revision also carries RESULTS_SENT of section 10. Every other
register, the weight memory, the streams, the resets and the port timing
are the same in both revisions (Iseo-TCN interface, sections 7 and 8).

The final revision takes one more pipeline cycle in each layer, which
lowers the sustained MAC occupancy of the workload from 95.1% to 94.9%.
Its power at the same workload is higher by the new logic, and its timing
views differ from the base's, so the chip is timed with the views of the
revision it carries.

10 Metal revision
=================

The metal revision is the base revision with a third interrupt event,
RESULTS_SENT, which is set when no result beat is left inside the block
(Iseo-TCN interface, section 8). It is a metal-only change of the base
layout, so it has the base's outline, pins, macros and power grid, and its
ports and port budgets are those of section 4. ``res_ready`` also drives
the two registers of the event beside the result port, and ``irq`` still
comes straight from a register. From release 1.2 the final revision carries
the same event under the same rules, and this section holds for both.

10.1 Feature bits
-----------------

Bits 7:0 of the ID are feature bits. The following table gives the ID of
each revision and the features that its bits show.

======== =========== ===================== =================== ====================
Revision ID          Bit 0, base function  Bit 1, residual add Bit 2, RESULTS_SENT
======== =========== ===================== =================== ====================
base     0x15E0_7C01 1                     0                   0
final    0x15E0_7C07 1                     1                   1
metal    0x15E0_7C05 1                     0                   1
======== =========== ===================== =================== ====================

A driver tests the bit of the feature that it needs and never compares the
whole ID. A driver for the residual model tests bit 1 before it writes
DESC_C. A driver tests bit 2 before it uses the power-down sequence of
section 10.2. On a part whose bit 2 is 0 the event never comes, and the
controller must learn from the result receiver that every beat has
arrived. Layouts of the final revision made before release 1.2 read
0x15E0_7C02, with bit 0 clear and no RESULTS_SENT. None went to masks.

10.2 Stopping the result receiver
---------------------------------

FRAME_DONE is set one edge after the last pass has put its last beat into
the result FIFO, and up to 17 beats (16 FIFO entries and the output register) can
then still be inside the block. A controller that stops the result
receiver's clock or powers the receiver down on FRAME_DONE, or on
``STATUS.BUSY`` = 0, loses them. On a part whose ID bit 2 is 1 it waits
for RESULTS_SENT instead, in the following order:

1. Stop the front end after its last frame, write ``CTRL.ENABLE`` = 0 and
   poll STATUS until BUSY is 0. No result beat is pushed into the FIFO
   after that.
2. Wait until ``IRQ_STATUS.RESULTS_SENT`` is 1, by ``irq`` with
   ``IRQ_ENABLE`` bit 2 set or by polling. The receiver must keep taking
   beats meanwhile, because only a transfer sets the event.
3. Write 1 to ``IRQ_STATUS`` bit 2 to clear the event.
4. Stop the receiver's clock or power the receiver down.

The bit stays 1 until it is cleared, and an event covers every frame whose
last beat was pushed before it. Step 2 is therefore exact only when the bit
was 0 when the last pass ended, that is when the event of the frames before
the last one had been set and cleared by then. This holds when frames
arrive further apart than a pass, the receiver's time for a result frame
and the controller's response to the event together. When frames follow
each other closely, that event can be set while the last pass still runs,
and a bit of 1 in step 2 then does not show that the last frame has left
the block. Such a controller keeps the receiver running until the receiver
has counted every beat of the last frame.

An AXI reset during the sequence does not touch the event, which is read
back afterwards. A core reset drops the beats inside the block without an
event, and the receiver then drops its partial result frame (section 3).

10.3 Layout and masks
---------------------

The metal revision's layout is the base revision's routed layout with the
change made on spare cells that the base already holds. Every cell, its
place and the fill are the base's. The change is on Metal1 to Metal4 and
Via1 to Via3 only, so a chip that carries the base revision needs new
masks for these seven layers alone. Metal5, TopMetal1, Via4, TopVia1 and
every front-end layer are unchanged. The mask comparison of the release
run lists the shapes added and removed on each layer (run 17 record,
section 3). Both the base and the final layout hold spare cells for later
changes of this kind, in clusters of 18 cells within 200 um of every
standard cell (Iseo-TCN design specification, section 15.4).

The base and metal layouts of releases 1.2 to 1.7 are those of release
1.1. Release 1.8 makes both again (section 15), so every mask layer of the
base differs from release 1.1's, and the metal revision is a metal-only
change of release 1.8's base. Each ``make signoff`` compares the rebuilt
GDS with a committed digest of release 1.8's and allows no change.

The metal revision has the base's scan chains, so the chain lengths of
section 7 hold for it. Its hand-off views are built like the others'
(``make REVISION=metal handoff``) and are to be used in place of the base's
when the chip carries the metal revision.

11 Final revision of release 1.3
================================

11.1 Engine clock and power
---------------------------

In release 1.3 the final revision stops the clock of its engine while
the engine has no work (Iseo-TCN interface, section 7.5). The gate sits
inside the block, so the clock ports, the port budgets of section 4 and
the register interface are unchanged, and nothing at the ports depends on
the gate. The chip still runs both clocks while the block waits. The
final's clock tree and insertion delays differ from release 1.2's, so the
chip is timed with the views of release 1.3's final layout.

The block's power is given for two windows of the workload run, in the
following table. The whole-run average of earlier releases mixed the
weight load with both states and is not given.

============ =================================================== ============ ============
Window       Span                                                Release 1.2  Release 1.3
============ =================================================== ============ ============
computing    frames 8 to 23, 94.9 % of the MAC slots busy        54.932 mW    48.556 mW
waiting      2,000 cycles between frames, both clocks running    13.047 mW    2.433 mW
============ =================================================== ============ ============

The SRAM models give no power for a macro whose enables are low, although
its clock may run, so the waiting figures and the SRAM share of both are
estimates. The release 1.3 figures are those of the release run (run 24),
equal to run 22's.

11.2 Spare flip-flops of the final revision
-------------------------------------------

In the final revision the spare flip-flops of each clock stand behind a
clock gate of their own. The gate's enable comes from a register that
resets to 0 and loads 0, and the gate opens only while ``scan_en`` is
high, so the spares shift with their chains and otherwise never clock.
The gates are listed below.

===== ============================= ====================== =============== ================================
Clock Gate (sg13g2_slgcp_1)         Enable register        Gated net       Spare flip-flops
===== ============================= ====================== =============== ================================
clk   ``u_spare_clock_gate.u_cell`` ``spare_clock_enable`` ``spare_clock`` every cluster's but the AXI one's
aclk  ``u_spare_aclk_gate.u_cell``  ``spare_aclk_enable``  ``spare_aclk``  2, in the AXI slave's cluster
===== ============================= ====================== =============== ================================

A metal change that uses a spare flip-flop of the final must open the gate
of that flip-flop's clock. The gate's ``GATE`` pin stays on the enable
register's ``Q``, and the register's ``D`` moves from its tie-low to the
change's enable logic, as in the fmetal revision (section 14). ``GATE``
must not be tied, because with a constant enable and ``scan_en`` held by
a mode, timing analysis passes no clock through the gate and the spares
behind it are timed in no mode. The enable cells are dont_touch in the
database, as the spare cells are, so the change clears that before it
rewires them. The flip-flop's ``D`` and ``RESET_B`` are then rewired from
the cluster's tie nets to the new logic and to the reset that the
function needs. An open gate clocks every spare behind it, which costs
clock power but no function, because the unused spares hold their tied
inputs and drive only the next scan input.

12 150 MHz grade of the final revision
======================================

12.1 Clocks, ports and registers
--------------------------------

The 150 MHz grade is the final revision's function in a layout of its
own, in the same outline, pins, pin order, macro places and power grid as
the other three, so it drops into the same place on the chip. ``clk`` runs
at 150 MHz and ``aclk``, divided by two as in section 2, at 75 MHz. The
rules of sections 2 and 3 hold with these periods. Software tells it from
the 120 MHz final by bits 15:8 of the ID, 0x7D against 0x7C, and treats it
as the final by its feature bits (Iseo-TCN interface, section 9). Every
register, cycle count and port protocol is the final's.

The port budgets of section 4 keep their values in ns at 150 MHz (feature
stream 5.4 ns, result stream and ``irq`` 3.75 ns, AXI4-Lite 6.7 ns, scan
16 ns), because the chip's routes and the neighbouring registers do not
get faster with the block's clock. The chip must therefore give the
feature stream no more than 5.4 ns outside the block at 150 MHz, as at
120 MHz. Inside, the grade keeps 1.27 ns on the feature ports, with its
feature registers at the pins. Its timing views are those of its own
layout and differ from the final's.

12.2 Power and IR drop
----------------------

The grade's power over the two windows of section 11.1, at 150 MHz, is
given below. It carries no target. The figures are from the grade's
record run (run 27), with the same SRAM model estimate as in section 11.1.

============ =================================================== ===============
Window       Span                                                150 MHz grade
============ =================================================== ===============
computing    frames 8 to 23, 94.9 % of the MAC slots busy        60.445 mW
waiting      2,000 cycles between frames, both clocks running    3.044 mW
============ =================================================== ===============

The energy of a frame is that of the final, so the computing power scales
with the clock. The static IR drop is signed off at the computing power.

13 Single-port derivative
=========================

13.1 Block
----------

The single-port derivative is the final revision's function with
single-port history memories in a smaller block of its own, for the
chip's cost-down version. ``clk`` runs at 120 MHz and ``aclk`` at 60 MHz,
and the rules of sections 2 to 4 hold unchanged: the same ports, resets,
port budgets, modes and constraint files. Software tells it from the
final by bits 23:16 of the ID, 0xE1 against 0xE0, and treats it as the
final by its feature bits (Iseo-TCN interface, section 10). Every
register, cycle count and port protocol is the final's.

What changes for the chip is listed below.

=================== =============================== ===============================
Item                Final revision                  Single-port derivative
=================== =============================== ===============================
outline             2400 x 1600 um                  2013 x 1342 um (-29.7 %)
ID                  0x15E0_7C07                     0x15E1_7C07
pin positions       the base's                      section 13.2
supply straps       16 pairs on TopMetal1           14 pairs on TopMetal1
scan chains         2 x 684 and 5 x 683 on clk,     7 x 683 on clk, 172 on aclk
                    172 on aclk
timing views        the final's layout              the derivative's own layout
=================== =============================== ===============================

13.2 Pins
---------

The pins stay on their edges and in bus order, each group in the band or
column of its logic. Their positions are listed below, in um from the
block's lower left corner, at the die edge (the abstract
``iseo_tcn.lef`` of ``build/handoff/sp`` gives every pin).

=========================== ===== ======= ======================================
Ports                       Edge  Layer   Positions
=========================== ===== ======= ======================================
``feat_*`` (34)             west  Metal3  y 35.28 to 101.22, in bus order
``res_*`` (34), ``irq``     east  Metal3  y 35.28 to 99.12, ``irq`` at 101.22
``aclk``, ``aresetn``       north Metal2  x 35.52 and 39.84
``axi_*`` (114)             north Metal2  x 44.64 to 564.00
``scan_mode``, ``scan_en``  south Metal2  x 315.36 and 337.92
``scan_in[7:0]``            south Metal2  x 360.48 to 518.88
``rst_n``, ``clk``          south Metal2  x 541.44 and 564.00
``scan_out[7:0]``           south Metal2  x 1448.64 to 1697.76
=========================== ===== ======= ======================================

13.3 Power connection
---------------------

The supply pins are 14 pairs of straps on TopMetal1, 6 um wide and 4 um
apart, every 150 um: VSS from x = 20.56 um and VDD from x = 30.56 um, up
to VSS at 1970.56 um and VDD at 1980.56 um, each from y = 14.9 um to
1327.4 um. The chip connects to them from TopMetal2 as in section 5, and
the sharing of the 3 % static IR drop between block and chip is that of
section 5. TopMetal2 stays free over the block.

POWER
13.4 Power and IR drop
----------------------

The derivative's power over the two windows of section 11.1 is given
below against the final's. It carries no target. The figures are from the
derivative's sign-off runs (runs 30 and 31), with the same SRAM model
estimate as in section 11.1.

============ =================================================== ============= ===============
Window       Span                                                Final         Derivative
============ =================================================== ============= ===============
computing    frames 8 to 23, 94.9 % of the MAC slots busy        48.556 mW     47.793 mW
waiting      2,000 cycles between frames, both clocks running    2.433 mW      2.304 mW
============ =================================================== ============= ===============

The static IR drop at the computing power is 0.064 % on VDD and 0.075 %
on VSS, within the block's 0.5 % share of section 5.

13.5 Scan and views
-------------------

The derivative has the final's eight chains, stitched by location in its
own layout: seven of 683 flip-flops on ``clk`` and one of 172 on
``aclk``. Its hand-off views are built as in section 8 with ``make
REVISION=sp handoff``, into ``build/handoff/sp``, from its own layout and
its own passed sign-off run. Its timing views and abstract replace the
final's, and nothing of the final's views applies to it.

14 Drained level
================

14.1 Block
----------

The ``fmetal`` revision is the final revision with STATUS bit 4 DRAINED,
made as a metal-only change of the final's routed layout on its spare
cells. Its outline, pins, supply straps, base layers, scan chains, ports,
port budgets, modes and constraint files are the final's. What changes for
the chip is listed below.

=================== =============================== ===============================
Item                Final revision                  fmetal revision
=================== =============================== ===============================
ID                  0x15E0_7C07                     0x15E0_7C0F (feature bit 3)
STATUS bit 4        0                               DRAINED, reset 1
masks               release 1.8                     release 1.8's base layers and
                                                    TopMetal1, new Metal1 to
                                                    Metal4 and Via1 to Via3
``clk`` spare gate  held off, opens in scan shift   runs in the cycle after a push
                                                    and while a beat is inside
timing views        the final's layout              the revision's own layout
=================== =============================== ===============================

Release 1.7 replaced the layout of release 1.6, whose ``clk`` spare gate
ran for good, and release 1.8 makes it again on the new final layout
(section 15), so only the layout of release 1.8 may be taken.

The hand-off views are built with ``make REVISION=fmetal handoff`` into
``build/handoff/fmetal``, from the revision's layout and its passed
sign-off run. They replace the final's, since the change adds loads to
nets of the final and clocks the ``clk`` spare gate's subtree.

14.2 Stopping the result receiver
---------------------------------

On a part whose ID bit 3 is 1 the controller can stop the result receiver
exactly however closely the frames follow each other. Either sequence
below replaces section 10.2, and the receiver must keep taking beats until
it ends.

Polling:

1. Stop the front end after its last frame and write ``CTRL.ENABLE`` = 0.
2. Read STATUS until BUSY is 0 and DRAINED is 1 in one read.
3. Stop the receiver's clock or power the receiver down.

The sequence ends because no beat is pushed once BUSY reads 0, so the
receiver takes at most 17 beats before the FIFO and the output register
are empty, and the level shows that two edges after the last transfer.

Interrupt:

1. Stop the front end after its last frame, write ``CTRL.ENABLE`` = 0 and
   read STATUS until BUSY is 0.
2. Write 1 to ``IRQ_STATUS`` bit 2 to clear RESULTS_SENT, and wait for the
   write response.
3. Read STATUS. If DRAINED is 1, go to step 5.
4. Wait until ``IRQ_STATUS.RESULTS_SENT`` is 1, by ``irq`` with
   ``IRQ_ENABLE`` bit 2 set or by polling.
5. Stop the receiver's clock or power the receiver down.

The STATUS read of step 3 must be issued only after the write response of
step 2. The slave may serve a read while a write waits for its data, so a
read issued earlier can be sampled before the clear. If a beat then left
between the two, its event would be removed by the clear, and step 4
would wait for an event that never comes.

The wait of step 4 always ends. A read that returns DRAINED = 0 shows
that a beat was still inside at the edge before its sample edge, and no
beat has been pushed since BUSY read 0. The last push of a pass is a
frame's last beat, which arms the event. The event is set only by a
transfer that leaves the FIFO and the output register empty, so it has
not been set between that push and the edge before the sample. The
receiver takes the remaining beats, and the transfer of the last one sets
RESULTS_SENT in IRQ_STATUS at the read's sample edge or later. The clear
took effect before its write response, and so before that edge. Were the
clear and the event in one cycle, the event would win (Iseo-TCN
interface, section 8.4).

An AXI reset during either sequence touches neither the level nor the
event. A core reset drops the beats inside the block without an event and
reads DRAINED = 1 afterwards, and the receiver then drops its partial
result frame (section 3).

14.3 Power and IR drop
----------------------

The ``clk`` spare gate's enable register loads ``push || res_valid ||
!fifo_empty`` at every ``clk`` edge and resets to 0 with the core reset,
so the gate passes a pulse only in the cycle after a FIFO push and while a
result beat is inside. Its subtree of buffers and spare flip-flops,
the level register among them, is otherwise still, and after the resets
and in the waiting window the gate is closed, as in the final. The
gate's test enable is ``scan_en``, so the spares shift with their chains.
The following table gives the power of both windows of section 11
against the final's, in the layouts of release 1.8 (run 39).

============ =================================================== ============= ==============
Window       Activity                                            Final         fmetal
============ =================================================== ============= ==============
computing    frames 8 to 23 of the workload                      48.798 mW     48.863 mW
waiting      2,000 cycles between frames, both clocks running    2.518 mW      2.521 mW
============ =================================================== ============= ==============

The revision's goals are the final's power plus 0.3 mW and 0.1 mW
(49.098 mW and 2.618 mW), and release 1.3's goals (52.185 mW and
6.523 mW) stand as well. The static IR drop of the computing window is
0.087 % on VDD and 0.102 % on VSS, as in the final, and 0.037 % and 0.029 % in the
waiting window (run 39).

14.4 Other revisions
--------------------

The 150 MHz grade and the single-port derivative read 0 in ID bit 3 and
STATUS bit 4, and a controller stops their receiver by section 10.2.
Release 1.8 changed only their AXI slave. They can take the level at a
later RTL release, from the final's sources with the revision's patch, as
a register of the write-back unit rather than a spare flip-flop.

15 Release 1.8
==============

Release 1.8 changes the AXI slave of every revision, so that an AXI access
in flight at a core reset completes with SLVERR even when the master holds
an earlier response across the reset or sends a write's data after the
release (Iseo-TCN interface, section 5.3). A driver that resets the core
with accesses outstanding must expect SLVERR for each one still in flight
when the reset is taken and program the registers again, as after any core
reset.

All six layouts are made again, so every view, mask and timing model of
earlier releases is replaced, and only the views of release 1.8 may be
taken. Outline, pins, pin order, macro places, supply straps, ports, port
budgets, modes and constraint files stay as they were. The metal and
fmetal revisions are metal-only changes of release 1.8's base and final,
on Metal1 to Metal4 and Via1 to Via3. The new scan chain lengths are
listed in section 7.

The power of the layouts of release 1.8 is listed below (run 39). It
replaces that of sections 11 to 14 for this release.

========================= ============= ==============
Layout                    Computing     Waiting
========================= ============= ==============
final                     48.798 mW     2.518 mW
150 MHz grade             60.978 mW     3.069 mW
single-port derivative    47.781 mW     2.389 mW
fmetal                    48.863 mW     2.521 mW
========================= ============= ==============
