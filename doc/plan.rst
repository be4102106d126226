.. ====================================================================
.. plan.rst
.. Iseo-TCN design, floorplan, clocking and budgets
.. ====================================================================

==============================
Iseo-TCN design specification
==============================

1 Design
========

Iseo-TCN is the streaming dilated-convolution engine of an always-on audio
and radar inference chip. For each feature frame it runs one pass of a
causal temporal convolution network of up to 16 layers. Each layer reads up
to four dilated taps of its own input history, multiplies them with int8
weights, requantizes each output channel and writes it as the history of the
next layer, or sends it on the result stream after the last layer. The layer
arithmetic, the register map and the rules seen at the ports are given in
the Iseo-TCN interface, sections 3 to 6, and are not repeated here.

The block is built in IHP SG13G2 for 120 MHz as one flat level,
``iseo_tcn``, of 21,539 synthesized standard cells and ten SRAM macros.
The specification estimated 30,000 cells. With 16 MAC columns, the most it
accepts, the first full synthesis came to about 21,500, so that count is
the planned size and nothing is added to reach the estimate. A partition would save no run time at this size, and a flat netlist
lets the SRAM-to-register paths, which set the clock, be timed and placed
together.

Feature beats enter on the west edge and are copied into the history of
layer 0 at the start of a pass. Eight history banks stand in two stacks on
the west and east sides. Their read data passes through capture registers in
the pin channels to a gather crossbar and a MAC array of 16 int8 products in
the central column, which takes its weights from two weight banks at the
north and south ends of the column. Results leave on the east edge.
AXI4-Lite on the north edge loads weights, scales and layer descriptors and
controls the engine.

The MAC array is built with ``MAC_COLS`` = 16. The specification accepts 8
to 16 columns after trial synthesis, with cycle counts scaling inversely,
but only 16 is implemented and any other value stops elaboration.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the following table.

====== ========= ========= ===============================================
Clock  Frequency Period    Use
====== ========= ========= ===============================================
clk    120 MHz   8.333 ns  engine, memories and register file
aclk   60 MHz    16.666 ns AXI4-Lite slave
====== ========= ========= ===============================================

``aclk`` is ``clk`` divided by two in the chip's clock unit, and its rising
edges are aligned with alternate rising edges of ``clk``. The two clocks
are related. The paths between them are timed in one ``clk`` period and no
synchronizer stands between them. The sign-off configuration declares them
related, because otherwise the handshake paths are reported as
unsynchronized crossings. The constraints give the paths between the two
clocks the same uncertainty as all others (0.25 ns for setup and 0.05 ns
for hold) and add none for a phase offset between the two pins, so the
chip must drive both pins with equal latency (Iseo-TCN integration notes,
section 2).

2.2 Resets
----------

Each reset pin enters a synchronizer of two plain flip-flops, which have
no reset pin. A reset is therefore taken at the second rising edge of
its clock after the pin falls and released at the second rising edge after
the pin rises. Assertion is synchronous as well as release, so no register
changes between clock edges and no SRAM pin can move inside its setup and
hold window when a reset arrives. The registers that drive SRAM pins have no
reset. While the core reset is taken, their enables are forced to 0 through
the D input, so a reset cannot write a row.

Each reset acts alone, as the following table shows. What the ports do
during and after each reset is specified in the Iseo-TCN interface,
section 5.3.

======= ===================================================================
Reset   Effect inside the block
======= ===================================================================
rst_n   Clears the sequencer, pipeline, ingress, result FIFO, register file,
        descriptors and CONFIG. The weight and history memories keep their
        contents. The engine is disabled after release.
aresetn Clears the AXI4-Lite slave only. The engine keeps running, and an
        access that has reached the register file completes there without
        a response.
======= ===================================================================

2.3 Register handshake
----------------------

A register access crosses from ``aclk`` to ``clk`` and back by a toggle
handshake. The AXI slave sets up the request payload and then toggles
``request_toggle``. The register file serves a request when
``request_toggle`` differs from its own copy, and answers by toggling
``response_toggle`` with the response code and read data already stable.
The handshake works at the 2:1 ratio without knowing the phase.

Either reset must clear both toggles, or a request is repeated or a stale
response is returned (Iseo-TCN design review, R1). Clearing one toggle while
the other domain still compares them creates a false request or a false
OKAY (S3), so the toggles are cleared in the following order:

1. The reset first blocks toggle detection in the other domain. The register
   file blocks detection while the synchronized AXI reset is 0, as seen
   through a timed path, and for one cycle after it. The AXI slave blocks
   detection while the synchronized core reset is 0.
2. Each toggle is cleared at least one edge of its own clock after the other
   domain has blocked detection.

With this order neither reset creates a false request or a false OKAY,
whatever the parity of the toggles. The AXI readies stay 0 while either
reset is taken or seen. A request in flight when the core reset is taken
ends with SLVERR on the AXI side. An address or write data that the slave
holds while the core reset is seen is marked stale, and the access that it
belongs to is answered with SLVERR without reaching the register file, so
nothing that was accepted before a core reset is served after it. A request in flight at an AXI reset is
completed by the register file, and its response toggle is not taken as a
new response after the reset. The core reset must be held for at least four
``clk`` cycles, so the synchronized core reset always spans an ``aclk``
edge.

2.4 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0.
In ``shift``, both clock pins run at 25 MHz (40 ns) from the tester,
``scan_en`` and ``scan_mode`` are 1 by case analysis, every clock gate is
open through its test enable, and ``scan_mode`` bypasses both reset
synchronizers so that ``rst_n`` and ``aresetn`` drive the registers
directly.

3 Engine control
================

The engine is started and stopped by ``CTRL.ENABLE`` (Iseo-TCN interface,
section 5.2). The sequencer has the states listed below.

========= ================================================================
State     Action
========= ================================================================
stopped   ``feat_ready`` is 0. Weights, descriptors and CONFIG are open to
          the AXI side.
checking  The bank allocator checks the descriptors and computes the
          region base of each layer, up to edge 18 after the register
          file takes the enable.
clearing  All eight history banks are written with zeros through port A in
          parallel, in 512 cycles. The layer pointers and the ingress beat
          count return to 0.
running   ``feat_ready`` is 1, and each complete frame starts a pass.
stopping  A started frame is completed, the current pass finishes, and the
          engine stops.
========= ================================================================

A failed check sets CONFIG_ERROR, and the engine stays stopped until
ENABLE is written to 0. A write of ENABLE = 0 is latched as a stop request.
A frame whose first beat was accepted is completed and processed before the
engine stops, because the front end still holds the rest of that frame and
would otherwise shift all later frames (Iseo-TCN design review, S1). A
write of ENABLE = 1 during stopping is remembered. The pass finishes, the
engine stops, and a new check and history clear follow. Starting the clear
at once would overwrite regions that the running pass still reads (S4).

4 Memories
==========

The ten macros are kit SRAMs behind wrapper modules, as listed in the
following table. The history holds 16 KB and the weight memory 8 KB. A
macro has all its pins on its lower edge in R0.

================== =============================== =============== =============================================
Instance           Macro                           Size (um)       Use
================== =============================== =============== =============================================
u_hist_bank[0..7]  RM_IHPSG13_2P_512x32_c2_bm_bist 685.49 x 219.77 history, one word holds four channels of one
                                                                   time step. Port A writes with a bit mask set
                                                                   per byte, port B reads.
u_weight_bank[0]   RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34 bytes 0 to 7 of each 16-byte weight row
u_weight_bank[1]   RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34 bytes 8 to 15 of each weight row
================== =============================== =============== =============================================

The macros decide the clock (section 13). Each SRAM output goes into a
capture register with no logic between, placed within 300 um of its pin.
Each SRAM input comes from a register at the mouth of the pin channel of
its bank, since those paths have more than 5 ns of setup slack. The BIST
pins and unused port pins are tied inactive through tie cells that serve
several pins, and A_DLY and B_DLY are tied to 1. The macro does not allow a
read and a write of one address on its two ports in the same cycle, and the
schedule of section 6 does not produce one.

The weight banks are read at E0 for weights and in the layer gaps for
scales while the engine runs. The register file reaches them only while the
engine is stopped and idle.

5 Units
=======

The RTL has one module per unit, as listed in the following table. SRAMs,
clock gates and reset synchronizers are instantiated only through their
wrapper modules.

================ ============================================================
Module           Function
================ ============================================================
iseo_tcn         top level
iseo_ingress     pin-side input registers and a frame buffer of up to eight
                 beats (one frame of 32 channels)
iseo_bank_alloc  descriptor checks, capacity check and the region base of
                 each layer, at enable
iseo_tap_agu     layer pointer (quarter and offset), its advance and wrap,
                 row address, per-bank read enables and tap-to-bank select
iseo_gather      capture registers for 8 x 32 read bits (E1) and the 8-to-4
                 crossbar into the tap registers (E2)
iseo_mac         16 int8 products (E3), adder tree (E4, E5) and the 24-bit
                 accumulator
iseo_requant     scale buffer (32 x int16), 24 x 16 scale multiply in two
                 stages (E6, E7), rounding shift, saturation and ReLU (E8)
iseo_writeback   history byte writes (E9, E10), result packing, the 16-beat
                 result FIFO and the output registers. Holds the latency
                 assertion.
iseo_sequencer   engine state, pass, layer, channel and group loops, frame
                 copy, layer gaps, scale prefetch, status and events
iseo_regs        register file, descriptor table (16 entries) and
                 weight-memory access, in the ``clk`` domain
iseo_axi_slave   AXI4-Lite channels in the ``aclk`` domain and the toggle
                 handshake to the register file
iseo_hist_bank   wrapper of one history macro
iseo_weight_bank wrapper of one weight macro
iseo_clock_gate  wrapper of the clock-gate cell sg13g2_slgcp_1
iseo_reset_sync  reset synchronizer with its ``scan_mode`` bypass
================ ============================================================

6 History mapping
=================

6.1 Bank sets and taps
----------------------

Layer ``l`` keeps its input history in bank set ``p = l mod 2``, the even
banks for even layers and the odd banks for odd layers. Its region has four
quarters of ``d`` slots, and quarter ``j`` lies in bank ``2j + p``. A slot
holds one time step as ``G = CIN / 4`` words. Time step ``t`` uses slot
``s = t mod 4d``, which lies in quarter ``q = floor(s / d)`` at offset
``s mod d``. Tap ``k`` reads time step ``t - kd``, which lies in quarter
``(q - k) mod 4`` at the same offset. All taps therefore share one row
address, ``base + offset x G + g`` for input group ``g``, and differ only in
bank.

The tap unit keeps one pointer (quarter and offset) for each layer. The
pointer starts at 0 when the engine is enabled and advances once a pass,
after the last read of its layer, with the offset wrapping at ``d``. One
pointer and one row address serve all four taps, which is how the advance,
the wrap and the bank selects settle in one cycle and fan out to eight
banks.

A layer with fewer than four taps (``K`` < 4) leaves tap ports ``K`` to 3 at
zero. Its region still has four quarters. Each output channel takes
``CIN / 4`` cycles whatever ``K`` is, so a time step of the layer takes
``COUT x CIN / 4`` cycles and the MAC array is busy ``K / 4`` of them.

This misses the requirement for such layers, which is
``COUT x CIN x K / 16`` cycles a time step: a layer with ``K`` taps takes
``4 / K`` times the required cycles. A time step of 32 to 32 channels
takes 256 cycles for every ``K``, against 192, 128 and 64 for three, two
and one taps. Measured at the ports, a frame of such a one-layer network,
dilation 1, frames back to back and ``res_ready`` at 1, takes 269 cycles
for ``K`` = 4, 3, 2 and 1 alike in the base and the final revision, where
the requirement with the same 13 cycles of overhead gives 269, 205, 141
and 77 (run 38). The mapping is the cause. All input groups of one time
step lie in one bank, which gives one word a cycle, so an idle tap port
cannot take a second input group of a busy tap.

Taps and writes do not meet in a bank, for the following reasons:

* The taps of layer ``l`` read four different banks of set ``p`` on port B.
* The write-back of layer ``l`` writes bytes into the region of layer
  ``l + 1``, which lies in the other set, on port A.
* The frame copy writes the region of layer 0 only after the last tap read
  of the previous pass, and the last layer writes only the result FIFO.
* A layer starts reading only after the last history write of the layer
  before it, so a slot is not read and written in one cycle.
* The history clear runs only while the engine is stopped.

6.2 Capacity
------------

A bank set holds 4 x 512 = 2048 words, and a layer takes ``d x G`` words in
each of the four banks of its set. The bank allocator stacks the regions of
a set in layer order, so the base of a layer is the sum of ``d x G`` over
the earlier layers of its set. The regions of a set fit when the sum of
``d x CIN / 4`` over its layers is at most 512, and the check of the
Iseo-TCN interface, section 5.2, flags a network that does not. The
following examples show the rule.

======== ========= ====== ===================== ================== ====
Channels Dilations Layers Set 0                 Set 1              Fits
======== ========= ====== ===================== ================== ====
32       1 to 32   6      (1+4+16) x 8 = 168    (2+8+32) x 8 = 336 yes
16       1 to 64   7      (1+4+16+64) x 4 = 340 (2+8+32) x 4 = 168 yes
32       1 to 64   7      (1+4+16+64) x 8 = 680 (2+8+32) x 8 = 336 no
======== ========= ====== ===================== ================== ====

The dilations double from layer to layer, starting at 1.

The mapping is checked exhaustively by the reference model's mapping check
(``make model-check``) over ``K`` = 1 to 4, ``d`` = 1 to 64, ``CIN`` = 4
to 32 and every slot including the wrap.

