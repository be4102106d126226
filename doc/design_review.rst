.. ====================================================================
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ====================================================================

======================
Iseo-TCN design review
======================

1 Findings
==========

Before design work, the Iseo-TCN design specification went through a design
review that worked concrete cases through it and recomputed its budgets,
with only the requirements and the plan at hand. Each fault below was shown
with a failing case, and the plan was corrected. High marks a case that
gives wrong results or loses data without an error, and medium one that
fails only in particular traffic or timing and has a local fix. The last
column names the test or run that must cover the case. This document
records no results, which are kept with the runs.

The findings of the review are listed in the following table.

+------+---------------------------------------+----------+-------------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             |
+======+=======================================+==========+===============================+========================+
| R1   | Core reset alone during an AXI        | high     | Either reset clears both ends | +test=core_reset,      |
|      | access. After an odd number of        |          | of each pair, after detection | +test=axi_reset        |
|      | accesses every toggle is 1. A weight  |          | is blocked in the other       |                        |
|      | write toggles the request, and rst_n  |          | domain (S3). An access in     |                        |
|      | clears only the core ends. The AXI    |          | flight at a core reset ends   |                        |
|      | side sees its acknowledge change and  |          | with SLVERR, and the AXI      |                        |
|      | answers OKAY for a write that the     |          | readies stay 0 while either   |                        |
|      | reset cut, or the core repeats the    |          | reset is taken or seen.       |                        |
|      | held request after release, or later  |          |                               |                        |
|      | reads return data one response late.  |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R2   | Core reset in mid-frame. Three of     | high     | A core reset disables the     | +test=core_reset       |
|      | eight beats are taken, then the core  |          | engine, and the beat count    |                        |
|      | is reset while the front end still    |          | restarts at enable. The front |                        |
|      | holds beat 3, which the ingress takes |          | end shares rst_n and restarts |                        |
|      | as beat 0. All later frames are       |          | at a frame boundary.          |                        |
|      | rotated by 12 channels, with no       |          |                               |                        |
|      | error.                                |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R3   | Asynchronous reset during a weight    | high     | No register that drives a     | make check-floorplan,  |
|      | write. rst_n falls inside the setup   |          | macro pin has a reset. The    | seen to fail on a      |
|      | window of a macro enable (up to 1.0   |          | enables are cleared through   | broken copy with make  |
|      | ns) or its hold window, and the write |          | the D input at a clock edge,  | check-floorplan-bad    |
|      | lands in a wrong or mixed row that    |          | and the reset assertion is    |                        |
|      | software does not reload.             |          | synchronous as well (S2).     |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R4   | History is not cleared. Layer 0 with  | high     | Enabling the engine clears    | +test=first_frame.     |
|      | d = 8 reads taps from banks not       |          | all history in 512 cycles     | Later, the same run on |
|      | written since power-up for the first  |          | before feat_ready rises.      | the netlist from       |
|      | 24 frames. A gate-level simulation    |          |                               | random and all-ones    |
|      | starts its memories at random values, |          |                               | memory contents.       |
|      | so results change from run to run and |          |                               |                        |
|      | are not a causal convolution.         |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R5   | The 12-cycle bound lies between two   | high     | An assertion in the           | The assertion, in      |
|      | SRAM events inside the block, which   |          | write-back unit fails any run | every testbench run.   |
|      | the testbench may not observe, so it  |          | in which a write lands more   | Later, the probe       |
|      | cannot be a testbench figure.         |          | than 12 cycles after its last | simulation in make     |
|      |                                       |          | tap read. A latency probe     | signoff.               |
|      |                                       |          | simulation prints the largest |                        |
|      |                                       |          | figure for both revisions.    |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R6   | Pin channels too narrow. A 100 um     | high     | Channels of 130 um (13 rows,  | make check-floorplan.  |
|      | channel less two 40 um halos leaves   |          | about 8,900 um of row),       | Later, placement       |
|      | five rows, about 3,400 um of row, for |          | capture registers within 300  | legality and the       |
|      | about 180 registers (3,000 um) with   |          | um of their pins, write and   | electrical check of    |
|      | tie cells and buffers (4,400 um in    |          | address registers at the      | the first placed and   |
|      | all). Registers pushed out of the     |          | channel mouth, tie cells      | routed run.            |
|      | channel break the 0.064 pF limit of   |          | serving several pins.         |                        |
|      | the SRAM outputs.                     |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R7   | res_ready goes only into a register.  | medium   | res_ready drives only the     | +test=traffic          |
|      | The output stage learns of a transfer |          | load enable of the output     |                        |
|      | one cycle late and presents the same  |          | registers and the read        |                        |
|      | beat again, so a six-beat result      |          | pointer of the result FIFO,   |                        |
|      | frame arrives as seven beats.         |          | with about 4.3 ns inside the  |                        |
|      |                                       |          | block.                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R8   | No way to hold the engine idle. With  | medium   | An enable bit, CTRL.ENABLE.   | +test=registers        |
|      | frames back to back the engine is     |          | Clearing it lets the work     |                        |
|      | never idle, so each weight write gets |          | finish and holds feat_ready   |                        |
|      | SLVERR. At a lower frame rate a       |          | at 0. Weights and descriptors |                        |
|      | weight load is split by a pass, and a |          | are open only while disabled  |                        |
|      | descriptor write during a pass moves  |          | and idle, and an access       |                        |
|      | one region into another.              |          | otherwise gets SLVERR and has |                        |
|      |                                       |          | no effect.                    |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R9   | The aclk tree is early. Its insertion | medium   | The aclk tree is built to the | Later, hold slack      |
|      | is about 0.45 ns next to the aclk     |          | insertion delay of the clk    | between clk and aclk   |
|      | pin, while the clk register mean is   |          | registers.                    | at both corners in the |
|      | 1.2 to 2.0 ns, so about 55 request    |          |                               | first run with clock   |
|      | bits from aclk to clk fail hold by    |          |                               | trees.                 |
|      | 0.5 to 1.35 ns.                       |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| R10  | The scale prefetch overwrites a scale | medium   | The prefetch starts after the | +test=scales           |
|      | in use. With one-cycle output         |          | last channel has taken its    |                        |
|      | channels (CIN x K = 16), channels     |          | scale and ends before the     |                        |
|      | still between E1 and E6 when the      |          | first channel of the next     |                        |
|      | layer gap starts would take the       |          | layer needs one.              |                        |
|      | scales of the next layer.             |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+

2 Lesser notes
==============

The review also corrected the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               |
+======+====================================================+============================+==========================+
| L1   | The early SRAM clock branch drives 18 pins, two on | plan corrected             | Later, the first run     |
|      | each history bank and one on each weight bank, not |                            | with clock trees.        |
|      | ten.                                               |                            |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+
| L2   | The macro enables have a positive setup of up to   | plan corrected             | Timing of every placed   |
|      | 1.0 ns. Only address and data have a negative      |                            | run.                     |
|      | setup.                                             |                            |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+
| L3   | The aclk scan chain is shorter than the seven clk  | plan corrected             | make check-floorplan     |
|      | chains.                                            |                            |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+
| L4   | clk and aclk must be declared related in the       | sign-off configuration     | The crossing check of    |
|      | sign-off configuration, or the handshake paths are |                            | sign-off.                |
|      | reported as unsynchronized crossings.              |                            |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+
| L5   | When an interrupt clear and a new event meet in    | Iseo-TCN interface,        | +test=ordering           |
|      | one cycle, the event wins.                         | section 6                  |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+

3 Second reading
================

A second reading of the corrected plan found the five cases listed below.
Their fixes are stated in the Iseo-TCN design specification, sections 2.2,
2.3 and 3, and in the Iseo-TCN interface, sections 5.2 and 5.3.

