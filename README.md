# Iseo-TCN

Iseo-TCN is a streaming dilated-convolution engine for an always-on audio and radar
inference chip, implemented flat in IHP SG13G2 at 120 MHz. For every frame of four-channel
int8 features it runs up to 16 causal convolution layers (up to four taps, dilation 1 to 64,
4 to 32 channels) through a 16-product MAC array, requantizes each output channel and writes it
back as the next layer's history in eight two-port SRAM banks, or sends it on the result
stream after the last layer. Weights and scales sit in two single-port SRAM banks loaded over
AXI4-Lite. It is delivered in three revisions in one outline, and the final revision also in a
150 MHz grade and in a smaller derivative with single-port history banks. The base revision runs
the current
keyword model and ships as the metal revision, which is the base with a third interrupt event,
RESULTS_SENT, made as a metal-only change of the base layout on spare cells. The event tells the
controller that no result beat is left in the block. The final revision adds a per-layer residual
add for the residual keyword model and carries RESULTS_SENT as well. From release 1.3 it stops the
clock of its engine while it waits for a frame and gates the pin registers that do no work, which
takes its power from 54.9 to 48.6 mW while it computes and from 13.0 to 2.4 mW while it waits.
Release 1.4 adds a 150 MHz grade of the final revision, a fourth layout in the same outline with
the final's function and cycle counts, ID 0x15E0_7D07, and the port budgets kept in ns, for a
quarter more MAC throughput. Release 1.5 adds a single-port derivative of the final revision for
the chip's cost-down version, a fifth layout with single-port history banks in its own
2013 x 1342 um outline (29.7 % less area), the final's function and cycle counts at 120 MHz and
ID 0x15E1_7C07. Release 1.6 adds the fmetal revision, a sixth layout: the final revision with
STATUS bit 4 DRAINED, a registered level that is 1 only when no result beat is left in the block,
so that one STATUS read shows that a stopped stream has drained, and ID bit 3 (0x15E0_7C0F). It is
a metal-only change of the final's routed layout on its spare cells, among them a spare
flip-flop behind a spare clock gate. Release 1.7 gives that gate a functional enable, a second
metal-only change on 26 spare cells in all, so that it runs only while result beats move and the
revision's power returns to the final's. Release 1.8 repairs the AXI slave of every revision, so that
no access accepted before a core reset is served after it, and makes all six layouts again.

