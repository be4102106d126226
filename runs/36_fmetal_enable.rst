.. ====================================================================
.. 36_fmetal_enable.rst
.. Run record of the fmetal revision's gate enable, release 1.7
.. ====================================================================

=====================================================
Run 36: gate enable of the fmetal level register
=====================================================

1 Layout of the change
======================

Release 1.7 gives the ``fmetal`` revision's ``clk`` spare gate the enable
``push || X`` (Iseo-TCN design specification, section 21). ``make
REVISION=fmetal final`` ran the changed stage (``flow/eco_fmetal.tcl``) on
the final's routed database of the main build folder four times on
2026-12-22 between 16:44 and 16:50, on the working tree of commit d2314e7
with the RTL patch and the stage as they then stood, as listed below.

==== ============================================================== ==========
Try  Push strobe and outcome                                        New wire
==== ============================================================== ==========
A    one XOR, mapped to ``spare_08_xor2_0`` 528 um from the write   12,212 um
     pointer's bit 0. The new OR pulled the level's last NAND from
     cluster 04 to cluster 09, so release 1.6's mapping moved, and
     the enable's wire ran out to cluster 08, back to cluster 28
     and out again.
B    the same XOR, with the new cells anchored so that release      12,030 um
     1.6's gates keep their spares. The three free XOR spares
     within 500 um of the pointer serve the level's compare.
C    OR, NAND and AND beside the pointer. No OR is free in cluster  12,250 um
     04, so the OR went to cluster 28, 316 um away.
D    NOR and AND-OR-invert, NOT (both OR neither), both in cluster  11,175 um
     04, 135 and 139 um from the pointer. Committed as 2c18d4b.
==== ============================================================== ==========

