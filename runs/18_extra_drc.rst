.. ====================================================================
.. 18_extra_drc.rst
.. Run record of the kit's extra DRC rules
.. ====================================================================

========================================================
Run 18: the kit's extra DRC rules on all three layouts
========================================================

1 Cause
=======

The sign-off command's release bars leave out the kit's extra DRC rules
above 10,000 cells, so none of the three layouts of release 1.1 had been
through them. They last ran on the base in run 9 and on the final in run
12, both before the spare cells, and run 16 was stopped in them on the
metal revision. The sign-off command's drc check was run without the
release bars, with ``--only drc`` and an output folder for each revision,
on the base and metal GDS of release 1.1 (the release run's build of
commit 6f5619b) side by side from 07:02, and on the final's first layout
of release 1.2 from 07:33.

2 Base and metal
================

Both passed with no marker. The runs shared the machine with each other
and with layout and simulation jobs.

.. code-block:: text

   iseo_tcn        PASS  drc   3 of 3 items passed, 2277 s
                   deck: ran 862 KLayout rules (590 under the release bars)
   iseo_tcn_metal  PASS  drc   3 of 3 items passed, 2305 s
                   deck: ran 862 KLayout rules
   both            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
                         RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
                   note: density was not checked

No marker lies on the metal change's layers or elsewhere, so neither the
ECO stage nor the base needs a change, and nothing is listed as open.

3 Final, first layout of release 1.2
====================================

The final's first layout of release 1.2 (commit b1a6cbd's sources, built
with the flow hooks of run 19) failed with three markers in 2027 s.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2027 s
         fail rule/NW.b: 2 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
                         at (754.08, 1418.71), (762.24, 1432.62)
         fail rule/pSD.k: 1 of 'Min. pSD area (um2) = 0.25' at (1862.64, 1428.84)

Each marker lies at the end of a bare row span, where no cell, not even a
filler, stands. The final's placement hook closes the row area beyond the
spare clusters' reach with one-row placement blockages (run 19), and the
fill step skips blocked sites, so 259 spans stayed empty and the NWell and
pSD of the cells at their ends were cut into notches and slivers. The
cause is fixed in the final's own hook: ``flow/pre_detail_route_final.tcl``
lifts the spare-reach blockages before the fill cells, which then fill the
spans. No cell is placed after that step.

The layout rebuilt with that hook (commit 050c143) passed with no marker.

.. code-block:: text

   iseo_tcn_final  PASS  drc   3 of 3 items passed, 1836 s

4 In make signoff
=================

``make signoff`` now starts the same drc check on all three layouts in the
background once they are built (``drc-extra-start``) and collects the
results at its end (``drc-extra-wait``). The collector failed on a missing
run, on a run that ended with exit 1 and a failing drc line, and on an
unknown configuration, and passed on a run that ended with exit 0 and a
passing drc line. The release run's results are in run 20.

5 Not checked
=============

The SRAMs are black boxes, and density was not checked (Iseo-TCN
integration notes, section 6). The run times are those of runs that shared
the machine with other jobs.