![Nets of the fmetal revision's metal-only change, release 1.8](runs/iseo_tcn_fmetal_change.png)

The figures below are those of the release run of release 1.8 (run 39) on the six layouts of
that release, each held to its GDS by a committed digest, and of run 38 for the cycle counts.
The final's and the fmetal revision's power is given over two windows of the workload run, against
release 1.2's final over the same windows (run 21). The grade's and the derivative's power is
given over the same windows and carries no target.

| Target | Specification | Base | Final | Metal | Final, 150 MHz grade | Single-port derivative | fmetal: final with DRAINED, metal-only |
|---|---|---|---|---|---|---|---|
| Power while computing, frames 8 to 23 of the workload | at least 5 % below release 1.2's 54.932 mW (goal 52.185 mW) |  | 48.798 mW, 11.2 % below |  | 60.978 mW at 150 MHz, no target | 47.781 mW, no target (final 48.798 mW) | 48.863 mW, 11.0 % below; goal 49.098 mW, the final's plus 0.3 mW (final 48.798 mW) |
| Power while waiting, 2,000 cycles between frames, both clocks running | at least 50 % below release 1.2's 13.047 mW (goal 6.523 mW) |  | 2.518 mW, 80.7 % below (an estimate: the SRAM models give no power while deselected) |  | 3.069 mW at 150 MHz, no target (the same estimate) | 2.389 mW, no target (final 2.518 mW; the same estimate) | 2.521 mW, 80.7 % below; goal 2.618 mW, the final's plus 0.1 mW (final 2.518 mW; the same estimate) |
| Core clock, setup at the slow corner | 120 MHz (150 MHz for the grade), 0.25 ns uncertainty, 5 % OCV | +0.911 ns (reset input rst_n), TNS 0 | +0.906 ns (reset input rst_n), TNS 0 | +0.876 ns (AXI address bit 7 into `irq`, through the change), TNS 0 | +0.100 ns at 150 MHz (feature input feat_data[26], its register at the pin), TNS 0 | +0.914 ns (reset input aresetn), TNS 0 | +0.152 ns (the sequencer state into read data bit 4, through the change), TNS 0 |
| Setup at the typical and fast corners | positive | +1.308, +1.544 ns | +1.318, +1.554 ns | +1.308, +1.544 ns | +0.431, +0.628 ns | +1.323, +1.556 ns | +1.318, +1.554 ns |
| Hold at the slow, typical and fast corners | 0.05 ns uncertainty | +0.120, +0.082, +0.051 ns | +0.336, +0.206, +0.113 ns | +0.121, +0.082, +0.052 ns, no thinner than the base's | +0.196, +0.113, +0.060 ns | +0.126, +0.096, +0.057 ns | +0.337, +0.206, +0.113 ns, no thinner than the final's |
| SRAM lead at the capture registers (grade, derivative) | derated lead at least the read's shortfall plus margin, 1.1 ns (grade), or the final's worst less 0.14 ns, 0.36 ns (derivative), at every capture register |  |  |  | 1.248 ns at the worst of 384 registers, nominal 1.504 ns (routed, `make REVISION=150 clock-report`) | 0.492 ns at the worst of 384 registers; nominal 0.729 ns (routed, `make REVISION=sp clock-report`) |  |
| Paths of the metal change, every mode and corner | positive, hold no thinner than the base's (the final's for fmetal) |  |  | setup +0.876 ns or more, hold +0.152 ns or more (`make eco-slack`) |  |  | setup +0.152 ns or more, hold +0.199 ns or more; gate enable register D +3.692 ns (slow), +0.199 ns (fast) (`make REVISION=fmetal eco-slack`) |
| AXI4-Lite clock | clk divided by two, synchronous | timed with clk as related clocks; routed aclk register mean -0.014 ns from the clk register mean | the same; -0.036 ns | the same; -0.015 ns | 75 MHz, timed with clk as related clocks; routed aclk register mean +0.012 ns from the clk register mean | timed with clk as related clocks; routed aclk register mean +0.030 ns from the clk register mean | the final's clock tree unchanged; -0.036 ns |
| Modes | func, and shift at 25 MHz | both timed at three corners; shift setup +16.824 ns | the same; +16.336 ns | the same; +15.814 ns | the same; shift setup +18.254 ns | the same; shift setup +17.645 ns | the same; shift setup +15.592 ns (through the change's read data bit 4) |
| Port budgets | feature 5.4 ns, result and irq 3.75 ns, AXI 6.7 ns, scan 16 ns | met in the sdc, slack and clock checks | the same | the same | the same budgets in ns, 1.27 ns inside on the feature ports; met in the sdc, slack and clock checks | met in the sdc, slack and clock checks | the same |
| Outline | 3:2, 51 % starting utilization on the base netlist | 2400 x 1600 um; 54.9 % routed with spares | the base's outline, pins, macros and straps (`make compare-layouts`); 55.8 % routed | the base's layout: 0 cells added, moved or removed, base layers, outline and pins frozen | the base's outline, pins, macros and straps (`make compare-layouts-150`); 55.7 % routed | 2013 x 1342 um, starting at 50.93 % on the base netlist with its own macros (locked goals met); 57.4 % routed | the final's layout: 0 cells added, moved, removed or renamed; base layers, outline and pins frozen (`make compare-masks-fmetal`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2 | the same | the change on Metal1 to Metal4 and Via1 to Via3 only (`make compare-masks`) | the same | the same | the change on Metal1 to Metal4 and Via1 to Via3 only; every other layer equal to release 1.8's final (`make compare-masks-fmetal`) |
| Static IR drop | within 3 % per rail | VDD 0.070 %, VSS 0.068 % at 23.39 mW | VDD 0.087 %, VSS 0.102 % at 48.80 mW, the computing window | VDD 0.070 %, VSS 0.068 % at 23.41 mW | VDD 0.104 %, VSS 0.088 % at 60.98 mW, the computing window at 150 MHz | VDD 0.074 %, VSS 0.096 % at 47.78 mW, the computing window | VDD 0.087 %, VSS 0.102 % at 48.86 mW, the computing window |
| Latency, last tap read to history write | at most 12 cycles | 10 cycles on all 1,680 channels (`make latency-probe`) | 11 cycles on all 1,680 channels, with and without residual layers | 10 cycles on all 1,680 channels | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-150`) | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-sp`) | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-fmetal`) |
| Cycles per output time step | output channels x input channels x taps / 16, 256 for 32 channels and four taps | **missed for one to three taps**: COUT x CIN / 4 cycles whatever the taps, 4 / K times the requirement; one 32-to-32 layer takes 269 cycles a frame for K = 4, 3, 2 and 1, against 269, 205, 141 and 77 (run 38) | the same (run 38) | the same by design, not measured | the same by design, not measured | the same by design, not measured | the same by design, not measured |
| Single-port history banks (derivative) | no read and write of one bank at one edge, read enable low on every write |  |  |  |  | the wrapper's assertion in every RTL run and the macro model's pin check in every netlist run pass; the closest cases are all reached, the layer change and the frame copy with one edge between write and read (`make REVISION=sp bench-sp-collision`) |  |
| STATUS bit 4 DRAINED (fmetal) | read-only, reset 1, 1 only when no result beat is in the FIFO or the output register; ID bit 3 |  |  |  |  |  | checked against the model at every STATUS read in every bench run, the closest cases counted (`make REVISION=fmetal bench`); the level monitor on the RTL, with the level clocked at every edge where its D differs from its Q and the gate open at 3.81 % of the computing window's edges and 0 % of the waiting window's (`make bench-fmetal-drained`); eleven broken copies caught, among them the gate enable on X alone, on the push alone and through a second stage (`make bench-fmetal-bad`) |
| Sustained MAC occupancy | at least 90 % | 95.1 % | 94.9 %, RESIDUAL set on layer 0 | 95.1 % | 94.9 % at 150 MHz, RESIDUAL set on layer 0 | 94.9 %, RESIDUAL set on layer 0 | 94.9 %, RESIDUAL set on layer 0 |
| Size | about 30,000 cells, 32,500 after the drop | 21,480 synthesized cells; 666 spare cells in 37 clusters, every cell within 192.8 um of one | 23,033 synthesized cells; 648 spare cells in 36 clusters, within 193.7 um, the 72 spare flip-flops behind two held-off clock gates | 21,512 cells in the resynthesized netlist; the change takes 56 gates, 27 buffers and 4 flip-flops from spares | 22,885 synthesized cells; 648 spare cells in 36 clusters, within 194.3 um, the 72 spare flip-flops behind two held-off clock gates | 23,144 synthesized cells; 630 spare cells in 35 clusters, within 187.9 um, the 70 spare flip-flops behind two held-off clock gates | the final's cells and spares; the change takes 26 gates and 1 flip-flop from 10 clusters; a cluster with all its spares free within 495.7 um of every cell, a complete cluster within 193.7 um |
| DRC, LVS, antennas | clean | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 99.31 %, 98.48 %; 28 of 30 and 20 of 20 | 99.38 %, 98.62 %; 28 of 30 and 20 of 20 | 99.33 %, 98.53 %; 28 of 30 and 20 of 20 | 99.38 %, 98.62 %; 28 of 30 and 20 of 20 | 99.39 %, 98.63 %; 28 of 30 and 20 of 20 | 99.39 %, 98.63 %; 28 of 30 and 20 of 20 |
| Sign-off | SIGNOFF PASS under the release bars | PASS, 30 passed | PASS, 31 passed; wait configuration PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | PASS, 30 passed | PASS, 31 passed; wait configuration PASS, 31 passed |

**Release 1.8** is commit 9fa2599. The AXI slave of every revision marks an address or write data
that it holds while the core reset is seen as stale and answers that access with SLVERR without
issuing it, so that no access accepted before a core reset is served after it (Iseo-TCN design
specification, sections 2.3 and 22, and interface, section 5.3). All six layouts are made again
from their RTL, the metal and fmetal revisions by their metal-only stages on the new base and
final. One run of `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 9fa2599 rebuilt
the six layouts, found the five released GDS equal to their release 1.8 digests and the fmetal
revision's layers outside Metal1 to Metal4 and Via1 to Via3 equal to the final's, and ended with
SIGNOFF PASS under the release bars on each layout and on the wait configurations of the final
and the fmetal revision. The run passed 111 of 112 steps in 100 minutes (run 39, `runs/39_release.rst`). The derivative's kept-net
check failed in that run: its routed DEF lost the kept name `u_regs.config_write_low`, which
synthesis drove from an inverter pair and the first layout stage merged away. The hand-off views
of all six layouts were built from run 39 and passed their 47 checks each. The commits after
9fa2599 add records, documents and README text. None of them changes a design source, a
constraint or a layout script.

- Release 1.7 is commit 57d4f1b (run 37): the fmetal revision's gate enable `push || X`, 112 of
  112 steps of its release run. The digests of releases 1.1, 1.3, 1.4 and 1.5 in `eco/`, which
  release 1.8 no longer reads, hold that commit's layouts, and that commit still rebuilds them.
- Release 1.6 is commit 365e74a (run 35): the fmetal revision with DRAINED and its spare gate
  opened by a tie-high, 112 of 112 steps of its release run; that commit still rebuilds release
  1.6's fmetal layout.
- Release 1.5 is commit 046a525 (run 32): the single-port derivative of the final revision, 85 of
  85 steps of its release run.
- Release 1.4 is commit c066310 (run 28): the 150 MHz grade of the final revision.
- Release 1.3 is commit bcf74f7 (run 24): the final revision's power while computing and waiting.
- Release 1.2 is commit 3b82a9b (run 20): the final revision with RESULTS_SENT.
- Release 1.1 is commit 6f5619b (run 17): spare cells in both layouts and the metal revision.
- Release 1.0 is commit efd5dc5 (run 14): the base and final revisions.

The open points are listed below. None is held open by the sign-off command.

| Open point | Where |
|---|---|
| Layers with fewer than four taps miss the required cycles: a time step takes COUT x CIN / 4 cycles whatever K is, so a layer with K taps uses K / 4 of the MAC slots and takes 4 / K times the required COUT x CIN x K / 16 cycles. All input groups of one time step lie in one history bank, which gives one word a cycle, so idle tap ports cannot take more groups. The frame period was measured by a probe bench outside the repository, on the base and final only, and no check of the project measures it. | Iseo-TCN design specification, section 6.1, and run 38 |
| In the final, grade, derivative and fmetal netlists synthesis builds the core reset's scan bypass multiplexer glitch-free, with a consensus term that reads `rst_n` beside the synchronizer's second stage. `rst_n` then reaches 2134 registers structurally; while `scan_mode` is 0 the multiplexer's output equals the second stage. These crossings are listed in the sign-off configurations as scheme other, which the sign-off command takes on its reason and prints as not verified, and the paths are bounded by one period. A kit multiplexer in the synchronizer wrapper would remove the term; it was not tried. | Iseo-TCN design specification, section 22.2 |
| An access that the register file takes in the up to two `clk` edges between the assertion of `rst_n` and the edge at which the core reset is taken is served, and the reset itself writes no memory, as the interface's `rst_n` row states. No test of the project covers this window. | Iseo-TCN interface, section 5.3, and design review, section 15 (F29) |
| Two tree stage runs of release 1.8 (the derivative's first and the grade's second try) failed in the SRAM branch balance, and the grade's rerun on the same placement passed without a change that acted. The cause was not found; the final's later failure came from an inverting tree root, which the flow now handles. | run 38 |
| The figures of the interface's start, stop, FRAME_DONE, take-edge and ordering rows were measured by the same probe bench on the base and final revisions only. | run 38 |
| The project's own equivalence run on the fmetal revision's routed netlist (`make REVISION=fmetal equiv`) ended inconclusive on the layouts of releases 1.6 and 1.7, finding no relation between the registers, and was not run on release 1.8's. The routed netlist is held to the RTL by the sign-off command's rtl and equiv checks and the synthesized netlist of the patched RTL by the project's equivalence run (`make REVISION=fmetal equiv-synth`). | runs 33, 35 and 39 |
| After the fmetal change the nearest spare cluster with all its spares free can be 495.7 um from a cell (468.0 um in release 1.7); the spare distance check, which counts every complete cluster, still finds one within 193.7 um. | run 39 |
| DRAINED at 1 while the core reset is held is checked only by the level monitor (`make bench-fmetal-drained`), which runs on the RTL only; the broken copy with reset value 0 is caught by the monitor, not by the bench's STATUS reads. | Iseo-TCN design review, section 13 |
| A fault that holds the fmetal revision's `clk` spare gate open (its enable register stuck at 1, or release 1.6's tie-high) changes no port in any cycle: the mutant is proved equal to the design, and only the power goals catch it. The gate's open share (3.81 % computing, 0 % waiting) is counted on the RTL at the gate's output, not on the routed netlist and not from the ports. Of the level monitor's closest cases, the 17-beat stop is reached once. | Iseo-TCN design specification, section 21.5, and design review, section 14 |
| The fmetal revision's setup at the slow corner is +0.152 ns, on the change's path from the sequencer state through the level's read into read data bit 4 (release 1.7's layout had +1.356 ns there); its gate enable register's D has +3.692 ns. The change takes 27 spares from 10 clusters; release 1.6's estimate was about 19 for the level alone. | Iseo-TCN design specification, sections 20.4 and 20.5, and run 39 |
| In the derivative's netlist runs the history macro's model checks only that read and write enable never reach the macro together. The wrapper holds read enable low on a write, so a read and a write that met at its inputs would reach the macro as the write alone, and in a netlist run only the bench's result checks would see the lost read (shown on a broken copy). The wrapper's own assertion, which sees the meeting, is active in the RTL runs only, since synthesis drops it. | Iseo-TCN design specification, section 19.2, run 31 |
| The derivative's schedule has no spare edge at a layer change or after the frame copy: the first read follows the last write by one edge in every run. ENABLE during stopping arose once, in the ordering run. | Iseo-TCN design specification, section 19.3 |
| The derivative's channel rows hold, besides the capture registers and ties, one spare cluster each and, after they are opened again, 403 to 486 um2 of repair buffers and 214 to 348 um2 of write-back cells at their mouths. | run 29 |
| The grade's feature inputs set its setup slack, +0.100 ns at sign-off: their 1.27 ns inside is shared by setup at the slow corner and hold at the fast corner, and the margin rests on the post-route swap of the repairs' hold delay cells for buffers. The derated SRAM lead keeps 0.148 ns over its 1.1 ns bound at the worst capture register. | runs 26, 28 and 39 |
| The grade's repairs use a hold margin of 0.05 ns, with 0.05 ns more hold uncertainty at the SRAM clock pins in the flow only, because sign-off's extraction read up to 55 ps less hold slack there. Hold at sign-off is +0.060 ns. | Iseo-TCN design specification, section 18.4, and run 39 |
| Two mutants of the final, the grade and the derivative survive the sign-off command: the engine gate held open longer (the settled-state term stuck at 0, the frame term stuck at 1). No port differs in any cycle of any run. The RTL-only monitor of the enable register (`make REVISION=final bench-final-gate`) catches both on the final's RTL; they were not proved equal. On the derivative the monitor passes its 12 runs (`make REVISION=sp bench-sp-gate`), and its broken copies there were not run. | Iseo-TCN design specification, section 17.7, run 31 |
| The engine gate monitor's table checks are now each seen to fail on their own, by eight broken copies that keep the enable rule and move one table edge (`make REVISION=final bench-final-gate-bad`). Two table entries have no such copy: the weight read's `axi_rvalid` at edge 7 or later could not be moved without moving the fall edge too, and the engine start (edge 532) and stop (edge 2) are checked at the ports by the bench, not by the monitor. Edge 532 was measured on the design and then written into the interface. | Iseo-TCN interface, sections 5.2 and 7.5.2 |
| The frame, ENABLE, pass, scale, result beat and FRAME_DONE terms of the engine gate's enable were never the last to hold the gate in the final's runs; a later term always outlasted them. | Iseo-TCN design specification, section 17.7 |
| The waiting power and the SRAM share of both windows rest on the SRAM models' zero power for a deselected macro whose clock runs. | runs 21, 22 and 27 |
| The layout repeats the engine gate as a second cell on the SRAM branch, with the same enable; the specification's one gate is two cells in each gated layout. | Iseo-TCN design specification, sections 17.3 and 18.3 |
| Power measures of release 1.3 were judged on routed layouts only, because the power group needs routed nets. Sizing for power and a shallower tree were not tried. | run 22 |
| The engine gate stays open for the pipeline drain while the sequencer's gap counter has not saturated: 15 cycles against a drain of 13, in the final and the grade. A deeper pipeline would need that term again. | Iseo-TCN interface, section 7.5.1 |
| RESULTS_SENT is exact for the last frame only when the event of the frames before was cleared before the last pass ended. The fmetal revision's DRAINED closes this for parts with ID bit 3; the final, the grade and the derivative have no level, since release 1.8 changed only their AXI slave. | Iseo-TCN integration notes, sections 10.2 and 14 |
| A bench copy whose pending flag is set by FRAME_DONE passes every run; it is argued to behave alike, not proved. Nor is the event's distance of two cycles from FRAME_DONE checked on its own. | Iseo-TCN design review, section 8 (F7) |
| Two mutants survive in the base and metal revisions. Their proofs ran on the base RTL only. Registers whose next state rests on random cycles rather than a proof: 351 (base), 347 (final), 346 (grade), 188 (metal), 351 (derivative), 349 (fmetal). | Iseo-TCN design review, section 6, and run 39 |
| Not checked by sign-off: SRAM insides (black boxes), density (the chip's fill step), dynamic IR drop. | run 28, and Iseo-TCN integration notes, section 6 |
| The final's setup is bound by the reset inputs through a hold delay cell of 0.62 ns at each first stage. | run 24 |
| 35 to 37 spare clusters against the plan's about 20, and a metal change of 56 gates and 27 buffers against 25 to 30 gates. The 200 um reach of the base, the final, the grade and the derivative rests on closed row area (192.8, 193.7, 194.3 and 187.9 um); the derivative's spare step leaves out cells that its first placement puts in a macro halo. | runs 15, 16, 24, 27, 29 and 38 |
| The derivative's routed DEF has lost the kept select term `u_regs.config_write_low`: synthesis drove it from an inverter pair, which the first layout stage merged, so `make kept-nets-sp` fails (17 of 18 names found; the synthesized netlist has all 18). A later metal-only change of the derivative must find that term by its logic. The layout does not hold kept nets against buffer removal. | run 39 |

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off command's
function checks with coverage and mutants on the base and final revisions, the 150 MHz grade,
the single-port derivative and the fmetal revision, the reference model checks (the history
mapping, the residual arithmetic over every input and factor, the RESULTS_SENT rule on the
final's copy, and the drained level with its faults and the RESULTS_SENT rule on the fmetal
copy), the latency probes of the base, final, grade, derivative and fmetal revision with their
broken copies, the fmetal level monitor with its closest cases and the fmetal bench on its broken
level copies, and for the base the flow through
placement with its constraint, macro and supply checks, the placed-design floorplan and scan
check, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF and
the four-state check. The base layout is routed and its GDS compared with the digest of release
1.1. Each project check also runs once on a bad input, where it must fail. The run ends with a
count of passed and failed steps.

CI leaves these steps to `make signoff`: every layout step of the final revision, the 150 MHz
grade and the single-port derivative (their flow through placement and the checks of their
placed and routed layouts, which their release 1.8 digests guard), the
fmetal revision's ECO stage, its layout checks, the slack and wire reports of its change, its
mask comparisons with their broken copies, its equivalence proof on the synthesized netlist and
its wait configuration, every step of the metal revision (its function checks, the RESULTS_SENT model check on
its copy, its latency probe, the ECO stage, the mask comparison with the base and its broken
copies, the equivalence proofs, the broken-RTL cases of its bench and the slack report of its
change), the metal, final, grade and derivative GDS against their release 1.8 digests, the
broken-RTL cases of the final, grade and derivative benches, the final's
engine gate monitor with its broken copies on the final and the derivative, the derivative's
collision monitor, the kept-net checks of the routed DEFs,
the scan shift with the clock gates closed, the spare gate checks and the derated SRAM lead of
the grade and the derivative, with their broken copies, the kit's extra DRC rules and the
sign-off command's whole runs, the wait configurations of the final and the fmetal revision among
them. `.ci/run` passed its 40 steps in a fresh clone of commit 9fa2599 with an empty HOME in
19 min 19 s, beside the release run of the same commit. Alone on the machine it passed the same
40 steps at release 1.7's commit 57d4f1b in 16 min 6 s.

`make REVISION=final TARGET`, `make REVISION=metal TARGET`, `make REVISION=150 TARGET`, `make
REVISION=sp TARGET` and `make REVISION=fmetal TARGET` run a target on the final or the metal
revision, the final's 150 MHz grade, its single-port derivative or its metal-only fmetal
revision. Their sources are the base RTL, bench and model with
`eco/final.patch` or `eco/metal.patch` applied by `make final-sources` or `make metal-sources` to
a copy in `build/final/src` or `build/metal/src`, and for the grade and the derivative the final's
copy with `eco/grade150.patch` (`make grade150-sources`, `build/grade150/src`) or `eco/sp.patch`
(`make sp-sources`, `build/sp/src`) or `eco/fmetal.patch` (`make fmetal-sources`,
`build/fmetal/src`). The final revision's layout is the flow variant `final`,
built into the base's floorplan, and the grade's is the flow variant `grade150`, built the same
way with its own constraints (`constraints/grade150/`) and hooks (`flow/grade150.mk`). The
derivative's layout is the flow variant `sp` (`flow/sp.mk`), with the final's constraints and
hooks and its own outline, floorplan, grid and channel hooks (`flow/*_sp.tcl`). The metal
revision's layout is the flow variant `metal`, made by `make REVISION=metal final` from the
base's routed database of the same build: the change is mapped onto free spare cells, no cell is
added, removed or moved, and only the changed nets and branches are routed, on Metal1 to Metal4,
with every other wire held. The fmetal revision's layout is the flow variant `fmetal`, made the
same way by `make REVISION=fmetal final` from the final's routed database
(`flow/eco_fmetal.tcl`). The base RTL, bench, model and layout scripts are unchanged by any of
them.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`,
`eco`, `clock-report`, `check-scan-shift`, `latency-probe`, `latency-probe-final`,
`latency-probe-metal`, `bench`, `bench-metal-bad`, `bench-final-bad`, `results-check`,
`final-results-check`, `kept-nets`, `drc-extra` (the kit's extra DRC rules on one revision),
`compare-release` (the base and metal GDS against release 1.8),
`compare-layouts` (the final layout against the base: die, core, pins, macros, straps),
`compare-masks` (the metal GDS against the base's, layer by layer), `spare-report` (the spare
clusters, their cells and the largest distance to one, and in the final the spare clock gates),
`signoff-run-idle` (the final's wait configuration), `place-paths` (the grade's worst placed
paths by class), `compare-layouts-150`, `kept-nets-150`, `latency-probe-150`,
`compare-release-final` (the final GDS against release 1.8), `compare-release-150` (the grade's
GDS against release 1.8), `compare-release-sp` (the derivative's GDS against release 1.8),
`compare-masks-fmetal` (the fmetal revision's layers outside Metal1 to Metal4 and Via1 to Via3
against release 1.8's final, and its cells against the final of the same build),
`bench-final-gate` (the final bench inside the engine gate monitor, RTL only),
`bench-fmetal-drained` (the fmetal bench inside the level register's monitor, RTL only),
`bench-fmetal-bad`, `fmetal-drained-check`, `latency-probe-fmetal`, `eco-slack` and
`eco-wires-bad` (with `REVISION=fmetal`, the change's paths and its wires by layer),
`runs/iseo_tcn_fmetal_change.png` (the picture of the change),
`signoff-power-idle` (the grade's or the derivative's power while waiting),
`region-report` (the derivative's row and cell area by floorplan region), `latency-probe-sp`,
`kept-nets-sp`, `bench-sp-collision` (the derivative's bench inside the bank collision monitor,
RTL only), `bench-sp-collision-bad`, `mutant-proofs` and
`mutant-proofs-bad` (the surviving mutants against the design, about 25 and 15 minutes,
outside CI), and

- `make signoff`, which rebuilds the six layouts from the committed files to GDS, compares the
  base and metal GDS with their release 1.8 digest (`eco/release_1_8_masks.json`, `make
  compare-release`), the final's with its own (`eco/release_1_8_final_masks.json`, `make
  compare-release-final`), the grade's (`eco/release_1_8_150_masks.json`, `make
  compare-release-150`) and the derivative's (`eco/release_1_8_sp_masks.json`, `make
  compare-release-sp`), each with its broken copies, and the fmetal revision's masks with
  release 1.8's final and its cells with the final's (`make compare-masks-fmetal`, with broken
  copies), starts the kit's extra DRC rules on all six layouts
  and the broken-RTL cases of the final, grade, derivative and fmetal benches, the gate monitor
  copies of the final and the derivative and the derivative's collision monitor in the
  background,
  and runs on each layout the sign-off command and the project's own checks (floorplan and scan,
  scan shift on every chain, four-state RTL and netlist, clock report, spare report, latency
  probe). The wait configurations of the final and the fmetal revision are sign-off runs of their
own, the grade's and the
  derivative's power while waiting are power-only runs, and the final's, grade's and derivative's
  scan shift, spare report and clock report also run on broken copies. Then come the layout
  comparisons of the final and the grade with the base, their kept nets and the derivative's, the
  grade's placed-layout steps, the derivative's region report, the final's engine gate monitor,
  the metal revision's model checks, equivalence proofs and bench cases, the slack report of the
  metal change and the mask comparison, the fmetal revision's scan shift with release 1.6's
  tie-high as a broken copy and its spare report with its start and held cases, equivalence proof, level checks and monitor, slack and wire reports
  of its change, and last the background results. `make signoff SIGNOFF_FLAGS=--release` applies
  the release bars to the eight sign-off runs. The extra DRC
  rules run without them in either case.
- `make handoff` and `make REVISION=final|metal|150|sp|fmetal handoff`, which write the hand-off views of a
  layout to `build/handoff/REVISION/` after its whole sign-off run has passed on the same layout,
  and check them. None of them is committed.

The hand-off views are listed below.

| View | File in `build/handoff/REVISION/` | Source |
|---|---|---|
| Netlist | `iseo_tcn.v` | final netlist of the layout |
| Routed database | `iseo_tcn.odb`, `iseo_tcn.def` | routed layout |
| GDS | `iseo_tcn.gds` | routed layout with the SRAMs merged |
| Abstract | `iseo_tcn.lef` | routed database |
| Liberty | `iseo_tcn_slow.lib`, `iseo_tcn_typ.lib`, `iseo_tcn_fast.lib` | one corner a session, from the sign-off run's SPEF of that corner |
| SPEF | `iseo_tcn_slow.spef`, `iseo_tcn_typ.spef`, `iseo_tcn_fast.spef` | sign-off run, one per extraction corner |
| SDC | `iseo_tcn_func.sdc`, `iseo_tcn_shift.sdc` | constraints of each mode on the routed block |
| Timing reports | `timing/MODE_CORNER_setup.rpt`, `timing/MODE_CORNER_hold.rpt` | sign-off run, every mode and corner, worst paths |
| IR-drop reports | `ir/VDD.rpt`, `ir/VSS.rpt` and the voltage maps | sign-off run |

## Tools

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
the installed `signoff` command (the project's sign-off), Verilator, KLayout, OpenROAD for
pictures, `patch`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

## Documents

- `doc/plan.rst`: design specification (function, clocks, resets, memories, mapping,
  pipeline, throughput, floorplan, clock tree, grid, scan, the final revision in section 14,
  the metal revision with the spare cells and the layout of its change in section 15,
  release 1.2 in section 16, release 1.3, the final's power, in section 17, release 1.4, the
  150 MHz grade, in section 18, release 1.5, the single-port derivative, in section 19,
  release 1.6, the fmetal revision's drained level, in section 20, release 1.7, the gate
  enable of its level register, in section 21, and release 1.8, the AXI slave at a core reset
  and the new layouts, in section 22).
- `doc/interface.rst`: ports, registers and ordering rules, with the final revision's
  differences in section 7 (its engine clock in section 7.5), RESULTS_SENT of the metal and
  final revisions in section 8, the 150 MHz grade in section 9, the single-port derivative in
  section 10 and the fmetal revision's DRAINED in section 11.
- `doc/design_review.rst`: review findings with their fixes and tests, for all three revisions,
  the 150 MHz grade (section 11), the single-port derivative (section 12), the fmetal
  revision (sections 13 and 14) and the AXI slave change of release 1.8 (section 15).
- `doc/integration.rst`: integration notes for all three revisions, with the changed masks of
  the metal revision, the final's power and spare flip-flops in section 11, the 150 MHz grade
  in section 12, the single-port derivative in section 13, the fmetal revision with its stop
  sequences in section 14 and release 1.8 in section 15.
- `runs/runs.rst`: table of runs, with a record of each run that decided something. The routed
  pictures are `runs/iseo_tcn_route.png`, `runs/iseo_tcn_final_route.png`,
  `runs/iseo_tcn_metal_route.png`, `runs/iseo_tcn_150_route.png` and `runs/iseo_tcn_sp_route.png`,
  and the fmetal revision's change is pictured in `runs/iseo_tcn_fmetal_change.png`.
