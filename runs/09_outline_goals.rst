.. ====================================================================
.. 09_outline_goals.rst
.. Base revision signed off against the locked outline
.. ====================================================================

===========================================================
Run 9: base revision signed off against the locked outline
===========================================================

1 Cause
=======

At RTL freeze the outline joined the locked limits as three goals: a die
area of 3,839,000 to 3,841,000 um2, a width of 2399.9 to 2400.1 um and a
height of 1599.9 to 1600.1 um. The goals need the figures of a run, so the
base layout of run 8 was signed off once more, unchanged, at commit
c028b57, which holds the new copy of the limits. The layout inputs equal
those of runs 7 and 8.

2 Result
========

The whole run took 47 minutes, 46 of them in the DRC deck. The sign-off
command ended with SIGNOFF PASS, with 30 checks passed and four not
applicable (frozen, rebuilt, levels and faults have nothing listed). The
goals check now judges seven items, the throughput goal and the three
outline goals at each bound. Every figure equals its value in runs 7 and
8. The last lines of the run are shown below.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 987 s
   PASS  drc          3 of 3 items passed, 2780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=3.84e+06 core_area_um2=3.7167e+06 cell_area_um2=5.2039e+05
            ... setup_slack_ns=0.91462 hold_slack_ns=0.065665
   SIGNOFF PASS iseo_tcn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The measured outline is listed below against the goals.

============ ============== ==========================
Figure       Run 9          Goal
============ ============== ==========================
die area     3,840,000 um2  3,839,000 to 3,841,000 um2
die width    2400.0 um      2399.9 to 2400.1 um
die height   1600.0 um      1599.9 to 1600.1 um
============ ============== ==========================

3 Not judged
============

The project's own checks of the layout were not run again, because the
layout is the one of run 8, where they passed. The limits of run 8 that
were not judged still apply: the SRAMs are black boxes in DRC and LVS,
density was not checked, and 348 of 17,048 compare points of the rtl check
rest on 20,000 random cycles.