+------+---------------------------------------+----------+-------------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             |
+======+=======================================+==========+===============================+========================+
| S1   | ENABLE written to 0 in mid-frame. If  | high     | The started frame is          | +test=ordering         |
|      | the engine stops at once, the front   |          | completed and processed       |                        |
|      | end keeps the rest of the frame, and  |          | before the engine stops.      |                        |
|      | after the next enable those beats     |          | feat_ready stays 1 until its  |                        |
|      | start a frame, so all later frames    |          | last beat.                    |                        |
|      | are shifted.                          |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| S2   | Asynchronous core reset during a      | high     | Both resets assert and        | +test=core_reset       |
|      | weight write. The row address         |          | release at clock edges        | (weights read back     |
|      | register clears at once, while the    |          | through two plain flip-flops, | after a reset during a |
|      | enable pin register, which has no     |          | so no register changes        | weight write), make    |
|      | reset, holds its 1 until the next     |          | between edges. The enables    | check-floorplan        |
|      | edge. At that edge the macro writes   |          | are forced to 0 at the edge   |                        |
|      | row 0 of the weight bank, a row that  |          | at which the reset is taken.  |                        |
|      | the reset is meant to keep.           |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| S3   | A toggle cleared by one reset alone.  | high     | Each reset first blocks       | +test=axi_reset and    |
|      | After an odd number of accesses an    |          | toggle detection in the other | +test=core_reset,      |
|      | AXI reset clears the request toggle   |          | domain. Each toggle is        | after even and odd     |
|      | while the copy in the register file   |          | cleared at least one edge of  | numbers of accesses    |
|      | is 1, and the register file starts an |          | its own clock later.          |                        |
|      | access that nobody made. A write      |          |                               |                        |
|      | waiting with request 1 and response 0 |          |                               |                        |
|      | is cut by a core reset that clears    |          |                               |                        |
|      | the request toggle, and the AXI side  |          |                               |                        |
|      | takes the match as a response and     |          |                               |                        |
|      | answers OKAY.                         |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| S4   | ENABLE written to 0 and then 1 before | high     | The write of 1 is remembered. | +test=ordering         |
|      | the engine is idle. If the second     |          | The pass finishes, the engine |                        |
|      | write starts the history clear at     |          | stops, and a new check and    |                        |
|      | once, the clear overwrites regions    |          | history clear follow.         |                        |
|      | that the running pass still reads,    |          |                               |                        |
|      | and the pass returns wrong results.   |          |                               |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+
| S5   | Result receiver after a core reset.   | medium   | None in the design. Settled   | +test=core_reset       |
|      | The result stream carries no frame    |          | in the Iseo-TCN interface,    |                        |
|      | marker, so a receiver that keeps      |          | section 5.3, where the        |                        |
|      | counting beats across a core reset    |          | receiver shares rst_n, drops  |                        |
|      | takes the rest of an old frame as the |          | a partial result frame and    |                        |
|      | start of a new one.                   |          | counts beats from 0.          |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+

4 Tests and runs
================

The cases are covered by the testbench runs and checks listed below. A run
is selected by its plusarg. The later runs need a netlist or a layout.

+------------------------+------------------------------------------------------------------+
| Run or check           | Covers                                                           |
+========================+==================================================================+
| +test=workload         | Sustained throughput with frames back to back (FIGURE            |
|                        | mac_busy_pct, at least 90), results of every frame, and the      |
|                        | activity for power.                                              |
+------------------------+------------------------------------------------------------------+
| +test=traffic          | R7. Random back-pressure on res_ready with long stalls, and      |
|                        | random gaps on feat_valid.                                       |
+------------------------+------------------------------------------------------------------+
| +test=core_reset       | R1, R2, S2, S3 and S5. A core reset in mid-frame and during an   |
|                        | AXI write and read, an access in the first cycle after release,  |
|                        | then enable and results from the first frame.                    |
+------------------------+------------------------------------------------------------------+
| +test=axi_reset        | R1 and S3. An AXI reset during a write and during a read, after  |
|                        | even and odd numbers of accesses, with the engine running. With  |
|                        | the engine stopped, weight reads cut by AXI resets of 1 to 3     |
|                        | cycles at each cycle up to the response, each followed by a      |
|                        | weight read in the first cycle after the reset.                  |
+------------------------+------------------------------------------------------------------+
| +test=registers        | R8. Weight and descriptor writes while enabled or busy, then     |
|                        | after disabling.                                                 |
+------------------------+------------------------------------------------------------------+
| +test=first_frame      | R4. Random weights, results compared from the first frame after  |
|                        | enable.                                                          |
+------------------------+------------------------------------------------------------------+
| +test=scales           | R10. Layers of 4 input channels and 4 taps followed by a layer   |
|                        | with other scales.                                               |
+------------------------+------------------------------------------------------------------+
| +test=config_error     | The capacity rule and the descriptor checks. CONFIG_ERROR, the   |
|                        | ERROR interrupt, feat_ready held at 0, then a legal network.     |
+------------------------+------------------------------------------------------------------+
| +test=edges            | One and 16 layers, dilation 64, 1 to 4 taps, 4 and 32 channels,  |
|                        | shift 0 and 31, ReLU on and off.                                 |
+------------------------+------------------------------------------------------------------+
| +test=ordering         | S1, S4 and L5, and the other cases of the Iseo-TCN interface,    |
|                        | section 6.                                                       |
+------------------------+------------------------------------------------------------------+
| latency assertion      | R5, in every testbench run. The base assertion does not tell the |
|                        | channels apart (section 7, F4). The latency probe does.          |
+------------------------+------------------------------------------------------------------+
| make check-floorplan   | R3, R6, S2 and L3 on the placed design. make check-floorplan-bad |
|                        | runs it on a broken copy and passes only if the check fails.     |
+------------------------+------------------------------------------------------------------+
| later runs             | R4 on the netlist, R5 by the latency probe in make signoff, R6   |
|                        | in the first placed and routed run, R9 and L1 in the first run   |
|                        | with clock trees, L4 in the crossing check of sign-off.          |
+------------------------+------------------------------------------------------------------+

5 Results
=========

The runs named above were made on the base design, and their outcome at
RTL freeze is listed below. Each record in the runs folder gives the
details.

======================================== ====================================================
Run or check                             Outcome
======================================== ====================================================
All eleven testbench runs, RTL           pass, with the latency assertion active (run 6)
Same runs on the synthesized and final   pass from three random starts and from all ones
netlists (R4 on the netlist)             (sign-off gatesim, run 6)
Latency probe (R5)                       10 cycles on all 1,680 channels, bound 12
Floorplan and scan check (R3, R6, S2)    pass, 552 registers drive macro inputs, none with a
                                         live reset
Placement, routing, electrical (R6)      pass, 0 router markers, no SRAM output over its
                                         0.064 pF limit (run 6)
Hold between clk and aclk (R9)           aclk register mean 16 ps from the clk register
                                         mean, all hold slack positive (runs 5 and 6)
Crossings (L4)                           pass, both reset synchronizers listed (run 6)
======================================== ====================================================

6 Surviving mutants
===================

Two mutants of the sign-off mutation check survive, in both revisions.
``make mutant-proofs`` proves each equal to the base design at its ports,
from reset, with every input free, and ``make mutant-proofs-bad`` shows
that the same script finds a difference where a port can see one. The
equivalence tool gave no answer on either mutant within its budget (about
550 s), so the open tools stand in: a miter of the design and the mutant,
proved by a sequential model checker. Modules and registers that are cut
for the proof are compared at their inputs with free outputs, which only
adds behaviours, so a proof holds for the design. The outcome is listed
below.

===================================== ==================================================
Mutant                                Outcome
===================================== ==================================================
``request_wdata`` in the AXI slave    Proved equal with resets of any length (114 s).
without reset                         The register file reads the word only when it
                                      accepts a request, and every request loads the
                                      word first.
``read_waiting`` ignored in the       Proved equal when ``rst_n`` is held for at least
request acceptance                    four clk cycles, as the Iseo-TCN interface,
                                      section 5.3, requires (137 s). With a pulse of one
                                      cycle it differs at the ports: the register
                                      file's copy of the request toggle is cleared
                                      while the AXI side never sees the reset, the next
                                      request is taken twice, and the mutant answers
                                      the repeat before the weight read completes, so
                                      ``axi_bvalid`` differs. This trace was read but
                                      not replayed in simulation.
``read_waiting`` held at 1, a         Shown to differ by the equivalence tool in 12 s.
killable mutant (bad input)
``read_waiting`` ignored, with        Shown to differ by the model checker in frame 28.
``rst_n`` pulses of any length (bad
input)
===================================== ==================================================

The proofs start from all registers at 0, the state of both synchronizers
in reset, and not from arbitrary power-up values. No test can kill either
mutant, so both stay listed by the sign-off command as survivors.

7 Final revision
================

