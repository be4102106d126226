.. ====================================================================
.. 08_signoff_repeat.rst
.. Whole sign-off repeated from a clean build
.. ====================================================================

=================================================
Run 8: whole sign-off repeated from a clean build
=================================================

1 Cause
=======

The layout of run 7 was rebuilt by ``make signoff`` from an empty build
folder at commit 1250aad, whose layout inputs equal those of 2d71caf, and
signed off again with version 1.6d of the sign-off command. The run
checks that the committed files rebuild the signed-off layout, and it is
the first whole run that compares its figures with ``runs/signoff.csv``.

2 Result
========

Synthesis to GDS took about 4 minutes, and the whole target 45 minutes.
The sign-off command ended with SIGNOFF PASS. Of its 34 checks, 30 passed
and four did not apply (frozen, rebuilt, levels and faults have nothing
listed). Every figure equals its value in run 7, and the record check
passed on all 14 recorded figures. The last lines of the run are shown
below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 725 s
   PASS  lvs          11 of 11 items passed, 897 s
   PASS  drc          3 of 3 items passed, 2436 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=22.301 period_ns=8.333 setup_slack_ns=0.91462 hold_slack_ns=0.065665
   SIGNOFF PASS iseo_tcn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks of the layout passed in the same target, as
listed below.

======================== ======= ================================================
Check                    Result  Figure
======================== ======= ================================================
check-floorplan          pass    utilization, keep-outs, pin sides, layers, R3
check-scan-shift         pass    eight chains shift on the final netlist
check-fourstate          pass    no control output unknown after reset (RTL)
check-fourstate-netlist  pass    the same on the final netlist
latency-probe            pass    10 cycles, bound 12
clock-report             pass    SRAM branch 0.690 ns ahead of the clk register
                                 mean, aclk register mean +0.066 ns from it
======================== ======= ================================================

3 Antenna probe
===============

The kit's antenna deck counts a gate as protected when any diode shares
its net, even one that only a higher metal joins. A copy of the deck that
gives no such credit was run on the GDS of this run, outside the sign-off
command, in 16 minutes. It reported no violation. This copy was not seen
to fail on a bad layout, so its clean result is weaker than that of a
check that was.

4 Not judged
============

As in run 7, the SRAMs are black boxes in DRC and LVS, the IR drop is
static and fed over the block's own TopMetal1 pins, density was not
checked, and 348 of 17,048 compare points of the rtl check rest on
20,000 random cycles. The two surviving mutants are discussed in the
Iseo-TCN design review, section 6.