7 Pipeline and latency
======================

The pipeline is counted from edge E0, at which the banks sample the read
address of a group. The address and enable pin registers are loaded in the
cycle before E0. The stages are listed in the following table.

====== ======================================================= ==============
Edge   Stage                                                   Unit
====== ======================================================= ==============
E0     history and weight banks sample the read addresses      iseo_tap_agu
E1     capture registers take the SRAM outputs                 iseo_gather
E2     crossbar output into the tap registers, weights aligned iseo_gather
E3     16 products                                             iseo_mac
E4     adder tree, first half                                  iseo_mac
E5     adder tree, second half, accumulation, scale selected   iseo_mac
E6     scale multiply, two 24 x 8 partial products             iseo_requant
E7     partial products and rounding constant added            iseo_requant
E8     shift, saturation and ReLU                              iseo_requant
E9     write registers beside the target bank                  iseo_writeback
E10    the bank samples the write                              iseo_writeback
====== ======================================================= ==============

The specification bounds the time from the last tap read of an output
channel to its history write at 12 cycles, without write contention. The
last read of a channel is sampled at E0 and its write at E10, as worked
below.

.. code-block:: text

   latency   E10 - E0 = 10 cycles
   bound     12 cycles, 2 cycles spare
   final     residual add in one spare cycle, write at E11, 11 cycles

The base design has no write contention, because one writer at a time uses
port A of a bank (section 6.1). Both ends of the bound are inside the block.
The bound is therefore measured by the project's latency probe simulation
for both revisions, which matches each channel's history write to that
channel's own last tap read, in order, and checks the bank, row and byte
lane of the write. The probe measured 10 cycles on every one of 1,680
channels of the base design (``make latency-probe``) and 11 cycles on
every one of 1,680 channels of the final revision (``make
latency-probe-final``), with and without residual layers.

The base RTL also carries an assertion in the write-back unit, which fails
a simulation run when no bank write is sampled 10 cycles after a last tap
read. It does not tell the channels apart. With one-cycle channels (``CIN x
K = 16``) a write of the neighbouring channel satisfies it, so it is not a
check of the bound channel by channel. The final revision's assertion
matches each channel's own write (section 14.2).

The channel's scale is selected from the scale buffer into a register at
E5, so that the multiply of E6 starts from a register. The scale of the
last channel of a layer is therefore taken one cycle earlier than the
plan first assumed, which widens the margin of the scale prefetch (design
review R10).

8 Throughput
============

A time step of a layer takes ``COUT x CIN / 4`` cycles, one input group of
four channels on each tap port in each cycle. Between layers the pipeline
drains. The next layer may read only after the last history write of the
layer before it has been sampled at E10, so its first read comes at E11,
about 11 cycles after the last read. The scales of the next layer
(``ceil(COUT / 8)`` rows) are read from the weight banks inside this gap,
after the last channel of the current layer has taken its scale at E6 and
before the first channel of the next layer needs one. A single scale buffer
is then not overwritten while in use (Iseo-TCN design review, R10).

Between passes the frame copy writes ``G = 8`` words into the region of
layer 0. It starts right after the last read of the pass, because the last
layer writes only the result FIFO, and the scale prefetch of layer 0
overlaps it. Layer 0 reads after the last copy write has been sampled,
which is expected 12 to 14 cycles after the last read. The last layer
starts only when the result FIFO has room for a whole result frame.

The sustained workload is the largest network that fits in the weight
memory with 32 input channels and four taps on every layer: two layers of
32 to 32 and 32 to 24 channels, with frames back to back and ``res_ready``
held at 1. Its figures are worked below. The gaps are estimates until the
workload run measures them.

.. code-block:: text

   layer 0              32 x 32 / 4          = 256 cycles
   layer 1              24 x 32 / 4          = 192 cycles
   MAC cycles a pass    256 + 192            = 448 cycles
   weight memory        256 + 192 + 4 + 3    = 455 of 512 rows
   90% busy             448 / (448 + x) >= 0.9, so x <= 49.8
   overhead budget                             at most 49 cycles a pass
   expected overhead    11 + 12 to 14        = 23 to 25 cycles
   expected busy        448 / 473 to 448 / 471 = 94.7% to 95.1%

The testbench computes the figure from the ports, as the MAC cycles of the
network it programmed over the cycles between frame completions in steady
state, and prints it as ``FIGURE mac_busy_pct``.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:2 rectangle, fixed at RTL freeze from the synthesized
base netlist at 51% starting utilization. Utilization counts cell and
macro area over the core area. The core keeps about 15 um all round for
the pins and their buffers, rounded to whole sites (0.48 um) and rows
(3.78 um). The derivation is worked below.

.. code-block:: text

   history macros   8 x 685.49 x 219.77 um     = 1,205,201 um2
   weight macros    2 x 784.48 x 191.34 um     =   300,205 um2
   standard cells   21,529 cells, synthesized  =   386,398 um2
   core at 51%      1,891,804 / 0.51           = 3,709,420 um2
   die at 3:2       2400 x 1600 um             = 3,840,000 um2
   core             2369.28 x 1568.70 um       = 3,716,690 um2
   start            1,891,804 / 3,716,690      = 50.9 %

Before RTL freeze the trial runs used 2420 x 1613 um, taken from the
estimate of 30,000 cells (0.45 mm2 of cells, 3.83 mm2 of core at 51%).

9.2 Macro placement
-------------------

The history banks form two stacks of four against the west and east core
edges, centered vertically. Each stack has two facing pairs. In a pair the
upper bank is in R0 and the lower one in MX, so the pins of both face one
pin channel of 130 um, which is two 40 um halos and 50 um of rows. The two
pairs stand back to back with only a power gap between them. The weight
banks stand at the ends of the central column with their pins toward the
MAC array, as listed below. Each macro has a 40 um halo.

================= ===================================== =========== ==========
Instances         Place                                 Orientation Pins face
================= ===================================== =========== ==========
history, upper    west and east stacks, upper in a pair R0          down
history, lower    west and east stacks, lower in a pair MX          up
u_weight_bank[0]  north end of the central column       R0          south
u_weight_bank[1]  south end of the central column       MX          north
================= ===================================== =========== ==========

The sizes follow from the macros and the channels, as worked below.

.. code-block:: text

   pair             219.77 + 130 + 219.77        = 569.5 um
   stack            2 x 569.5 + power gap        = about 1.16 mm
   bands            (1.60 - 1.16) / 2            = about 0.22 mm above and below
   central column   2.40 - 2 x 685.49 - 2 x 40   = about 0.95 mm
   weight bank      784.48 + 2 x 40              = 864.5 um, fits the column
   channel rows     50 / 3.78                    = 13 rows
   channel row      13 x 685.5                   = about 8,900 um
   channel need     two banks' registers, about 180 flip-flops (3,000 um),
                    with tie cells and buffers   = about 4,400 um (estimate)

The central column holds the crossbar, MAC array, requantizer and
sequencer. The bands above and below the stacks hold the AXI slave and
register file (north-west), the ingress (south-west) and the result port
(south-east). The capture registers of a bank are placed in its pin
channel, and its write and address registers at the mouth of the channel
toward the central column. The 256 read bits and the write data cross the
channel mouths to the central column, while 128 weight bits arrive from the
north and south. Congestion at the mouths is judged at global routing
before detailed routing.

9.3 Pins
--------

The pins are placed by interface on the edges listed below, in bus order
and spread along their edge. The port registers are placed beside their
pins.

================================= ======
Ports                             Edge
================================= ======
feat_*                            west
res_*, irq                        east
axi_*, aclk, aresetn              north
scan_*, clk, rst_n                south
================================= ======

10 Clock tree
=============

The clock trees have the branches listed below.

================ ================================== ===========================
Branch           Sinks                              Target
================ ================================== ===========================
clk registers    every ``clk`` register             balanced, port registers
                                                    within the skew window of
                                                    their ports
clk SRAM branch  18 SRAM clock pins, two on each    about 0.7 ns ahead of the
                 history bank and one on each       ``clk`` register mean
                 weight bank
aclk             every ``aclk`` register            insertion delay equal to
                                                    the ``clk`` register mean
================ ================================== ===========================

The SRAM branch leaves the root early. The 0.7 ns gives the SRAM read its
capture margin (section 13). It also covers most of the 1.0 ns input hold
of the macros at the slow corner, because the data launched by the pin
registers changes at least 0.7 ns plus a clock-to-output after the SRAM
edge. Without it, the address and data pins would need delay cells. Hold
into the capture registers is safe at the fast corner, where the SRAM
clock-to-output is about 2.3 ns, or about 1.6 ns after the register edge.

The ``aclk`` tree is built to the insertion delay of the ``clk`` registers,
so that the paths between the domains need no hold repair (Iseo-TCN design
review, R9).

Clock gates are scan-enabled cells (sg13g2_slgcp_1) behind the clock-gate
wrapper, with ``scan_en`` as test enable. They sit on the rarely written
register groups: descriptor table, configuration, scale buffer, frame
buffer, result FIFO storage, and the MAC pipeline registers while no valid
data is in flight. A gated register behaves exactly as one with a load
enable.

11 Power grid
=============

The power grid uses the layers listed below.

=========== =============================================================
Layer       Use
=========== =============================================================
Metal1      rails along the standard-cell rows
Metal5      straps across the core and over the macros, crossing the
            Metal4 supply pins of the SRAMs (VDD!, VDDARRAY!, VSS!)
TopMetal1   straps, which are the supply pins (VDD, VSS) of the block
TopMetal2   none, left to the chip
=========== =============================================================

Signals use Metal2 to Metal5. The static IR drop must stay within 3% of the
supply on each supply net, at the power given by the activity of the
workload run. In the chip the drop of the chip grid adds to that of the
block. The 3% is the share of the block, and the chip budgets the rest
(Iseo-TCN integration notes, section 5). The strap pitch and width are sized
for this limit in the power-grid script.

12 Scan and test
================

Full scan uses eight chains stitched by location after a first global
placement. Seven chains are on ``clk`` and balanced by length, and one
shorter chain is on ``aclk``. No chain ends on the first stage of a
synchronizer, so that this stage drives only the second stage. The shift
runs at 25 MHz with a port budget of 16 ns (40% of 40 ns). Scripts of the
project simulate the shift through every chain and run a four-state
simulation in which no control output is unknown after reset.

13 Sizes and margins
====================

The macros decide the clock. At the slow corner (1.08 V, 125 C) the kit
Liberty gives an SRAM clock-to-output of 6.4 to 6.7 ns over the planned
clock slews and loads. The read path is worked below.

.. code-block:: text

   period less setup uncertainty   8.333 - 0.25     = 8.083 ns
   clock-to-output, 5% late derate 6.7 x 1.05       = 7.04 ns
   left for wire and setup         8.083 - 7.04     = 1.05 ns
   SRAM clock 0.7 ns early         1.05 + 0.7       = 1.75 ns

The output pins of the macros allow 0.064 pF. At the flow's signal wire
estimate of 0.173 fF/um, and less the 2.6 fF input of a capture register,
this is (64 - 2.6) / 0.173 = 355 um of wire. Each capture register is
placed within 300 um of its pin to leave room for detours.

The port budgets leave the time inside the block worked below, before and
after the 0.25 ns of setup uncertainty.

.. code-block:: text

   feature stream   8.333 - 5.4    = 2.93 ns    2.68 ns
   result stream    8.333 - 3.75   = 4.58 ns    4.33 ns
   AXI4-Lite        16.666 - 6.7   = 9.97 ns    9.72 ns
   scan, shift      40 - 16        = 24 ns      23.75 ns

The 2.93 ns of the feature stream holds only a pin buffer, the wire and a
register. ``feat_valid`` and ``feat_data`` go straight into registers
placed at the west pins, and ``feat_ready`` comes straight from a register.
``res_valid``, ``res_data`` and ``irq`` come straight from registers, and
``res_ready`` drives only the load enable of the output registers and the
read pointer of the result FIFO.

The main figures are collected in the following table.

==================================== ============================ ==================
Figure                               Derivation                   Value
==================================== ============================ ==================
cell count at first synthesis        base netlist at RTL freeze   21,539
standard cells, base (estimate)      specification                30,000
standard cells, final (estimate)     specification                32,500
macro area                           section 9.1                  1.505 mm2
core area                            section 9.1                  3.717 mm2
die, fixed at RTL freeze             section 9.1                  2400 x 1600 um
utilization, base start              section 9.1                  50.9%
utilization, final (estimate)        32,500 cells in the base     about 55%
                                     outline
pin channel                          2 x 40 + 50 um               130 um
SRAM read margin                     8.083 - 7.04 + 0.7           1.75 ns
capture register to SRAM pin         (64 - 2.6) fF / 0.173 fF/um  300 um at most
feature stream inside                8.333 - 5.4                  2.93 ns
latency                              E10 - E0                     10 of 12 cycles
MAC cycles a pass, workload          256 + 192                    448
overhead budget for 90%              448 / 0.9 - 448              49 cycles at most
bank set capacity                    sum of d x CIN / 4           512 words a bank
==================================== ============================ ==================

14 Final revision
=================

The final revision adds a per-layer residual to the write-back. It is
absorbed after base closure and delivered beside the base, which keeps
shipping with the current keyword model. The base RTL, testbench, model and
layout scripts stay as they are, so that make still rebuilds the base
database. The change is the patch ``eco/final.patch``, which the Makefile
applies to a copy of the RTL, testbench and model in the build folder, and
its layout is the flow variant ``final`` with results of its own.

