.. ====================================================================
.. 04_signoff_full1.rst
.. First whole sign-off run, trial outline
.. ====================================================================

=============================================
Run 4: first whole sign-off, trial outline
=============================================

1 Result
========

The sign-off command ran every check on the routed design of run 3
(2420 x 1613 um, commit a380945, testbench as it stood at 17:27) in 41
minutes. Of its 30 checks, 26 passed, 4 did not apply, and four failed.
The lines of the summary are listed below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed, 851 s
   PASS  drc          3 of 3 items passed, 2320 s
   ERROR gatesim      11 of 12 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.78589 hold_slack_ns=0.045345 cell_area_um2=5.169e+05

The worst setup item is the reset input ``rst_n`` into its synchronizer
(+0.786 ns against its 2 ns bound). The worst hold item is at the fast
corner (+0.045 ns), into the byte mask of a history bank.

2 Failures
==========

The bench was being extended while the run started, and one of its
intermediate versions referred to a module inside the design. The
final-netlist build of the gate-level simulation and the activity run of
the power check both stopped on that line, so gatesim, power and ir could
not run. The check ``record`` had no ``runs/signoff.csv`` yet. None of
these is a fault of the layout. The next whole run uses the finished bench
and records its figures.

3 Not judged here
=================

Gate-level simulation, power and IR drop were not judged. The extra DRC
rules took 30 of the 41 minutes.
