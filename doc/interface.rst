.. ====================================================================
.. interface.rst
.. Iseo-TCN ports, registers and ordering rules
.. ====================================================================

=====================
Iseo-TCN interface
=====================

1 Overview
==========

Iseo-TCN computes one pass of a causal temporal convolution network for
every frame that arrives on the feature stream. A frame is one time step
of the network input. The pass runs the programmed layers in order and
sends the last layer's output channels on the result stream as one result
frame. Weights, scales and layer descriptors are loaded over AXI4-Lite
while the engine is disabled and idle.

Everything in this document can be observed at the ports. It is the
reference for the testbench and the reference model.

2 Ports
=======

The block has the following ports. Directions are seen from the block.

============== ===== ====== ======= ===============================================
Port           Dir   Width  Clock   Function
============== ===== ====== ======= ===============================================
clk            in    1              core clock, 120 MHz
rst_n          in    1      clk     core reset, active low
feat_valid     in    1      clk     feature beat valid
feat_ready     out   1      clk     feature beat accepted
feat_data      in    32     clk     four int8 features
res_valid      out   1      clk     result beat valid
res_ready      in    1      clk     result beat accepted
res_data       out   32     clk     four int8 results
irq            out   1      clk     interrupt, level, active high
aclk           in    1              AXI4-Lite clock, 60 MHz, clk divided by 2
aresetn        in    1      aclk    AXI reset, active low
axi_awvalid    in    1      aclk    write address valid
axi_awready    out   1      aclk    write address ready
axi_awaddr     in    16     aclk    write byte address
axi_wvalid     in    1      aclk    write data valid
axi_wready     out   1      aclk    write data ready
axi_wdata      in    32     aclk    write data
axi_wstrb      in    4      aclk    write byte strobes
axi_bvalid     out   1      aclk    write response valid
axi_bready     in    1      aclk    write response ready
axi_bresp      out   2      aclk    write response
axi_arvalid    in    1      aclk    read address valid
axi_arready    out   1      aclk    read address ready
axi_araddr     in    16     aclk    read byte address
axi_rvalid     out   1      aclk    read data valid
axi_rready     in    1      aclk    read data ready
axi_rdata      out   32     aclk    read data
axi_rresp      out   2      aclk    read response
scan_en        in    1              scan shift enable, 0 in functional mode
scan_mode      in    1              scan test mode, 0 in functional mode
scan_in        in    8              scan chain inputs
scan_out       out   8              scan chain outputs
============== ===== ====== ======= ===============================================

All inputs are sampled on the rising edge of their clock. ``aclk`` is
``clk`` divided by two, and each rising edge of ``aclk`` coincides with a
rising edge of ``clk``. ``scan_out`` is 0 in functional mode.

3 Data formats
==============

3.1 Streams
-----------

A beat on either stream carries four signed 8-bit values. Byte ``i``
(bits ``8i+7`` to ``8i``) of beat ``b`` is channel ``4b+i``. A feature
frame has ``IN_CHANNELS / 4`` beats and a result frame has ``COUT / 4``
beats of the last layer. Neither stream carries a frame marker, so both
ends count beats from their reset.

A beat is transferred on a rising edge of ``clk`` at which valid and ready
are both 1. The sender keeps valid and data stable until the transfer.
``res_valid`` and ``res_data`` follow this rule. ``feat_ready`` may rise and
fall at any time.

3.2 Layer arithmetic
--------------------

Layer ``l`` has ``CIN`` input channels, ``COUT`` output channels, ``K``
taps and dilation ``d``. ``CIN`` of layer 0 is ``IN_CHANNELS``, and
``CIN`` of every later layer is ``COUT`` of the layer before it. Its input
at time step ``t`` is ``x[t][c]``, which is the feature frame for layer 0
and the previous layer's output otherwise. Time steps count frames from
the last time the engine was enabled, starting at 0, and ``x[t]`` is 0 for
``t < 0``. For every output channel ``o`` the layer computes:

