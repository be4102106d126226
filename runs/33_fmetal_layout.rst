.. ====================================================================
.. 33_fmetal_layout.rst
.. Run record of the fmetal revision's metal-only change
.. ====================================================================

===================================================
Run 33: metal-only change of the final, fmetal
===================================================

1 Cause
=======

The ``fmetal`` revision adds STATUS bit 4 DRAINED and ID bit 3 to the
final's routed layout on its spare cells (Iseo-TCN design specification,
section 20). ``make REVISION=fmetal final`` ran the change's stage
(``flow/eco_fmetal.tcl``, then the route, splice and load steps that the
metal revision uses) on the final's routed database of the main build
folder, five times on 2026-12-22 between 04:34 and 04:52, as listed
below.

==== ======== ==============================================================
Try  Commit   Outcome
==== ======== ==============================================================
A    ecce6d9+ mapping stopped: no free spare tie-high, since every tie-high
              holds its own cluster's spare flip-flops' reset
B    ecce6d9+ route stopped: ``u_regs.hit_id`` has no straight wire of
              3.2 um on Metal2 to Metal4 to join
C    ecce6d9+ load stopped: antenna ratio 581 (limit 200) on Metal4 of
              ``res_valid``'s branch to an OR 415.8 um away
D    881f341  built at 04:39; sign-off's equiv and rtl checks then failed
              on ``u_regs.response_rdata[4]``
E    840000a  built at 04:52, as released
==== ======== ==============================================================

Tries A to C ran on the working tree of commit ecce6d9 with the stage's
script as it then stood (marked ``+``).

2 Fixes
=======

A tie-high now counts as free while it holds only its own cluster's spare
pins, and the change's tie joins its net. A net of the final that gains
pins but has no straight piece of 3.2 um on Metal2 to Metal4 is routed
again whole (``u_regs.hit_id``). Signals of the final that feed the change
from over 200 um away pass a free spare buffer beside their driver, so
that their own nets gain only short branches (``request_write`` and
``write_pointer[4]``), and the level's logic was rearranged to stay in
the clusters beside the FIFO.

In try D the level's next state was mapped as ``(all pointer bits equal
and bit 4 equal) or res_valid``, the inverse of the FIFO's non-empty term.
The sign-off command's equiv and rtl checks found the read data bit 4
register's next state different from the synthesized netlist and from
the RTL, and named the spare flip-flop and ``u_writeback.beats_inside``
as unmatched. Try E maps ``nand(all of bits 0 to 3 equal, nor(bit 4
differs, res_valid))``, and both checks pass (run 34).

3 Result
========

The change takes 23 spares from 11 clusters, listed in ``eco_map.rpt``.
Its 36 whole nets and 18 branches add 9,720 um of wire on Metal1 to Metal4
(``eco_wires.rpt``: Metal1 117 um, Metal2 1,676 um, Metal3 4,487 um,
Metal4 3,440 um), and the router left no marker. The stage's own report
after loading is given below.

.. code-block:: text

   eco_fmetal: level register spare_04_dff_1, 156.1 um from the FIFO's registers
   eco_fmetal: read data register 1275.7 um from the level register
   eco_fmetal: 2 signals of the final feed the change through spare buffers beside their drivers
   eco_fmetal: u_regs.hit_id has no straight piece to join and is routed again
   eco_fmetal: 21 gates, 1 register, 1 tie, 36 nets to route, 18 nets of the final with new branches
   final    func   slow      0.914     0.000     0.225     0.000      0
   final    func   fast      1.555     0.000     0.097     0.000      0
   check_routes: 0 markers, 0 antenna violations

Two builds of try D (04:39 and 04:44) gave the same DEF and database.
The picture of the change's nets (``runs/iseo_tcn_fmetal_change.png``,
``make REVISION=fmetal runs/iseo_tcn_fmetal_change.png``) shows the
crossing from the FIFO's clusters to the register file.

4 Not checked
=============

The project's own equivalence run on the routed netlist (``make
REVISION=fmetal equiv``) ended inconclusive, with no relation found
between the registers; its diagnosis lists the final layout's second SRAM
clock gate among the registers without a partner. The routed netlist is
held to the RTL by the sign-off command's rtl and equiv checks and by the
equivalence run on the synthesized netlist, which passed (run 34).
