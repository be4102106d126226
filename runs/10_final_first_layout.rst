.. ====================================================================
.. 10_final_first_layout.rst
.. First layout of the final revision in the base outline
.. ====================================================================

==============================================================
Run 10: first layout of the final revision in the base outline
==============================================================

1 Cause
=======

The final revision was taken through the flow variant ``final`` for the
first time, with the floorplan, pins, SRAM places, halos and power grid
copied from the base's routed database. The layout scripts were those of
commit 65b1e6e, and the RTL was the residual add of the ECO patch as it
stood at 21:59. That RTL differs from the RTL of commit 3821071 only in
comments. A first pass with the base sources in place of the patch
reproduced the base layout (setup +0.914 ns, hold +0.082 ns, the same four
gcell edges over capacity), which showed the copied floorplan to be
complete.

2 Result
========

At the base's placement density of 0.60 the global route left 2 gcell
edges over their adjusted capacity, and 8 at 0.58. At 0.55 it left none,
and the layout was routed to GDS with 0 router markers. The sign-off
command was then run on it with the logic, timing and layout groups
only. It passed every check of those groups but one, as shown below.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 107 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   PASS  slack        42 of 42 items passed, 111 s
   PASS  frozen       3 of 3 items passed, 152 s
   figures: synth_cells=22877 ... setup_slack_ns=0.32877 hold_slack_ns=0.089811
   SIGNOFF FAIL iseo_tcn_final (not signed off): 20 passed; failed: electrical

3 Diagnosis
===========

The pre-tree hook had put a buffer on ``scan_in[7]``, as on every scan
port. The timing repair after the tree removed 629 buffers, and that one
among them, so the port was wired straight to the scan input of
``u_axi_slave.request_wdata[4]``. In the base revision the repair kept
it. The 0 edges over capacity at density 0.55 also proved fragile, since
0.58 gave 8, and the density cost about 0.3 ns of setup against 0.60.

4 Figures
=========

The figures of this run are listed below against the base (run 9).

=============================== =============== ===============
Figure                          Base, run 9     Final, run 10
=============================== =============== ===============
synthesized cells               21,529          22,877
placement density               0.60            0.55
edges over capacity, global     4               0
routed setup, func slow (flow)  +0.914 ns       +0.366 ns
sign-off setup                  +0.915 ns       +0.329 ns
sign-off hold                   +0.066 ns       +0.090 ns
routed cells, utilization       29,047, 54.5 %  30,687, 55.3 %
=============================== =============== ===============

5 Not judged
============

The function, deck and project groups were not run on this layout.