.. code-block:: text

   acc = sum over k in 0..K-1 and c in 0..CIN-1 of W[o][k][c] * x[t - k*d][c]
   p   = acc * S[o]
   r   = p                                   when SHIFT = 0
   r   = (p + 2^(SHIFT-1)) >> SHIFT           otherwise, arithmetic shift
   y   = min(max(r, -128), 127)
   y   = max(y, 0)                            when RELU = 1

``W`` and ``x`` are signed 8-bit, ``S`` is signed 16-bit, ``acc`` fits in
24 bits and ``p`` in 40 bits for every legal network, so nothing overflows
before the saturation. ``y`` is the next layer's input ``x[t][o]``, or
result channel ``o`` after the last layer.

3.3 Weight memory
-----------------

The weight memory has 512 rows of 16 bytes. The weights of output channel
``o`` and input group ``g`` (input channels ``4g`` to ``4g+3``) of layer
``l`` fill row ``(WEIGHT_BASE + o * CIN/4 + g) mod 512``. Byte ``4k+i`` of
that row is ``W[o][k][4g+i]``. Bytes of taps ``k >= K`` are not used.

The scales of layer ``l`` fill rows from ``SCALE_BASE``. ``S[o]`` is
stored little-endian in bytes ``2j`` and ``2j+1`` of row
``(SCALE_BASE + o / 8) mod 512``, with ``j = o mod 8``.

Row ``r`` appears at AXI byte address ``0x2000 + 16r``. Word ``w`` of the
row is at offset ``4w`` and holds bytes ``4w`` to ``4w+3``, lowest byte in
bits 7 to 0.

4 Registers
===========

4.1 Address map
---------------

The AXI4-Lite address map is listed below. Addresses are byte addresses of
32-bit words. The low two address bits are ignored.

=============== ============== ====== ============================================
Address         Name           Access Function
=============== ============== ====== ============================================
0x0000          ID             RO     0x15E0_7C01
0x0004          CTRL           RW     engine enable
0x0008          CONFIG         RW*    network size
0x000C          STATUS         RO     engine state
0x0010          IRQ_STATUS     RW1C   interrupt events
0x0014          IRQ_ENABLE     RW     interrupt enables
0x0018          FRAME_COUNT    RO     frames completed since the core reset
0x0100 + 8l     DESC_A[l]      RW*    descriptor of layer l, l = 0 to 15
0x0104 + 8l     DESC_B[l]      RW*    weight and scale base of layer l
0x2000-0x3FFF   WEIGHT         RW*    weight memory, 512 rows of 16 bytes
=============== ============== ====== ============================================

Registers marked RW* can be read and written only while ``CTRL.ENABLE``
is 0 and ``STATUS.BUSY`` is 0 (CONFIG can always be read). Any other
access to them completes with SLVERR, has no effect and reads as 0. An
access to an address that is not listed completes with SLVERR and reads
as 0. A write to a read-only register is ignored and answered with OKAY.
Every write honours ``axi_wstrb`` byte by byte. Unused fields read as 0.

4.2 Fields
----------

Fields are listed by register, lowest bit first. Reset values apply after
a core reset.

=========== ======= ==================== ======= =====================================================
Register    Bits    Field                Reset   Function
=========== ======= ==================== ======= =====================================================
CTRL        0       ENABLE               0       1 runs the engine, 0 stops it after the current work
CONFIG      3:0     LAYERS_M1            0       number of layers minus 1
CONFIG      13:8    IN_CHANNELS          0       input channels of layer 0: 4, 8, ... 32
STATUS      0       BUSY                 0       a pass, history clear or started frame is in progress
STATUS      1       RUNNING              0       enabled, history cleared, frames accepted
STATUS      2       CLEARING             0       history clear in progress
STATUS      3       CONFIG_ERROR         0       the network failed the checks of section 5.2
IRQ_STATUS  0       FRAME_DONE           0       set one edge after a pass has put its last result beat
                                                 in the FIFO, so that beat is transferred one edge
                                                 after the bit at the earliest