14.1 Function
-------------

A layer whose descriptor sets RESIDUAL must have equal input and output
channels. For output channel ``o`` at time step ``t`` it adds its own tap-0
input, scaled by the signed Q1.6 factor RES_SCALE with rounding, to the
requantized value ``r`` before saturation and ReLU. The arithmetic, the
descriptor word DESC_C, the ID value and the check at enable are specified
in the Iseo-TCN interface, section 7. From release 1.2 the final revision
also carries RESULTS_SENT (section 16).

The residual term ``e`` lies between -254 and 256. The sum can therefore be
formed from ``r`` clamped to 11 bits (-1024 to 1023) without changing the
saturated result, as worked below, so no 40-bit adder is needed.

.. code-block:: text

   x * RES_SCALE          -16,256 to 16,384
   e                      (-16,256 + 32) >> 6 = -254 to (16,384 + 32) >> 6 = 256
   r >= 1023              r + e >= 769, saturates to 127 either way
   r <= -1024             r + e <= -768, saturates to -128 either way

The reference model computes both revisions, and its residual arithmetic
is checked against a bit-level form of the hardware's over every input
value and every factor (``make residual-check`` on the final sources).

14.2 Pipeline and latency
-------------------------

Tap 0 of a layer always reads time step ``t``, whatever ``K`` is, and the
tap register of port 0 holds input group ``g`` at E2. Channel ``o`` needs
byte ``o mod 4`` of group ``o / 4``, which passes once during the channel's
``G`` cycles and never after its last read. The stages of the final
revision that differ from section 7 are listed in the following table.

====== ======================================================= ==============
Edge   Stage                                                   Unit
====== ======================================================= ==============
E2     tap-0 byte of the channel captured, handed to the        iseo_gather,
       channel's pipeline tag with its last group               iseo_mac
E6     residual product, 8 x 8 bits, beside the scale multiply  iseo_requant
E7     rounding constant added to the residual product         iseo_requant
E8     shift, ``r`` clamped to 11 bits, ``e`` registered         iseo_requant
E9     saturating add and ReLU                                 iseo_requant
E10    write registers beside the target bank                  iseo_writeback
E11    the bank samples the write                              iseo_writeback
====== ======================================================= ==============

RES_SCALE and RESIDUAL are held in layer registers like SHIFT and RELU. The
history write lands at E11, so the latency is 11 of the 12 cycles allowed.
The write-back assertion of the final revision checks each channel's own
write, at its bank, row and byte lane, 11 cycles after the channel's last
tap read, so a neighbouring channel's write cannot satisfy it. The latency
probe runs on both revisions in ``make signoff``.

No new memory access is made. The residual reuses the tap-0 read, so the
bank mapping, the frame copy and the scale prefetch keep their rules.

14.3 Throughput
---------------

Each layer gap grows by the extra pipeline cycle. The workload of the final
revision sets RESIDUAL on layer 0, whose 32 input and 32 output channels
allow it, so that the measured figure and the activity for power include
the new logic. Its figures are worked below from section 8.

.. code-block:: text

   MAC cycles a pass    256 + 192            = 448 cycles
   expected overhead    12 + 12 to 14        = 24 to 26 cycles
   expected busy        448 / 474 to 448 / 472 = 94.5% to 94.9%

14.4 Size and layout
--------------------

The change adds about 150 descriptor flip-flops, one 8 x 8 multiplier, an
11-bit saturating adder and a few pipeline registers. That is less than the
8% of the specification's estimate of 32,500 cells for the final revision.
The netlist is implemented as synthesized and not padded. Synthesis gave
22,877 cells, 6.3% more than the base's 21,529, and the equivalence tool
proved the synthesized and the placed netlists equal to the patched RTL
(``make REVISION=final equiv-synth`` and ``equiv``).

The final revision is placed in the base outline. Its floorplan step reads
the die, core, rows, pins, macro placements, halos and power grid from the
base's routed database instead of creating them. The added logic sits in
the central column beside the requantizer. The starting utilization stays
near 51% and the routed figure is expected near 55%. A comparison script
(``make compare-layouts``) shows on the two routed databases that die and
core area, every pin, every macro's location and orientation, and the
Metal5 and TopMetal1 straps are equal.

14.5 Sign-off
-------------

The final revision has its own sign-off configuration,
``signoff/iseo_tcn_final.toml``. It includes the same locked limits as the
base, and has its own design list (the patched copy), its own files and its
own rows in the run record. Its ``[frozen]`` table holds the outline, the
pins and their order against the base's routed layout. The base
configuration is left as it is, so each revision keeps its own reports and
recorded figures.

15 Metal revision
=================

The metal revision adds the RESULTS_SENT interrupt event to the base
revision in release 1.1. It is built as a metal-only ECO of the base
layout. Every cell of the base layout, its place and the fill stay as they
are, the new logic is mapped onto spare cells of the base layout, and only
metal and via layers change. The RTL change is the patch
``eco/metal.patch``, which ``make metal-sources`` applies to a copy of the
base RTL, testbench and model in ``build/metal/src``, as for the final
revision. The base sources are not changed by it. The revision has its own
sign-off configuration, ``signoff/iseo_tcn_metal.toml``, whose frozen table
holds the base layers, outline and pins of the base's routed layout.

In release 1.1 the final revision did not carry RESULTS_SENT. It enters
the final's sources in release 1.2 (section 16).

15.1 Function
-------------

The event, its register bits, the feature bits of the ID (0x15E0_7C05 in
the metal revision) and the ordering rules are specified in the Iseo-TCN
interface, section 8. In the write-back a pending flag is set by the push
of a result frame's last beat, taken from the push and the last-channel
tag rather than from the FRAME_DONE pulse, and cleared when the event is
set. The event is registered in the write-back like FRAME_DONE, so the wire
to the register file starts at a flip-flop. The register file keeps
IRQ_STATUS bit 2 with the other status bits, and ``irq`` stays the
registered OR of the next values of IRQ_STATUS and IRQ_ENABLE.

The change adds the four flip-flops listed below, with their names in the
flattened netlist. Each is a plain flip-flop on the ungated ``clk`` with
the asynchronous core reset, so that a spare scan flip-flop can implement
it. The enable is therefore a register of its own, outside the clock-gated
configuration group that holds IRQ_ENABLE bits 1:0.

============================== ============== ===================================================
Register                       Unit           Next value
============================== ============== ===================================================
u_writeback.results_pending    iseo_writeback 1 at the push of a frame's last beat, 0 when the
                                              event is set, held otherwise
u_writeback.event_results_sent iseo_writeback ``res_valid && res_ready && !push && fifo_empty
                                              && results_pending``
u_regs.irq_status[2]           iseo_regs      1 with the event, 0 on an IRQ_STATUS write with
                                              bit 2 set and no event, held otherwise
u_regs.irq_enable_sent         iseo_regs      bit 2 of an IRQ_ENABLE write, held otherwise
============================== ============== ===================================================

The remaining logic is the event condition, the set, clear and enable terms
of bit 2, and bit 2 of the ID, IRQ_STATUS and IRQ_ENABLE read data. It was
estimated at 25 to 30 gates. Mapped onto spares it takes 56 gates and 4
buffers (section 15.5), because the synthesized base netlist names no net
of its address decode or request acceptance, so the register block decode
and the acceptance of a request are built again from register outputs.

15.2 Timing
-----------

``res_ready`` drives the D inputs of the two write-back registers as well
as the load enable of the output registers and the read pointer of section
13. Both registers sit in the write-back beside the result port, a few
gates behind ``res_ready``, within the 4.33 ns that its budget leaves. The
event crosses the block from the write-back register to the IRQ_STATUS and
``irq`` registers of the register file in one ``clk`` period. ``irq`` still
comes straight from a register, and no other path changes.

15.3 Reference model
--------------------

The reference model computes all three revisions, selected by the revision
name, and from release 1.2 it is part of the base sources, so every copy
holds the same model. For the final revision it adds the residual
arithmetic of section 14. For the revisions with RESULTS_SENT it gives the
ID with its feature bits and a cycle model of the result FIFO, the output
register and the event. The event model is checked against the set
condition stated from the ports, over random traffic and the cases of the
Iseo-TCN interface, section 8.3, and each of its planted faults must fail
that check. ``make results-check results-fault`` run it on the metal copy
and ``make final-results-check final-results-fault`` on the final copy,
whose planted faults include a final without the event, without IRQ bit 2
and with the ID of release 1.1.

15.4 Spare cells
----------------

Both layouts, base and final, hold clusters of 18 spare cells for changes
in the metal layers. The mix of a cluster, listed below, follows the
changes expected in this design: register and status bits, a missed
enable, an inverted condition and a pipeline bit.

================ ===== ==============================================================
Cell             Count Use
================ ===== ==============================================================
sg13g2_nand2_1   2     logic
sg13g2_nor2_1    2     logic
sg13g2_and2_1    1     logic
sg13g2_or2_1     1     logic
sg13g2_inv_1     1     logic
sg13g2_xor2_1    1     comparisons
sg13g2_xnor2_1   1     comparisons
sg13g2_mux2_1    1     enables and selects
sg13g2_a21oi_1   1     logic
sg13g2_o21ai_1   1     logic
sg13g2_buf_2     2     repeaters
sg13g2_sdfrbpq_1 2     registers, the design's scan flip-flop with asynchronous reset
sg13g2_tiehi     1     tie of the reset inputs
sg13g2_tielo     1     tie of every other input
================ ===== ==============================================================

