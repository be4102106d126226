.. ====================================================================
.. 39_release.rst
.. Release run of the six layouts, release 1.8
.. ====================================================================

====================================================
Run 39: release run of the six layouts, release 1.8
====================================================

1 Cause
=======

Release 1.8 changes the AXI slave of every revision and makes all six
layouts again (run 38). ``make signoff SIGNOFF_FLAGS=--release`` was run
in a fresh clone with an empty build folder and HOME, first on commit
5bfbb67 and then on commit 9fa2599.

The run on 5bfbb67 started at 06:27 on 2026-12-23. It rebuilt the six
layouts and found the five released GDS equal to their release 1.8
digests. The base's sign-off run passed under the release bars (30
checks), and the final's failed one check:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 90 s
           fail unlisted/func: 2134 crossings with no [[crossing]] entry: rst_n
           (asynchronous) to u_writeback.write_pointer[4] (clk).

The final's netlist builds the core reset's scan bypass multiplexer
glitch-free, with a consensus term that reads ``rst_n`` beside the
synchronizer's second stage, so ``rst_n`` reaches the reset tree and the
logic behind it structurally. While ``scan_mode`` is 0 the multiplexer's
output equals the second stage. Commit 9fa2599 lists these crossings as
scheme other in the configurations of the final, grade, derivative and
fmetal revision, which the sign-off command takes on the reason alone; a
crossings run of the final then passed (5 of 5 items). The run on 5bfbb67
was stopped, and every other check of the final's run had passed.

The run on 9fa2599 went from 07:11:44 to 08:52:03 (100 min, 6,019 s). Beside it
ran CI on the same commit (section 5) and, as each whole sign-off run
passed, ``make handoff`` of that layout in the release clone.

2 Result
========

111 of 112 steps passed. The eight sign-off runs ended with SIGNOFF PASS
under the release bars: 30 checks passed on the base and the derivative
(N/A: frozen, rebuilt, levels, faults) and 31 on the final, its wait
configuration, the grade, the metal revision and the fmetal revision and
its wait configuration (N/A: rebuilt, levels, faults). Every record check
and every goal passed, among them the fmetal revision's power goals
(48.863 mW of 49.098 mW and 52.185 mW computing, 2.521 mW of 2.618 mW
and 6.523 mW waiting). The one failed step is the derivative's kept-net
check. The steps and their times are listed below.