IRQ_STATUS  1       ERROR                0       set when an enable ends with CONFIG_ERROR
IRQ_ENABLE  1:0     (as IRQ_STATUS)      0       enables of the bits above
FRAME_COUNT 31:0    COUNT                0       incremented with every FRAME_DONE event, wraps
DESC_A      5:0     COUT                 0       output channels: 4, 8, ... 32
DESC_A      10:8    TAPS                 0       taps K: 1 to 4
DESC_A      22:16   DILATION             0       dilation d: 1 to 64
DESC_A      28:24   SHIFT                0       right shift of the requantizer: 0 to 31
DESC_A      31      RELU                 0       1 applies ReLU
DESC_B      8:0     WEIGHT_BASE          0       first weight row
DESC_B      24:16   SCALE_BASE           0       first scale row
=========== ======= ==================== ======= =====================================================

``irq`` is 1 while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1. A core
reset clears every register, descriptors included. It leaves the weight
memory and the history as they are.

5 Operation
===========

5.1 Normal operation
--------------------

Software loads weights, scales, descriptors and CONFIG while the engine is
disabled, then writes ``CTRL.ENABLE = 1``. The engine checks the network,
clears the whole history (512 cycles), sets ``STATUS.RUNNING`` and raises
``feat_ready``. Every complete feature frame starts one pass. The pass
writes the frame into layer 0's history, runs every layer, and puts the
last layer's outputs into the result FIFO (16 beats). A pass for the last
layer starts only when the FIFO has room for the whole result frame, so
back-pressure on ``res_ready`` stalls the engine and then ``feat_ready``.

The ingress buffers one frame while a pass runs. With frames back to back
and four-tap layers of 32 input channels, at least 90% of the MAC slots of
a pass are used (16 products a cycle).

5.2 Enable, disable and checks
------------------------------

When ENABLE is set, the engine checks the network before it clears the
history. The checks fail when IN_CHANNELS or a COUT of layers 0 to
LAYERS_M1 is not a multiple of 4 from 4 to 32, when a TAPS is not 1 to 4,
when a DILATION is not 1 to 64, or when a bank set overflows. Layers with
even index keep their input history in bank set 0 and odd ones in set 1.
A set overflows when the sum of ``DILATION * CIN / 4`` over its layers
exceeds 512. A failed check sets ``STATUS.CONFIG_ERROR`` and
``IRQ_STATUS.ERROR``; the engine then stays stopped with ``feat_ready`` at
0 until ENABLE is written to 0, which clears CONFIG_ERROR.

Writing ENABLE = 0 stops the engine after its current work. Edges of
``clk`` are counted here from the edge at which the register file takes the
write (edge 0, section 6). A frame whose first beat is transferred up to
edge 2 after the register file takes the write is still completed and
processed, and no first beat is accepted after that. The engine accepts
the frame's beats up to the last one (``feat_ready`` may still fall for a
cycle in between, as 3.1 allows), finishes its pass, lowers ``feat_ready``
and clears BUSY and RUNNING. ENABLE = 0 taken during the network check or
the history clear lets them end and then stops the engine without raising
``feat_ready``. A check that fails after ENABLE = 0 was taken still sets
ERROR, and CONFIG_ERROR is then 1 for one cycle. A write of ENABLE = 1
before the engine has stopped is remembered: once the engine has stopped,
it starts again with a new history clear, as after any enable.

The STATUS bits and ``feat_ready`` change at the edges listed below, with
nothing else pending. The same edges hold in every revision, except that
BUSY falls one edge later after an enable in the final revision and the
revisions made from it.

+--------------------------------------------+------------------------------------------------------+
| Event at edge 0                            | Edges                                                |
+============================================+======================================================+
| Register file takes ENABLE = 1 while the   | BUSY from edge 1, the network check up to edge 18,   |
| engine is stopped, network legal           | CLEARING from edge 19 to edge 530, RUNNING from edge |
|                                            | 531, ``feat_ready`` from edge 532, BUSY 0 from edge  |
|                                            | 542 (543 in the final revision)                      |
+--------------------------------------------+------------------------------------------------------+
| Register file takes ENABLE = 1 while the   | CONFIG_ERROR from edge 19, IRQ_STATUS.ERROR from     |
| engine is stopped, check fails             | edge 20                                              |
+--------------------------------------------+------------------------------------------------------+
| Register file takes ENABLE = 0 while the   | ``feat_ready`` 0 from edge 2, RUNNING 0 from edge 3  |
| engine runs with no frame                  |                                                      |
+--------------------------------------------+------------------------------------------------------+

