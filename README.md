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
revision's power returns to the final's.

![Nets of the fmetal revision's metal-only change, release 1.7](runs/iseo_tcn_fmetal_change.png)

The figures below are those of the release run of release 1.7 (run 37), which equal those of
release 1.6's release run (run 35) for the first five layouts and of the fmetal revision's whole
sign-off runs (run 36) for the sixth. The base and metal layouts are those of release 1.1, the final's
that of release 1.3, the grade's that of release 1.4 and the derivative's that of release 1.5,
each held to its GDS by a committed digest, so their figures equal runs 17, 20, 24, 28 and 32.
The final's and the fmetal revision's power is given over two windows of the workload run, against
release 1.2's final over the same windows (run 21). The grade's and the derivative's power is
given over the same windows and carries no target.

| Target | Specification | Base | Final | Metal | Final, 150 MHz grade | Single-port derivative | fmetal: final with DRAINED, metal-only, release 1.7 |
|---|---|---|---|---|---|---|---|
| Power while computing, frames 8 to 23 of the workload | at least 5 % below release 1.2's 54.932 mW (goal 52.185 mW) | | 48.556 mW, 11.6 % below | | 60.445 mW at 150 MHz, no target | 47.793 mW, no target (final 48.556 mW) | 48.614 mW, 11.5 % below; goal 48.856 mW (final 48.556 mW; release 1.6 49.855 mW) |
| Power while waiting, 2,000 cycles between frames, both clocks running | at least 50 % below release 1.2's 13.047 mW (goal 6.523 mW) | | 2.433 mW, 81.4 % below (an estimate: the SRAM models give no power while deselected) | | 3.044 mW at 150 MHz, no target (the same estimate) | 2.304 mW, no target (final 2.433 mW; the same estimate) | 2.433 mW, 81.3 % below; goal 2.533 mW (final 2.433 mW; release 1.6 3.726 mW; the same estimate) |
| Core clock, setup at the slow corner | 120 MHz (150 MHz for the grade), 0.25 ns uncertainty, 5 % OCV | +0.906 ns (reset input aresetn), TNS 0 | +0.916 ns (reset input aresetn), TNS 0 | +0.715 ns (read data bit 2, through the change), TNS 0 | +0.093 ns at 150 MHz (feature input feat_data[22], its register at the pin), TNS 0 | +0.919 ns (reset input aresetn), TNS 0 | +0.916 ns (reset input aresetn), TNS 0 |
| Setup at the typical and fast corners | positive | +1.315, +1.551 ns | +1.323, +1.556 ns | +1.315, +1.551 ns | +0.460, +0.659 ns | +1.325, +1.558 ns | +1.323, +1.556 ns |
| Hold at the slow, typical and fast corners | 0.05 ns uncertainty | +0.197, +0.118, +0.060 ns | +0.241, +0.170, +0.106 ns | +0.197, +0.118, +0.060 ns, no thinner than the base's | +0.275, +0.150, +0.068 ns | +0.205, +0.143, +0.091 ns | +0.241, +0.170, +0.106 ns, no thinner than the final's |
| SRAM lead at the capture registers (grade, derivative) | derated lead at least the read's shortfall plus margin, 1.1 ns (grade), or the final's worst less 0.14 ns, 0.36 ns (derivative), at every capture register | | | | 1.140 ns at the worst of 384 registers, nominal 1.462 ns (routed, `make REVISION=150 clock-report`) | 0.450 ns at the worst of 384 registers; nominal 0.700 ns (routed, `make REVISION=sp clock-report`) | |
| Paths of the metal change, every mode and corner | positive, hold no thinner than the base's (the final's for fmetal) | | | setup +0.715 ns or more, hold +0.168 ns or more (`make eco-slack`) |  |  | setup +1.356 ns or more, hold +0.171 ns or more; gate enable register D +3.460 ns (slow), +0.211 ns (fast) (`make REVISION=fmetal eco-slack`) |
| AXI4-Lite clock | clk divided by two, synchronous | timed with clk as related clocks; routed aclk register mean -0.030 ns from the clk register mean | the same; -0.005 ns | the same; -0.027 ns | 75 MHz, timed with clk as related clocks; routed aclk register mean +0.050 ns from the clk register mean | timed with clk as related clocks; routed aclk register mean -0.020 ns from the clk register mean | the final's clock tree unchanged; -0.006 ns |
| Modes | func, and shift at 25 MHz | both timed at three corners; shift setup +16.928 ns | the same; +17.444 ns | the same; +16.059 ns | the same; shift setup +17.668 ns | the same; shift setup +16.582 ns | the same; shift setup +17.191 ns (through the change's read data bit 4) |
| Port budgets | feature 5.4 ns, result and irq 3.75 ns, AXI 6.7 ns, scan 16 ns | met in the sdc, slack and clock checks | the same | the same | the same budgets in ns, 1.27 ns inside on the feature ports; met in the sdc, slack and clock checks | met in the sdc, slack and clock checks | the same |
| Outline | 3:2, 51 % starting utilization on the base netlist | 2400 x 1600 um; 54.8 % routed with spares | the base's outline, pins, macros and straps (`make compare-layouts`); 55.7 % routed | the base's layout: 0 cells added, moved or removed, base layers, outline and pins frozen | the base's outline, pins, macros and straps (`make compare-layouts-150`); 55.8 % routed | 2013 x 1342 um, starting at 50.93 % on the base netlist with its own macros (locked goals met); 57.5 % routed | the final's layout: 0 cells added, moved, removed or renamed; base layers, outline and pins frozen (`make compare-masks-fmetal`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2 | the same | the change on Metal1 to Metal4 and Via1 to Via3 only (`make compare-masks`) | the same | the same | the change on Metal1 to Metal4 and Via1 to Via3 only; every other layer equal to release 1.3's final (`make compare-masks-fmetal`) |
| Static IR drop | within 3 % per rail | VDD 0.083 %, VSS 0.061 % at 23.37 mW | VDD 0.134 %, VSS 0.075 % at 48.56 mW, the computing window | VDD 0.083 %, VSS 0.061 % at 23.39 mW | VDD 0.089 %, VSS 0.085 % at 60.44 mW, the computing window at 150 MHz | VDD 0.064 %, VSS 0.075 % at 47.79 mW, the computing window | VDD 0.134 %, VSS 0.075 % at 48.61 mW, the computing window |
| Latency, last tap read to history write | at most 12 cycles | 10 cycles on all 1,680 channels (`make latency-probe`) | 11 cycles on all 1,680 channels, with and without residual layers | 10 cycles on all 1,680 channels | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-150`) | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-sp`) | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-fmetal`) |
| Single-port history banks (derivative) | no read and write of one bank at one edge, read enable low on every write | | | | | the wrapper's assertion in every RTL run and the macro model's pin check in every netlist run pass; the closest cases are all reached, the layer change and the frame copy with one edge between write and read (`make REVISION=sp bench-sp-collision`) | |
| STATUS bit 4 DRAINED (fmetal) | read-only, reset 1, 1 only when no result beat is in the FIFO or the output register; ID bit 3 | | | | | | checked against the model at every STATUS read in every bench run, the closest cases counted (`make REVISION=fmetal bench`); the level monitor on the RTL, with the level clocked at every edge where its D differs from its Q and the gate open at 3.81 % of the computing window's edges and 0 % of the waiting window's (`make bench-fmetal-drained`); eleven broken copies caught, among them the gate enable on X alone, on the push alone and through a second stage (`make bench-fmetal-bad`) |
| Sustained MAC occupancy | at least 90 % | 95.1 % | 94.9 %, RESIDUAL set on layer 0 | 95.1 % | 94.9 % at 150 MHz, RESIDUAL set on layer 0 | 94.9 %, RESIDUAL set on layer 0 | 94.9 %, RESIDUAL set on layer 0 |
| Size | about 30,000 cells, 32,500 after the drop | 21,529 synthesized cells; 648 spare cells in 36 clusters, every cell within 194.3 um of one | 22,987 synthesized cells; 666 spare cells in 37 clusters, within 192.5 um, the 74 spare flip-flops behind two held-off clock gates | 21,450 cells in the resynthesized netlist; the change takes 56 gates, 18 buffers and 4 flip-flops from spares | 22,918 synthesized cells; 684 spare cells in 38 clusters, within 193.8 um, the 76 spare flip-flops behind two held-off clock gates | 23,135 synthesized cells; 630 spare cells in 35 clusters, within 194.4 um, the 70 spare flip-flops behind two held-off clock gates | the final's cells and spares; the change takes 25 gates and 1 flip-flop from 11 clusters; a cluster with all its spares free within 468.0 um of every cell, a cluster within 192.5 um |
| DRC, LVS, antennas | clean | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 | 0, clean, 0; the kit's extra rules 0 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 99.30 %, 98.47 %; 28 of 30 and 20 of 20 | 99.38 %, 98.61 %; 28 of 30 and 20 of 20 (27 of 30 in run 24, before the bench timed the engine start and stop) | 99.32 %, 98.52 %; 28 of 30 and 20 of 20 | 99.38 %, 98.61 %; 28 of 30 and 20 of 20 | 99.38 %, 98.62 %; 28 of 30 and 20 of 20 | 99.38 %, 98.62 %; 28 of 30 and 20 of 20 |
| Sign-off | SIGNOFF PASS under the release bars | PASS, 30 passed | PASS, 31 passed; wait configuration PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | PASS, 30 passed | PASS, 31 passed; wait configuration PASS, 31 passed |

**Release 1.7** is commit 57d4f1b. One run of `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit rebuilt the six layouts, found the base and metal GDS equal to
release 1.1's, the final's to release 1.3's, the grade's to release 1.4's and the derivative's to
release 1.5's, found every layer of the fmetal GDS outside Metal1 to Metal4 and Via1 to Via3 equal
to release 1.3's final with no cell added, moved, removed or renamed, and ended with SIGNOFF PASS
under the release bars on each layout and on the wait configurations of the final and the fmetal
revision, with the kit's extra DRC rules, the project's own checks, the layout and mask
comparisons, the monitors and the broken-copy benches passing, 112 of 112 steps in 90 minutes (run 37,
`runs/37_release.rst`). The hand-off views of all six layouts were built from run 37 and passed
their 47 checks each. In this release the fmetal revision's `clk` spare gate, which release 1.6
ran for good, gets the enable `push || X`, so that it runs only in the cycle after a result push
and while a beat is inside: the change adds a NOR, an AND-OR-invert, an OR and a buffer from
spares to release 1.6's and frees its tie-high, 26 spares from 11 clusters and 11,175 um of wire
on Metal1 to Metal4 in all. The new path into the enable register has setup +3.460 ns and hold
+0.211 ns, and the revision draws 48.614 mW while computing and 2.433 mW while waiting, within
0.06 and 0.001 mW of the final (Iseo-TCN design specification, section 21, and runs 36 and 37).
The commits after 57d4f1b add records, documents and README text. None of them changes a design
source, a constraint or a layout script.

- Release 1.6 is commit 365e74a (run 35): the fmetal revision with DRAINED and its spare gate
  opened by a tie-high, 112 of 112 steps of its release run; that commit still rebuilds release
  1.6's fmetal layout.
- Release 1.5 is commit 046a525 (run 32): the single-port derivative of the final revision, 85 of
  85 steps of its release run; its GDS is held to a digest of release 1.5's
  (`eco/release_1_5_masks.json`, `make compare-release-sp`), written from a clean build of 046a525.
- Release 1.4 is commit c066310 (run 28): the 150 MHz grade of the final revision.
- Release 1.3 is commit bcf74f7 (run 24): the final revision's power while computing and waiting.
- Release 1.2 is commit 3b82a9b (run 20): the final revision with RESULTS_SENT.
- Release 1.1 is commit 6f5619b (run 17): spare cells in both layouts and the metal revision.
- Release 1.0 is commit efd5dc5 (run 14): the base and final revisions.

The open points are listed below. None is held open by the sign-off command.

| Open point | Where |
|---|---|
| The project's own equivalence run on the fmetal revision's routed netlist (`make REVISION=fmetal equiv`) ends inconclusive: it finds no relation between the registers, and among the registers without a partner it names the final layout's second SRAM clock gate. The routed netlist is held to the RTL by the sign-off command's rtl and equiv checks (348 of 17,786 compare points on random cycles) and the synthesized netlist of the patched RTL by the project's equivalence run (`make REVISION=fmetal equiv-synth`). | runs 33 and 35 |
| After the fmetal change the nearest spare cluster with all its spares free can be 468.0 um from a cell (425.9 um in release 1.6); the spare distance check, which counts every cluster, still finds one within 192.5 um. | Iseo-TCN design specification, section 21.6 |
| DRAINED at 1 while the core reset is held is checked only by the level monitor (`make bench-fmetal-drained`), which runs on the RTL only; the broken copy with reset value 0 is caught by the monitor, not by the bench's STATUS reads. | Iseo-TCN design review, section 13 |
| A fault that holds the fmetal revision's `clk` spare gate open (its enable register stuck at 1, or release 1.6's tie-high) changes no port in any cycle: the mutant is proved equal to the design, and only the power goals catch it. The gate's open share (3.81 % computing, 0 % waiting) is counted on the RTL at the gate's output, not on the routed netlist and not from the ports. Of the level monitor's closest cases, the 17-beat stop is reached once. | Iseo-TCN design specification, section 21.5, and design review, section 14 |
| The fmetal change's worst setup path is +1.356 ns, through an existing path into read data bit 3; its gate enable register's D has +3.460 ns. The change takes 26 spares; release 1.6's estimate was about 19 for the level alone. | Iseo-TCN design specification, sections 20.4 and 20.5 |
| In the derivative's netlist runs the history macro's model checks only that read and write enable never reach the macro together. The wrapper holds read enable low on a write, so a read and a write that met at its inputs would reach the macro as the write alone, and in a netlist run only the bench's result checks would see the lost read (shown on a broken copy). The wrapper's own assertion, which sees the meeting, is active in the RTL runs only, since synthesis drops it. | Iseo-TCN design specification, section 19.2, run 31 |
| The derivative's schedule has no spare edge at a layer change or after the frame copy: the first read follows the last write by one edge in every run. ENABLE during stopping arose once, in the ordering run. | Iseo-TCN design specification, section 19.3 |
| The derivative's channel rows hold, besides the capture registers and ties, one spare cluster each and, after they are opened again, 403 to 486 um2 of repair buffers and 214 to 348 um2 of write-back cells at their mouths. | run 29 |
| The grade's feature inputs set its setup slack, +0.093 ns at sign-off: their 1.27 ns inside is shared by setup at the slow corner and hold at the fast corner, and the margin rests on the post-route swap of the repairs' hold delay cells for buffers. The derated SRAM lead keeps 0.040 ns over its 1.1 ns bound at the worst capture register. | runs 26 and 28 |
| The grade's repairs use a hold margin of 0.05 ns, with 0.05 ns more hold uncertainty at the SRAM clock pins in the flow only, because sign-off's extraction read up to 55 ps less hold slack there. Hold at sign-off is +0.068 ns. | Iseo-TCN design specification, section 18.4 |
| Two mutants of the final, the grade and the derivative survive the sign-off command: the engine gate held open longer (the settled-state term stuck at 0, the frame term stuck at 1). No port differs in any cycle of any run. The RTL-only monitor of the enable register (`make REVISION=final bench-final-gate`) catches both on the final's RTL; they were not proved equal. On the derivative the monitor passes its 12 runs (`make REVISION=sp bench-sp-gate`), and its broken copies there were not run. | Iseo-TCN design specification, section 17.7, run 31 |
| The engine gate monitor's table checks are now each seen to fail on their own, by eight broken copies that keep the enable rule and move one table edge (`make REVISION=final bench-final-gate-bad`). Two table entries have no such copy: the weight read's `axi_rvalid` at edge 7 or later could not be moved without moving the fall edge too, and the engine start (edge 532) and stop (edge 2) are checked at the ports by the bench, not by the monitor. Edge 532 was measured on the design and then written into the interface. The interface's row for a last beat one edge after FRAME_DONE was removed, because the design cannot reach it. | Iseo-TCN interface, section 7.5.2 |
| The frame, ENABLE, pass, scale, result beat and FRAME_DONE terms of the engine gate's enable were never the last to hold the gate in the final's runs; a later term always outlasted them. | Iseo-TCN design specification, section 17.7 |
| The waiting power and the SRAM share of both windows rest on the SRAM models' zero power for a deselected macro whose clock runs. | runs 21, 22 and 27 |
| The layout repeats the engine gate as a second cell on the SRAM branch, with the same enable; the specification's one gate is two cells in each gated layout. | Iseo-TCN design specification, sections 17.3 and 18.3 |
| Power measures of release 1.3 were judged on routed layouts only, because the power group needs routed nets. Sizing for power and a shallower tree were not tried. | run 22 |
| The engine gate stays open for the pipeline drain while the sequencer's gap counter has not saturated: 15 cycles against a drain of 13, in the final and the grade. A deeper pipeline would need that term again. | Iseo-TCN interface, section 7.5.1 |
| RESULTS_SENT is exact for the last frame only when the event of the frames before was cleared before the last pass ended. The fmetal revision's DRAINED closes this for parts with ID bit 3; the final, the grade and the derivative take the level only at their next RTL release. | Iseo-TCN integration notes, sections 10.2 and 14 |
| A bench copy whose pending flag is set by FRAME_DONE passes every run; it is argued to behave alike, not proved. Nor is the event's distance of two cycles from FRAME_DONE checked on its own. | Iseo-TCN design review, section 8 (F7) |
| Two mutants survive in the base and metal revisions. Their proofs ran on the base RTL only. Compare points on random cycles: 348 (base), 350 (final), 351 (grade), 349 (metal), 350 (derivative), 348 (fmetal). | Iseo-TCN design review, section 6, and runs 28, 30 and 35 |
| Not checked by sign-off: SRAM insides (black boxes), density (the chip's fill step), dynamic IR drop. | run 28, and Iseo-TCN integration notes, section 6 |
| The final's setup is bound by the reset inputs through a hold delay cell of 0.62 ns at each first stage. | run 24 |
| 35 to 38 spare clusters against the plan's about 20, and a metal change of 56 gates and 18 buffers against 25 to 30 gates. The 200 um reach of the final, the grade and the derivative rests on closed row area (192.5, 193.8 and 194.4 um); the derivative's spare step leaves out cells that its first placement puts in a macro halo. | runs 15, 16, 24, 27 and 29 |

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
placed and routed layouts, which the digests of releases 1.3, 1.4 and 1.5 now guard), the
fmetal revision's ECO stage, its layout checks, the slack and wire reports of its change, its
mask comparisons with their broken copies, its equivalence proof on the synthesized netlist and
its wait configuration, every step of the metal revision (its function checks, the RESULTS_SENT model check on
its copy, its latency probe, the ECO stage, the mask comparison with the base and its broken
copies, the equivalence proofs, the broken-RTL cases of its bench and the slack report of its
change), the metal GDS against release 1.1, the final's against release 1.3, the grade's
against release 1.4 and the derivative's against release 1.5, the broken-RTL cases of the final, grade and derivative benches, the final's
engine gate monitor with its broken copies on the final and the derivative, the derivative's
collision monitor, the kept-net checks of the routed DEFs,
the scan shift with the clock gates closed, the spare gate checks and the derated SRAM lead of
the grade and the derivative, with their broken copies, the kit's extra DRC rules and the
sign-off command's whole runs, the wait configurations of the final and the fmetal revision among
them. `.ci/run` passed its 40 steps in a fresh clone of commit 57d4f1b with an empty HOME in
16 min 6 s, alone on the machine, with the fmetal level monitor (58 s) among them and the
broken level copies taking 180 s. At release 1.6's commit 365e74a, before the level monitor and
three broken copies joined, it passed 39 steps in 13 min 49 s.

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
`compare-release` (the base and metal GDS against release 1.1),
`compare-layouts` (the final layout against the base: die, core, pins, macros, straps),
`compare-masks` (the metal GDS against the base's, layer by layer), `spare-report` (the spare
clusters, their cells and the largest distance to one, and in the final the spare clock gates),
`signoff-run-idle` (the final's wait configuration), `place-paths` (the grade's worst placed
paths by class), `compare-layouts-150`, `kept-nets-150`, `latency-probe-150`,
`compare-release-final` (the final GDS against release 1.3), `compare-release-150` (the grade's
GDS against release 1.4), `compare-release-sp` (the derivative's GDS against release 1.5),
`compare-masks-fmetal` (the fmetal revision's layers outside Metal1 to Metal4 and Via1 to Via3
against release 1.3's final, and its cells against the final of the same build),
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
  base and metal GDS with the digest of release 1.1 (`eco/release_1_1_masks.json`, `make
  compare-release`), the final's with the digest of release 1.3 (`eco/release_1_3_masks.json`,
  `make compare-release-final`), the grade's with the digest of release 1.4
  (`eco/release_1_4_masks.json`, `make compare-release-150`) and the derivative's with the digest
  of release 1.5 (`eco/release_1_5_masks.json`, `make compare-release-sp`), each with its broken
  copies, and the fmetal revision's masks with release 1.3's and its cells with the final's (`make
  compare-masks-fmetal`, with broken copies), starts the kit's extra DRC rules on all six layouts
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
  release 1.6, the fmetal revision's drained level, in section 20, and release 1.7, the gate
  enable of its level register, in section 21).
- `doc/interface.rst`: ports, registers and ordering rules, with the final revision's
  differences in section 7 (its engine clock in section 7.5), RESULTS_SENT of the metal and
  final revisions in section 8, the 150 MHz grade in section 9, the single-port derivative in
  section 10 and the fmetal revision's DRAINED in section 11.
- `doc/design_review.rst`: review findings with their fixes and tests, for all three revisions,
  the 150 MHz grade (section 11), the single-port derivative (section 12) and the fmetal
  revision (sections 13 and 14).
- `doc/integration.rst`: integration notes for all three revisions, with the changed masks of
  the metal revision, the final's power and spare flip-flops in section 11, the 150 MHz grade
  in section 12, the single-port derivative in section 13 and the fmetal revision with its stop
  sequences in section 14.
- `runs/runs.rst`: table of runs, with a record of each run that decided something. The routed
  pictures are `runs/iseo_tcn_route.png`, `runs/iseo_tcn_final_route.png`,
  `runs/iseo_tcn_metal_route.png`, `runs/iseo_tcn_150_route.png` and `runs/iseo_tcn_sp_route.png`,
  and the fmetal revision's change is pictured in `runs/iseo_tcn_fmetal_change.png`.