The residual add changes the architecture, so section 14 of the Iseo-TCN
design specification was reviewed again before design work, with the
requirements, the plan and the base design's specification and RTL at
hand. The ordinary cases worked through held: one-cycle channels of 4
channels, 32 channels, ``K`` of 1 and 4, a residual on layer 0 and on the
last layer, the range of the residual term and the 11-bit clamp, the scale
prefetch and frame copy with the longer pipeline, a latency of 11 cycles
and 94.9% busy. The faults found are listed in the following table, with
the outcome on the design as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R11  | The final revision as a second        | medium   | A configuration of its own,   | make signoff, both     | held: the lock check   |
|      | variant of the base sign-off          |          | ``signoff/iseo_tcn_final``,   | configurations in one  | accepts the new        |
|      | configuration. Included files cannot  |          | with the same locked limits,  | run from a clean       | configuration, and     |
|      | override each other, so a variant     |          | its own design list, files,   | checkout               | each revision keeps    |
|      | that sets another design or layout is |          | frozen table and run record   |                        | its own report folder  |
|      | a configuration error. One name for   |          | rows. The base configuration  |                        | and record rows        |
|      | both empties the other revision's     |          | is left as it is.             |                        |                        |
|      | reports, and the record holds one set |          |                               |                        |                        |
|      | of rows, which the final's larger     |          |                               |                        |                        |
|      | cell area misses by more than 2%.     |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R12  | Both revisions report the same ID.    | medium   | The final revision's ID reads | +test=registers and    | held: 0x15E0_7C02 in   |
|      | Firmware for the residual model on a  |          | 0x15E0_7C02.                  | +test=residual of each | the final, 0x15E0_7C01 |
|      | base part writes DESC_C, gets SLVERR, |          |                               | revision               | in the base, each      |
|      | and a driver that ignores BRESP runs  |          |                               |                        | checked by its own     |
|      | the network without the residual.     |          |                               |                        | bench                  |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also corrected the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F1   | The power grid must stay fixed, but the frozen     | layout comparison          | make compare-layouts,    | held: die, core, 207     |
|      | table of the sign-off command holds only the       | script                     | seen to fail with a      | pins, 10 macros and the  |
|      | outline and the pins.                              |                            | moved macro, pin or      | Metal5 and TopMetal1     |
|      |                                                    |                            | strap                    | straps equal             |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F2   | The plan still described layers with fewer taps    | plan corrected             | +test=edges,             | held: tap ports ``K`` to |
|      | spreading groups over free banks. The tap-0        |                            | +test=residual (K = 1    | 3 stay idle, and tap 0   |
|      | capture depends on the built rule.                 |                            | and K = 4)               | reads time step ``t``    |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F3   | The workload sets no residual, so the throughput   | final workload sets        | +test=workload of the    | held: RESIDUAL on layer  |
|      | figure and the activity for power would miss the   | RESIDUAL on layer 0        | final revision           | 0 with factor 90         |
|      | new logic.                                         |                            |                          |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F4   | The base latency assertion checks only that some   | channel by channel         | latency probe of both    | held in the final RTL    |
|      | bank write lands 10 cycles after a last read. With | assertion in the final,    | revisions in make        | and the probe. The base  |
|      | one-cycle channels a neighbouring channel's write  | probe of both revisions    | signoff, seen to fail on | assertion stays as it    |
|      | satisfies it.                                      |                            | a write one cycle late   | is, with this weakness   |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F5   | ``make eco`` and the flow's eco results already    | flow variant named         | make REVISION=final      | held: results of the     |
|      | name the base's timing-repair round.               | ``final``                  | final                    | final revision in their  |
|      |                                                    |                            |                          | own folders              |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

8 Release 1.1
=============

The spare cells and the metal-only change of the base were reviewed once
before design work, with the requirements, the plan, the base's interface
document, its write-back and register-file RTL and the sign-off command's
notes at hand. The four traffic cases worked through held under the
plan's wording: one frame with a fast receiver, two frames with
``res_ready`` held low, frames back to back, and the last beat accepted in
the cycle of a new push. The faults found are listed in the following
table, with the outcome on the design as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R13  | An ID of 0x15E0_7C03 for the metal    | high     | Bits 7:0 of the ID are        | +test=registers of     | held: 0x15E0_7C01,     |
|      | revision lets the residual driver,    |          | feature bits (base function,  | each revision,         | 0x15E0_7C02 and        |
|      | which refuses only 0x15E0_7C01, write |          | residual add, RESULTS_SENT).  | +test=results_sent,    | 0x15E0_7C05, each      |
|      | DESC_C on a part without the residual |          | The metal revision reads      | interface section 8.1, | checked by its own     |
|      | add. A driver that tests for any ID   |          | 0x15E0_7C05, and drivers test | integration notes      | bench. Bit 0 of the    |
|      | but the base's takes the final        |          | the bit they need.            | section 10             | final's ID is 0, as    |
|      | revision for one with RESULTS_SENT    |          |                               |                        | specified              |
|      | and waits for an event that never     |          |                               |                        |                        |
|      | comes.                                |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R14  | An event formed from res_ready in the | medium   | The event is registered in    | setup and slew of the  | held: the event leaves |
|      | write-back and carried to the         |          | the write-back like           | metal revision's       | a spare flip-flop of   |
|      | register file and back to the irq     |          | FRAME_DONE, so each crossing  | sign-off run           | the write-back through |
|      | register crosses the block twice, 4   |          | starts at a flip-flop, with   |                        | two spare buffers. The |
|      | to 6 mm and about 1 pF, inside the    |          | spare buffers as repeaters.   |                        | change has setup       |
|      | 4.33 ns that res_ready leaves.        |          |                               |                        | +0.715 ns or more and  |
|      |                                       |          |                               |                        | hold +0.168 ns or more |
|      |                                       |          |                               |                        | in every mode and      |
|      |                                       |          |                               |                        | corner, with slew and  |
|      |                                       |          |                               |                        | load within limits     |
|      |                                       |          |                               |                        | (run 17)               |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R15  | Spare scan flip-flops added after the | medium   | Spare flip-flops are inserted | make check-floorplan   | held: 4,708 scan       |
|      | stitch are on no chain, and the       |          | before the stitch, which      | and make               | flip-flops on 8 chains |
|      | placed-design scan check fails them.  |          | chains them by place. Only D  | check-scan-shift on    | in base and metal,     |
|      |                                       |          | and reset are tied, so an ECO | all three revisions    | spares included,       |
|      |                                       |          | rewires only those.           |                        | shifted on every chain |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R16  | With 1% of the cells as spares, a 100 | medium   | Full clusters of about 16     | make spare-report, and | held: 36 clusters in   |
|      | um rule needs about 225 clusters of   |          | cells on a pitch of about 300 | the ECO's use of the   | the base (648 cells)   |
|      | about one cell each, so the nearest   |          | um, every cell within about   | spares                 | and 38 in the final,   |
|      | spare of a needed type lies several   |          | 200 um of one, and clusters   |                        | every cell within      |
|      | pitches away.                         |          | beside the register file, the |                        | 194.3 um and 189.5 um  |
|      |                                       |          | AXI slave and the write-back. |                        | of a full one. The     |
|      |                                       |          |                               |                        | change took spares     |
|      |                                       |          |                               |                        | from 14 clusters       |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R17  | The ID is a constant of the read-data | medium   | Each changed read bit gets    | +test=registers and    | held, larger than      |
|      | case, folded into the read-data OR of |          | its own decode and OR gate    | +test=results_sent of  | counted: 56 gates, 18  |
|      | the other registers, so no tie cell   |          | from spares, unless a decode  | the metal revision,    | spare buffers and 4    |
|      | stands for an ID bit.                 |          | net of the base netlist can   | equivalence of its     | flip-flops, because no |
|      |                                       |          | be reused. Counted at 25 to   | netlist with the       | decode net of the base |
|      |                                       |          | 30 gates and four flip-flops. | patched RTL            | netlist has a name.    |
|      |                                       |          |                               |                        | Equivalent to the      |
|      |                                       |          |                               |                        | patched RTL (make      |
|      |                                       |          |                               |                        | REVISION=metal equiv)  |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also corrected the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F6   | Up to 17 beats, not 16, are inside the block (16   | interface section 8 states | +test=results_sent       | held: two frames share   |
|      | FIFO entries and the output register), and with    | both                       | (res_ready held low,     | one event, 18 one-beat   |
|      | one-beat frames an event can fall inside the next  |                            | one-beat frames, the     | frames share the first,  |
|      | frame.                                             |                            | sweep of the last beat)  | events fell inside a     |
|      |                                                    |                            |                          | frame in the sweep       |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F7   | The event condition includes no push in that       | RTL and interface section  | +test=results_sent, make | held. A copy whose flag  |
|      | cycle, and the pending flag is set by the push of  | 8.2                        | bench-metal-bad          | is set by FRAME_DONE     |
|      | a frame's last beat, not by the FRAME_DONE pulse.  |                            |                          | passes every run. It is  |
|      |                                                    |                            |                          | argued to behave alike,  |
|      |                                                    |                            |                          | but that is not proved   |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F8   | The tree builder buffers only nets that reach a    | clocks wired to clk, or    | make clock-report, make  | held: 70 spare           |
|      | sink, so the spare flip-flops' clock pins must be  | aclk beside the AXI slave  | spare-report             | flip-flops on clk and 2  |
|      | wired at insertion.                                |                            |                          | on aclk, balanced as     |
|      |                                                    |                            |                          | ordinary sinks           |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F9   | The held layers include the vias to Metal5 and     | frozen layers Metal5,      | signoff frozen check,    | held: Metal5, TopMetal1, |
|      | TopMetal1, and the base's Metal5 signal wires must | TopMetal1, Via4 and        | make compare-masks       | Via4, TopVia1 and every  |
|      | stay as they are.                                  | TopVia1; branches to nets  |                          | front-end layer          |
|      |                                                    | of the base                |                          | unchanged. The first ECO |
|      |                                                    |                            |                          | routed whole nets of the |
|      |                                                    |                            |                          | base again and removed   |
|      |                                                    |                            |                          | 69 Via4 and 138 Metal5   |
|      |                                                    |                            |                          | shapes, so nets that     |
|      |                                                    |                            |                          | only gain loads get      |
|      |                                                    |                            |                          | branches                 |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F10  | The base and final rows of the run record must be  | records renewed, one new   | record check of each     | held: base and final     |
|      | recorded again after the spares go in, and the     | run                        | sign-off run, design     | rows recorded again, 12  |
|      | metal revision's bench must stay within the 12     |                            | check                    | runs in the metal bench  |
|      | runs that sign-off allows.                         |                            |                          |                          |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

