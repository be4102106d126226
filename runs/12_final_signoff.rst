.. ====================================================================
.. 12_final_signoff.rst
.. First whole sign-off of the final revision
.. ====================================================================

==================================================
Run 12: first whole sign-off of the final revision
==================================================

1 Cause
=======

The layout of run 11 was signed off with the final revision's own
configuration at commit cd7b521. A first start of the run at commit
5411a55 stopped at the design check, which allows at most 12 bench runs
where the final bench had 15. The four residual sequences were then put
into one run, ``residual``, and the run was started again.

2 Result
========

All 30 checks that judge the design passed in 47 minutes. The record check
failed, because the run record held no figures of the new configuration
yet, so the verdict was SIGNOFF FAIL. The last lines are shown below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 283 s
   PASS  frozen       3 of 3 items passed, 311 s
   PASS  lvs          11 of 11 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iseo_tcn_final: run once with --record, and commit it
   figures: bench_mac_busy_pct=94.9 synth_cells=22877 ... power_mw=22.951 setup_slack_ns=0.78641 hold_slack_ns=0.033008
   SIGNOFF FAIL iseo_tcn_final (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The worst slack of each mode and corner is listed below against the base
(run 9). Setup is bound by the reset inputs in both revisions, and hold by
an SRAM input.

====== ====== ======== ======== ======== ========
Mode   Corner Setup    Setup    Hold     Hold
              base     final    base     final
====== ====== ======== ======== ======== ========
func   slow   +0.915   +0.786   +0.282   +0.183
func   typ    +1.321   +1.221   +0.150   +0.096
func   fast   +1.555   +1.481   +0.066   +0.033
shift  slow   +17.549  +16.156  +0.282   +0.183
shift  typ    +20.053  +19.141  +0.150   +0.096
shift  fast   +21.397  +20.794  +0.066   +0.033
====== ====== ======== ======== ======== ========

The other figures of the final revision were: coverage 99.34% of lines
and 98.54% of branches, mutants 28 of 30 and 20 of 20, FIGURE
mac_busy_pct 94.9, power 22.95 mW, static IR drop 0.081% on VDD and
0.058% on VSS, 0 DRC violations, LVS clean, and the frozen outline, pins
and pin order equal to the base's.

3 Diagnosis
===========

The least hold slack, +0.033 ns at the fast corner, is on
``u_writeback.hist_write_mask[4]`` into the byte mask of history bank 1.
The flow's repair holds a margin of 0.15 ns in its own extraction, where
this path read +0.058 ns after routing. Sign-off takes the minimum RC at
the fast corner. The same pins bound hold in the base, where they read
+0.066 ns. The path passes, so no ECO was made.

The two surviving mutants are the two that survive in the base, in the
same lines of the AXI slave and the register file.

4 Not judged
============

The SRAMs are black boxes in DRC and LVS, density was not checked, and 364
of 17,759 compare points of the rtl check rest on 20,000 random cycles.