.. code-block:: text

   PASS  final                    119 s
   PASS  final:final              133 s
   PASS  metal:final               33 s
   PASS  150:final                147 s
   PASS  sp:final                 142 s
   PASS  fmetal:final              34 s
   PASS  compare-release           32 s
   PASS  compare-release-final     14 s
   PASS  compare-release-final-bad    18 s
   PASS  compare-release-150       15 s
   PASS  compare-release-150-bad    20 s
   PASS  compare-release-sp        15 s
   PASS  compare-release-sp-bad    21 s
   PASS  compare-masks-fmetal      32 s
   PASS  compare-masks-fmetal-bad   137 s
   PASS  drc-extra-start            0 s
   PASS  background-start           0 s
   PASS  signoff-run              832 s
   PASS  check-floorplan            1 s
   PASS  check-scan-shift           1 s
   PASS  check-fourstate            1 s
   PASS  check-fourstate-netlist     0 s
   PASS  clock-report               3 s
   PASS  spare-report               2 s
   PASS  latency-probe              0 s
   PASS  final:signoff-run        534 s
   PASS  final:check-floorplan      2 s
   PASS  final:check-scan-shift     1 s
   PASS  final:check-fourstate      1 s
   PASS  final:check-fourstate-netlist     0 s
   PASS  final:clock-report         4 s
   PASS  final:spare-report         1 s
   PASS  final:signoff-run-idle   601 s
   PASS  final:check-scan-shift-bad     4 s
   PASS  final:spare-report-bad    19 s
   PASS  latency-probe-final        2 s
   PASS  compare-layouts            1 s
   PASS  kept-nets                  1 s
   PASS  bench-final-gate          52 s
   PASS  150:signoff-run          531 s
   PASS  150:check-floorplan        2 s
   PASS  150:check-scan-shift       2 s
   PASS  150:check-fourstate        0 s
   PASS  150:check-fourstate-netlist     0 s
   PASS  150:clock-report           8 s
   PASS  150:spare-report           2 s
   PASS  150:signoff-power-idle   107 s
   PASS  150:check-scan-shift-bad     4 s
   PASS  150:spare-report-bad      20 s
   PASS  150:clock-report-bad       5 s
   PASS  latency-probe-150          2 s
   PASS  compare-layouts-150        0 s
   PASS  kept-nets-150              1 s
   PASS  150:equiv                  5 s
   PASS  150:signoff-early         20 s
   PASS  150:check-fourstate-bad     1 s
   PASS  sp:signoff-run           488 s
   PASS  sp:check-floorplan         2 s
   PASS  sp:check-scan-shift        1 s
   PASS  sp:check-fourstate         0 s
   PASS  sp:check-fourstate-netlist     0 s
   PASS  sp:clock-report            6 s
   PASS  sp:spare-report            1 s
   PASS  sp:signoff-power-idle     89 s
   PASS  sp:check-scan-shift-bad     3 s
   PASS  sp:spare-report-bad       17 s
   PASS  sp:clock-report-bad        3 s
   PASS  latency-probe-sp           1 s
   FAIL  kept-nets-sp               1 s
   PASS  sp:region-report           1 s
   PASS  sp:equiv                   4 s
   PASS  sp:signoff-early          20 s
   PASS  sp:check-fourstate-bad     1 s
   PASS  metal:signoff-run        450 s
   PASS  metal:check-floorplan      1 s
   PASS  metal:check-scan-shift     1 s
   PASS  metal:check-fourstate      1 s
   PASS  metal:check-fourstate-netlist     0 s
   PASS  metal:clock-report         2 s
   PASS  metal:spare-report         1 s
   PASS  latency-probe-metal        1 s
   PASS  latency-probe-metal-bad     1 s
   PASS  results-check              4 s
   PASS  results-fault             12 s
   PASS  metal:equiv                4 s
   PASS  metal:equiv-synth          5 s
   PASS  bench-metal-bad           35 s
   PASS  eco-slack                  1 s
   PASS  eco-slack-bad              2 s
   PASS  compare-masks             20 s
   PASS  compare-masks-bad         64 s
   PASS  fmetal:signoff-run       489 s
   PASS  fmetal:check-floorplan     2 s
   PASS  fmetal:check-scan-shift     1 s
   PASS  fmetal:check-fourstate     0 s
   PASS  fmetal:check-fourstate-netlist     1 s
   PASS  fmetal:clock-report        2 s
   PASS  fmetal:spare-report        1 s
   PASS  fmetal:signoff-run-idle   474 s
   PASS  fmetal:check-scan-shift-bad     5 s
   PASS  fmetal:spare-report-bad    29 s
   PASS  latency-probe-fmetal       2 s
   PASS  latency-probe-fmetal-bad     1 s
   PASS  fmetal:equiv-synth         6 s
   PASS  fmetal-drained-check       6 s
   PASS  fmetal-drained-fault       7 s
   PASS  bench-fmetal-drained      60 s
   PASS  fmetal:eco-slack           1 s
   PASS  fmetal:eco-slack-bad       2 s
   PASS  fmetal:eco-wires-bad       1 s
   PASS  background-wait            0 s
   PASS  drc-extra-wait             0 s

The five released GDS equal their release 1.8 digests in every layer,
instance and cell, and each digest's broken copies are caught. The
fmetal revision's GDS differs from the final's of the same build only on
Metal1 to Metal4 and Via1 to Via3, with no cell added, moved, removed or
renamed. The kit's extra DRC rules found no marker on any layout (1,239 s
for the base, 982 s for the final, 1,038 s for the metal revision, 854 s
for the grade, 821 s for the derivative and 829 s for the fmetal
revision).

The derivative's kept-net check failed:

.. code-block:: text

   kept_nets: 18 kept nets in build/sp/src/rtl/iseo_regs.sv
   PASS  build/flow/synth_sp/iseo_tcn.v: 18 of 18 found
   FAIL  build/flow/results/ihp-sg13g2/iseo_tcn/sp/6_final.def: 17 of 18 found
           u_regs.config_write_low missing

Synthesis drove ``u_regs.config_write_low`` from an inverter pair in the
derivative's netlist, and the first layout stage merged the pair, so the
net's name is gone from every DEF of the derivative's layout. The term's
logic is unchanged. The check stays in and fails; the layout does not
hold kept nets against buffer removal.