9 Release 1.2
=============

Release 1.2 puts RESULTS_SENT into the final revision and lays it out
again, while the base and metal layouts stay those of release 1.1. Its
plan (Iseo-TCN design specification, section 16) was reviewed before
design work. The faults found are listed in the following table, with the
test or run that covers each and its outcome on the design as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R18  | A change of this release reaches the  | high     | Every change of the release   | compare-release in     | held. The release      |
|      | base or metal layout through a shared |          | is in files that only the     | make signoff,          | run's base and metal   |
|      | file (the synthesis script, a         |          | final revision reads. make    | compare-release-base   | GDS equal the digest   |
|      | placement hook), the metal ECO maps   |          | compare-release holds the     | and                    | in every layer,        |
|      | onto other spares, and the metal GDS  |          | rebuilt base and metal GDS to | compare-release-bad in | instance and cell (run |
|      | no longer matches masks made against  |          | a committed digest of release | CI                     | 20), as did an earlier |
|      | the 1.1 base. Every check still       |          | 1.1's, layer by layer,        |                        | build in another       |
|      | passes, because each compares the     |          | instance by instance and cell |                        | checkout.              |
|      | metal revision with the base of the   |          | by cell, with no change       |                        | compare-release-bad    |
|      | same build.                           |          | allowed.                      |                        | catches a moved cell,  |
|      |                                       |          |                               |                        | a Metal5 box and a     |
|      |                                       |          |                               |                        | changed cell master.   |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R19  | The kit's extra DRC rules run only    | medium   | The extra rules run at once   | run 18,                | held. Base and metal   |
|      | after the release run and have no     |          | on the base and metal layouts | drc-extra-start and    | had no marker under    |
|      | action for a marker, so a marker on a |          | and on the final's first      | drc-extra-wait in make | 862 rules. The final's |
|      | pin that the metal ECO cut out of a   |          | layout of this release, each  | signoff                | first layout had two   |
|      | held wire meets a plan that allows no |          | in its own output folder.     |                        | NW.b and one pSD.k     |
|      | change to base or metal.              |          | make signoff runs them on all |                        | marker at bare row     |
|      |                                       |          | three. A marker on the metal  |                        | spans, fixed in the    |
|      |                                       |          | change's layers is fixed in   |                        | final's own hook, and  |
|      |                                       |          | the ECO stage, one elsewhere  |                        | none after (run 18).   |
|      |                                       |          | in base or metal is listed as |                        | None on any layout in  |
|      |                                       |          | open, one on the final is     |                        | the release run (run   |
|      |                                       |          | fixed at its cause.           |                        | 20).                   |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R20  | The run record holds the final's      | medium   | A record run of the final's   | record check of the    | held. The final's rows |
|      | setup as +0.534 ns and allows 2% of   |          | new layout renews its rows    | release run            | were renewed from its  |
|      | the period (0.167 ns). The new layout |          | before the release run.       |                        | new layout (run 19),   |
|      | moves it further, so the release run  |          |                               |                        | and the release run's  |
|      | ends in SIGNOFF FAIL.                 |          |                               |                        | record check passed on |
|      |                                       |          |                               |                        | all 14 figures.        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R21  | The metal copy's model and its        | low      | The model moves into the base | final-results-check    | held. The RESULTS_SENT |
|      | RESULTS_SENT check describe the final |          | sources and describes the     | and                    | check passes on both   |
|      | as 0x15E0_7C02 without bit 2, and the |          | three revisions of release    | final-results-fault,   | copies and catches 10  |
|      | final bench checks that ID,           |          | 1.2. The RESULTS_SENT check   | the final bench,       | of 10 planted faults   |
|      | IRQ_STATUS 1 after the workload and a |          | runs on the final's copy too. | bench-final-bad        | on each, three of them |
|      | two-bit IRQ_ENABLE. A results_sent    |          | Two runs of the final bench   |                        | final-only. The final  |
|      | run makes 13 runs against the limit   |          | are merged, and the changed   |                        | bench keeps 12 runs    |
|      | of 12.                                |          | expected values are listed.   |                        | (7.2 s) and passes in  |
|      |                                       |          |                               |                        | both simulators, and   |
|      |                                       |          |                               |                        | bench-final-bad        |
|      |                                       |          |                               |                        | catches 9 of 9 copies. |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R22  | The plan put the core reset           | low      | The first stages of both      | the final's setup      | held. The first stages |
|      | synchronizer about 270 um from its    |          | reset synchronizers are       | figure, run 19         | stand 16.7 um from     |
|      | pin. It stood 1.15 mm from rst_n      |          | placed beside their reset     |                        | rst_n and 21.5 um from |
|      | before the spares and 1.42 mm after,  |          | pins by a hook that only the  |                        | aresetn, and the       |
|      | so undoing the spares' move would     |          | final revision runs.          |                        | final's setup is       |
|      | leave the cause.                      |          |                               |                        | +0.915 ns against      |
|      |                                       |          |                               |                        | +0.534 ns. The reset   |
|      |                                       |          |                               |                        | inputs still bind it,  |
|      |                                       |          |                               |                        | through a hold delay   |
|      |                                       |          |                               |                        | cell of 0.62 ns each.  |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also corrected the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F11  | Bringing CI back to about 20 minutes named no step | CI_STEPS and SIGNOFF_STEPS | .ci/run in a fresh clone | held. CI passed its 32   |
|      | to remove. Once the digest comparison guards the   | of the Makefile, README    | with an empty HOME       | steps in 18 min 14 s in  |
|      | metal revision, its function, ECO and mask steps   |                            |                          | a fresh clone (commit    |
|      | can move to make signoff, and CI is measured       |                            |                          | f61b4a8), against 36     |
|      | again.                                             |                            |                          | steps in 22 minutes in   |
|      |                                                    |                            |                          | release 1.1. The README  |
|      |                                                    |                            |                          | names the steps left to  |
|      |                                                    |                            |                          | make signoff.            |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F12  | The base's last whole run of the extra rules       | run 18 record              | run 18 record            | held. Runs 9 and 12 are  |
|      | before this release was run 9, not run 8.          |                            |                          | named in run 18.         |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

10 Release 1.3
==============

