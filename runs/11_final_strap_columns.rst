.. ====================================================================
.. 11_final_strap_columns.rst
.. Port buffers held and strap columns at half density
.. ====================================================================

=================================================================
Run 11: port buffers held, strap columns placed at half density
=================================================================

1 Cause
=======

Run 10 left ``scan_in[7]`` without its port buffer and reached no edge
over capacity only at a low placement density. The fixes below were
judged at global route, one after the other, at commit 5411a55's scripts.

2 Fixes
=======

The port buffers are held with ``set_dont_touch`` in a hook of the final
revision that runs before the post-tree repairs. The buffer of
``scan_in[7]`` then stayed to the end. With the repair changed, the same
placement at 0.55 left 2 gcell edges over capacity.

The congestion report placed both edges at x = 943 to 950 um, at y = 979
and 1094 um, with capacity 4 and demand 5 in the vertical direction. The
nets crossing them are descriptor fields of the register file
(``u_regs.g_layer[8].residual_scale``, ``u_regs.g_layer[9].taps``). The
x position is that of a TopMetal1 strap pair. The rails reach each strap
through a via stack at every row, and the stacks take vertical tracks
from Metal2 to Metal5 in the gcell column under the strap. The 800
descriptor registers, 144 more than in the base, sit above the
requantizer across two of these columns.

Two changes went into the global placement of the final revision. Each
descriptor register keeps two free sites on each side, and a band of 4 um
on each side of every TopMetal1 strap is filled to half density at most
(32 partial blockages over the core height). The density returned to the
base's 0.60.

3 Result
========

The steps are listed below, with the flow's own timing at global route.

====================================== ======= ======= ========
Placement                              Setup   Hold    Edges
====================================== ======= ======= ========
density 0.55, port buffers held        +0.331  +0.134  2
density 0.60, descriptor padding       +0.551  +0.146  2
density 0.60, padding, strap bands     +0.787  +0.150  0
====================================== ======= ======= ========

The last placement was routed with 0 router markers and 0 antenna
violations. Setup at the slow corner was +0.812 ns and hold at the fast
corner +0.058 ns in the flow's extraction, with 30,756 cells at 55.3 %
utilization. The layout comparison script found the die, core, 207 pins,
10 macros and 3,967 strap shapes on Metal5 and TopMetal1 equal to the
base.

4 Not judged
============

The sign-off command was not run on the intermediate placements. The
half-density bands were not tried on the base revision, whose layout is
frozen.
