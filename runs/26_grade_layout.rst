.. ====================================================================
.. 26_grade_layout.rst
.. Run record of the 150 MHz grade's layout
.. ====================================================================

============================================================
Run 26: layout of the 150 MHz grade
============================================================

1 First layout
==============

The grade's RTL is the final's with the ID 0x15E0_7D07. Its first layout
(commit 1f0a79c) fixed the 34 feature port registers at their pins, gave
the SRAM branch a 1.5 ns lead behind the register tree's root and put the
engine gate's copy on the SRAM branch beside the branch's tree, not at the
port. The flow closed it with setup +0.021 ns and hold +0.053 ns, register
mean 2.497 ns and a derated SRAM lead of 1.297 ns. The sign-off command's
timing groups failed it.

.. code-block:: text

   FAIL  slack   41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.04644 ns (at least 0),
         feat_valid to u_ingress.valid_pin$_DFF_PN0_/D; 5 of 10876 endpoints miss

2 Cause
=======

The feature budget counts from a register at the mean arrival, derated
late, to the port register, derated early, with no common-path credit. At
a 2.5 ns mean the derates took 0.31 ns of the 1.27 ns inside, the scan
flip-flop's setup 0.33 ns and the uncertainty 0.25 ns, which left 0.38 ns
for the input buffer and the hold delay cell of 0.33 ns that the fast
corner's hold had called for. The sum of the setup slack at the slow
corner and the hold slack at the fast corner, in slow-corner delay, does
not depend on where the register is clocked, so useful skew at the port
registers cannot help. It depends on the insertion delay, and on how much
more hold delay the repair puts in than the fast corner needs.

3 Attempts
==========

Each layout below was routed by the flow, and the sign-off command's
timing groups were run where the flow's figures were close to passing.
Slack is in ns, setup at the slow corner and hold the worst over modes
and corners.

=============================================== ======= ======= ======== ========
Layout                                          Flow            Sign-off
----------------------------------------------- --------------- -----------------
\                                               setup   hold    setup    hold
=============================================== ======= ======= ======== ========
A: lead behind the root (1f0a79c)               +0.021  +0.053  -0.046   \-
B: lead at the capture registers                -0.049  +0.101  \-       \-
C: as B, hold margin 0.05 ns                    -0.005  +0.021  -0.077   -0.005
D: as C, SRAM hold uncertainty, port skew       -0.033  +0.070  \-       \-
E: as C, SRAM hold uncertainty, none at ports   -0.011  +0.076  \-       \-
F1: as F below, one delay cell kept              +0.073  +0.060  -0.008   \-
F: as C, SRAM hold uncertainty, routed swap     +0.171  +0.060  +0.093   +0.068
=============================================== ======= ======= ======== ========

A gave the SRAM branch its 1.5 ns lead behind the register tree's root,
with a register mean of 2.50 ns.

In B the lead was given only at the 384 capture registers, whose two
clock gates got 8 and 7 buffers, and the register mean fell to 1.95 ns,
but the repairs, aiming at the 0.15 ns hold margin with the estimates of
the tree and global route stages, put three hold cells on each feature
input.

C lowered the hold margin of every repair to 0.05 ns. Its setup miss
came back to the delay cell alone, and sign-off found an SRAM data pin
0.005 ns short of hold, 55 ps less than the flow had read there.

D gave the SRAM clock pins 0.05 ns more hold uncertainty in the flow's
sessions and clocked the feature registers 0.13 ns after the mean, and E
instead timed the feature registers' hold without uncertainty in the
flow. Neither kept the tree stage's repair from a delay cell: its
estimate read about 0.08 ns less hold slack there than the routed wires
give.

F keeps C and the SRAM hold uncertainty of D, and a hook after detailed
routing extracts the wires, swaps each delay cell on a feature input for
the smallest buffer where the register's hold slack stays at 0.05 ns or
more (one input needed a second buffer), and routes those nets again.
Its first version, F1, swapped only for one buffer and kept the delay
cell of ``feat_data[9]``, whose input has no port buffer, and sign-off
read -0.008 ns there. F adds the second buffer where one is not enough.

.. code-block:: text

   post_detail_route_150: 33 delay cells at the feature inputs swapped for sg13g2_buf_1, 1 with a second one, 0 kept
   final    func   slow      0.171     0.000     0.225     0.000      0
   final    func   fast      0.669     0.000     0.060     0.000      0

4 Result
========

Layout F is the grade's layout. The figures of the flow, the clock report
and the sign-off command's timing groups on it are listed below.

================================= ===========================================
Figure                            Layout F
================================= ===========================================
register mean, SRAM pins, slow    1.953 ns, 1.203 ns (lead 0.750 ns)
capture registers                 nominal lead 1.462 ns, derated 1.140 ns at
                                  the worst of 384 (at least 1.1)
``aclk`` mean                     +0.050 ns from the ``clk`` register mean
port registers                    within 0.164 ns of their clock's mean
SRAM pins, slow                   input setup +2.730 ns, input hold +0.299 ns
SRAM pins, fast                   input hold +0.119 ns, output hold +1.577 ns
router markers, antennas          0, 0
hold cells                        about 520, against 1,125 in the final
sign-off setup and hold           +0.093 ns, +0.068 ns
================================= ===========================================

5 Not checked
=============

The hold swap is judged on the router's wires with the flow's extraction.
Sign-off's extraction corners (capacitance times 1.12 and 0.88) were only
seen through the timing groups' result. A layout with the capture lead
and the original 0.15 ns margin, but with the swap, was not tried.
