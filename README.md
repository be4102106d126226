# Iseo-TCN

Iseo-TCN is a streaming dilated-convolution engine for an always-on audio and radar
inference chip, implemented flat in IHP SG13G2 at 120 MHz. For every frame of four-channel
int8 features it runs up to 16 causal convolution layers (up to four taps, dilation 1 to 64,
4 to 32 channels) through a 16-product MAC array, requantizes each output channel and writes it
back as the next layer's history in eight two-port SRAM banks, or sends it on the result
stream after the last layer. Weights and scales sit in two single-port SRAM banks loaded over
AXI4-Lite. It is delivered in two revisions in one outline. The base revision ships with the
current keyword model, and the final revision adds a per-layer residual add for the residual
keyword model.

![Routed block, final revision](runs/iseo_tcn_final_route.png)

**Release 1.0** is commit efd5dc5. Both revisions are **signed off**: one run of
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilt the base
and then the final revision to GDS, and the sign-off command ended with SIGNOFF PASS under the
release bars on each, with the project's own checks and the layout comparison passing
(run 14, `runs/14_release.rst`). The figures below are those of run 14. They equal those of the
base's run 9 (commit c028b57) and the final revision's run 12 (commit cd7b521). The hand-off
views of both revisions were built from run 14 and passed their checks. The base RTL is frozen
at commit e3361a4, and the final revision is the ECO patch `eco/final.patch` on it. The commits after
efd5dc5 change documents, run records, CI, the equivalence and mutant-proof scripts and the way
the tools are found (by PATH), and no design source, constraint or layout script.

Open points, none of which the sign-off command holds open: two mutants survive in each
revision. Both are proved equal to the design from reset by `make mutant-proofs`, one of them
only under the interface's four-cycle minimum for `rst_n`, and the equivalence tool itself gave
no answer on either (Iseo-TCN design review, section 6). 348 (base) and 364 (final) compare
points of the sign-off RTL comparison rest on random cycles. The SRAMs are black boxes in DRC
and LVS, and DRC density was not checked. The base's own latency assertion does not tell
channels apart, which the probe of both revisions and the final revision's assertion do.

| Target | Specification | Base | Final |
|---|---|---|---|
| Core clock, setup at the slow corner | 120 MHz, 0.25 ns uncertainty, 5 % OCV | +0.915 ns (reset input aresetn), TNS 0 (run 14) | +0.786 ns (reset input rst_n), TNS 0 (run 14) |
| Setup at the typical and fast corners | positive | +1.321, +1.555 ns (run 14) | +1.221, +1.481 ns (run 14) |
| Hold at the slow, typical and fast corners | 0.05 ns uncertainty | +0.282, +0.150, +0.066 ns (run 14) | +0.183, +0.096, +0.033 ns (run 14) |
| AXI4-Lite clock | 60 MHz, divided from clk, synchronous | timed with clk as related clocks; routed aclk register mean +0.020 ns from the clk register mean (run 14) | the same; +0.016 ns (run 14) |
| Modes | func, and shift at 25 MHz | both timed at three corners; shift setup +17.549 ns (run 14) | both timed at three corners; shift setup +16.156 ns (run 14) |
| Port budgets | feature 5.4 ns, result and irq 3.75 ns, AXI 6.7 ns, scan 16 ns | met in the sdc, slack and clock checks (run 14) | met in the sdc, slack and clock checks (run 14) |
| Outline | 3:2, 51 % starting utilization on the base netlist | 2400 x 1600 um; 50.9 % at the start (run 5), 54.5 % routed (run 14) | the base's outline, pins, macros and straps (`make compare-layouts`); 51.5 % at the start (run 10), 55.3 % routed (run 14) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2 (run 14, `make handoff`) | the same (run 14, `make REVISION=final handoff`) |
| Static IR drop | within 3 % per rail | VDD 0.067 %, VSS 0.070 % at 22.3 mW (run 14) | VDD 0.081 %, VSS 0.058 % at 22.95 mW (run 14) |
| Latency, last tap read to history write | at most 12 cycles, both revisions | 10 cycles on all 1,680 channels (`make latency-probe`, run 14) | 11 cycles on all 1,680 channels, with and without residual layers (`make latency-probe-final`, run 14) |
| Sustained MAC occupancy | at least 90 % | 95.1 % (run 14) | 94.9 %, RESIDUAL set on layer 0 (run 14) |
| Size | about 30,000 cells, 32,500 after the drop | 21,529 synthesized cells (run 14) | 22,877 synthesized cells, 6.3 % over the base (run 14) |
| DRC, LVS, antennas | clean | 0, clean, 0 (run 14) | 0, clean, 0 (run 14) |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 99.30 %, 98.47 %; 28 of 30 and 20 of 20 (run 14) | 99.34 %, 98.54 %; 28 of 30 and 20 of 20 (run 14) |

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs, for each revision, the
sign-off command's function checks with coverage and mutants, the reference model checks (the
history mapping, and for the final revision the residual arithmetic over every input and
factor), the latency probe, the flow through placement with its constraint, macro and supply
checks, the placed-design floorplan and scan check, equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF and the four-state check. The base layout is routed
in between, because the final floorplan is read from it. Each project check also runs once on
a bad input, where it must fail. The run ends with a count of passed and failed steps.

`make REVISION=final TARGET` runs any layout, check or sign-off target on the final revision.
Its sources are the base RTL, bench and model with `eco/final.patch` applied by
`make final-sources` to a copy in `build/final/src`, and its layout results are kept apart in
the flow variant `final`. The base RTL, bench, model and layout scripts are unchanged by it.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`,
`eco`, `clock-report`, `check-scan-shift`, `latency-probe`, `latency-probe-final`, `bench`,
`compare-layouts` (the final layout against the base: die, core, pins, macros, straps),
`mutant-proofs` and `mutant-proofs-bad` (the surviving mutants against the design, about 25 and
15 minutes, outside CI), and

- `make signoff`, which rebuilds both revisions from the committed files to GDS and runs on
  each the sign-off command and the project's own checks (floorplan and scan, scan shift on
  every chain, four-state RTL and netlist, clock report, latency probe), then the layout
  comparison. `make signoff SIGNOFF_FLAGS=--release` applies the release bars.
- `make handoff` and `make REVISION=final handoff`, which write the hand-off views of a revision
  to `build/handoff/REVISION/` after its whole sign-off run has passed on the same layout, and
  check them. None of them is committed.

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
  pipeline, throughput, floorplan, clock tree, grid, scan, and the final revision in
  section 14).
- `doc/interface.rst`: ports, registers and ordering rules, with the final revision's
  differences in section 7.
- `doc/design_review.rst`: review findings with their fixes and tests, for both revisions.
- `doc/integration.rst`: integration notes for both revisions.
- `runs/runs.rst`: table of runs, with a record of each run that decided something. The base
  revision's routed picture is `runs/iseo_tcn_route.png`.