During a pass BUSY is 1 from the edge that transfers the frame's first beat
and 0 from the edge after the pass's last push into the result FIFO.

5.3 Resets
----------

Each reset acts alone. A reset is taken at the second rising edge of its
own clock after it is asserted and released at the second rising edge
after it is removed. It must be held for at least four cycles of its
clock.

========= ==================================================================
Reset     Effect
========= ==================================================================
rst_n     Clears the engine, FIFOs, registers, descriptors and CONFIG. The
          weight and history memories keep their contents, and the reset
          itself writes no memory. ``feat_ready``, ``res_valid`` and ``irq``
          are 0 while the reset is taken. The AXI interface accepts no
          address or data while the core reset is taken or seen. An AXI
          access is in flight from the first handshake of its address or
          write data until its response. An access still in flight after the
          edge at which the reset is taken completes with SLVERR and reads
          as 0. One that the register file takes before that edge, in the
          two edges after the assertion too, is served. A weight write in
          flight may or may not have been written. After release the engine
          is disabled.
aresetn   Clears only the AXI interface. ``axi_*ready`` and ``axi_*valid``
          outputs are 0 while the reset is taken. An access that has
          reached the core completes there, and no response is given for
          it. The engine keeps running.
========= ==================================================================

An access that starts in the first cycle after either reset ends is
served normally. Neither reset produces a register access of its own.

The front end and the result receiver must share ``rst_n``. Neither
stream carries a frame marker: after a core reset the engine counts beats
from 0, so a front end must restart at a frame boundary, and a result
receiver must drop a partial result frame and count beats from 0.

6 Ordering rules
================

The register file takes an access at the ``clk`` edge before the edge at
which ``axi_bvalid`` or ``axi_rvalid`` rises. A weight read is the
exception, because its response waits for the read data. Wherever two
requests can meet on one address or resource, the outcome is fixed as
listed below.

+----------------------------------------------+------------------------------------------------------+
| Case                                         | Outcome                                              |
+==============================================+======================================================+
| AXI read and write requests accepted whole   | the write is served first. Otherwise one access at a |
| at the same edge                             | time, in the order in which their address, and for a |
|                                              | write its data, were accepted                        |
+----------------------------------------------+------------------------------------------------------+
| Write address and write data apart           | the access waits for both; either order is legal     |
+----------------------------------------------+------------------------------------------------------+
| Weight, descriptor or CONFIG write while     | SLVERR, no effect                                    |
| busy                                         |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Same, after ENABLE = 0 and BUSY = 0          | OKAY, written                                        |
+----------------------------------------------+------------------------------------------------------+
| IRQ_STATUS clear and a new event, same cycle | the event wins, the bit stays 1                      |
+----------------------------------------------+------------------------------------------------------+
| ENABLE = 0 in the middle of a feature frame  | the frame is completed and processed, then stop      |
+----------------------------------------------+------------------------------------------------------+
| ENABLE = 0 then 1 before the engine stops    | the engine stops, then restarts with a history clear |
+----------------------------------------------+------------------------------------------------------+
| Ingress copy and write-back on one bank      | never at once: the copy of a frame follows the       |
|                                              | previous pass's last tap read, and the last layer    |
|                                              | writes only the result FIFO                          |
+----------------------------------------------+------------------------------------------------------+
| Result FIFO without room for a result frame  | the last layer waits; no result is dropped           |
+----------------------------------------------+------------------------------------------------------+
| AXI access still in flight after the edge at | SLVERR for that access (section 5.3)                 |
| which the core reset is taken                |                                                      |
+----------------------------------------------+------------------------------------------------------+
| AXI reset during an AXI access               | the core completes it silently                       |
+----------------------------------------------+------------------------------------------------------+

7 Final revision
================

The final revision adds a residual term to the layer arithmetic. It also
carries the RESULTS_SENT event of section 8. Everything in sections 1 to 6
holds for it, except for the points listed in this section and in section
8. Software tells the revisions apart by the feature bits of the ID
register (section 8.1), which reads without a bus error in every revision.

