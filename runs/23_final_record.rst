.. ====================================================================
.. 23_final_record.rst
.. Run record of the final's record rows of release 1.3
.. ====================================================================

=====================================================
Run 23: record rows of the final's two configurations
=====================================================

1 Cause
=======

The final's layout of release 1.3 (commit 82cb5fd's sources, rebuilt in
the main build folder with the same figures as run 22's last layout)
moves its power from 23.798 mW over the whole run to 48.556 mW over the
computing window, so the record check of a whole run would fail on the
rows of release 1.2 (run 19). The wait configuration had no rows.

2 Runs
======

Each configuration was run with the groups that give the recorded
figures (bench, size, placement, routing, power, slack, constrained,
exceptions, sdc, clocks) and ``--record``, one after the other, from
13:45. Both passed every group they ran, and each wrote 19 figures to
``runs/signoff.csv``.

.. code-block:: text

   iseo_tcn_final       10 passed; record: 19 figures were written to runs/signoff.csv
                        power_mw=48.556 setup_slack_ns=0.91581 hold_slack_ns=0.10591
                        synth_cells=22987 cell_area_um2=5.6319e+05 timed_endpoints=24282
   iseo_tcn_final_idle  10 passed; record: 19 figures were written to runs/signoff.csv
                        power_mw=2.4332, every other figure equal to the final's

The following table gives the final's rows that changed.

=================== ============ ===================================
Figure              Release 1.2  Release 1.3
=================== ============ ===================================
power_mw            23.798       48.556 (computing), 2.433 (waiting)
setup_slack_ns      +0.915       +0.916
hold_slack_ns       +0.074       +0.106
synth_cells         22,911       22,987
cell_area_um2       564,525      563,192
timed_endpoints     24,218       24,282
wire_length_um      2,453,740    2,509,730
=================== ============ ===================================

The bench's window times are recorded too, so a change of the workload
run's length shows in the record check.

3 Other groups
==============

The groups that the record does not cover were run on the same layout
beside it, in an output folder of their own: gatesim (24 of 24, every run
on the synthesized and the routed netlist from three random starts and
from all ones), equiv, crossings, macros, grid, frozen and the rest, as
listed in the release run's record. The kit's extra DRC rules ran on the
new layout in the background (``make REVISION=final drc-extra``).
