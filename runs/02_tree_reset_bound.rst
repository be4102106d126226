.. ====================================================================
.. 02_tree_reset_bound.rst
.. Reset input paths after the clock tree
.. ====================================================================

==========================================
Run 2: reset input paths after the tree
==========================================

1 Failure
=========

The first run with clock trees failed setup at the slow corner on the two
reset inputs alone (WNS -0.556 ns, TNS -0.993 ns, hold -0.044 ns in
``shift`` at the fast corner). Both ``rst_n`` and ``aresetn`` are bounded
to 2.0 ns by ``set_max_delay -ignore_clock_latency`` on their way into the
first flip-flop of their synchronizers. Their input delays were written
against the registers' mean clock arrival, and behind the tree that
reference added about 1.8 ns of insertion delay to the ports' arrival,
which the bound then had to absorb.

2 Fix
=====

The reset input delays are now set against the clock edge, so that only
the route from the pin to the synchronizer counts against the bound. The
port budgets of the data interfaces keep their reference to the mean
arrival. The hold miss in ``shift`` came from shift-mode paths that the
repair did not see, and the tree stage now loads the shift constraints as
a second mode. The figures before and after are listed below.

======================= ======== ========
Figure                  Before   After
======================= ======== ========
Setup WNS (ns)          -0.556   +0.700
Setup TNS (ns)          -0.993   0
Hold WNS (ns)           -0.044   +0.099
======================= ======== ========