Every try routed with no marker and no antenna violation, and the
flow's slack equalled the final's (setup +0.914 ns, hold +0.097 ns in the
flow's own report). The stage's report of try D is given below.

.. code-block:: text

   eco_fmetal: level register spare_04_dff_1, 156.1 um from the FIFO's registers
   eco_fmetal: read data register 1275.7 um from the level register
   eco_fmetal: gate enable register 1131.1 um from the FIFO's registers
   eco_fmetal: 2 signals of the final feed the change through spare buffers beside their drivers
   eco_fmetal: _18138_ has no straight piece to join and is routed again
   eco_fmetal: u_regs.hit_id has no straight piece to join and is routed again
   eco_wires: PASS, 59 nets, 11175.2 um, layers Metal1 Metal2 Metal3 Metal4
   check_routes: 0 markers, 0 antenna violations

``_18138_`` is the D net of the write pointer's bit 0. The new cells are
``spare_04_nor2_0``, ``spare_04_a21oi_0``, ``spare_03_or2_0`` and
``spare_08_buf_0``, and ``spare_07_tiehi_0`` is free again. The change
now takes 26 spares from 11 clusters: xor2 3, xnor2 2, nor2 5, nand2 2,
and2 1, mux2 2, or2 3, a21oi 2, buf 5 and dff 1. The new nets' lengths
and layers are listed below (``eco_wires.rpt``).

.. code-block:: text

   Net                 Metal1    Metal2    Metal3    Metal4     Total
   _18138_                0.1     129.2      27.4       0.0     156.7
   eco_push_neither       0.0       0.0       6.2       4.6      10.9
   eco_push               0.0       2.8     281.2       0.0     284.0
   eco_demand             0.0      26.0     130.5     220.6     377.1
   eco_demand_1           0.0       1.3     321.8     193.6     516.7
   All 59 nets          121.2    1730.4    5533.2    3790.6   11175.2

2 Checks of the layout
======================

The spare report passes with the functional rule (``D from
spare_03_or2_0/X (sg13g2_or2_1)``), and its ten broken copies are caught,
among them the tie-high of release 1.6 (``enable_high``) and a tie-low.
The scan shift passes on 8 chains with every gate closed after the
resets, and its four broken copies are caught, among them release 1.6's
tie-high on the enable register's D. The same check on release 1.6's
layout fails with ``u_spare_clock_gate has GATE 1 and GCLK 1 in the high
phase, it must be closed``. The mask comparison finds 7 of 34 layers
changed, all on the allowed list, 105,228 cell instances with the same
cell, place and name, and 359 equal sub-cells. The project's equivalence
run on the synthesized netlist of the patched RTL passed. The four-state
check passed on the RTL and the synthesized netlist, and the latency
probe found 11 cycles on all 1,680 channels.

3 Sign-off
==========

The sign-off runs listed below ran in the main build folder on the layout
of try D.

.. code-block:: text

   record_fmetal       bench size placement routing power slack constrained
                       exceptions sdc clocks (--record)    17:01, 3 min, 10 passed
   record_fmetal_idle  the same, waiting window             17:04, 3 min, 10 passed
   iseo_tcn_fmetal     every check                          17:07, 15 min, SIGNOFF PASS, 31 passed
   iseo_tcn_fmetal_idle  every check                        17:23, 14 min, SIGNOFF PASS, 31 passed

A first start of both record runs at 17:00 was stopped within a
minute, because both would have written ``runs/signoff.csv`` at once, and
they ran again one after the other. Before them, runs of the power, goals,
slack and constrained groups on a copy of the working tree at 16:52 gave
the same power and slack. The
figures of the whole runs are given below against the final's and release
1.6's (run 35).

.. code-block:: text

   Figure                        Final       Release 1.6   Release 1.7
   power, computing (mW)         48.556      49.855        48.614
   power, waiting (mW)           2.433       3.726         2.433
   setup slow, typ, fast (ns)    +0.916 +1.323 +1.556 (all three)
   hold slow, typ, fast (ns)     +0.241 +0.170 +0.105910   +0.106008   +0.105984
   shift setup (ns)              +17.444     +17.203       +17.191
   IR drop VDD, VSS, computing   0.134 %, 0.075 % (all three)
   IR drop VDD, VSS, waiting     \-          0.077 %, 0.045 %  0.034 %, 0.032 %

The RTL monitor counted 270 edges with a pulse in the 7,080 of the
computing window (3.81 %) and 0 in the 2,001 of the waiting window, for an
estimate of +0.05 mW and +0 mW from the subtree's 1.30 mW. The measured
difference from the final is +0.058 mW and +0.0004 mW.

The change's paths (``make REVISION=fmetal eco-slack``) are listed below
with the new path to the enable register.

.. code-block:: text

   Mode   Corner              Setup     Hold  Worst setup path of the change
   func   fast_1p32V_m40C    +5.580   +0.171  u_axi_slave.request_address[3] to u_regs.response_rdata[4]
   func   slow_1p08V_125C    +1.356   +0.494  u_sequencer.wmem_rvalid to u_regs.response_rdata[3]
   func   typ_1p20V_25C      +4.105   +0.287  u_axi_slave.request_address[3] to u_regs.response_rdata[4]
   shift  fast_1p32V_m40C   +21.262   +0.171  rst_n to u_regs.response_rdata[4]
   shift  slow_1p08V_125C   +17.191   +0.494  rst_n to u_regs.response_rdata[4]
   shift  typ_1p20V_25C     +19.805   +0.287  rst_n to u_regs.response_rdata[4]

   spare_clock_enable  func   fast_1p32V_m40C    +6.419   +0.211  u_writeback.read_pointer[3]
   spare_clock_enable  func   slow_1p08V_125C    +3.460   +0.584  u_writeback.read_pointer[2]
   spare_clock_enable  func   typ_1p20V_25C      +5.375   +0.352  u_writeback.read_pointer[3]
   spare_clock_enable  shift  fast_1p32V_m40C   +38.086   +0.211  u_writeback.read_pointer[3]
   spare_clock_enable  shift  slow_1p08V_125C   +35.127   +0.584  u_writeback.read_pointer[2]
   spare_clock_enable  shift  typ_1p20V_25C     +37.042   +0.352  u_writeback.read_pointer[3]
   worst hold func fast_1p32V_m40C: changed +0.105984 ns, start +0.105910 ns

Nothing is unconstrained in either mode (the constrained check, 19 of 19
items). The spare report gives the reach left: the nearest cluster with
all its spares free is at most 468.0 um from a cell (``rebuffer9305`` to
cluster 02), against 425.9 um in release 1.6, and a cluster is within
192.5 um when every cluster counts. Coverage is 99.38 % of lines and
98.62 % of branches, and the mutants 28 of 30 and 20 of 20 with the
final's two survivors. The mutant that holds ``spare_clock_enable`` at 1
was proved equal to the design. The rtl check rests on random cycles at
349 of 17,786 compare points.

4 Not checked
=============

The monitor's count of open edges comes from the RTL. The routed
netlist's own open share was not counted, and the power figures rest on
the sign-off command's activity from a run without cell delays. The
project's equivalence run on the routed netlist was not run again, since
it ended inconclusive on release 1.6's layout (run 33).