7.1 Registers
-------------

The final revision has a third descriptor word for each layer and its own
ID value, as listed below.

=============== ============== ====== ============================================
Address         Name           Access Function
=============== ============== ====== ============================================
0x0000          ID             RO     0x15E0_7C07 (base revision 0x15E0_7C01)
0x0180 + 4l     DESC_C[l]      RW*    residual of layer l, l = 0 to 15
=============== ============== ====== ============================================

DESC_C follows the rules of the other descriptor words in section 4.1. In
the base revision the addresses 0x0180 to 0x01BC are not listed, so an
access to them completes with SLVERR and reads as 0. The fields of DESC_C
are given in the following table.

=========== ======= ==================== ======= =====================================================
Register    Bits    Field                Reset   Function
=========== ======= ==================== ======= =====================================================
DESC_C      7:0     RES_SCALE            0       signed factor of the residual term, 64 is 1.0
DESC_C      8       RESIDUAL             0       1 adds the residual term to the layer's outputs
=========== ======= ==================== ======= =====================================================

7.2 Layer arithmetic
--------------------

A layer with RESIDUAL set adds its own input of the same channel and time
step, scaled by RES_SCALE, to ``r`` of section 3.2 before the saturation.
The steps after ``r`` become:

.. code-block:: text

   e   = (x[t][o] * RES_SCALE + 32) >> 6      when RESIDUAL = 1, arithmetic shift
   e   = 0                                    otherwise
   y   = min(max(r + e, -128), 127)
   y   = max(y, 0)                            when RELU = 1

``x[t][o]`` is the input that the layer's tap 0 reads, which is the feature
frame for layer 0 and the previous layer's output otherwise. ``e`` lies
between -254 and 256. With RESIDUAL clear a layer computes exactly what the
base revision computes. The last layer applies the same steps to the
results it sends on the result stream.

7.3 Checks
----------

The check at enable of section 5.2 also fails, with the same effects, when
a layer from 0 to LAYERS_M1 sets RESIDUAL and its COUT differs from its
CIN.

7.4 Throughput
--------------

The residual add takes one more pipeline cycle, so each layer gap grows by
one cycle. The sustained workload of section 5.1 still uses at least 90% of
the MAC slots with RESIDUAL set on layer 0.

7.5 Engine clock
----------------

In the final revision the engine runs on a gated copy of ``clk``, the
engine clock, which stops while the engine has no work. One scan clock
gate near the root of ``clk`` drives it, and a register on ``clk`` holds
the gate's enable. ``scan_en`` opens the gate in test mode. The units on
each clock are listed below.

============== ===================================================================
Clock          Units
============== ===================================================================
engine clock   sequencer, network check, tap address unit, gather and crossbar,
               MAC array, requantizer, write-back with the result FIFO and the
               result port registers, SRAM clock pins of the eight history banks
               and the two weight banks
``clk``        core reset synchronizer, feature port registers and frame buffer,
               register file with the descriptor table and the interrupt logic,
               enable register of the engine clock
``aclk``       AXI reset synchronizer, AXI4-Lite interface
============== ===================================================================

``res_valid`` and ``res_data`` therefore come from registers on the engine
clock. Every register behind the gate holds its value while the gate is
closed, so nothing at the ports depends on the gate. Results, the latency
of 11 cycles and the throughput of section 7.4 are unchanged.

7.5.1 Enable
~~~~~~~~~~~~

The enable register is loaded at every edge of ``clk``. It is set when at
least one of the conditions below holds in the cycle before the edge, and
it is cleared at the first edge after a cycle in which none holds. The
engine clock gives an edge at every edge of ``clk`` that ends a cycle with
the enable register at 1. While the core reset is taken the enable
register is held at 1, because the SRAM pin registers have no reset and
are cleared by clock edges.

======= =========================================================================
Number  Condition
======= =========================================================================
1       A feature frame has started: a beat has been transferred and the frame
        has not yet been copied into the history.
2       The register file takes a write of CTRL or CONFIG, or an access to
        DESC_A, DESC_B, DESC_C or WEIGHT that completes with OKAY.