3 Figures
=========

The main figures of each layout are listed below, in ns where no unit is
given, from the sign-off command's reports of this run.

========================= ========== ========== ========== ========== ========== ==========
Figure                    Base       Final      Grade      Derivative Metal      fmetal
========================= ========== ========== ========== ========== ========== ==========
Setup, func, slow         +0.911     +0.906     +0.100     +0.914     +0.876     +0.152
Setup, func, typical      +1.308     +1.318     +0.431     +1.323     +1.308     +1.318
Setup, func, fast         +1.544     +1.554     +0.628     +1.556     +1.544     +1.554
Hold, func, slow          +0.120     +0.336     +0.196     +0.126     +0.121     +0.337
Hold, func, typical       +0.082     +0.206     +0.113     +0.096     +0.082     +0.206
Hold, func, fast          +0.051     +0.113     +0.060     +0.057     +0.052     +0.113
Setup, shift, slow        +16.824    +16.336    +18.254    +17.645    +15.814    +15.592
Power, computing, mW      23.388     48.798     60.978     47.781     23.406     48.863
Power, waiting, mW                   2.518      3.069      2.389                 2.521
IR drop, VDD, %           0.070      0.087      0.104      0.074      0.070      0.087
IR drop, VSS, %           0.068      0.102      0.088      0.096      0.068      0.102
Synthesized cells         21,480     23,033     22,885     23,144     21,512     23,024
Cell area, um2            536,870    566,944    565,628    553,530    536,870    566,944
Coverage, lines, %        99.31      99.38      99.38      99.39      99.33      99.39
Coverage, branches, %     98.48      98.62      98.62      98.63      98.53      98.63
Mutants, all              28/30      28/30      28/30      28/30      28/30      28/30
Mutants, control          20/20      20/20      20/20      20/20      20/20      20/20
Sign-off checks passed    30         31         31         30         31         31
========================= ========== ========== ========== ========== ========== ==========

The metal change's paths keep setup +0.876 ns or more (func, slow, from
``u_axi_slave.request_address[7]`` into ``u_regs.irq``) and hold +0.152
ns or more (shift, fast), and the block's worst hold at the fast corner
is +0.051593 ns against the base's +0.051189 ns (``eco-slack``). The fmetal change's paths keep setup +0.152 ns or more
(func, slow, from ``u_sequencer.state[1]`` through the level's read into
read data bit 4) and hold +0.199 ns or more (func, fast); the enable
register's D has +3.692 ns (slow) and +0.199 ns (fast), and the block's
worst hold at the fast corner is +0.113053 ns against the final's
+0.112890 ns (``fmetal:eco-slack``). In its wait configuration the IR
drop is 0.037 % (VDD) and 0.029 % (VSS).

The project's own checks in this run gave: the ``aclk`` register mean
-0.014 ns (base), -0.036 ns (final and fmetal), +0.012 ns (grade),
+0.030 ns (derivative) and -0.015 ns (metal) from the ``clk`` register
mean after routing; the derated SRAM lead 1.248 ns (grade, nominal 1.504
ns) and 0.492 ns (derivative, nominal 0.729 ns) at the worst of 384
capture registers; spare reach to a complete cluster 192.8 um (base and
metal), 193.7 um (final and fmetal), 194.3 um (grade) and 187.9 um
(derivative), and 495.7 um to a cluster with all its spares free in the
fmetal revision; latency 10 cycles (base, metal) and 11 cycles (the
others) on all 1,680 channels; the fmetal level monitor's closest cases
481, 19, 22, 1 and 5, with the gate open at 270 of 7,080 edges of the
computing window and 0 of 2,001 of the waiting window.

4 Hand-off views
================

``make handoff`` ran in the release clone for each layout once its whole
sign-off run had passed, and each passed its 47 checks: the base, the
final, the grade, the derivative, the metal revision and the fmetal
revision.

5 Not checked
=============

CI ran in a fresh clone of 9fa2599 with an empty HOME beside this run,
not alone: ``.ci/run`` passed 40 of 40 steps in 19 min 19 s (1,159 s).
The commits after 9fa2599 add records, documents and README text only.
The project's own equivalence run on the fmetal revision's routed netlist
was not run. The figures of this run other than the sign-off command's
and the checks named above were not compared with run 38's flow reports.