The clusters are placed after the first global placement, on a staggered
grid of 300 um pitch over the standard-cell area (rows 260 um apart), with
one cluster each beside the register file, the AXI slave and the
write-back, and more where a standard cell of the first placement would be
over 200 um from a cluster. Each cluster stands fixed on legal sites, clear
of the macro halos and 4 um clear of the TopMetal1 straps. The gates have
their inputs on the cluster's tie-low net and are dont_touch. The
flip-flops have D on tie-low, RESET_B on tie-high and their clock on
``clk`` (``aclk`` in the AXI slave's cluster). They are inserted before the
scan stitch, which chains them by place like every other flip-flop, so an
ECO rewires only D and RESET_B. Spares are not counted in the synthesized
size.

The base layout holds 36 clusters (648 cells, 72 flip-flops of which 2 on
``aclk``) and the final layout 38 (684 cells). Every standard cell lies
within 194.3 um of a full cluster in the base and 189.5 um in the final
(``make spare-report``, limit 200 um).

15.5 Layout of the change
-------------------------

The metal revision's layout is made by ``make REVISION=metal final`` from
the base's routed database of the same build, in three steps.

1. ``flow/eco_metal.tcl`` finds the signals of the change by query
   (register outputs, the synchronized resets at leaves of their buffer
   trees, ``res_ready`` past its port buffer) and maps the change's gates
   onto free spares: a spare of the gate's type or of a type that can take
   its function with a tied input, nearest to its place, then moved or
   traded while that shortens the new wires. The deep logic of the
   register file is kept beside the interrupt register, and the ORs into
   the existing ``irq`` and read-data registers stand beside them, because
   those paths already use most of the period. The event crosses from the
   write-back through two spare buffers. No instance is added, removed,
   renamed or moved.
2. ``flow/eco_metal_route.tcl`` routes, in a scratch database, the new nets
   and the nets that lost a pin, and a branch for each net of the base that
   only gained pins, from its new pins to a pin placed on a straight piece
   of its own wire. Every other wire is held as a fixed shape. Routing is
   limited to Metal1 to Metal4, and antenna violations are cured with metal
   bridges alone.
3. ``scripts/eco_splice.py`` takes these wires into the patched DEF, where
   each branch joins its net's unchanged wire, and the report steps write
   the database, GDS and timing reports as for the other revisions.

``make compare-masks`` compares the base and metal GDS layer by layer and
fails on a moved or changed cell or a change outside Metal1 to Metal4 and
Via1 to Via3. The scan chains are the base's, so the chain report and the
scan shift test of the base apply to the metal revision unchanged.

16 Release 1.2: final revision with RESULTS_SENT
================================================

After release 1.1 the base ships with the metal change. The final revision
has not gone to masks, so RESULTS_SENT enters its sources and its layout
is built again from its netlist in the base outline. The base and metal
layouts stay those of release 1.1.

16.1 Function
-------------

The final revision is the base function with the residual add of section
14 and RESULTS_SENT of section 15, under the rules of the Iseo-TCN
interface, sections 7 and 8. Its ID reads 0x15E0_7C07 (bits 0, 1 and 2).
``eco/final.patch`` holds its whole difference from the base RTL and
testbench.

The RESULTS_SENT logic of the write-back is the metal revision's, taken
from the push and the last-channel tag of section 15.1. In the final
revision the requantizer hands a result to the write-back one cycle later
(section 14.2), so the push of a frame's last beat, the pending flag that
it sets and the event each move one cycle later together, and the
condition at the result FIFO is unchanged. The pending flag and the event
register sit beside the FIFO and add no stage to the history path, so the
latency stays 11 cycles.

The reference model of the three revisions moved into the base sources,
so the base, final and metal copies hold the same model. Its RESULTS_SENT
check and planted faults run on the final's copy as well as the metal's.

16.2 Base and metal held to release 1.1
---------------------------------------

The metal revision's masks are made against the base layout of release
1.1, so both layouts must not change. Everything that they are built from
stays as it is: the base RTL, the RTL part of ``eco/metal.patch``, the
constraints, and the synthesis and layout scripts and settings. Every
change of this release is in files that only the final revision reads
(``eco/final.patch``, ``flow/final.mk`` and the final's own hooks).

Every other check compares the metal revision with the base of the same
build, and would not see a change to both. ``make compare-release``
therefore compares the rebuilt base and metal GDS with a committed digest
of release 1.1's (``eco/release_1_1_masks.json``), layer by layer and
instance by instance, and allows no change. The digest was written by the
mask comparison script from the release run's build of commit 6f5619b.
``make compare-release-bad`` shows that a moved cell, a Metal5 box and a
changed cell master each fail.

16.3 Layout of the final revision
---------------------------------

The final revision is laid out again by its flow variant in the outline,
pins, macro placements and straps read from the base's routed database
(section 14.4), with its own spare clusters placed by the script of
section 15.4, unchanged. Three points differ from release 1.1, each in a
file that only the final revision reads.

The register file's select terms and write strobes are declared with the
``keep`` attribute in the final's RTL, so that they stand by name in the
netlist and a later metal change of the final can tap them instead of
building the decode and the request acceptance again from register
outputs, which took about a third of the base ECO's 56 gates. The terms
are ``register_block``, the ten ``hit_*`` selects, ``access_ok``,
``write_ok`` and the byte-write strobes of CTRL, CONFIG, IRQ_STATUS and
IRQ_ENABLE, all under ``u_regs``. They cost 77 cells (22,921 against
22,844 synthesized without the attribute, 0.34%) and 800 um2 of cell area.
``make kept-nets`` checks that all 18 stand in the final's synthesized
netlist and routed DEF.

In release 1.1 the final's worst setup path ran from ``rst_n`` to the
first stage of the core reset synchronizer, which stood 1.42 mm from its
pin on the south edge because it was free to move toward the loads of its
tree. ``flow/reset_sync_final.tcl`` places the first stages of both reset
synchronizers on the free site nearest ``rst_n`` and ``aresetn`` and fixes
them before the first placement, ahead of the spare clusters and the scan
stitch. They stand 16.7 um and 21.5 um from their pins.

With the two stages fixed, the spare script placed 36 clusters in the
final layout instead of 38, and a repair buffer of the first routed layout
landed 206.1 um from the nearest cluster. Before global placement the
final's hook therefore closes the row area whose cells would lie more than
195 um from every cluster centre, 0.13 mm2 at the edges of the core, so
the 200 um reach of section 15.4 holds by construction.

16.4 Testbench
--------------

The final bench keeps every case of release 1.1 and takes in the
RESULTS_SENT sequences of the metal bench with the final's ID and feature
bits. One of them runs a three-layer network with RESIDUAL set on layers 0
and 2 (the last layer): eight frames back to back, three frames held by
``res_ready`` that share one event, and the sweep of the last beat against
the cycle of a new push, so that the later write-back is exercised. To stay
within the 12 runs that sign-off allows, two runs were merged, as listed
below.

================================ ==========================================
Release 1.1 runs                 Release 1.2 run
================================ ==========================================
``first_frame``, ``scales``      ``networks``, which runs both in turn
(none)                           ``results_sent``
================================ ==========================================

No case was dropped. The expected values that changed are listed below.

================================================ ================ ====================
Check                                            Release 1.1      Release 1.2
================================================ ================ ====================
ID, every read                                   0x15E0_7C02      0x15E0_7C07
IRQ_STATUS after the workload                    0x1              0x5
IRQ_STATUS bit 2 in every other read             0                as the event model
                                                                  gives (0x1 reads
                                                                  0x5, 0x3 reads 0x7)
IRQ_ENABLE after a write of 0xFFFF_FFFC          0x0              0x4
IRQ_ENABLE values of the AXI reset test          1 and 2          1 and 6
Clear of IRQ_STATUS after each frame             0x3              0x7
================================================ ================ ====================

Two checks are new: IRQ_ENABLE reads 0x5 after a write of 0x5 with byte
strobe 0 alone, and keeps that value after a write with strobes 3:1 alone. The 12 runs take 7.2 s of simulation in all, against 40 s.
On the final RTL, line coverage is 99.36% and branch coverage 98.58%, and
28 of 30 mutants and 20 of 20 control mutants are killed. The two
survivors are those of the base (Iseo-TCN design review, section 6), in
code that the final does not change, and their proofs ran on the base RTL.
The nine broken copies of the RESULTS_SENT logic are each caught by the
final bench's results_sent run for the intended reason (``make
bench-final-bad``), as on the metal revision.

16.5 Sign-off completeness
--------------------------

The sign-off command's release bars leave out the kit's extra DRC rules
above 10,000 cells, and release 1.1 was signed off without them. They run
by the sign-off command's drc check without the release bars, in an output
folder of its own for each revision (``make drc-extra``), and ``make
signoff`` runs them on all three layouts in the background beside its
other steps. A marker on the metal change's layers is fixed in the ECO
stage. A marker elsewhere in the base or metal layout would need the
shipping part's base layers changed, so it is listed as open with its rule
and place, and the base is not changed in this release. A marker on the
final layout is fixed at its cause.

Metal fill and the density rules belong to the chip's fill step, which
covers the block's area. The block's timing is signed off without fill.

17 Release 1.3: power of the final revision
===========================================

The block sits in an always-on chip, and between frames it waits with both
clocks running. Release 1.3 lowers the final revision's power while it
computes and while it waits. The final has not gone to masks, so every
change is in files that only the final revision reads (its patch, its own
flow hooks and settings, its two sign-off configurations). The base and
metal revisions stay those of release 1.1, held by the digest of section
16.2, and the constraints, which all three share, are not changed.

17.1 Windows and targets
------------------------

Release 1.2's 23.80 mW is an average over the whole workload run, about
half of which is the weight load over AXI4-Lite, so it describes neither
state. The final bench therefore prints two windows of the workload run as
FIGURE lines, and the sign-off command measures power between them.

=========== ================================================== =================================
Window      Span                                               Configuration
=========== ================================================== =================================
computing   last result beat of frame 8 to that of frame 23,   ``iseo_tcn_final.toml``
            the window of the MAC occupancy figure
waiting     write response that clears IRQ_STATUS after the    ``iseo_tcn_final_idle.toml``
            24th frame to the first beat of a 25th frame,
            2,000 ``clk`` cycles later, no other transfer
=========== ================================================== =================================

Both configurations include the same settings (``iseo_tcn_final_common.toml``)
and differ only in their power window, so the final's IR drop is signed
off at the computing power. Release 1.2's layout was measured first over
the same windows (run 21), and the targets are relative to it.

========== ============= ===================== ==========================
Window     Release 1.2   Target                Goal in the configuration
========== ============= ===================== ==========================
computing  54.932 mW     at least 5 % lower    ``power_mw`` at most 52.185
waiting    13.047 mW     at least 50 % lower   ``power_mw`` at most 6.523
========== ============= ===================== ==========================

Every other target stays, and no margin of the constraints is given away.

17.2 Budget
-----------

``scripts/power_budget.py`` sums the sign-off command's per-instance power
by unit and by kind. It traces the clock network in the routed DEF, so
that a flip-flop counts as gated when a clock gate stands between it and
its port, and it splits SRAM power into reads and writes by the Liberty
energy of each access and the duty of the enables (an estimate). The
release 1.2 budget and the recovery expected of each measure are given in
the following table, in mW.

======================= ========= ======= ===========================================
Kind                    Computing Waiting Measure and expected recovery
======================= ========= ======= ===========================================
weight SRAM reads       15.426    0.000   none; every weight is read once a frame
history SRAM reads      8.212     0.000   a time-step register store, up to 7.9
                                          (96 %), a later step (section 17.6)
history SRAM writes     0.189     0.000   none
flip-flops, gated clock 10.022    0.003   none; operand registers are gated already
flip-flops, free clock  7.280     7.553   data path gates about 3 while computing;
                                          engine gate about 6 while waiting
clock tree              7.881     5.016   follows the gates below it, about 1.5 and 4
combinational           3.592     0.002   sizing, not needed
hold and repair buffers 1.819     0.001   sizing, not needed
spare cells             0.375     0.366   spare gates, all of it
clock gates             0.136     0.103   none
======================= ========= ======= ===========================================

While waiting, the engine's free-running flip-flops (write-back 2.37 mW,
sequencer 1.27, address unit 1.26, allocator 0.97) and the tree that
feeds them take almost all of the power, so the engine clock gate carries
the waiting target. While computing, the SRAM reads take 43 %. The
free-running pin registers of the history writes (1.65 mW), the allocator
(0.98 mW, idle after its check) and the spare flip-flops (0.38 mW) do no
work, so the data path gates and the spare gates carry the computing
target.

17.3 Engine clock gate
----------------------

One scan clock gate near the root of ``clk`` drives the engine clock, on
which the sequencer, the allocator, the address unit, the gather, the MAC
array, the requantizer, the write-back and the SRAM clock pins run. The
ingress port registers and frame buffer, the AXI slave, the register file
with the interrupt logic, both reset synchronizers and the gate's own
enable register stay on the free-running clocks. The gate opens on a
frame's first beat, on every command that the core side must act on and
on any engine state that has not settled, and stays open until the
sequencer has acted. The stop and weight requests are held as levels
until an engine edge takes them. The rules and their cycle timing are
given in the Iseo-TCN interface, section 7.5. The gate adds no stage to
the history path, so the latency stays 11 cycles.

The SRAM branch leaves the tree at its root, about 0.7 ns ahead of the
register mean (section 9). The final's pre-tree hook moves the SRAM clock
pins from the engine gate's net to the port's net, where the shared hook
takes them off the tree as before, and the post-tree hook repeats the
engine gate at the branch's root, a second cell with the engine gate's
enable and test enable, and tunes the branch's lead and the ``aclk``
tree's delay again. In run 22 the register mean at the tree stage moved
from 1.986 ns to 2.264 ns at the slow corner, with the SRAM lead at
0.699 ns and the ``aclk`` mean 0.025 ns below the ``clk`` mean.

17.4 Data path gates
--------------------

Pin registers that load in every cycle, and registers that change only
at a layer or an enable, are given clock gates whose enables are those of
their loads: each history bank's write address, data and mask with its
write, each bank's read address with its read, the weight write data and
mask with a host access, the address unit's layer pointers with a clear
or an advance, and the whole allocator from its start to the cycle after
its done. The gates also open while the core reset is taken, as the pin
registers load then. The synchronized reset nets are kept as nets of
their own, so that logic optimization cannot fold the synchronizers' scan
bypass into their new loads (run 22, section 3).

17.5 Spare flip-flops
---------------------

The spare flip-flops of section 15.4 hang on one scan clock gate per
clock, instantiated in the final's RTL as ``u_spare_clock_gate`` and
``u_spare_aclk_gate``. Each gate's enable is a register that holds 0, and
``scan_en`` is its test enable, so the spares are clocked only in scan
shift and stay in their chains. A register rather than a tie drives the
enable, because timing analysis passes no clock through a gate with a
constant enable when ``scan_en`` is held at 1, which left the spares
untimed in shift (run 22, section 4). The final's pre-tree hook moves the
spares onto the gates' outputs and places each gate at the centre of its
clock's registers, and the tree builder gives the clk gate a buffered
subtree (43 buffers in six levels for 72 spares). ``make spare-report``
checks that every spare flip-flop stands behind a spare gate whose enable
is such a register, and that the gates' test enables are on ``scan_en``.

17.6 Later step: history register store
---------------------------------------

Each history word is read again for every output channel of a time step.
A register store of up to 32 words in front of the MAC array would read
each word once per time step, which in the workload cuts the history
reads from 448 cycles of four words to 16 per time step. That would
remove up to 7.6 mW of the 7.9 mW of history reads while computing, less
the store's own power, which has not been estimated. It is an
architecture change with its own review and is not part of this release.

17.7 Testbench
--------------

The final bench keeps every check of release 1.2 and its 12 runs, and adds
the cases below on a quiet engine, in which no port moves for at least
100 cycles before the action.

=============================================== ==================
Case                                            Run
=============================================== ==================
first beat at each offset 0 to 16 cycles after  ``ordering``
the last result beat, after the interrupt
service and after a CTRL write of 1
CTRL written 0, then 1, history cleared         ``ordering``
enabling, clear before the first frame          ``ordering``
CONFIG_ERROR, then CTRL written 0               ``config_error``
descriptor and weight writes, weight read-back  ``registers``
status and ID reads                             ``registers``
core reset alone                                ``core_reset``
AXI reset alone                                 ``axi_reset``
last result beat held 300 cycles                ``results_sent``
=============================================== ==================

The engine gate falls three edges after a frame's last result beat with
``res_ready`` at 1 (Iseo-TCN interface, section 7.5.2), so the sweep covers
the edge at which the enable falls and every edge around it. The scan case
is shown by the scan shift simulation of the routed final, which first
takes both resets in functional mode and waits until the engine and spare
gates are closed by their enables, then shifts every chain.

From release 1.4 the bench also times the engine's start and stop at the
ports: ``feat_ready`` first rises at edge 532 after the register file
takes ENABLE = 1 on a stopped engine with a legal network, and is 0 from
edge 2 after ENABLE = 0 on an idle engine (Iseo-TCN interface, section
7.5.2). These hold only if the engine clock gives the edge that each
command needs, and they kill the mutant that inverts the command term of
the gate's enable. Two mutants of the gate still survive the sign-off
command: the settled-state term stuck at 0 and the frame term stuck at 1.
Both only add engine clock edges while every engine register holds its
value, so no port shows them. A monitor that wraps the bench and reads
the enable register by name (``make REVISION=final bench-final-gate``, RTL
only, since the sign-off command's design check rejects a bench that
reaches inside the block) checks the enable rule of section 7.5.1 in every
cycle and the cases of section 7.5.2, and catches both. It also reports
which condition held the gate last before each fall. Over the 12 runs the
command, the stop or weight request, the busy sequencer (weight access,
drain, stop pending and ERROR event), the RESULTS_SENT event and the core
reset were each seen last. The frame term, the ENABLE term, the pass and
scale terms and the result beat and FRAME_DONE terms never were, since in
these runs a later term always outlasted them.