3       A stop request (ENABLE written 0) or a weight memory access waits for
        the engine.
4       ENABLE differs from the engine state: ENABLE is 1 while the engine is
        stopped, or 0 while it runs or reports CONFIG_ERROR. The network check
        and the history clear also count.
5       The sequencer is busy: a stop is pending, a pass copies or reads, a
        layer's last read was issued within the last 15 cycles (the drain of
        the MAC, requantizer and write-back pipelines), scales are being
        loaded, a weight access is in flight, or the ERROR event is set.
6       The result side is busy: a beat is in the result FIFO or the output
        register, a frame end waits for RESULTS_SENT, or the FRAME_DONE or
        RESULTS_SENT event is set.
======= =========================================================================

A stop request and a weight memory access are held until the engine clock
gives an edge. Condition 2 sets the enable register at the edge at which
they are raised, so they still last exactly one cycle.

7.5.2 Timing
~~~~~~~~~~~~

Edges of ``clk`` are numbered from a reference edge, and the engine clock
gives its last edge at the edge at which the enable register falls. The
cases below hold when nothing else is pending.

=============================================== ================================================
Event at edge 0                                 Enable register and engine clock
=============================================== ================================================
Last result beat of a frame transferred         falls at edge 2; the last engine edge is the
(``res_valid`` and ``res_ready`` 1)             same edge
Register file takes a write of CTRL with its    set at edge 0, falls at edge 1, and the engine
current value 1 while RUNNING, a write of       clock gives edge 1 only
CONFIG or an access to DESC_A, DESC_B or
DESC_C
Register file takes a write of ENABLE = 0       set at edge 0, falls at edge 2
while the engine is stopped
Register file takes a weight write              set at edge 0, falls at edge 3
Register file takes a weight read               set at edge 0, falls at edge 6, and
                                                ``axi_rvalid`` rises at edge 7 or later
First beat of a frame transferred               set at edge 1, first engine edge 2
=============================================== ================================================

A first feature beat is accepted at any edge, including the edge at which
the enable register falls and the edge after it. The sequencer uses the
beat count at edge 2 after the beat at the earliest, which the engine
clock always gives, so the frame is processed with unchanged results.

Reads and writes of ID, STATUS, IRQ_STATUS, IRQ_ENABLE and FRAME_COUNT
do not open the gate. They return the same data and responses, with the
same timing, as with the clock running, because the register file and the
interrupt logic run on ``clk`` and the engine state that STATUS shows
does not change while the gate is closed. Descriptor and weight accesses
open the gate as listed above and behave exactly as with the clock
running.

In the sustained workload the enable register falls three edges after the
last result beat of the frame before a wait. The engine clock then stays
stopped through the interrupt service and the wait, and starts again two
edges after the next frame's first beat.

8 Metal revision and RESULTS_SENT
=================================

The metal revision adds a third interrupt event, RESULTS_SENT, to the base
revision, and the final revision carries the same event. FRAME_DONE is set
one edge after a pass has put its last result beat into the result FIFO,
so with ``res_ready`` held at 0 up to 17 beats (16 FIFO entries and the
output register) can still be inside the block. RESULTS_SENT is set when none is
left. Everything in sections 1 to 6 holds for the metal
revision, except for the points listed in this section. It has neither the
DESC_C registers nor the residual add of section 7.

In the final revision RESULTS_SENT follows every rule of this section. Its
result beats reach the result FIFO one cycle later than in the base
(section 7.4), and the event is stated at the FIFO, so the push of a frame's
last beat, the pending frame end and the event each come one cycle later
with them. Nothing else differs.

8.1 Identification
------------------

Bits 7:0 of the ID register are feature bits in every revision. Each bit
names a function that the part has, as listed below.

=== ====================================================================
Bit Feature
=== ====================================================================
0   base function, sections 1 to 6
1   residual add and DESC_C, section 7
2   RESULTS_SENT, this section
3   DRAINED, section 11
=== ====================================================================

The ID of each revision is given in the following table.

