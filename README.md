# Iseo-TCN

Iseo-TCN is a streaming dilated-convolution engine for an always-on audio and radar
inference chip, implemented flat in IHP SG13G2 at 120 MHz. For every frame of four-channel
int8 features it runs up to 16 causal convolution layers (up to four taps, dilation 1 to 64,
4 to 32 channels) through a 16-product MAC array, requantizes each output channel and writes it
back as the next layer's history in eight two-port SRAM banks, or sends it on the result
stream after the last layer. Weights and scales sit in two single-port SRAM banks loaded over
AXI4-Lite.

![Routed block](runs/iseo_tcn_route.png)

The base revision is **signed off**: a whole run of the sign-off command on the layout built by
`make final` at commit 2d71caf ended with SIGNOFF PASS (run 7, `runs/07_signoff_hold_margin.rst`),
and the project's own checks of that layout passed. `make signoff` rebuilt the same layout from an
empty build folder at commit 1250aad and passed again with version 1.6d of the sign-off command,
with every figure unchanged (run 8, `runs/08_signoff_repeat.rst`). The RTL is frozen at commit e3361a4, and the
outline was fixed from it at 2400 x 1600 um. The final revision with the residual add is not
built yet. The table below gives each target of the specification against the measured figure
and the run that produced it.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 120 MHz, 0.25 ns uncertainty, 5 % OCV | +0.915 ns (reset input bound), data paths above +1.2 ns, TNS 0 | run 7 |
| Hold at the slow and fast corners | 0.05 ns uncertainty | +0.282 ns slow, +0.066 ns fast | run 7 |
| AXI4-Lite clock | 60 MHz, divided from clk, synchronous | timed with clk as related clocks; aclk register mean 66 ps from the clk register mean | run 7 |
| Modes | func, and shift at 25 MHz | both timed at three corners; shift setup +17.5 ns | run 7 |
| Feature stream budget | 5.4 ns in and out | met in the sign-off sdc and slack checks; port skew 0.097 ns | run 7 |
| Result stream and irq budget | 3.75 ns | met in the sign-off sdc and slack checks | run 7 |
| AXI4-Lite budget | 6.7 ns | met in the sign-off sdc and slack checks | run 7 |
| Scan budget | 40 % of the shift period (16 ns) | met in the sign-off sdc and slack checks; eight chains shift correctly (`make check-scan-shift`) | run 7 |
| Outline | 3:2, 51 % starting utilization on the base netlist | 2400 x 1600 um (3.84 mm2); 50.9 % at the start, 54.5 % routed | runs 5, 7 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only; supply pins on TopMetal1; nothing on TopMetal2 | run 7, `make handoff` |
| Static IR drop | within 3 % per rail | VDD 0.067 %, VSS 0.070 % at 22.3 mW | run 7 |
| Latency, last tap read to history write | at most 12 cycles | 10 cycles on all 192 channels of the probe (`make latency-probe`), RTL assertion in every bench run | e3361a4 |
| Sustained MAC occupancy | at least 90 % | 95.1 % (471 cycles a pass for 448 MAC cycles) | run 7, bench workload |
| Size | about 30,000 cells | 21,529 synthesized cells with 16 MAC columns | run 7 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean (SRAMs as the kit's black boxes), 0 antenna violations | run 7 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 99.30 % lines, 98.47 % branches; 28 of 30 and 20 of 20 | function checks at a755f27 (98.95 % and 98.08 % in runs 7 and 8, before the cut weight-read test) |

Open points: the final revision (residual add) is not built. Two mutants survive, and neither was
proved equivalent; the Iseo-TCN design review, section 4, gives the reasoning by which
no port-level test can show them. 348 of 17,048 points of the RTL comparison rest on random cycles
(runs 7 and 8).

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off
command's function checks with mutants, the reference model and history-mapping checks, the
flow through placement with its constraint, macro and supply checks, the placed-design
floorplan and scan check, equivalence of the placed netlist, the early sign-off on the placed
DEF and the four-state check, each with a bad-input demonstration, and ends with a count of
passed and failed steps.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`,
`handoff` (GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC), `eco`,
`clock-report`, `check-scan-shift`, `latency-probe`, `bench`, and `signoff`, which rebuilds the
layout from the committed files and runs the sign-off command and the project's own checks of the
final layout (floorplan and scan, scan shift, four-state RTL and netlist, latency probe, clock
report). Layout stages rerun only when the content of their inputs changes.

## Tools

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
the installed `signoff` command (the project's sign-off), Verilator, KLayout, OpenROAD for
pictures, and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst).

## Documents

- `doc/plan.rst`: design specification (function, clocks, resets, memories, mapping,
  pipeline, throughput, floorplan, clock tree, grid, scan).
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/design_review.rst`: review findings with their fixes and tests.
- `doc/integration.rst`: integration notes.
- `runs/runs.rst`: table of runs, with a record of each run that decided something.