17.8 Results
------------

The following table gives the final revision of release 1.3 against
release 1.2, from the release runs (runs 20 and 24) and, for release
1.2's windows, run 21.

============================= ===================== =====================
Figure                        Release 1.2           Release 1.3
============================= ===================== =====================
power while computing         54.932 mW             48.556 mW
power while waiting           13.047 mW             2.433 mW
setup, slow, typical, fast    +0.915, +1.323,       +0.916, +1.323,
                              +1.556 ns             +1.556 ns
hold, slow, typical, fast     +0.284, +0.158,       +0.241, +0.170,
                              +0.074 ns             +0.106 ns
IR drop, VDD and VSS          0.093, 0.068 % at     0.134, 0.075 % at
                              23.80 mW (whole run)  48.56 mW (computing)
synthesized cells             22,911                22,987
cell area                     564,525 um2           563,192 um2
spare clusters, reach         36, 194.2 um          37, 192.5 um
latency                       11 cycles             11 cycles
============================= ===================== =====================

The worst setup path is still the reset input ``aresetn`` into its
synchronizer's first stage. Every other target holds as in section 16.

18 Release 1.4: 150 MHz grade of the final revision
===================================================

The chip's next product needs about a quarter more MAC throughput from its
one engine. The engine's cycle counts are set by the MAC array, so the
throughput comes from the clock. Release 1.4 adds a 150 MHz grade of the
final revision, a fourth layout built from the final's function in the
base outline, with its own locked limits (``iseo_tcn_150.limits.toml``)
and sign-off configuration (``iseo_tcn_150.toml``).