=============== =========== ============ ========================================
Revision        ID          Bits 7:0     Features
=============== =========== ============ ========================================
base            0x15E0_7C01 0000_0001    base function
final           0x15E0_7C07 0000_0111    base function, residual add, RESULTS_SENT
metal           0x15E0_7C05 0000_0101    base function, RESULTS_SENT
final, 150 MHz  0x15E0_7D07 0000_0111    as the final (section 9)
single-port     0x15E1_7C07 0000_0111    as the final (section 10)
fmetal          0x15E0_7C0F 0000_1111    as the final, and DRAINED (section 11)
=============== =========== ============ ========================================

Software tests the bit of the feature that it needs and never compares the
whole value. In particular, it waits for RESULTS_SENT only when bit 2 is 1.
Layouts of the final revision made before release 1.2 read 0x15E0_7C02 and
have no RESULTS_SENT. None of them went to masks.

8.2 Registers
-------------

The metal and final revisions add bit 2 to IRQ_STATUS and to IRQ_ENABLE,
as listed below. The fields follow the conventions of section 4.2.

=========== ======= ==================== ======= =====================================================
Register    Bits    Field                Reset   Function
=========== ======= ==================== ======= =====================================================
IRQ_STATUS  2       RESULTS_SENT         0       set when a beat is transferred on the result stream
                                                 (``res_valid`` and ``res_ready`` 1 at one edge), no
                                                 beat is pushed into the result FIFO in that cycle,
                                                 the FIFO is then empty, and the last beat of a
                                                 result frame has been pushed since the event was
                                                 last set. A last beat pushed at the edge at which
                                                 the bit is set counts for the next event.
IRQ_ENABLE  2       RESULTS_SENT         0       enable of the bit above
=========== ======= ==================== ======= =====================================================

RESULTS_SENT is written 1 to clear like the other IRQ_STATUS bits, and
``irq`` is 1 while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1, bit 2
included. The event is registered inside the block like FRAME_DONE. The bit,
and ``irq`` when the bit is enabled, are set at the first rising edge of
``clk`` after the edge that transfers the beat, which is at least two cycles after FRAME_DONE of the
last frame that the event covers. When the event is set, no result beat is
left in the FIFO or the output register, and every beat of every result
frame whose last beat had been pushed has been transferred. FRAME_COUNT
still counts FRAME_DONE events only.

In the base revision bit 2 of both registers reads 0 and ignores writes,
like any unused field.

8.3 Result traffic
------------------

The event follows the traffic on the result stream. The cases are listed
in the following table.

============================================== ==================================================
Traffic                                        Event
============================================== ==================================================
``res_ready`` at 1                             one after every result frame, one cycle after its
                                               last beat is transferred
``res_ready`` at 0 while several frames end    one for all frames whose last beat is pushed
                                               before the FIFO drains, after the last of their
                                               beats
Earlier frames drained within a later frame    set between two beats of the later frame,
                                               after the beat that empties the block, and the
                                               later frame has an event of its own after its
                                               last beat
Last beat sent at the edge of a new push       none at that edge, and the event comes once the
                                               new beat and any later ones have been transferred
============================================== ==================================================

8.4 Ordering rules
------------------

The rules of section 6 hold for bit 2 as for the other bits. The cases that
concern RESULTS_SENT are listed below.

============================================== ==================================================
Case                                           Outcome
============================================== ==================================================
Clear of bit 2 and RESULTS_SENT, same cycle    the event wins, the bit stays 1
Core reset alone                               RESULTS_SENT, its enable and the pending frame
                                               end are cleared, and the beats inside are
                                               dropped without an event
AXI reset alone                                the core registers are not touched, so the event
                                               still comes after the last beat and the bit
                                               reads back after the reset
Clear of bit 2 in the core at an AXI reset     the clear takes effect without a response, as
                                               section 5.3 specifies for any access
ENABLE = 0 after the last frame                the engine stops, the FIFO still drains as
                                               ``res_ready`` allows, and the event comes after
                                               the last beat
IRQ_ENABLE bit 2 at 0 when the event comes     the bit is set, and ``irq`` stays 0 for it until
                                               the enable is set
============================================== ==================================================

The ports, their timing and every other register are those of the base
revision.

