.. ====================================================================
.. 13_final_record.rst
.. Run record of the final revision's figures
.. ====================================================================

==================================================
Run 13: run record of the final revision's figures
==================================================

1 Cause
=======

Run 12 failed only its record check, because ``runs/signoff.csv`` held no
row of the configuration ``iseo_tcn_final``. The sign-off command writes
the rows with its ``--record`` option, and with ``--only`` it writes the
figures of the checks that run.

2 Result
========

Two partial runs at commit cd7b521 on the layout of run 12 wrote the 14
figures that the base records. The bench, size, placement, routing, power
and slack checks gave ten, and the constrained, exceptions, sdc and clocks
checks gave the other four. Every check in them passed, and every figure
equals its value in run 12, as the lines below show.

.. code-block:: text

   N/A   record       10 figures were written to runs/signoff.csv, not compared
   figures: bench_mac_busy_pct=94.9 synth_cells=22877 die_area_um2=3.84e+06 core_area_um2=3.7167e+06
            cell_area_um2=5.4949e+05 wire_length_um=2.3911e+06 power_mw=22.951 period_ns=8.333
            setup_slack_ns=0.78641 hold_slack_ns=0.033008
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=24050 exceptions=9 excepted_endpoints=8 max_delays_ns=2

3 Not judged
============

A partial run is not a sign-off. The verdict of the final revision is
that of the release run, which compares its figures with these rows.