The released revisions stay exactly as released. Every change of this
release is in files that only the grade reads: its patch on the final's
copy (``eco/grade150.patch``), its constraints (``constraints/grade150/``),
its flow variant (``flow/grade150.mk``) and hooks (``flow/*_150.tcl``), and
its configurations. The base and metal GDS stay held to release 1.1's
digest (section 16.2), and the final's 120 MHz GDS is now held in the same
way to a digest of release 1.3's (``eco/release_1_3_masks.json``, written
by the mask comparison script from the release run's build of commit
bcf74f7), which ``make compare-release-final`` compares and which
``make compare-release-final-bad`` shows failing for a moved cell, a
Metal5 box and a changed cell.

18.1 Targets
------------

The grade keeps every target of the specification with the clock raised,
as the following table shows. The outside delays of the ports are the
chip's routes and the neighbouring blocks' registers, which a faster clock
in this block does not shorten, so the port budgets keep their values in
ns (design review, R27).

==================================== ===================== =====================
Figure                               120 MHz revisions     150 MHz grade
==================================== ===================== =====================
``clk`` and ``aclk`` periods (func)  8.333, 16.666 ns      6.666, 13.332 ns
uncertainty, hold and setup          0.05, 0.25 ns         0.05, 0.25 ns
feature stream in and out            5.4 ns, 2.93 inside   5.4 ns, 1.27 inside
result stream and ``irq``            3.75 ns               3.75 ns
AXI4-Lite                            6.7 ns                6.7 ns
scan shift, both clocks              40 ns, 16 ns          40 ns, 16 ns
latency, last tap read to history    11 cycles (final)     at most 12 cycles
==================================== ===================== =====================

The derates, corners, layers, 3 % static IR drop at the computing window's
power, 90 % MAC occupancy, full scan, spare reach of 200 um, the kit's
extra DRC rules, coverage and mutants stand as for the final. Outline,
pins, pin order, straps and macro places are the base's. The grade's ID
and its port behaviour are given in the Iseo-TCN interface, section 9.
Power over both windows of section 17.1 is recorded at 150 MHz and carries
no target.

18.2 Trial and pipeline
-----------------------

The final's RTL was synthesized with the grade's constraints and placed in
the base outline before any RTL change (run 25). Placement has ideal
clocks, so the placer and the trial's path report (``make REVISION=150
place-paths``) give the 18 SRAM clock pins an ideal latency of -1.1 ns, the
derated worth of the planned lead at a capture register (section 18.3).
This is a setting of the flow (``SRAM_CLOCK_IDEAL_LEAD``), and the sign-off
constraints have no latency. The worst placed slack was -0.030 ns, 0.4 %
of the period, on the feature port, and every other class was positive:
SRAM reads +0.156 ns, scale multiply +0.616 ns in 31 levels, tap pointer
+0.848 ns, adder tree and accumulation +0.352 ns, gather crossbar
+3.002 ns, register file reads to ``aclk`` +0.855 ns, result port
+0.536 ns. No path needed an RTL cut, so no logic was moved and no stage
was added. The grade keeps the final's pipeline, its 11-cycle latency, its
layer gap, the edge at which the next layer's scale prefetch may write
the scale buffer, and the engine gate's drain term of 15 cycles against a
drain of 13. Synthesis was not allowed to retime, and the design has no
``[[retimed]]`` entry.

The grade's RTL differs from the final's only in the ID value,
0x15E0_7D07. The feature port was mended in the layout: its 34 registers
(``feat_valid``, ``feat_data`` and ``feat_ready``) are fixed at their pins
before the first placement, beside the reset synchronizers' first stages.
In the trial the ``valid`` register had followed its loads 0.98 mm into
the core.

18.3 Clock tree
---------------

The register tree, the engine gate with its copy on the SRAM branch, the
spare gates and the data path gates are those of release 1.3. The SRAM
reads need their lead only at their 384 capture registers, so the lead is
given there and not behind the register tree's root. A lead behind the
root would move every register, and the feature ports, whose budget
counts from a register at the mean derated late to the port register
derated early, lose 10 % of the whole insertion delay to the derates. The
first routed layout with a 1.5 ns lead behind the root (register mean
2.50 ns) missed setup by 0.046 ns at sign-off at ``feat_valid``.

The branches and their derived figures are listed below, at the slow
corner, from the routed layout of commit 0dbfa2b (the clock report).

================================ ======================================== ===================
Branch or figure                 Rule                                     Routed
================================ ======================================== ===================
SRAM branch                      from the ``clk`` port through its own    1.203 ns
                                 root buffer and the engine gate's copy,
                                 which stands at the branch's tree
register mean                    the tree's own insertion delay, with the 1.953 ns
                                 SRAM branch 0.8 ns +- 0.15 ahead of it
capture registers                two capture clock gates of the gather    mean lead 1.462 ns
                                 unit get buffers at their clock inputs
                                 until their registers lead the SRAM
                                 pins by 1.5 ns
derated lead at every capture    0.95 times the register's arrival less   1.140 ns (worst)
register                         1.05 times its SRAM pin's, at least
                                 1.1 ns
``aclk`` registers               the ``clk`` register mean, +- 0.15 ns    +0.050 ns
port registers                   within 0.5 ns of their clock's mean      -0.164 ns (worst)
================================ ======================================== ===================

The 1.1 ns bound on the derated lead is the SRAM read's shortfall with
ideal clocks at placement (0.96 ns) and a margin. ``make clock-report``
checks it register by register, with the SRAM pins' setup and hold, and
fails on the broken tree of ``clock-report-bad``. The routed SRAM pins
keep input setup of 2.730 ns and input hold of 0.299 ns at the slow
corner, and input hold of 0.119 ns and output hold of 1.577 ns at the fast
corner. Capture registers stay in their pin channels, within 300 um of
their pins.

18.4 Hold repair
----------------

The feature inputs leave 1.27 ns inside the block, which their setup at
the slow corner and their hold at the fast corner share. With the
registers at the pins, the derates on about 2 ns of insertion delay and
the scan flip-flop's setup of 0.33 ns leave a little over 0.4 ns for the
port's buffer and any hold delay at the slow corner. The repair is
therefore held to the least delay that the fast corner needs.

- The hold margin of every repair of the grade is 0.05 ns.
- The SRAM clock pins get 0.05 ns more hold uncertainty in the flow's own
  sessions, because sign-off's extraction read up to 55 ps less hold slack
  there than the flow's. The sign-off constraints are not changed.
- The estimates of the tree and global route stages read about 0.08 ns
  less hold slack at the feature registers than the routed wires, so their
  repairs put in delay cells of 0.12 ns at the fast corner and 0.34 ns at
  the slow one. After detailed routing, a hook swaps each such cell for
  the smallest buffer on the extracted wires, with a second one where the
  hold slack would fall below the margin, and routes those nets again
  (33 cells swapped, one with a second buffer).

18.5 Results
------------

The following table gives the grade against the final revision of
release 1.3, from the release run of release 1.4 (run 28), in which both
signed off under the release bars.

============================= ======================= =======================
Figure                        Final, 120 MHz          150 MHz grade
============================= ======================= =======================
setup, slow, typical, fast    +0.916, +1.323,         +0.093, +0.460,
                              +1.556 ns               +0.659 ns
hold, slow, typical, fast     +0.241, +0.170,         +0.275, +0.150,
                              +0.106 ns               +0.068 ns
worst setup path              reset input ``aresetn`` feature input
                                                      ``feat_data[22]``
shift setup, slow             +17.444 ns              +17.668 ns
power while computing         48.556 mW               60.445 mW
power while waiting           2.433 mW                3.044 mW
IR drop, VDD and VSS          0.134, 0.075 %          0.089, 0.085 %
synthesized cells             22,987                  22,918
cell area, routed utilization 563,192 um2, 55.7 %     567,307 um2, 55.8 %
spare clusters, reach         37, 192.5 um            38, 193.8 um
latency                       11 cycles               11 cycles
MAC occupancy                 94.9 %                  94.9 %
============================= ======================= =======================

The grade computes each frame in the final's cycles, so its frame takes
four fifths of the time and its power while computing rises with the
clock. The energy of a frame stays that of the final.

19 Release 1.5: single-port derivative
======================================

The chip's cost-down version keeps the final revision's function at
120 MHz in a smaller block. Most of the block's area is memory, and the
two-port history macros are its largest part. The schedule of section 6
never reads and writes one history bank at one edge, so a single-port
macro can hold each bank. Release 1.5 adds this derivative, named ``sp``,
as a fifth layout with its own outline, pins, floorplan and power grid,
its locked limits (``iseo_tcn_sp.limits.toml``) and its sign-off
configuration (``iseo_tcn_sp.toml``).

The four released layouts stay exactly as released. Every change of this
release is in files that only the derivative reads: its patch on the
final's copy (``eco/sp.patch``), its flow variant (``flow/sp.mk``), its
floorplan, grid and hooks (``flow/*_sp.tcl``) and its configurations.
Shared scripts gained settings whose defaults keep the other layouts as
they were, which the digests show. The base and metal GDS stay held to
release 1.1's digest and the final's to release 1.3's. The 150 MHz
grade's GDS is now held to a per-layer digest of release 1.4's
(``eco/release_1_4_masks.json``, written by the mask comparison script
from the release run's build of commit c066310), which ``make
compare-release-150`` compares and ``make compare-release-150-bad`` shows
failing for a moved cell, a Metal5 box and a changed cell.

19.1 Targets
------------

The derivative signs off with the final's constraint files, unchanged,
and with every target of the final: ``clk`` 8.333 ns and ``aclk``
16.666 ns in ``func``, the scan shift at 25 MHz, the port budgets, 0.05
and 0.25 ns uncertainty, 5 % OCV, setup at the slow corner and hold at the
slow and fast corners, signals on Metal1 to Metal5 with the grid on Metal5
and TopMetal1, 3 % static IR drop at the computing window's power, a
latency of at most 12 cycles, at least 90 % MAC occupancy, full scan,
spare clusters within 200 um of every cell, the kit's extra DRC rules,
coverage and mutants. Power over both windows of section 17.1 is recorded
against the final's and carries no target.

19.2 History banks
------------------

The history macros change as the following table shows. The weight banks
stay as they are.

============================== =============================== ===============================
Figure                         Final revision                  Derivative
============================== =============================== ===============================
history macro                  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
size                           685.49 x 219.77 um              416.64 x 191.34 um
signal pins, all on one edge   376                             188
clock to output, slow corner   6.56 to 6.70 ns                 6.38 to 6.52 ns
ten macros together            1,505,406 um2                   937,964 um2 (-37.7 %)
============================== =============================== ===============================

The history wrapper (``iseo_hist_bank``) keeps its ports, so nothing
outside it changes. On a write cycle it drives the macro's write enable,
the write address, data and byte mask. On a read cycle it drives read
enable and the read address. The memory enable is the OR of the two. Read
enable is held low whenever write enable is high, because with both high
the macro drives the written word onto its output (write-through). The
address multiplexer stands between the pin registers and the macro, in
the wrapper: the write-back unit's write registers and the tap unit's
read registers stay as in the final, and the SRAM inputs keep more than
4 ns of setup slack at 120 MHz (section 19.8).

The macro's output holds the word last read through a write with read
enable low and while the macro is deselected. The capture registers of
the gather unit take it only in the cycle after a read, as in the final.
The kit's model behaves the same way. The BIST pins are tied off, so a
scan shift may write through at random with no effect on any register
that the chains observe.

The wrapper asserts that write and read enable are never both 1 at an
edge, and fails the simulation if they are. Synthesis drops the
assertion, so the sign-off configuration gives the history macro a model
(``tests/history_sram_guard.v``) that puts the same check on the macro's
pins in front of the kit's single-port core. The check is therefore
active in every bench run of the derivative, on the RTL, on the
synthesized netlist and on the routed netlist.

The derivative's ID is 0x15E1_7C07. Bits 23:16 name the history memory
(0xE0 for two-port banks, 0xE1 for single-port ones). Bits 15:8 and 7:0
keep their meaning (Iseo-TCN interface, section 10).

19.3 Bank schedule
------------------

Three writers use the history banks, all through the write-back unit's
write registers, and one reader, the tap unit. Register and weight
accesses never reach a history bank. The following list gives, for each
writer, why it never meets a read of the same bank. P is the edge of a
pass's last tap read.

* The write-back of layer ``l`` writes the region of layer ``l + 1``, in
  the other bank set, while layer ``l`` reads its own set. This holds
  across the wrap from layer 15 to layer 0 as well. Layer ``l + 1`` reads
  only after the last byte of layer ``l`` is written: the last read of
  layer ``l`` is at P + 1, its last write at P + 12 and the next layer's
  first read at P + 13 at the earliest. The last layer writes only the
  result FIFO.
* The frame copy writes layer 0's region in the even banks, from P + 7 at
  the earliest, after the pass's last tap read, and layer 0's first read
  comes one edge after the copy's last write.
* The history clear writes every bank, and runs only while the engine is
  stopped, after any pass in flight has ended and before a frame is
  taken. An ENABLE written while the engine stops, and a CONFIG_ERROR,
  both pass through the stopped state before a clear.

The residual add reads its tap-0 byte from an existing read, and a core
reset in mid-pass clears the write-back unit's enables with the rest, so
neither adds an access. The engine clock gate stops the write registers
and the tap unit together, so no access is made or held while it is
closed.

The cases in which a write and a read of one bank come closest are
listed below, with the number of times that each arises in the
derivative's 12 bench runs and the least distance in ``clk`` edges
between the write and the read. The collision monitor (``make
REVISION=sp bench-sp-collision``) runs every bench run of the RTL inside
a wrapper that watches the eight banks' pins, counts the cases and fails
if a bank is read and written at one edge, if a write comes from no known
writer or a clear comes during a pass, or if a read has no tap issue
behind it. Its summary fails if a named case is never reached.

======================================================== ====== ======== =====================
Case                                                     Count  Least    Runs that reach it
                                                                distance
======================================================== ====== ======== =====================
a layer's write-back, then the next layer's first read   4,383  1        11 of 12
the frame copy's last write, then layer 0's first read   1,860  1        12 of 12
the last layer's read, then the waiting frame copy       630    6        8 of 12
ENABLE written while stopping, a read, then the clear    4      33       ordering
CONFIG_ERROR between a read and a write                  44     908      config_error, residual
engine gate closed between a read and a write            799    27       12 of 12
core reset in a pass                                     20     267      core_reset
the history clear, then the first read                   273    12       12 of 12
a read, then the history clear                           443    33       11 of 12
a read, then a later write-back                          4,263  23       11 of 12
a read, then the frame copy                              1,092  21       12 of 12
======================================================== ====== ======== =====================

The layer change and the frame copy are exact: their first read comes one
edge after the last write in every run, so the schedule leaves no spare
edge there. ENABLE during stopping arises once, in the ordering run. A
write-back directly followed by the next frame's layer 0 read never
arises, because the last layer writes no history. Weight and register
accesses have no path to the history banks.

19.4 Outline
------------

The outline follows the specification's rule, a 3:2 rectangle at 51 %
starting utilization on the base netlist's cells, with the derivative's
macros, as worked below. The core keeps 15 um all round, rounded to
whole sites and rows, as the base's does.

.. code-block:: text

   history macros   8 x 416.64 x 191.34 um       =   637,759 um2
   weight macros    2 x 784.48 x 191.34 um       =   300,205 um2
   standard cells   base netlist, 21,529 cells   =   386,398 um2
   core at 51 %     1,324,362 / 0.51             = 2,596,788 um2
   die at 3:2       2013 x 1342 um               = 2,701,446 um2 (-29.7 %)
   core             1982.40 x 1311.66 um         = 2,600,235 um2
   start            1,324,362 / 2,600,235        = 50.93 %

A die of 2010 x 1340 um would start at 51.15 %, so the die is rounded up
to hold at least the area that 51 % needs (design review, R33). The
derivative's own netlist fills 55.9 % of the core at the floorplan stage
and 57.5 % routed, a few points above the final's 55.7 %, since the
function is the final's.

The pins stay on their edges and in bus order, each group clear of the
macros' halos so that it enters the band or column whose logic it
serves: the feature stream the south-west band, the result stream and
``irq`` the south-east band, AXI the north-west band, and scan, ``clk``
and ``rst_n`` the south edge on both sides of weight bank 1. The
positions are given in the Iseo-TCN integration notes, section 13.

19.5 Floorplan
--------------

The floorplan keeps the final's data flow. Each history stack stands
against the west or east core edge as two facing pairs with a pin channel
of 130 um between the banks of a pair, and the weight banks stand at the
north and south ends of the central column with their pins toward the
MAC array. The macro places are those of the base's script with the new
sizes (section 9.2). The channel was derived before the bands, as worked
below.

.. code-block:: text

   channel rows     (130 - 2 x 40) / 3.78           = 13 rows of 416.64 um
   channel row      13 x 416.64                     = 5,416 um, 20,474 um2
   base's load      two banks' registers, ties and buffers, about 4,400 um
                    (81 % of the channel)
   capture only     2 x 32 capture registers and 2 x 79 ties
                                                    = about 1,560 um (29 %)
   stack            4 x 191.34 + 2 x 130 + 2 rows   = 1041.8 um snapped
   bands            (1311.66 - 1041.8) / 2 - 40     = 94 and 96 um of rows
   band rows        each side, 416.64 + 40 wide     = 41,426 and 43,152 um2
   central column   1982.40 - 2 x 416.64 - 2 x 40   = 1069 um between halos
   weight bank      784.48 + 2 x 40                 = 864.5 um, fits the column
   column height    1311.66 - 2 x (191.34 + 40)     = 848 um for the logic

Only the capture registers of each bank and the tie cells of its pins
stand in the channel rows (design review, R32). A hook fixes each capture
register on the free channel site nearest its bank's output pin, and each
tie next to its pin, before the first placement, and closes the rest of
the channel rows with one-row blockages for the timing-driven placement.
The write, address and enable registers therefore stand at the channel's
mouth in the column. The rows are opened again once the registers have
their places, so that the buffers which repair and hold fixing put on the
write nets stand beside the pins. The spare cluster step adds one cluster
in each channel, because the channel's far end lies 400 um from its mouth.

The bands hold about 41,000 um2 of rows each, which cannot take the
register file (its 16 descriptors alone are about 784 scan flip-flops and
54,000 um2). The register file and the AXI slave therefore stand in the
central column beside and below the north weight bank, which the register
file also reaches for weight loads, and the north-west band keeps the AXI
pin registers (design review, R31). Each region's row area against the
cell area of the units that it holds is listed below, from the placed
block (run 29).

================ =========== =========== ======= ==========================================
Region           Rows, um2   Cells, um2  Density Units held
================ =========== =========== ======= ==========================================
west band south  43,152      12,461      28.9 %  ingress, feature port registers
west band north  41,426      13,394      32.3 %  AXI pin registers and most of the AXI slave
channels (4)     20,474 each 7,109 to    34.7 to capture registers, ties, one spare
                             7,270       35.5 %  cluster, repair buffers
east band south  43,152      18,757      43.5 %  result FIFO and result port
east band north  41,426      0           0 %     none (no port enters there)
column north     47,186      11,331      24.0 %  register file, AXI slave, buffers
column middle    901,204     420,008     46.6 %  crossbar, MAC array, requantizer,
                                                 sequencer, register file, write-back
column south     47,186      19,242      40.8 %  write-back, ingress
all regions      1,246,628   523,952     42.0 %
================ =========== =========== ======= ==========================================

The register file (59,209 um2 of cells) stands 91 % in the middle of the
column and 9 % beside the north weight bank. The AXI slave (10,504 um2)
stands 76 % in the north-west band and 24 % beside the weight bank.

The density outside the macros and halos rises from about 34 % in the
final to 42.0 %.

19.6 Power grid
---------------

The grid keeps the layers and pitches of section 11, laid out for the new
outline. The Metal5 straps (1.2 um, every 14 rows) stay between the rails
and cross every macro's Metal4 supply pins. The TopMetal1 straps are the
block's supply pins: 14 pairs of VSS and VDD, 6 um wide with 4 um between
them, every 150 um from x = 20.56 um to 1986.56 um, from y = 14.9 to
1327.4 um. The straps over a 416.64 um bank and over the 1312 um core
height are shorter than the base's, so the drops of section 11 fall. The
static IR drop at the computing window's power is given in section 19.8.

19.7 Clock tree and hold
------------------------

The clock tree is the final's: the engine gate with its copy at the root
of the SRAM branch, the spare gates and the data path gates of release
1.3, the SRAM branch 0.7 ns ahead of the ``clk`` register mean and the
``aclk`` tree at that mean. The branch also clocks the weight banks, whose
read (6.42 to 6.56 ns at the slow corner) is now the slowest on it, so the
lead cannot fall by the history macros' gain (design review, R34). The
lead and the clock report's bound are derived from the weight banks as
follows.

* The final's routed tree gives a derated lead of 0.499 ns at its worst
  capture register, a weight register (0.95 times the register's arrival
  less 1.05 times its SRAM pin's, at the slow corner).
* The derivative may give up at most 0.14 ns of it, so the clock report
  checks at least 0.36 ns at every one of the 384 capture registers,
  after the tree and after routing, and the flow's path report at
  placement gives the SRAM pins 0.36 ns of ideal latency.
* The nominal lead stays the final's 0.7 ns.

``make REVISION=sp clock-report-bad`` hangs the SRAM branch on a
register leaf and fails both the lead and the derated condition. Hold
repair keeps the final's 0.15 ns margin and the least delay that the fast
corner needs.

The routed tree's figures at the slow corner are listed below (``make
REVISION=sp clock-report``).

================================ ====================================== ==================
Branch or figure                 Rule                                   Routed
================================ ====================================== ==================
``clk`` register mean            the tree's own insertion delay         2.082 ns
SRAM branch                      0.7 ns +- 0.15 ahead of the register   1.366 ns, 0.715 ns
                                 mean                                   ahead
derated lead at every capture    at least 0.36 ns                       0.450 ns (worst of
register                                                                384), nominal mean
                                                                        0.700 ns
``aclk`` registers               the ``clk`` register mean, +- 0.15 ns  -0.020 ns
port registers                   within 0.5 ns of their clock's mean    -0.100 ns (worst)
SRAM input setup, slow and fast  positive                               +4.688, +6.637 ns
SRAM input hold, slow and fast   positive                               +0.192, +0.079 ns
SRAM output hold, fast           positive                               +1.841 ns
================================ ====================================== ==================

The repairs put 1,042 hold cells into the derivative against the final's
1,125, of which 274 are delay cells (final 533).

19.8 Results
------------

The following table gives the derivative against the final revision of
release 1.3. The derivative's figures are those of its first whole
sign-off run (run 30) and of its power-only run over the waiting window
(run 31), and the final's those of the release run of release 1.4 (run
28).

============================= ======================= =======================
Figure                        Final                   Single-port derivative
============================= ======================= =======================
die area                      3,840,000 um2           2,701,446 um2 (-29.7 %)
setup, slow, typical, fast    +0.916, +1.323,         +0.919, +1.325,
                              +1.556 ns               +1.558 ns
hold, slow, typical, fast     +0.241, +0.170,         +0.205, +0.143,
                              +0.106 ns               +0.091 ns
worst setup path              reset input ``aresetn`` reset input ``aresetn``
shift setup, slow             +17.444 ns              +16.582 ns
power while computing         48.556 mW               47.793 mW
power while waiting           2.433 mW                2.304 mW
IR drop, VDD and VSS          0.134, 0.075 %          0.064, 0.075 %
synthesized cells             22,987                  23,135
cell area, routed utilization 563,192 um2, 55.7 %     556,005 um2, 57.5 %
spare clusters, reach         37, 192.5 um            35, 194.4 um
latency                       11 cycles               11 cycles
MAC occupancy                 94.9 %                  94.9 %
coverage, lines and branches  99.38, 98.61 %          99.38, 98.62 %
mutants, all and control      28 of 30, 20 of 20      28 of 30, 20 of 20
============================= ======================= =======================

The two surviving mutants are the final's (section 17.7), and the
derivative's routed wire is 2.35 m against the final's 2.51 m. In the
release run of release 1.5 (run 32) the derivative signed off under the
release bars with the same figures, beside the four released layouts.

20 Release 1.6: drained level of the final revision
===================================================

The stop sequence of the Iseo-TCN integration notes (section 10.2) is
exact only when frames arrive further apart than a pass and the
controller's response, because RESULTS_SENT is sticky and the event of
earlier frames can be set while the last pass still runs. A chip that
powers its result receiver down after the last frame needs a level that
says that no result beat is left inside. Release 1.6 adds that level,
STATUS bit 4 DRAINED, to the final revision as a metal-only change of the
final's routed layout. The revision is named ``fmetal``. It is the first
change that uses the spare flip-flops behind the held-off clock gate of
section 17.5.

The final's base layers are those of release 1.3 and stay as they are.
The change is a scripted stage (``flow/eco_fmetal.tcl``) on the final's
routed database of the same build, and its sign-off configurations are
``iseo_tcn_fmetal.toml`` (computing window) and
``iseo_tcn_fmetal_idle.toml`` (waiting window), which include the locked
limits of the final. The final's sources, scripts and GDS are unchanged.
The derivative's GDS is now held to a per-layer digest of release 1.5
(``eco/release_1_5_masks.json``, written by the mask comparison script
from the release run's build of commit 046a525).

20.1 Targets
------------

The revision keeps the final's function, ports, cycle counts, latency
(11 of 12 cycles), register map and every target, and signs off with the
final's constraint files unchanged. Release 1.3's power goals stand for
it in both windows: 52.185 mW while computing and 6.523 mW while waiting.
Only Metal1 to Metal4 and Via1 to Via3 may change. Every cell of the
final, its place and the fill stay, and the [frozen] table holds the
final's base layers, outline and pins.

20.2 Function
-------------

The following table gives the new bits. The base, metal, grade and
derivative keep their IDs and read 0 in both.

=========== ====== =========== ====== ==========================================
Register    Bit    Field       Reset  Function
=========== ====== =========== ====== ==========================================
STATUS      4      DRAINED     1      no beat in the result FIFO or the output
                                      register, read-only
ID          3      feature     1      the part has DRAINED (ID 0x15E0_7C0F)
=========== ====== =========== ====== ==========================================

One register in the write-back unit (``beats_inside``) loads
``res_valid || !fifo_empty`` at every ``clk`` edge. It runs on the output
of the ``clk`` spare gate and resets to 0 with the core reset, so it holds
the opposite sense of DRAINED, and the register file's read data inverts
it. In release 1.6 the gate's enable register loaded 1 at the first edge
after the core reset, so the register was clocked from the second edge
on. Release 1.7 clocks it only while the level can change (section 21.2).
The FIFO is
empty and ``res_valid`` is 0 after the core reset, and the register file
blocks accesses for two edges after it, so no STATUS read can see the
register before its first clocked value. The register file samples BUSY
and DRAINED at one edge for one STATUS read. While the engine clock gate
is closed nothing is inside, because ``results_active`` holds the gate
open while a beat is in the FIFO or the output register, so the level is
constant then.

20.3 Exactness
--------------

A STATUS read that returns BUSY = 0 and DRAINED = 1 shows that every beat
of every result frame has been transferred and that no beat will be
pushed before a new frame starts. With the last issue of the last layer at
cycle T, the last push is at edge T+11 and the write pointer shows it from
cycle T+12. The level register takes it at the end of T+12 and shows the
beat from T+13. BUSY first reads 0 at T+13, after the sequencer's drain
gap. A read that returns BUSY = 0 is therefore sampled at T+13 or later,
when the register already holds the last push, and DRAINED = 1 at that
sample means that the FIFO and the output register had emptied after the
last push. A new frame raises BUSY before its first push. The claim holds
with no cycle to spare. A second register stage on the level would show
the state before the last push at T+13, and a read there could return
BUSY = 0 and DRAINED = 1 with the beat still inside.

The level lags a transfer by one edge. After the last beat leaves at a
transfer edge, a read sampled one edge later still returns DRAINED = 0,
and the first DRAINED = 1 comes from a read sampled two edges later. A
push into an empty FIFO at the edge of a transfer keeps the level at 1,
because the pointers differ from that edge on while ``res_valid`` falls.
The testbench reaches each close case in its ``results_sent`` run, counts
it in the log and fails if one is missing. The following table gives the
counts (run 34).

================================================================ =====
Case                                                             Count
================================================================ =====
STATUS sampled one edge after the last transfer                  6
STATUS sampled two edges after the last transfer                 6
first read with BUSY = 0 after the last push                     3
push into the empty FIFO at a transfer, read one edge later      1
push into the empty FIFO at a transfer, read two edges later     1
17 beats held with ``res_ready`` at 0 when the engine stops      2
first read after a core reset with beats inside                  2
first read after an AXI reset with beats inside                  2
interrupt variant that waited for RESULTS_SENT                   6
interrupt variant that found DRAINED = 1 at once                 13
================================================================ =====

In the same run the testbench checks DRAINED at each of 1,695 STATUS
reads (1,654 with DRAINED = 1) against a reference taken from
``res_valid`` at the sample edge and the edge before, and checks that no
beat follows a read with BUSY = 0 and DRAINED = 1 before a new frame. An
RTL-only monitor (``make bench-fmetal-drained``) compares the level
register with that reference at every edge of the 12 runs.

20.4 Layout of the change
-------------------------

The change was estimated from its logic at about 19 cells: ten gates for
the level (five pointer-bit compares and a six-input OR), six for the two
read-data terms on the select terms that the final's RTL keeps by name
(``u_regs.access_ok``, ``hit_id``, ``hit_status``), one or two repeaters,
the flip-flop and the tie. As built it takes 23 spares from 11 of the 37
clusters, as the following table shows.

================ ====== ============================================
Spare type       Cells  Use
================ ====== ============================================
xor2, xnor2      3, 2   pointer-bit compares
nor2, nand2      4, 2   level and read terms
and2, mux2       1, 2   level (AND), read data bit 4 (OR)
or2, a21oi       2, 1   read terms (the a21oi as a NAND)
buf              4      two repeaters on the 1.28 mm crossing, two
                        source buffers beside ``request_write`` and
                        ``write_pointer[4]``
dff              1      level register, ``spare_04_dff_1``, 156 um from
                        the FIFO's registers
tiehi            1      D of the spare gate's enable register (release
                        1.6 only)
================ ====== ============================================

The level register is the free ``clk`` spare flip-flop nearest to the
FIFO's pointer registers. Its D is rebuilt from the pointers and
``res_valid``, because the synthesized netlist names no net of the FIFO's
empty flag, and its RESET_B comes from the nearest leaf of the
synchronized core reset's tree with room for a load. Read data bits 3 and
4 take an OR on their flip-flops' D, fed by ``access_ok``, ``hit_id``,
``hit_status`` and ``request_write``. The spare gate's enable register
stays on the gate. In release 1.6 its D moved from its tie-low to the
tie-high of cluster 07, so the register loaded 1 at the first edge after
the core reset, and release 1.7 gives it the rule of section 21.2. The
gate's enable is not tied directly, because with a constant
enable and ``scan_en`` held by a mode, timing analysis passes no clock
through the gate (section 17.5). The gate's test enable stays on
``scan_en``, and the used flip-flop stays in its chain, so full scan and
the chain order hold. The ``aclk`` spare gate stays held off.

Signals of the final that feed the change from over 200 um away do so
through a free spare buffer beside their driver, so that the final's net
gains only a short branch. The first mapping left ``res_valid``'s branch
to a gate 415 um away with an antenna ratio of 581 on Metal4, which the
stage's antenna check stopped. 36 nets are routed whole and 18 branches
join nets of the final (``u_regs.hit_id``, which has no straight piece of
3.2 um to join, is routed again whole). The new wire is 9,720 um: 117 um
on Metal1, 1,676 on Metal2, 4,487 on Metal3 and 3,440 on Metal4
(``eco_wires.rpt``). Nothing is routed on Metal5 or above.

In release 1.6 the ``clk`` spare gate ran by design, so the scan shift
check expected it open after the resets, and the spare report required a
tie-high on that gate's enable register. Section 21.4 gives the
expectations of release 1.7. The mask comparison holds every
layer of the revision's GDS but Metal1 to Metal4 and Via1 to Via3 to the
digest of release 1.3, and counts cells added, moved, removed or renamed
against the final's GDS of the same build (0), each seen to fail on broken
copies.

20.5 Results
------------

The following table gives the revision against the final of release 1.3
(run 34, the sign-off runs of the computing and waiting windows; the
release run of release 1.6, run 35, gave the same figures). The
change's paths are those that start or end at the level register or end
at read data bits 3 and 4 or at the spare gate's enable register
(``make REVISION=fmetal eco-slack``).

=============================== ======================= =======================
Figure                          Final                   fmetal
=============================== ======================= =======================
setup, slow, typical, fast      +0.916, +1.323,         +0.916, +1.323,
                                +1.556 ns               +1.556 ns
hold, slow, typical, fast       +0.241, +0.170,         +0.241, +0.170,
                                +0.106 ns               +0.106 ns
change's paths, setup                                   +1.356 ns (slow)
change's paths, hold                                    +0.171 ns (fast)
level register D, setup, hold                           +4.953 ns (slow),
                                                        +0.171 ns (fast)
power while computing           48.556 mW               49.855 mW (goal 52.185)
power while waiting             2.433 mW                3.726 mW (goal 6.523)
spares used, clusters                                   23, 11 of 37
reach to a full free cluster    192.5 um                425.9 um
latency, MAC occupancy          11 cycles, 94.9 %       11 cycles, 94.9 %
coverage, lines and branches    99.38, 98.61 %          99.38, 98.62 %
mutants, all and control        28 of 30, 20 of 20      28 of 30, 20 of 20
=============================== ======================= =======================

The opened spare subtree (43 buffers and 72 spare flip-flops clocked at
120 MHz) costs 1.30 mW while computing and 1.29 mW while waiting. Both
goals held with the tie-high, and release 1.6 added no functional enable
for the gate. Release 1.7 adds it, with goals of its own (section 21). The worst setup path of the change at the slow corner is an
existing path into read data bit 3; the new term into bit 4 has +1.361
ns. The worst hold of the whole block at the fast corner is +0.106 ns,
no thinner than the final's. After the change the spare distance check
still finds a complete cluster within 192.5 um of every cell when every
cluster is counted, but the nearest cluster with all its spares free can
be 425.9 um away.

21 Release 1.7: gate enable of the level register
==================================================

Release 1.6 ran the ``clk`` spare gate for good, so its subtree of 43
buffers and 72 spare flip-flops was clocked in both power windows for one
flip-flop whose input changes only while result beats move. It cost
1.30 mW while computing and 1.29 mW while waiting (run 35), and the
waiting window, on which an always-on chip lives, rose from the final's
2.433 mW to 3.726 mW. Release 1.7 gives the gate's enable register a
functional input as a second metal-only change of the final's routed
layout, so that the subtree runs only while the level can change.

The revision keeps its name ``fmetal``, its ID 0x15E0_7C0F, its function
at the ports and its two sign-off configurations. The layout of release
1.7 replaces that of release 1.6, which commit 365e74a still rebuilds. The
change is made by the same scripted stage on the final's routed database
of the same build. Release 1.6's gates keep their spares, and the
tie-high that release 1.6 used is free again.

21.1 Targets
------------

Every target of section 20.1 stands, with the final's constraint files
unchanged. The revision has two new power goals, measured on the routed
layout over the windows of section 17.1 against the final of the same
build. They replace, for this revision, the rule of release 1.6 that the
gate gets a functional enable only if a goal fails.

=========== =============== ================ =========================
Window      Final (run 35)  Goal, release    Goal, release 1.3
                            1.7
=========== =============== ================ =========================
computing   48.556 mW       48.856 mW        52.185 mW
waiting     2.433 mW        2.533 mW         6.523 mW
=========== =============== ================ =========================

21.2 Enable rule
----------------

The level register loads X = ``res_valid || !fifo_empty`` at each edge at
which the spare gate passes a pulse. The gate's latch is transparent while
``clk`` is low, so the gate passes a pulse at edge n+1 exactly when the
enable register loaded 1 at edge n, that is, when the register's D was 1
in the cycle that ends at edge n. The level is exact when the register is
clocked at every edge at which X differs from the level, so D must be 1 in
the cycle before each change of X. The following table gives the three
ways in which X changes.

============== ============================= ============================ ===============
Change of X    Cause                         D is 1 in the cycle ending    Level clocked
                                             at the cause's edge because
============== ============================= ============================ ===============
rise           push at edge P (the write     the push strobe is 1         P+1
               pointer moves at P, and the
               output register loads only
               from a non-empty FIFO)
fall           transfer of the last beat     X is 1                       M+1
               at edge M
fall           core reset                    the reset clears the FIFO,   none needed
                                             ``res_valid``, the level and
                                             the enable register together
============== ============================= ============================ ===============

The enable register's D is therefore ``push || X``. After X falls the gate
passes one more pulse, at which the level loads 0, and closes at the
second edge. The last push of a pass at T+11 opens the gate for T+12, and
the level shows the beat from T+13, as in section 20.3, so the exactness
argument is unchanged. Three cases lie closest to a miss.

- A push into the empty FIFO at the first edge after the gate closed.
  The strobe loads 1 into the enable register at that edge, and the level
  takes X at the next.
- A push at the edge at which the last beat leaves. X stays 1, and the
  gate stays open.
- A push at the edge after X fell, at which the enable register would
  load 0. The strobe keeps the gate open for the edge at which the level
  takes the new X.

A register stage between the rule and the enable register, or the rule
without either term, misses a change. With X alone the level rises one
edge late after a push into the empty FIFO. With the strobe alone it never
falls.

The netlist names neither net. The push strobe is rebuilt from the write
pointer's bit 0, whose D differs from its Q exactly at a push (bit 0
toggles at each push, and synthesis infers no clock gate on the pointer),
and X is the net that release 1.6 built for the level's D. The gate's
enable stays on its register, and its test enable on ``scan_en``, so
timing analysis still sees a clock through the gate in both modes
(section 20.4).

21.3 Power estimate
-------------------

While waiting no beat is inside, because the window starts after
FRAME_DONE and RESULTS_SENT are served, so the gate is closed and the
window should return to the final's figure plus the enable register's new
input, well within 0.1 mW. While computing the gate runs only while result
beats are inside. The RTL monitor of section 21.5 counts the edges at
which the gate passes a pulse in each window of the workload run. The
estimate is that share times the subtree's cost in release 1.6 (1.30 mW),
from the RTL alone. The new cells and wires add a little to it.

=========== ================= ============ =================
Window      Open edges        Share        Estimate
=========== ================= ============ =================
computing   270 of 7,080      3.81 %       +0.05 mW       
waiting     0 of 2,001           0 %          +0 mW          
=========== ================= ============ =================

21.4 Layout of the change
-------------------------

The stage adds four spares to release 1.6's mapping and takes the
tie-high out. The push strobe is built beside the write pointer's bit 0
in cluster 04, whose XOR spares already serve the level's compare (the
next free XOR lies 528 um away). It is NOT (both OR neither) of the
flip-flop's D and Q, a NOR and an AND-OR-invert. An OR in cluster 03
joins it with the level's D net, and one spare buffer in cluster 08 drives
the 1.13 mm to the enable register beside the gate. The flip-flop's D net
is routed again whole, since it has no straight piece of 3.2 um to join.
The following table gives the new cells.

================ ================== ======== ====================================
Function         Spare              From     Input
                                    home
================ ================== ======== ====================================
neither          spare_04_nor2_0    135 um   write pointer bit 0, its D
push strobe      spare_04_a21oi_0   139 um   write pointer bit 0, its D, neither
enable D         spare_03_or2_0     416 um   push strobe, level's D
repeater         spare_08_buf_0     86 um    enable D
================ ================== ======== ====================================

The revision now takes 26 spares from 11 of the 37 clusters: xor2 3,
xnor2 2, nor2 5, nand2 2, and2 1, mux2 2, or2 3, a21oi 2, buf 5 and dff 1.
43 nets are routed whole and 17 branches join nets of the final, 11,175 um
in all: 121 um on Metal1, 1,730 on Metal2, 5,533 on Metal3 and 3,791 on
Metal4 (``eco_wires.rpt``). The four new nets take 1,189 um. Nothing is
routed on Metal5 or above.

After the resets both spare gates are closed again, so the scan shift
check expects every gate closed, as for the final. The spare report
requires a logic cell behind the ``clk`` enable register's D in this
revision and a tie-low in the others. The scan shift check fails on a copy
with release 1.6's tie-high, and the spare report fails on copies with a
tie-high or a tie-low, on the final's layout under the revision's rule,
and on the revision's layout under the final's.

21.5 Verification
-----------------

The RTL patch gives the enable register ``level_demand = push ||
res_valid || !fifo_empty`` from the write-back unit. The testbench's
DRAINED checks are those of release 1.6. The RTL monitor of the level
register (``make bench-fmetal-drained``) also asserts at every ``clk`` edge
that the level register is clocked whenever its D differs from its Q,
counts the open edges, and counts the closest cases over the 12 runs,
failing if one is missing. The following table gives the counts
(run 36).

================================================================ =====
Case                                                             Count
================================================================ =====
push with X at 0 at the first edge without a pulse               481
push at the transfer of the only beat inside                     19
push one edge after X fell                                       22
engine stopped with 17 beats held and ``res_ready`` at 0         1
core reset taken with a beat inside                              5
================================================================ =====

Over the 12 runs the monitor saw 786,018 ``clk`` edges, 54,954 of them
with a pulse through the gate (6.99 %), and 10,853 edges at which the
level's D differed from its Q, each with a pulse. The windows are those of
the workload run's FIGURE lines, and the waiting window counts 2,001 edges
because its start lies after a ``clk`` edge. The 17-beat stop is reached
once, in the ``results_sent`` run. Broken copies with the enable register's
D on X alone, on the strobe alone and through a second register stage
fail under the monitor (the level's clock closed at an edge at which D
differs from Q) and under the testbench alone (a late rise of the level,
or a level that never falls). A fault that holds the gate open, such as
the enable register stuck at 1 or release 1.6's tie-high, changes no port
in any cycle, so no testbench check can see it, and the monitor's check,
which looks for a missing pulse, passes it too. Only the power goals catch
it: release 1.6's layout, which has that fault by design, drew 49.855 mW
and 3.726 mW (run 35), above both goals of section 21.1. The reference model's cycle check of the level models
the enable register and the gate as well, with faults for X alone and the
strobe alone.

21.6 Results
------------

The following table gives the revision against the final of the same
build (run 36, the whole sign-off runs of both windows; the final's
figures are those of run 35). The change's paths are those that start or
end at the level register or end at read data bits 3 and 4 or at the
spare gate's enable register (``make REVISION=fmetal eco-slack``).

=============================== ===================== ==========================
Figure                          Final                 fmetal, release 1.7
=============================== ===================== ==========================
setup, slow, typical, fast      +0.916, +1.323,       +0.916, +1.323,
                                +1.556 ns             +1.556 ns
hold, slow, typical, fast       +0.241, +0.170,       +0.241, +0.170,
                                +0.106 ns             +0.106 ns (+0.105984
                                (+0.105910 ns)        ns)
shift setup, slow                                     +17.191 ns
change's paths, setup                                 +1.356 ns (slow)
change's paths, hold                                  +0.171 ns (fast)
enable register D, setup                              +3.460 ns (slow), from
                                                      ``read_pointer[2]``
enable register D, hold                               +0.211 ns (fast)
power while computing           48.556 mW             48.614 mW (goal 48.856)
power while waiting             2.433 mW              2.433 mW (goal 2.533)
IR drop, VDD and VSS            0.134, 0.075 %        0.134, 0.075 %
spares used, clusters                                 26, 11 of 37
reach to a full free cluster    192.5 um              468.0 um
latency, MAC occupancy          11 cycles, 94.9 %     11 cycles, 94.9 %
coverage, lines and branches    99.38, 98.61 %        99.38, 98.62 %
mutants, all and control        28 of 30, 20 of 20    28 of 30, 20 of 20
=============================== ===================== ==========================

While computing the revision draws 0.058 mW more than the final, against
an estimate of 0.05 mW. While waiting it draws 0.0004 mW more (2.4334
against 2.4330 mW), so the gate stays closed through the window, as the
monitor's count of 0 open edges says.
Of the subtree's 1.30 mW of release 1.6, 1.24 mW is saved while
computing and 1.29 mW while waiting. The enable register's D has +3.460
ns of setup at the slow corner, through the level's compare from the read
pointer and the OR, and +0.211 ns of hold at the fast corner. The worst
hold of the whole block at the fast corner is +0.105984 ns, no thinner
than the final's +0.105910 ns. Nothing is unconstrained in either mode.
Cluster 08, which the repeater takes, had all its spares free
before, so the nearest cluster with all its spares free can now be
468.0 um from a cell (425.9 um in release 1.6). The spare distance check,
which counts every cluster, still finds one within 192.5 um. The mutant that holds the enable register at 1 is
proved equal to the design by the sign-off command's mutant run, as the
review expected (section 21.5).

22 Release 1.8: core reset in the AXI slave
===========================================

Release 1.8 changes the AXI slave of every revision, so that no access
that the slave accepted before a core reset is served after it (section
2.3). The slave is the same in all six layouts, so each is made again from
its RTL. The base, the final, the 150 MHz grade and the derivative are
laid out by their flows, and the metal and fmetal revisions by their
metal-only stages on the new base and final layouts of the same build.
The revisions keep their names, IDs, outlines, pins, macro places, grids,
modes and constraint files, and their function at the ports differs from
release 1.7 only at a core reset. The layouts of sections 14 to 21 belong
to releases 1.0 to 1.7, and the figures given there are theirs. The
figures of release 1.8 are those of section 22.3 and the README.

22.1 AXI slave
--------------

The slave holds at most one write address, one write data and one read
address while they wait to be selected. Each has a stale flag, which is
set at every ``aclk`` edge at which the held part is kept and the
synchronized core reset is 0, and cleared with the held part when its
access is selected. An access whose address or data is stale is answered
SLVERR when it is selected, without a request to the register file, as an
access selected during the reset already was. A read answers 0. An access
whose address and data are both accepted after the release finds its
flags clear, because a part is accepted only while its holding register is
empty and the readies are 0 while the reset is seen. The flags add three
``aclk`` flip-flops and their gates to each revision.

22.2 Layout flow
----------------

The new netlists met six faults of the flow, mended as listed below.
Each mend holds for every layout of this release.

+----------------------------------------------+------------------------------------------------------+
| Fault                                        | Mend                                                 |
+==============================================+======================================================+
| In the final, grade and derivative netlists  | ``rst_n`` keeps its bound of 2.0 ns to the           |
| synthesis built the scan bypass multiplexer  | synchronizer's first stage and has a bound of one    |
| glitch-free, with a consensus term through   | period on every other path. The consensus term       |
| which the case analysis on ``scan_mode``     | cannot change the synchronized reset while           |
| does not block ``rst_n``. The bound of 2.0   | ``scan_mode`` is 0. With these paths timed to        |
| ns on every path from ``rst_n`` then reached | ``clk`` and their hold cut instead, the sign-off     |
| every register behind the reset (-1.5 ns).   | command's constrained check fails.                   |
+----------------------------------------------+------------------------------------------------------+
| The tree builder rooted the final's register | The branch root takes the buffer of the same drive   |
| tree on an inverter, and the SRAM branch     | where the register root is an inverter.              |
| root, a copy of it, gave the SRAM pins the   |                                                      |
| falling edge.                                |                                                      |
+----------------------------------------------+------------------------------------------------------+
| The derivative's ``aclk`` tree has four      | Each pad goes before every tree root on the port     |
| buffers on the port net. Each pad of the     | net.                                                 |
| ``aclk`` delay chain went before one of      |                                                      |
| them, so after 40 pads the registers spread  |                                                      |
| by 4.5 ns.                                   |                                                      |
+----------------------------------------------+------------------------------------------------------+
| The grade's first placement put buffers on   | The read data nets are held against buffering from   |
| two SRAM read bits, so their capture         | the first placement, so every read bit keeps its one |
| registers had no direct lead.                | capture register, where the derated lead is          |
|                                              | measured.                                            |
+----------------------------------------------+------------------------------------------------------+
| The metal change joined two nets of the base | Such a net is routed again whole, as the fmetal      |
| that had no straight piece to join, and a    | stage already did, and a branch joins only pieces    |
| branch on a Metal4 hop between two Metal5    | that reach a pin below Metal5.                       |
| wires broke the antenna rule at a spare's    |                                                      |
| input.                                       |                                                      |
+----------------------------------------------+------------------------------------------------------+
| The fmetal stage found the reset tree's root | Both stages take the tree's root behind the          |
| at the bypass multiplexer, which drives only | consensus gate.                                      |
| the consensus gate.                          |                                                      |
+----------------------------------------------+------------------------------------------------------+

22.3 Results
------------

The following table gives the six layouts of release 1.8 from its release
run (run 39). Setup is at the slow corner and hold at the fast corner,
in ns, and power is that of the computing window.

============== ======== ======== ======== ========== ======== ========
Figure         Base     Final    Grade    Derivative Metal    fmetal
============== ======== ======== ======== ========== ======== ========
setup          +0.911   +0.906   +0.100   +0.914     +0.876   +0.152
hold           +0.051   +0.113   +0.060   +0.057     +0.052   +0.113
power, mW      23.388   48.798   60.978   47.781     23.406   48.863
synth. cells   21,480   23,033   22,885   23,144     21,512   23,024
spare reach    192.8 um 193.7 um 194.3 um 187.9 um   192.8 um 193.7 um
sign-off       PASS     PASS     PASS     PASS       PASS     PASS
============== ======== ======== ======== ========== ======== ========

The metal change takes 56 gates, 27 buffers and 4 flip-flops from spares,
and its paths keep setup +0.876 ns or more. The fmetal change takes 20
gates, 6 buffers and 1 flip-flop from 10 clusters, and its paths keep
setup +0.152 ns or more. Against release 1.7 the final draws
0.24 mW more while computing (48.798 against 48.556 mW) and 0.085 mW more
while waiting (2.518 against 2.433 mW). The fmetal revision's power goals
were taken again from the new final by release 1.7's rule, the final's
power plus 0.3 mW computing and 0.1 mW waiting (49.098 and 2.618 mW).

23 Decisions
============

The following decisions settle points that the first version of this specification
left open or stated otherwise. A case name in parentheses refers to the
Iseo-TCN design review.

==================== ======================================================
Subject              Decision
==================== ======================================================
taps below four      Tap ports ``K`` to 3 stay idle. A time step takes
                     ``COUT x CIN / 4`` cycles and the MAC array is busy
                     ``K / 4`` of them. One pointer and one row address
                     serve all values of ``K``. For ``K`` < 4 this misses
                     the required ``COUT x CIN x K / 16`` cycles by a
                     factor of ``4 / K`` (section 6.1).
reset assertion      Both resets assert and release at clock edges through
                     two plain flip-flops. No register changes between
                     edges, and no SRAM row can be written by a reset
                     assertion (S2).
toggle handshake     Detection is blocked in the other domain before either
                     toggle is cleared (S3).
disable in mid-frame The started frame is completed and processed before
                     the engine stops (S1).
ENABLE 0 then 1      Remembered. The pass finishes and the engine restarts
                     with a new history clear (S4).
result receiver      Shares ``rst_n`` with the block and drops a partial
                     result frame after a core reset (S5).
region bases         Computed and checked once at enable, not at each
                     frame.
MAC columns          16 columns only.
==================== ======================================================