9 150 MHz grade
===============

The 150 MHz grade is the final revision clocked faster. Its function,
registers, pipeline and cycle counts are those of the final revision
(sections 1 to 8), so a program, a network and a stream of frames give the
same results, beats and events, in the same cycles, as in the final. The
differences are listed below.

================================== ============================ ============================
Item                               Final revision               150 MHz grade
================================== ============================ ============================
``clk`` period                     8.333 ns (120 MHz)           6.666 ns (150 MHz)
``aclk`` period                    16.666 ns                    13.332 ns
ID                                 0x15E0_7C07                  0x15E0_7D07
Latency, last tap read to history  11 cycles                    11 cycles
write
Pipeline stages                    section 7.1                  unchanged, none added
================================== ============================ ============================

Bits 15:8 of the ID tell the grades apart (0x7C for 120 MHz parts, 0x7D
for the 150 MHz grade). Bits 7:0 keep their meaning, so a driver that tests
feature bits treats both grades alike.

The outside delays of the ports are the chip's routes and the neighbouring
blocks' registers, which the faster clock does not shorten. The port
budgets therefore keep their values in ns, as the following table shows,
and the time left inside the block is shorter than in the final.

=============================== ============== ===================== =====================
Ports                           Budget outside Inside, final         Inside, 150 MHz grade
=============================== ============== ===================== =====================
feature stream, in and out      5.4 ns         2.93 ns               1.27 ns
result stream and ``irq``       3.75 ns        4.58 ns               2.92 ns
AXI4-Lite, in and out           6.7 ns         9.97 ns of ``aclk``   6.63 ns of ``aclk``
=============================== ============== ===================== =====================

In cycles nothing changes at the ports. Every statement of sections 1 to 8
that counts ``clk`` or ``aclk`` cycles holds for the grade with its periods.

10 Single-port derivative
=========================

The single-port derivative is the final revision built with single-port
history memories in a smaller block. Its function, registers, pipeline,
cycle counts and port timing are those of the final revision (sections 1
to 8), so a program, a network and a stream of frames give the same
results, beats and events, in the same cycles, as in the final. The
differences are listed below.

================================== ============================ ============================
Item                               Final revision               Single-port derivative
================================== ============================ ============================
ID                                 0x15E0_7C07                  0x15E1_7C07
History memories                   two-port, 512 x 32           single-port, 512 x 32
Block outline                      2400 x 1600 um               2013 x 1342 um
Latency, last tap read to history  11 cycles                    11 cycles
write
================================== ============================ ============================

Bits 23:16 of the ID name the history memory (0xE0 for two-port banks,
0xE1 for single-port ones). Bits 15:8 name the grade and bits 7:0 keep
their meaning, so a driver that tests feature bits treats the derivative
as the final. The history memories are not visible to software, and no
access, event or cycle count depends on them. The pin positions and the
power connection of the smaller block are given in the Iseo-TCN
integration notes, section 13.

11 Drained level
================

The ``fmetal`` revision is the final revision with one more status bit,
made as a metal-only change of the final's layout. Its function,
pipeline, cycle counts, port timing and every other register are those of
the final revision (sections 1 to 8). The differences are listed below.

=========== ====== =========== ====== ==========================================
Register    Bit    Field       Reset  Function
=========== ====== =========== ====== ==========================================
ID          3      feature     1      the part has DRAINED (ID 0x15E0_7C0F)
STATUS      4      DRAINED     1      no result beat in the result FIFO or the
                                      output register, read-only
=========== ====== =========== ====== ==========================================

DRAINED is registered once from the FIFO's pointers and the output
register's valid, and a STATUS read samples it at the same edge as BUSY.
It therefore reads 0 for one more read after the last beat's transfer: a
read sampled one edge after that transfer returns 0, and one sampled two
edges after it returns 1. A STATUS read that returns BUSY = 0 and
DRAINED = 1 shows that every beat of every result frame has been
transferred and that no beat is pushed before a new frame starts. Other
revisions read 0 in STATUS bit 4 and ID bit 3. The stop sequences that
use DRAINED are given in the Iseo-TCN integration notes, section 14.
