.. ====================================================================
.. 01_trial_placement.rst
.. First synthesis and placement of the full design
.. ====================================================================

====================================
Run 1: trial synthesis and placement
====================================

1 Result
========

The full design (all ten SRAMs, 16 MAC columns) was synthesized and
placed on the planned floorplan at the specification's 120 MHz. Synthesis
gave 21,423 cells and 4,636 registers (the sign-off size check counts
21,474). The scan swap raised the register area, and placement ended
with 27,040 standard cells at 52.9 % utilization.

The summary of the detailed placement at the slow corner in ``func``,
with 5 % derates and 0.25 ns of setup uncertainty, is shown below.

.. code-block:: text

   Standard cells         27040
   Cell area              492733 um2
   Macro area             1505406 um2
   Core area              3775411 um2
   Utilization            52.9 %
   Worst slack            0.694 ns
   TNS                    0.000 ns

2 Paths
=======

After global placement the worst path was the requantizer's scale
multiply (40 levels from ``u_requant.scale[9]`` to
``u_requant.partial_high[30]``, +0.608 ns). After detailed placement the
five worst paths are all SRAM read paths from ``B_DOUT`` into the capture
registers of ``u_gather``, each with one buffer and about 7.06 ns of
arrival (+0.694 to +0.711 ns). These are the paths the plan expected to
set the clock, and they were met with ideal clocks. The early SRAM clock
branch of the clock-tree stage is meant to add its lead to them.

3 Decision
==========

With 16 MAC columns the design synthesizes to about 21,500 cells, well
below the 30,000 of the estimate, so the parameter stays at 16 and the
real count is the planned size (Iseo-TCN design specification). No RTL
change was needed for placed timing, since the slack was positive.
