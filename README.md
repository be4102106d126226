# Iseo-TCN

Iseo-TCN is a streaming dilated-convolution engine for an always-on audio and radar
inference chip, implemented flat in IHP SG13G2 at 120 MHz. For every frame of four-channel
int8 features it runs up to 16 causal convolution layers (up to four taps, dilation 1 to 64,
4 to 32 channels) through a 16-product MAC array, requantizes each output channel and writes it
back as the next layer's history in eight two-port SRAM banks, or sends it on the result
stream after the last layer. Weights and scales sit in two single-port SRAM banks loaded over
AXI4-Lite. It is delivered in three revisions in one outline. The base revision ships with the
current keyword model. The final revision adds a per-layer residual add for the residual keyword
model. The metal revision is the base with a third interrupt event, RESULTS_SENT, which tells the
controller that no result beat is left in the block, made as a metal-only change of the base
layout on spare cells that both layouts hold.

![Routed block, metal revision](runs/iseo_tcn_metal_route.png)

**Release 1.1** is commit 6f5619b. One run of `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit rebuilt the base, the final and the metal revision, and the
sign-off command ended with SIGNOFF PASS under the release bars on each, with the project's own
checks, the layout comparison of the final against the base and the mask comparison of the metal
against the base passing (run 17, `runs/17_release.rst`).
The hand-off views of all three revisions were built from run 17 and passed their checks.
The commits after 6f5619b add the slack report of the metal change (`make eco-slack`, run on
the release run's output) and the records of run 17, and change no design source, constraint or
layout script. Release 1.0 is commit efd5dc5 (run 14). Against it, both layouts now hold spare cells
(`runs/15_spare_cells.rst`), and the metal revision is new (`runs/16_metal_eco.rst`).

The metal revision's change is on Metal1 to Metal4 and Via1 to Via3 only. Every cell, its place
and the fill are the base's, and Metal5, TopMetal1, Via4, TopVia1 and every front-end layer are
unchanged (`make compare-masks`). A chip that carries the base needs new masks for these seven
layers alone.

Open points, none of which the sign-off command holds open:

- The final revision does not carry RESULTS_SENT in release 1.1. It is open until its next
  layout. Its ID reads 0x15E0_7C02, whose bit 0 (base function) is 0 as specified, so drivers
  test single feature bits.
- RESULTS_SENT is exact for the last frame only when the event of the frames before had been
  cleared before the last pass ended (Iseo-TCN integration notes, section 10.2).
- A metal bench copy whose pending flag is set by FRAME_DONE passes every run. It is argued to
  behave alike, but that is not proved.
- Two mutants survive in each revision. Both are proved equal to the design from reset by
  `make mutant-proofs`, one of them only under the interface's four-cycle minimum for `rst_n`
  (Iseo-TCN design review, section 6). Compare points of the sign-off RTL comparison that rest
  on random cycles: 348 (base), 364 (final), 349 (metal).
- What sign-off did not check: the SRAMs are black boxes in DRC and LVS, DRC density was not
  checked, and the kit's extra DRC rules, which the sign-off command skips above 10,000 cells,
  were not run. IR drop is static.
- The final revision's setup margin fell from +0.786 to +0.534 ns with the spares, and its fast
  hold margin is +0.031 ns.
- The layouts hold 36 and 38 spare clusters, not the plan's about 20, because a 200 um reach
  over the channels, corners and port areas of this floorplan needs that many. The metal change
  took 56 gates, 18 buffers and 4 flip-flops, against the plan's count of 25 to 30 gates.
- The mutant proofs ran on the base RTL. The metal revision's two surviving mutants are the
  same two, and were not proved again on its RTL.
- A whole `make signoff` without the release bars, which runs the kit's extra DRC rules for
  over an hour a revision at this size, was not run for release 1.1.

The figures below are those of run 17.

| Target | Specification | Base | Final | Metal |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 120 MHz, 0.25 ns uncertainty, 5 % OCV | +0.906 ns (reset input aresetn), TNS 0 | +0.534 ns (reset input rst_n), TNS 0 | +0.715 ns (read data bit 2, through the change), TNS 0 |
| Setup at the typical and fast corners | positive | +1.315, +1.551 ns | +1.058, +1.371 ns | +1.315, +1.551 ns |
| Hold at the slow, typical and fast corners | 0.05 ns uncertainty | +0.197, +0.118, +0.060 ns | +0.130, +0.074, +0.031 ns | +0.197, +0.118, +0.060 ns, no thinner than the base's |
| Paths of the metal change, every mode and corner | positive, hold no thinner than the base's | | | setup +0.715 ns or more, hold +0.168 ns or more (`make eco-slack`) |
| AXI4-Lite clock | 60 MHz, divided from clk, synchronous | timed with clk as related clocks; routed aclk register mean -0.030 ns from the clk register mean | the same; +0.022 ns | the same; -0.027 ns |
| Modes | func, and shift at 25 MHz | both timed at three corners; shift setup +16.928 ns | the same; +15.877 ns | the same; +16.059 ns |
| Port budgets | feature 5.4 ns, result and irq 3.75 ns, AXI 6.7 ns, scan 16 ns | met in the sdc, slack and clock checks | the same | the same |
| Outline | 3:2, 51 % starting utilization on the base netlist | 2400 x 1600 um; 54.8 % routed with spares | the base's outline, pins, macros and straps (`make compare-layouts`); 55.7 % routed | the base's layout: 0 cells added, moved or removed, base layers, outline and pins frozen |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2 | the same | the change on Metal1 to Metal4 and Via1 to Via3 only (`make compare-masks`) |
| Static IR drop | within 3 % per rail | VDD 0.083 %, VSS 0.061 % at 23.37 mW | VDD 0.079 %, VSS 0.064 % at 24.01 mW | VDD 0.083 %, VSS 0.061 % at 23.39 mW |
| Latency, last tap read to history write | at most 12 cycles | 10 cycles on all 1,680 channels (`make latency-probe`) | 11 cycles on all 1,680 channels, with and without residual layers | 10 cycles on all 1,680 channels |
| Sustained MAC occupancy | at least 90 % | 95.1 % | 94.9 %, RESIDUAL set on layer 0 | 95.1 % |
| Size | about 30,000 cells, 32,500 after the drop | 21,529 synthesized cells; 648 spare cells in 36 clusters, every cell within 194.3 um of one | 22,877 synthesized cells; 684 spare cells in 38 clusters, within 189.5 um | 21,450 cells in the resynthesized netlist; the change takes 56 gates, 18 buffers and 4 flip-flops from spares |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 99.30 %, 98.47 %; 28 of 30 and 20 of 20 | 99.34 %, 98.54 %; 28 of 30 and 20 of 20 | 99.32 %, 98.52 %; 28 of 30 and 20 of 20 |
| Sign-off | SIGNOFF PASS under the release bars | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs, for each revision, the
sign-off command's function checks with coverage and mutants, the reference model checks (the
history mapping, for the final revision the residual arithmetic over every input and factor,
and for the metal revision the RESULTS_SENT rule), the latency probe, and for the base and final
revisions the flow through placement with its constraint, macro and supply checks, the
placed-design floorplan and scan check, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF and the four-state check. The base layout is routed in between,
because the final floorplan and the metal ECO start from it. CI then runs the spare report, the
metal revision's ECO stage on the routed base and the mask comparison. Each project check also
runs once on a bad input, where it must fail. The run ends with a count of passed and failed
steps. The metal revision's whole sign-off, its equivalence proofs, the broken-RTL cases of its
bench and the slack report of its change are left to `make signoff`. `.ci/run` passed its 36
steps in a fresh clone with an empty HOME in 24 minutes at commit 6f5619b, while the release run
shared the machine, and in 22 minutes at commit 2075030 alone, over the aim of about 20 minutes.

`make REVISION=final TARGET` and `make REVISION=metal TARGET` run a target on the final or the
metal revision. Their sources are the base RTL, bench and model with `eco/final.patch` or
`eco/metal.patch` applied by `make final-sources` or `make metal-sources` to a copy in
`build/final/src` or `build/metal/src`. The final revision's layout is the flow variant `final`,
built into the base's floorplan. The metal revision's layout is the flow variant `metal`, made by
`make REVISION=metal final` from the base's routed database of the same build: the change is
mapped onto free spare cells, no cell is added, removed or moved, and only the changed nets and
branches are routed, on Metal1 to Metal4, with every other wire held. The base RTL, bench, model
and layout scripts are unchanged by either.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`,
`eco`, `clock-report`, `check-scan-shift`, `latency-probe`, `latency-probe-final`,
`latency-probe-metal`, `bench`, `bench-metal-bad`, `results-check`,
`compare-layouts` (the final layout against the base: die, core, pins, macros, straps),
`compare-masks` (the metal GDS against the base's, layer by layer), `spare-report` (the spare
clusters, their cells and the largest distance to one), `mutant-proofs` and
`mutant-proofs-bad` (the surviving mutants against the design, about 25 and 15 minutes,
outside CI), and

- `make signoff`, which rebuilds all three revisions from the committed files to GDS and runs on
  each the sign-off command and the project's own checks (floorplan and scan, scan shift on
  every chain, four-state RTL and netlist, clock report, spare report, latency probe), then the
  layout comparison, the metal revision's equivalence proofs and bench cases, and the mask
  comparison. `make signoff SIGNOFF_FLAGS=--release` applies the release bars.
- `make handoff`, `make REVISION=final handoff` and `make REVISION=metal handoff`, which write
  the hand-off views of a revision to `build/handoff/REVISION/` after its whole sign-off run has
  passed on the same layout, and check them. None of them is committed.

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
  and the metal revision with the spare cells and the layout of its change in section 15).
- `doc/interface.rst`: ports, registers and ordering rules, with the final revision's
  differences in section 7 and the metal revision's in section 8.
- `doc/design_review.rst`: review findings with their fixes and tests, for all three revisions.
- `doc/integration.rst`: integration notes for all three revisions, with the changed masks of
  the metal revision.
- `runs/runs.rst`: table of runs, with a record of each run that decided something. The routed
  pictures are `runs/iseo_tcn_route.png`, `runs/iseo_tcn_final_route.png` and
  `runs/iseo_tcn_metal_route.png`.