Release 1.3 lowers the final revision's power while it computes and while
it waits for a frame, with an engine clock gate, clock gates on pin
registers that load in every cycle, and spare flip-flops behind held-off
gates. Its plan (Iseo-TCN design specification, section 17) was reviewed
before design work. The engine clock gate changes the architecture, so it
had a short review of its own before its RTL, whose cases are E1 to E5.
The faults found are listed in the following table, with the test or run
that covers each and its outcome on the design as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R23  | An engine clock gate that closes when | high     | The gate opens on every       | the stopped-clock      | held. The cases pass   |
|      | the sequencer is idle loses the       |          | command that the core side    | cases of the final     | in both simulators on  |
|      | register file's commands. With the    |          | must act on (a CTRL write, a  | bench (disable while   | the gated RTL, five    |
|      | frames drained and the gate closed,   |          | descriptor, residual or       | closed, enable again,  | RTL assertions hold in |
|      | CTRL written 0 becomes a one-cycle    |          | weight access, the enable bit | recovery from          | all 12 runs, and       |
|      | stop pulse in a cycle without an      |          | differing from the engine     | CONFIG_ERROR, weight   | copies that lose the   |
|      | engine edge, so the engine stays      |          | state) and stays open until   | read-back while        | stop request, keep the |
|      | RUNNING with feat_ready at 1 while    |          | the sequencer has acted. The  | closed), RTL           | gate shut on a weight  |
|      | the lock on descriptor and weight     |          | stop request and the weight   | assertions             | access or close it     |
|      | writes has dropped. CTRL written 1    |          | access are held as levels     |                        | under a valid result   |
|      | from STOPPED never starts the clear,  |          | until an engine edge takes    |                        | beat each fail.        |
|      | and CTRL written 0 after CONFIG_ERROR |          | them.                         |                        |                        |
|      | never reaches STOPPED.                |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R24  | The whole-run power figure can be cut | high     | Power is measured over two    | run 21 (baseline), the | held. Run 21 measured  |
|      | without lowering the power of either  |          | windows that the bench prints | release run's figures  | 54.932 and 13.047 mW.  |
|      | state. About half of the workload run |          | (frames 8 to 23, and the wait |                        | The goals are 52.185   |
|      | is the weight load over AXI4-Lite, so |          | after the 24th frame's        |                        | and 6.523 mW, and run  |
|      | a gate that stops the engine during   |          | interrupt service up to a     |                        | 22 measured 48.556 and |
|      | the load and a wait added to the run  |          | 25th frame's first beat).     |                        | 2.433 mW.              |
|      | reach most of a 10 % target with no   |          | Release 1.2 is measured first |                        |                        |
|      | change to the power while computing.  |          | over the same windows, and    |                        |                        |
|      | The targets were also set before any  |          | the targets are relative to   |                        |                        |
|      | measurement.                          |          | it (5 % lower while           |                        |                        |
|      |                                       |          | computing, 50 % lower while   |                        |                        |
|      |                                       |          | waiting), written as goals    |                        |                        |
|      |                                       |          | into the final's two          |                        |                        |
|      |                                       |          | configurations.               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R25  | Spare flip-flops taken off the clock  | medium   | One scan gate per clock with  | check-scan-shift on    | held with register     |
|      | break full scan. A spare whose clock  |          | its enable held off and       | the routed final with  | enables. Tied enables  |
|      | pin is tied never shifts, and one     |          | scan_en as test enable, a     | the gates off, the     | left the spares        |
|      | held-off gate that drives all 36      |          | buffered subtree below it,    | spare report's gate    | untimed in shift (run  |
|      | clusters without a buffered tree      |          | the spares left in their      | check                  | 22). The scan shift    |
|      | fails slew and capacitance and breaks |          | chains. A metal change that   |                        | passes with the gates  |
|      | shift hold on every hop into a spare. |          | uses a spare turns the gate's |                        | closed, and the spare  |
|      |                                       |          | enable on.                    |                        | report's gate check    |
|      |                                       |          |                               |                        | catches three broken   |
|      |                                       |          |                               |                        | copies.                |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R26  | The reset inputs' hold cells were     | low      | Dropped from the measures.    | not applicable         | not applicable         |
|      | listed as a power measure. They       |          |                               |                        |                        |
|      | switch only when a reset pin moves,   |          |                               |                        |                        |
|      | and their hold check comes from the   |          |                               |                        |                        |
|      | shift constraints that base and metal |          |                               |                        |                        |
|      | share.                                |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| E1   | The gate opens on the ingress leaving | high     | The gate opens on             | RTL assertion that no  | held. The assertion    |
|      | its idle state. ingress_idle is 0     |          | frame_started (a beat         | complete frame meets a | never fires, and first |
|      | whenever feat_ready is 1, which is    |          | transferred and not yet       | closed gate, first-    | beats at every offset  |
|      | the whole wait for a frame, so the    |          | copied). The first engine     | beat sweep of the      | from 0 to 16 cycles    |
|      | gate would never close.               |          | register that needs a beat    | final bench            | around the stop give   |
|      |                                       |          | samples frame_complete at     |                        | the model's results.   |
|      |                                       |          | least one edge later.         |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| E2   | FRAME_DONE, RESULTS_SENT and ERROR    | high     | A set event register holds    | RTL assertion that no  | held. The assertion    |
|      | are one-cycle registers in the        |          | the gate open, so the edge    | event is set while the | never fires, and       |
|      | engine. If the gate closes in the     |          | that clears it always comes.  | gate is closed,        | FRAME_COUNT reads      |
|      | cycle after one is set, it stays set  |          |                               | FRAME_COUNT checks of  | exact in every run.    |
|      | and the register file counts          |          |                               | the final bench        |                        |
|      | FRAME_DONE at every free-running      |          |                               |                        |                        |
|      | edge.                                 |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| E3   | The SRAM pin registers have no reset  | high     | The enable register resets to | core reset cases of    | held. The core reset   |
|      | and are forced low by clock edges     |          | the open state, so the gate   | the final bench while  | cases pass, and so do  |
|      | while the core reset is taken. With   |          | is open while the core reset  | closed, gate-level     | runs from random       |
|      | the gate closed during a reset they   |          | is taken.                     | runs from random       | starts.                |
|      | keep an access enabled.               |          |                               | starts                 |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| E4   | The SRAM branch leaves the tree at    | medium   | The layout repeats the engine | clock report of the    | held. The SRAM lead is |
|      | its root, about 0.7 ns ahead of the   |          | gate at the root of the SRAM  | final, sign-off timing | 0.699 ns at the tree   |
|      | register mean. Hung below an engine   |          | branch, as a second cell with |                        | stage (run 22).        |
|      | gate placed inside the tree, it loses |          | the same enable and test      |                        |                        |
|      | that lead.                            |          | enable, and tunes the         |                        |                        |
|      |                                       |          | branch's lead again.          |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| E5   | Paths between the free-running and    | medium   | The clock report gives the    | clock report, sign-off | held. The sign-off     |
|      | the gated registers (register file to |          | gated and free groups, and    | timing at every corner | timing groups pass     |
|      | sequencer, ingress to sequencer,      |          | hold and setup are repaired   |                        | with hold +0.106 ns    |
|      | write-back events to the register     |          | and signed off across them.   |                        | and setup +0.916 ns on |
|      | file) see the gate's delay as skew if |          | No constraint is relaxed.     |                        | run 22's layout.       |
|      | the tree builder balances the gated   |          |                               |                        |                        |
|      | branch coarsely.                      |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also corrected the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F13  | The testbench runs RTL and netlists without        | scan shift simulation of   | check-scan-shift and     | held. Every chain shifts |
|      | chains, so it cannot show the scan case.           | the routed final with the  | check-scan-shift-bad of  | with the gates closed,   |
|      |                                                    | engine and spare gates     | the final                | and a copy with the      |
|      |                                                    | closed by their enables    |                          | engine gate's enable     |
|      |                                                    |                            |                          | tied high fails.         |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F14  | The cycle in which the gate closes is not visible  | first beats swept over     | final bench, ordering    | held. Offsets 0 to 16    |
|      | at the ports, so the first-beat cases are stated   | offsets in port cycles     | run                      | cover the stated edge    |
|      | in port cycles.                                    | after the reference edges  |                          | (3 after the last beat). |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F15  | The wait configuration is a second whole sign-off  | a step of its own in make  | make signoff             | held. It took 1,201 s in |
|      | of the same layout and adds about 20 minutes.      | signoff                    |                          | the release run (run 24) |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F16  | Tree and gate measures cannot be judged at         | judged at the tree stage;  | run 22                   | held. The power group    |
|      | placement.                                         | power on routed layouts    |                          | needs routed nets, so    |
|      |                                                    |                            |                          | every measure was judged |
|      |                                                    |                            |                          | on a routed layout.      |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F17  | An engine gate moves the register mean's insertion | SRAM lead and aclk target  | clock report             | held. Register mean      |
|      | delay, so the SRAM branch's lead and the aclk      | tuned again after the gate |                          | 2.264 ns, SRAM lead      |
|      | tree's target are derived again.                   | copy                       |                          | 0.699 ns, aclk -0.025 ns |
|      |                                                    |                            |                          | (run 22).                |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F18  | A locked pending list of the one row ``*`` permits | no pending row kept once   | lock check               | held. Both goals are met |
|      | the project's own rows and waives nothing.         | the goals are met          |                          | and the project has no   |
|      |                                                    |                            |                          | pending row.             |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

