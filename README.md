# Iseo-TCN

Iseo-TCN is a streaming dilated-convolution engine for an always-on audio and radar
inference chip, implemented flat in IHP SG13G2 at 120 MHz. For every frame of four-channel
int8 features it runs up to 16 causal convolution layers (up to four taps, dilation 1 to 64,
4 to 32 channels) through a 16-product MAC array, requantizes each output channel and writes it
back as the next layer's history in eight two-port SRAM banks, or sends it on the result
stream after the last layer. Weights and scales sit in two single-port SRAM banks loaded over
AXI4-Lite.

![Routed block](runs/iseo_tcn_route.png)

The block is **not signed off**. The table below gives each target of the specification
against the latest measured figure, with the commit and run that produced it.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 120 MHz, 0.25 ns uncertainty, 5 % OCV | +0.804 ns WNS, TNS 0 (flow, extracted) | a380945, run 3 |
| Hold at the slow and fast corners | 0.05 ns uncertainty | +0.063 ns (flow, extracted) | a380945, run 3 |
| AXI4-Lite clock | 60 MHz, clk / 2 | timed with clk as related clocks | a380945, run 3 |
| Modes | func, shift at 25 MHz | both timed at both corners | a380945, run 3 |
| Feature stream budget | 5.4 ns in and out | pin registers; early sign-off sdc check passes | CI |
| Result stream and irq budget | 3.75 ns | early sign-off sdc check passes | CI |
| AXI4-Lite budget | 6.7 ns | early sign-off sdc check passes | CI |
| Scan budget | 16 ns in shift | early sign-off sdc check passes | CI |
| Outline | 3:2, 51 % starting utilization | 2420 x 1613 um from the plan's estimate; 50.1 % starting utilization | a380945, run 1 |
| Routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | MAX_ROUTING_LAYER Metal5, placed-design check passes | CI |
| Static IR drop | 3 % per rail | not measured yet | |
| Latency, last tap read to history write | at most 12 cycles | 10 cycles by the pipeline, held by an RTL assertion in every bench run | aaf645f |
| Sustained MAC occupancy | at least 90 % | 95.1 % (471 cycles a pass for 448 MAC cycles) | aaf645f, bench workload |
| Size | about 30,000 cells | 21,474 synthesized cells, 16 MAC columns | a380945 |
| DRC and LVS | clean | not run yet | |

## Use

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off
command's function checks with mutants, the reference model and history-mapping checks, the
flow through placement with its constraint, macro and supply checks, the placed-design
floorplan and scan check, equivalence of the placed netlist, the early sign-off on the placed
DEF and the four-state check, each with a bad-input demonstration, and ends with a count of
passed and failed steps.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`
(GDS, DEF, netlist, SPEF, SDC), `eco`, `clock-report`, `check-scan-shift`, `bench` and
`signoff` (every check on the final layout).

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
