.. ====================================================================
.. 05_frozen_outline.rst
.. Layout on the outline fixed at RTL freeze
.. ====================================================================

==========================================
Run 5: layout on the frozen outline
==========================================

1 Change
========

At RTL freeze the die was fixed at 2400 x 1600 um, which gives 50.9%
starting utilization on the synthesized base netlist (Iseo-TCN design
specification, section 9.1). The RTL at freeze also opens the register
clock gates while the core reset is taken, which added about 55 cells
after synthesis. The same flow ran unchanged otherwise.

2 Result
========

The final timing with extracted parasitics is shown below (ns). Setup
improved by 0.41 ns against run 3, because the reset input, which bounded
the worst path, now lies closer to its synchronizer.

.. code-block:: text

   Stage    Mode   Corner     Setup       TNS      Hold  Hold TNS Limits
   final    func   slow      1.214     0.000     0.131     0.000      0
   final    func   fast      1.678     0.000     0.045     0.000      0
   final    shift  slow     17.917     0.000     0.131     0.000      0
   final    shift  fast     21.357     0.000     0.045     0.000      0
   check_routes: 0 markers, 0 antenna violations

The SRAM branch leads the register mean by 0.665 ns at the slow corner,
and the ``aclk`` register mean lies 16 ps from the ``clk`` register mean.
The table of the stages is compared with run 3 below.

============= ============ ============
Figure        Run 3        Run 5
============= ============ ============
Die           2420 x 1613  2400 x 1600
Setup WNS     +0.804       +1.214
Hold WNS      +0.063       +0.045
Overflow      2            2
Router DRC    0            0
Cell area     516,901 um2  516,843 um2
Utilization   53.6 %       54.4 %
============= ============ ============

Hold at the fast corner stays the thinnest margin. It falls from 0.074 ns
at global route to 0.045 ns after extraction, on byte-mask pins of the
history banks.