11 Release 1.4
==============

Release 1.4 adds a 150 MHz grade of the final revision in the base
outline, with the port budgets kept in ns. Its plan (Iseo-TCN design
specification, section 18) and its locked limits were reviewed before
design work, and the reviewer recomputed the grade's budgets. The cases
that held are the latency of 12 cycles with one added stage, the overhead
of 26 to 28 cycles a pass against 49, the engine gate's drain within its
15-cycle term, the reset inputs, the SRAM input setup and output hold, and
the limits' periods, modes and outline. The faults found are listed in the
following table, with the test or run that covers each and its outcome on
the grade as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R27  | Port budgets scaled with the period   | high     | Every port budget keeps its   | the grade's locked     | held. The grade's      |
|      | relax the chip's routes. The feature  |          | value in ns (feature 5.4,     | limits, its sdc and    | constraints keep the   |
|      | stream comes from unregistered FIFO   |          | result and irq 3.75, AXI      | slack checks           | budgets in ns and pass |
|      | outputs over a long route, a delay in |          | 6.7), which leaves 1.27 ns    |                        | the sdc check. The 34  |
|      | ns. Signed off at 65 % of 6.666 ns, a |          | inside on the feature ports.  |                        | feature registers are  |
|      | feat_valid path may take 2.08 ns      |          | The feature registers stand   |                        | fixed at their pins.   |
|      | inside, while the chip allows 1.02 ns |          | at their pins with nothing    |                        | The feature paths set  |
|      | with the front end's 5.4 ns, so the   |          | between.                      |                        | the grade's worst      |
|      | path fails in the chip by about 1 ns  |          |                               |                        | setup slack at         |
|      | while the block passes. The result,   |          |                               |                        | sign-off (+0.093 ns,   |
|      | irq and AXI ports fail alike.         |          |                               |                        | run 26).               |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R28  | The planned SRAM lead ignored the     | medium   | The lead is a derated         | clock report on the    | held, with the lead at |
|      | derates on two unshared clock         |          | condition at every capture    | tree and routed        | the capture registers  |
|      | branches. With the gated SRAM branch  |          | register (0.95 times its      | layouts,               | only (design           |
|      | at 1.335 ns and a 1.3 ns lead, the    |          | arrival less 1.05 times its   | clock-report-bad,      | specification, section |
|      | lead is worth 0.95 x 2.635 - 1.05 x   |          | SRAM pin's, at least the      | slack check            | 18.3). Derated lead    |
|      | 1.335 = 1.101 ns, +0.128 ns at a      |          | shortfall plus margin, about  |                        | 1.254 ns at the tree   |
|      | register on the mean and about -0.005 |          | 1.1 ns), about 1.5 ns         |                        | stage and 1.140 ns     |
|      | ns at one 0.14 ns below it.           |          | nominal, checked register by  |                        | routed at the worst of |
|      |                                       |          | register by the clock report. |                        | 384 registers, nominal |
|      |                                       |          |                               |                        | 1.462 ns. The broken   |
|      |                                       |          |                               |                        | tree reads -1.686 ns   |
|      |                                       |          |                               |                        | and fails.             |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R29  | The placed-timing gate could never    | medium   | The grade's placement         | the trial's run record | held. Run 25 placed    |
|      | pass. Placement has ideal clocks and  |          | settings give the SRAM clock  |                        | the final's RTL with   |
|      | the lead is made only at the tree     |          | pins the planned lead as an   |                        | -1.1 ns on the 18 SRAM |
|      | stage, so every trial shows the SRAM  |          | ideal latency, in the flow's  |                        | clock pins. Worst      |
|      | reads at -0.973 ns, 14.6 % of the     |          | own settings and not in the   |                        | slack -0.030 ns (0.4 % |
|      | period, which no RTL cut can move.    |          | sign-off constraints, and the |                        | of the period, feature |
|      |                                       |          | SRAM class is judged finally  |                        | port), SRAM reads      |
|      |                                       |          | at the tree stage.            |                        | +0.156 ns.             |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R30  | The cell count in the grade's limits  | medium   | Not taken. Every locked       | size check, README     | not applicable. The    |
|      | is read as a planned size. The size   |          | limits file of the project    | size row               | grade has 22,918       |
|      | check allows 1.5 times cells, so      |          | sets cells at twice its       |                        | synthesized cells (the |
|      | 65,000 admits 97,500 synthesized      |          | level's estimate, so that     |                        | size check counts      |
|      | cells, three times the final's        |          | synthesis settings alone      |                        | 21,799) against the    |
|      | estimate.                             |          | cannot fail the size check,   |                        | estimate of 32,500.    |
|      |                                       |          | and the grade follows the 120 |                        |                        |
|      |                                       |          | MHz files. Nothing may be     |                        |                        |
|      |                                       |          | added to reach a size.        |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also corrected the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F19  | The macros stay where the base has them, since the | macro places read from the | compare-layouts-150      | held. Die, core, 207     |
|      | layout comparison with the base fails on any macro | base's routed database     |                          | pins, 10 macros and      |
|      | offset.                                            |                            |                          | 3,967 strap shapes equal |
|      |                                                    |                            |                          | to the base's.           |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F20  | A stage added before the accumulation moves the    | derive again where a stage | the grade bench          | not applicable. No stage |
|      | last channel's scale read onto the edge at which   | is added                   | (networks, edges,        | was added, so the edge,  |
|      | the next layer's prefetch may overwrite the scale  |                            | residual runs)           | the gap and the drain    |
|      | buffer, so that edge is derived again with the     |                            |                          | term are the final's,    |
|      | layer gap and the drain term.                      |                            |                          | and the grade bench runs |
|      |                                                    |                            |                          | the final's checks of    |
|      |                                                    |                            |                          | them at 6.666 ns.        |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F21  | An added stage delays each pass by one cycle per   | state the port cycles with | Iseo-TCN interface,      | not applicable. No stage |
|      | layer, which the specification states with the     | the stage                  | section 9                | was added, and the       |
|      | stage.                                             |                            |                          | interface states that no |
|      |                                                    |                            |                          | cycle count changes. The |
|      |                                                    |                            |                          | grade's computing window |
|      |                                                    |                            |                          | is 7,080 cycles, as the  |
|      |                                                    |                            |                          | final's.                 |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

12 Release 1.5
==============

Release 1.5 adds a derivative of the final revision with single-port
history banks in a 2013 x 1342 um outline. Its plan (Iseo-TCN design
specification, section 19) and its locked limits were reviewed before
design work by one reviewer, who worked the bank schedule through the
RTL as built. The schedule held in every case worked through: write-back
against taps (the bank sets differ, also across the wrap from layer 15
to 0), the layer change, the frame copy, the last layer's drain, the
history clear, ENABLE during stopping, CONFIG_ERROR, a core reset in
mid-pass, the residual tap-0 read, the crossbar's select of the read set,
the engine clock gate, and write-through only with both enables high.
The outline arithmetic, the central column and the single-port timing at
120 MHz also held. The faults found are listed in the following table,
with the test or run that covers each and its outcome on the derivative
as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R31  | The register file does not fit the    | medium   | The register file and the AXI | the trial's run record | held. The placed       |
|      | north-west band. Above the west stack |          | slave stand in the central    | (region report),       | derivative has 91 % of |
|      | the band has about 50,100 um2 of rows |          | column beside and below the   | floorplan check        | the register file's    |
|      | (90 um by 557 um), while the final's  |          | north weight bank, the band   |                        | 59,209 um2 in the      |
|      | 16 descriptors alone are about 784    |          | keeps the AXI pin registers,  |                        | middle of the central  |
|      | scan flip-flops, 54,000 um2, before   |          | and the specification states  |                        | column and 9 % beside  |
|      | the AXI slave and the read            |          | each region's row area        |                        | the north weight bank, |
|      | multiplexer. The base's band had      |          | against its units' cell area. |                        | none in the band. The  |
|      | about 125,900 um2.                    |          |                               |                        | AXI slave has 76 % of  |
|      |                                       |          |                               |                        | its 10,504 um2 in the  |
|      |                                       |          |                               |                        | north-west band (its   |
|      |                                       |          |                               |                        | pin registers) and 24  |
|      |                                       |          |                               |                        | % beside the weight    |
|      |                                       |          |                               |                        | bank. The band's rows  |
|      |                                       |          |                               |                        | (41,426 um2) hold      |
|      |                                       |          |                               |                        | 13,394 um2 (run 29).   |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R32  | The pin channel rows cannot take the  | medium   | Only the capture registers    | the trial's run record | held, with two         |
|      | base's channel load. A 416.64 um      |          | and tie cells stand in the    | (channel rows and      | additions. The 64      |
|      | channel of 130 um has about 14 rows   |          | channel rows, the write,      | congestion at the      | capture registers and  |
|      | between the halos, which the base's   |          | address and enable registers  | mouths at global       | 158 ties of a channel  |
|      | load of about 4,400 um of cells would |          | at the channel's mouth in the | route)                 | are fixed in its 13    |
|      | fill to 75 %, and a channel wide      |          | column, and the channel is    |                        | rows, which are closed |
|      | enough for the base's fill would      |          | derived before the bands.     |                        | to other cells during  |
|      | remove the bands.                     |          |                               |                        | the timing-driven      |
|      |                                       |          |                               |                        | placement. One spare   |
|      |                                       |          |                               |                        | cluster stands in each |
|      |                                       |          |                               |                        | channel, since its far |
|      |                                       |          |                               |                        | end is 400 um from the |
|      |                                       |          |                               |                        | mouth. The rows are    |
|      |                                       |          |                               |                        | opened after that      |
|      |                                       |          |                               |                        | placement so that      |
|      |                                       |          |                               |                        | repair buffers stand   |
|      |                                       |          |                               |                        | beside the pins; 403   |
|      |                                       |          |                               |                        | to 486 um2 of buffers  |
|      |                                       |          |                               |                        | and 214 to 348 um2 of  |
|      |                                       |          |                               |                        | write-back cells then  |
|      |                                       |          |                               |                        | sit in each channel,   |
|      |                                       |          |                               |                        | 35 % filled in all. No |
|      |                                       |          |                               |                        | gcell overflows, and   |
|      |                                       |          |                               |                        | the channel mouths     |
|      |                                       |          |                               |                        | reach 1.90 of adjusted |
|      |                                       |          |                               |                        | capacity on Metal2 at  |
|      |                                       |          |                               |                        | most (run 29).         |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R33  | The outline started above 51 %. The   | low      | The die is 2013 x 1342 um,    | sign-off goals on die  | held. The floorplan    |
|      | core needs 1,324,362 / 0.51 =         |          | with a core of 1982.40 x      | area, width and        | script builds 2013 x   |
|      | 2,596,788 um2, and a 2010 x 1340 um   |          | 1311.66 um (2,600,235 um2), a | height; floorplan      | 1342 um and a core of  |
|      | die gives 2,588,975 um2 of core, a    |          | start of 50.93 %, as the      | check                  | 1982.40 x 1311.66 um;  |
|      | start of 51.15 %.                     |          | locked goals state.           |                        | the goals pass in the  |
|      |                                       |          |                               |                        | whole run.             |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R34  | The SRAM lead cannot fall by the      | low      | The lead and the clock        | clock report's derated | held. The nominal lead |
|      | history macros' gain. The branch also |          | report's bound are derived    | condition at every     | stays the final's 0.7  |
|      | clocks the weight banks (6.42 to 6.56 |          | from the weight banks, at     | capture register,      | ns. The bound is the   |
|      | ns), now slower than the single-port  |          | most 0.14 ns below the        | clock-report-bad       | final's worst derated  |
|      | history banks (6.38 to 6.52 ns), so a |          | final's.                      |                        | lead on its routed     |
|      | lead cut by 0.18 ns leaves each       |          |                               |                        | tree (0.499 ns, at a   |
|      | weight capture register about 0.035   |          |                               |                        | weight register) less  |
|      | ns short of the final's condition.    |          |                               |                        | 0.14 ns, so 0.36 ns.   |
|      |                                       |          |                               |                        | The routed derivative  |
|      |                                       |          |                               |                        | has 0.450 ns at its    |
|      |                                       |          |                               |                        | worst capture          |
|      |                                       |          |                               |                        | register, and the      |
|      |                                       |          |                               |                        | broken tree reads      |
|      |                                       |          |                               |                        | -2.059 ns and fails.   |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also noted the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F22  | The cell density outside the macros and halos      | stated in the plan; judged | the trial's region       | 42.0 % over all regions  |
|      | rises from about 34 % to about 45 % with the       | at placement and global    | report                   | after placement, 46.6 %  |
|      | final's routed cells.                              | route                      |                          | in the middle of the     |
|      |                                                    |                            |                          | central column; no gcell |
|      |                                                    |                            |                          | overflow, tightest area  |
|      |                                                    |                            |                          | 98 % (run 29).           |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F23  | The macro writes through to its output only with   | stated in the              | the wrapper's assertion  | held. No bench run, RTL  |
|      | read and write enables both high, and holds its    | specification; read enable | and the macro model's    | or netlist, sees both    |
|      | last read through a write with read enable low.    | held low on every write    | check in every bench     | enables high at a macro; |
|      | Scan shift and capture may write through at random |                            | run, the scan shift      | the scan shift check of  |
|      | with no effect, since the BIST pins stay tied.     |                            | check with the kit's     | the routed derivative    |
|      |                                                    |                            | model                    | passes on all 8 chains.  |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

13 Release 1.6
==============

Release 1.6 adds STATUS bit 4 DRAINED and ID bit 3 to the final revision
as a metal-only change of its routed layout, the ``fmetal`` revision
(Iseo-TCN design specification, section 20). The plan was reviewed once
before design work by one reviewer, who had the requirements, the plan and
the project as of release 1.5 and worked the change through the final's
RTL as built. The exactness of a STATUS read with BUSY = 0 and DRAINED = 1
held with no cycle to spare. These cases held as well: a push into the
empty FIFO at the edge of a transfer, 17 beats held inside with
``res_ready`` at 0, the interrupt variant with the clear served first,
the engine clock gate, a core reset alone, an AXI reset alone,
CONFIG_ERROR and ENABLE toggles, the power of the opened spare subtree,
the crossing's setup and hold against release 1.1's event path, spare
counts and reach, and the metal-only limits. The faults found are listed
in the following table, with the test or run that covers each and its
outcome as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R35  | A tie-high on the spare gate's enable | high     | The enable register stays on  | sign-off's constrained | held. The register's D |
|      | hides the spares from timing          |          | the gate, and the change      | check in both modes,   | is on spare_07_tiehi_0 |
|      | analysis. In shift mode scan_en is 1  |          | moves its D from its tie-low  | the slack report of    | and the gate's enable  |
|      | and the enable would be a constant 1, |          | to a spare tie-high, so that  | the change's paths     | is the register's      |
|      | the condition of run 22 in which      |          | it loads 1 at the first edge  | (make REVISION=fmetal  | output. Nothing is     |
|      | timing analysis passes no clock       |          | after the core reset.         | eco-slack)             | unconstrained in       |
|      | through the gate, so the 72 spare     |          |                               |                        | either mode, and the   |
|      | flip-flops, the level's among them,   |          |                               |                        | level register's D has |
|      | are timed in no mode; in functional   |          |                               |                        | +4.953 ns of setup     |
|      | mode both gate inputs are constants   |          |                               |                        | (slow) and +0.171 ns   |
|      | too.                                  |          |                               |                        | of hold (fast), the    |
|      |                                       |          |                               |                        | enable register +0.145 |
|      |                                       |          |                               |                        | ns of hold (fast) (run |
|      |                                       |          |                               |                        | 34).                   |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R36  | The scan shift check and the spare    | medium   | In this revision only, the    | check-scan-shift,      | held. Both pass on the |
|      | report fail on the opened gate. The   |          | shift check expects the clk   | spare-report and their | revision. Each fails   |
|      | shift simulation requires the clk     |          | spare gate open and the aclk  | bad cases on the       | with the revision's    |
|      | spare gate closed 32 cycles after     |          | spare gate and the engine and | revision               | expectation on the     |
|      | both resets, and the spare report     |          | data path gates closed, and   |                        | final's layout and     |
|      | requires a tie-low on that gate's     |          | the spare report requires a   |                        | with the final's       |
|      | enable register.                      |          | tie-high on that enable       |                        | expectation on the     |
|      |                                       |          | register.                     |                        | revision's layout      |
|      |                                       |          |                               |                        | (check-scan-shift-bad  |
|      |                                       |          |                               |                        | and spare-report-bad,  |
|      |                                       |          |                               |                        | cases start and held). |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| R37  | The interrupt variant can wait        | low      | The integration notes issue   | the results_sent run's | held. 19 interrupt     |
|      | forever when the STATUS read          |          | the STATUS read only after    | interrupt variant      | sequences end, 6 of    |
|      | overtakes the clear. With one beat in |          | the clear's write response,   |                        | them by waiting for    |
|      | the output register and the write     |          | and the testbench runs that   |                        | RESULTS_SENT, with the |
|      | data two aclk cycles behind the read  |          | sequence.                     |                        | event set before the   |
|      | address, the slave serves the read    |          |                               |                        | clear 3 times, in its  |
|      | first (DRAINED = 0), the beat leaves  |          |                               |                        | cycle once and after   |
|      | and sets RESULTS_SENT, and the clear  |          |                               |                        | it 15 times (run 34).  |
|      | then removes it.                      |          |                               |                        |                        |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also noted the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F24  | The level passes through exactly one register from | stated in the              | bench-fmetal-bad         | held. The copy fails:    |
|      | the FIFO pointers and the output register's valid. | specification; a broken    |                          | BUSY = 0 and DRAINED = 1 |
|      | A second stage breaks the exactness claim.         | copy with a second stage   |                          | with a result beat not   |
|      |                                                    |                            |                          | delivered.               |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F25  | The register file samples BUSY and DRAINED at one  | stated in the              | the testbench's          | held. The monitor found  |
|      | edge for one STATUS read, and results_active holds | specification              | reference at every       | no difference at 785,814 |
|      | the engine gate open while a beat is inside, so    |                            | STATUS read and the RTL  | edges and 5,119 STATUS   |
|      | the level is constant while the gate is closed.    |                            | monitor at every edge    | reads over the 12 runs   |
|      |                                                    |                            |                          | (make                    |
|      |                                                    |                            |                          | bench-fmetal-drained).   |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

14 Release 1.7
==============

Release 1.7 gives the ``clk`` spare gate of the ``fmetal`` revision a
functional enable, ``push || X``, as a second metal-only change of the
final's routed layout (Iseo-TCN design specification, section 21). The
plan was reviewed once before design work by one reviewer, who had the
requirements, the plan and the project as of release 1.6 and worked the
rule through the kit's clock gate model and the final's FIFO as built. The
rule held. A cycle model of 200,000 cycles with random pushes,
``res_ready``, a full FIFO, a push and a transfer at one edge and core
resets gave no miss with the rule, 8,809 with X alone and 20,297 with the
strobe alone. These cases held as well: a push at the edge at which the
last beat leaves, at the edge before the gate closes and at the first edge
after it closed, a core reset and an AXI reset, the engine clock gate, the
strobe as bit 0's D against its Q, the scan shift check's expectation
after the resets, the spare report, both power windows, the new path's
setup and hold over about 1.2 mm, and the spares it needs. Release 1.7
replaces the tie-high of R35 and the expectation of R36 for this revision.
The fault found is listed in the following table, with the test or run
that covers it and its outcome as built.

+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+
| Case | Failing case                          | Severity | Fix                           | Covered by             | As built               |
+======+=======================================+==========+===============================+========================+========================+
| R38  | The documents of release 1.6 forbid   | low      | The revision's two new power  | the documents of       | held. Specification    |
|      | the change. The specification allows  |          | goals (2.533 mW waiting,      | release 1.7 and the    | sections 20 and 21 and |
|      | a functional enable for the gate only |          | 48.856 mW computing) replace  | goals check in both    | integration notes      |
|      | if a power goal fails, and the        |          | that rule for the revision,   | sign-off               | sections 11.2 and 14   |
|      | integration notes say that the gate   |          | and the specification and the | configurations         | describe the           |
|      | has none because the goals hold. Run  |          | integration notes describe    |                        | register's D on push   |
|      | 35 meets both goals, so with release  |          | the enable register as built. |                        | || X. Both goals hold  |
|      | 1.7 built the documents would state   |          |                               |                        | at 48.614 mW computing |
|      | the opposite of the delivered layout. |          |                               |                        | and 2.433 mW waiting   |
|      |                                       |          |                               |                        | (run 36).              |
+------+---------------------------------------+----------+-------------------------------+------------------------+------------------------+

The review also noted the smaller points listed below.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F26  | A fault that holds the gate open, the enable       | stated in the              | the goals check, the     | held. The mutant with    |
|      | register stuck at 1 or release 1.6's tie-high,     | specification; goals in    | sign-off command's       | the enable register      |
|      | changes no port in any cycle. A mutant of it is    | both configurations        | mutants                  | stuck at 1 was proved    |
|      | proved equal, and only a power goal catches it.    |                            |                          | equal to the design (run |
|      |                                                    |                            |                          | 36). Release 1.6's       |
|      |                                                    |                            |                          | layout, which has the    |
|      |                                                    |                            |                          | fault by design, drew    |
|      |                                                    |                            |                          | 49.855 mW and 3.726 mW   |
|      |                                                    |                            |                          | (run 35), above both     |
|      |                                                    |                            |                          | goals of release 1.7.    |
|      |                                                    |                            |                          | Not run as a broken copy |
|      |                                                    |                            |                          | of its own.              |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F27  | The open share can be counted from the ports. The  | the RTL monitor counts the | the level monitor (make  | partly. The monitor      |
|      | gate is open at edge n+1 exactly when X was 1 in   | share                      | bench-fmetal-drained)    | counts the pulses at the |
|      | cycle n-1 or n, and X in a cycle equals res_valid  |                            |                          | gate's output (270 of    |
|      | in that cycle or the next.                         |                            |                          | 7,080 edges computing, 0 |
|      |                                                    |                            |                          | of 2,001 waiting), not   |
|      |                                                    |                            |                          | from the ports, so the   |
|      |                                                    |                            |                          | port form was not        |
|      |                                                    |                            |                          | compared with it.        |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+

15 Release 1.8
==============

Release 1.8 marks an address or write data that the AXI slave holds while
the core reset is seen as stale, and answers its access with SLVERR
without issuing it, so that nothing accepted before a core reset is served
after it (Iseo-TCN design specification, sections 2.3 and 22). The RTL
change was reviewed after it was written, by one reviewer with no part in
it, who had the requirements, the plan, the interface and the change. The
reviewer worked the cases below edge by edge through the RTL and ran a
random bench of the whole block, 66 runs of 200,000 cycles in the
simulator and 3 in Verilator. Its master held the response readies for up
to 40 cycles, split writes across resets, and met core resets of 4 to 9
cycles at every phase against ``aclk``, with AXI resets before, during and
after some of them. Release 1.7's slave failed that bench at once, and the
new slave passed every run. These cases held: a handshake at the ``aclk``
edge at which the core reset is first seen, an address in the reset's last
``aclk`` cycle (the readies are 0 then), a read held behind a response
that the master holds, an access that waits for the register file, an AXI
reset with a core reset, core resets back to back, both resets released
together, a stale write whose data never comes, and an access accepted
wholly after the release, which is never refused. No fault was found. The
notes are listed in the following table.

+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| Note | Correction                                         | Action                     | Covered by               | As built                 |
+======+====================================================+============================+==========================+==========================+
| F28  | An access is in flight until its response is given | none; AXI forbids a        | the testbench's          | held. The bench takes    |
|      | (its valid raised), not until the master takes it. | response to change while   | core_reset test (a read  | the held read response   |
|      | A response raised before the reset keeps its OKAY. | its valid is high          | response held across     | and checks the queued    |
|      |                                                    |                            | the reset)               | write's SLVERR.          |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
| F29  | The register file can take an access at the up to  | the interface's ``rst_n``  | none                     | as stated: such an       |
|      | two ``clk`` edges between the assertion of         | row states the window      |                          | access is served, and    |
|      | ``rst_n`` and the edge at which the reset is       | (Iseo-TCN interface,       |                          | the reset itself writes  |
|      | taken. The interface must say what becomes of it.  | section 5.3)               |                          | no memory. The           |
|      |                                                    |                            |                          | reviewer's bench had no  |
|      |                                                    |                            |                          | weight accesses, and no  |
|      |                                                    |                            |                          | test of the project      |
|      |                                                    |                            |                          | covers the window.       |
+------+----------------------------------------------------+----------------------------+--------------------------+--------------------------+
