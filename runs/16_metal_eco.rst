.. ====================================================================
.. 16_metal_eco.rst
.. Run record of the metal-only ECO of the base
.. ====================================================================

=================================================
Run 16: metal-only ECO of the base (RESULTS_SENT)
=================================================

1 Change
========

``make REVISION=metal final`` maps the RESULTS_SENT change onto free
spares of the base's routed database of the same build, routes the
changed nets with every other wire held and writes the metal revision's
database, GDS and reports (Iseo-TCN design specification, section 15.5).
The mapped change is listed below (``eco_map.rpt`` of the stage).

================== ===== =====================================================
Spare cell         Count Use
================== ===== =====================================================
sg13g2_nor2_1      14    decode, acceptance, event, pending flag
sg13g2_nand2_1     11    decode, acceptance, event, clear
sg13g2_and2_1      9     write strobes, read term, interrupt term
sg13g2_mux2_1      5     status and enable select, read select, enable load,
                         one AND
sg13g2_xor2_1      4     pointer comparison, request toggle
sg13g2_or2_1       4     event, ORs into the irq and read-data registers
sg13g2_a21oi_1     3     status next value, two NANDs and NORs
sg13g2_xnor2_1     2     pointer comparison
sg13g2_o21ai_1     2     NOR with a tied input
sg13g2_inv_1       2     index and status inversions
sg13g2_buf_2       18    repeaters, copies of shared inputs, the event crossing
sg13g2_sdfrbpq_1   4     pending flag, event, IRQ_STATUS bit 2, its enable
================== ===== =====================================================

That is 56 gates, 18 buffers and 4 flip-flops from 14 clusters, against
the plan's count of 25 to 30 gates. The synthesized base netlist names no
net of its address decode or of a request's acceptance, so these are built
again from register outputs. 94 nets are routed as a whole (new nets and
tie nets that lost pins), and 50 nets of the base that only gained loads
keep their wires and get a branch.

2 Attempts
==========

Each attempt below was judged on the flow's timing, the router's markers
and the mask comparison, and the cause of each failure was put into the
next.

1. Whole nets of the base routed again. The mask comparison failed:
   69 Via4 and 138 Metal5 shapes removed, on five nets of the base that
   had Metal5 wires (request_write, core_reset_second, res_valid's output
   net, a reset leaf and a scan chain net). A spare flip-flop's Q had also
   been moved off its chain net. Fix: the spare's Q stays on its chain, and
   a net of the base that only gains loads keeps its wires and gets a
   branch. The stage now stops if a net to be routed again has a wire on a
   held layer.
2. Branch to the nearest old pin of the net. The held via on that pin
   belonged to another net in the router's view, and the joined layout had
   36 Via1 cut shorts and 7 spacing markers. Fix: the branch is routed to a
   pin placed on a straight piece of the net's own wire, cut out of the
   held wire with a gap on each side, and joins the whole wire in the
   patched DEF.
3. Reset for the new registers and logic taken at the synchronizer's
   multiplexer. Its net grew to 0.35 pF (2.19 ns slew) and setup missed by
   1.688 ns. Fix: reset pins take the nearest leaf of the reset tree, and
   logic a net of the tree by distance and depth, of the needed polarity.
4. Deep logic spread over clusters 300 to 450 um apart: -2.710 ns, then
   -0.376 ns after the logic was restructured to bring the late reset in
   last. Fix: the register file's logic is placed near the interrupt
   register, a buffer copies the decision that fans out to three clusters,
   and the ORs into the existing irq and read-data registers, whose paths
   already use most of the period, stand beside them.
5. The router cured antennas with a diode, a new cell (ANTENNA_23). Fix:
   bridges alone (``-bridge_antennas``, ``repair_antennas -jumper_only``),
   30 % below the limits, because a branch's ratio in the scratch database
   leaves out its net's wires of the base.
6. Spares under another net's Metal2 wire could not be reached without
   moving that wire (one short left). Fix: 79 such spares are left out.
7. The first whole sign-off was stopped after it failed the port buffer
   check (a gate on the ``res_ready`` port net, whose antenna diode hid the
   port buffer). With ``res_ready`` taken past its buffer, the second
   (commit 4c28d0e) failed setup by 0.244 ns, address bit 8 to irq, where
   small gates drove 0.08 to 0.11 pF. Fix: long new nets
   are driven by a buffer of the driving gate's cluster, far registers of
   the base are read through a buffer beside them, the register logic
   stays within 350 um of the interrupt register, and address bit 4 and the
   write flag each feed one buffer.

3 Result
========

At the flow's extraction the change's worst path has +0.984 ns, and the
block's worst setup is the base's own ``aresetn`` input (+0.906 ns), as in
the base. Hold at the fast corner is +0.075 ns, as in the base. The router
left 0 markers and 0 antenna violations, and ``make compare-masks``:

.. code-block:: text

   Masks changed
     Metal1.drawing       8/0          401 added      180 removed
     Metal2.drawing       10/0        1430 added      773 removed
     Via1.drawing         19/0         209 added      174 removed
     Via2.drawing         29/0         466 added      193 removed
     Metal3.drawing       30/0        1745 added      388 removed
     Via3.drawing         49/0         400 added        0 removed
     Metal4.drawing       50/0         736 added        0 removed

   PASS  layers    7 of 34 layers changed, all on the allowed list
   PASS  instances 122480 cell instances with the same cell and transformation, 248866 via instances compared as shapes (1081 added, 373 removed)
   PASS  cells     358 sub-cells with equal content, new via cells VIA_Via3_XY_s
   compare_masks: PASS, 3 of 3 groups equal or allowed (44 s)

On this layout the sign-off command's timing and layout groups gave setup
+0.715 ns and hold +0.060 ns (the record run at commit 06ce721). A whole
run on it passed every other check it reached, LVS and the RTL comparison
included, and was stopped in the kit's extra DRC rules, which a run that
is not a release takes over an hour for at this size. The release
figures are those of run 17.
