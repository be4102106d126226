.. ====================================================================
.. 06_signoff_full2.rst
.. Whole sign-off run on the frozen outline
.. ====================================================================

==============================================
Run 6: whole sign-off on the frozen outline
==============================================

1 Result
========

The sign-off command ran every check on the layout of run 5 (commit
cd90542: RTL frozen at e3361a4, die 2400 x 1600 um) in 41 minutes and
ended with SIGNOFF PASS. Of its 34 checks, 29 passed and five did not
apply (frozen, rebuilt, levels and faults have nothing listed, and record
wrote ``runs/signoff.csv`` instead of comparing with it). The run was
started with ``--record``, which generated ``runs/signoff.csv``. The last
lines of the run are shown below.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed, 846 s
   PASS  rtl          7 of 7 items passed, 748 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  ir           2 of 2 items passed, 567 s
   figures: ... power_mw=22.28 period_ns=8.333 setup_slack_ns=1.2151 hold_slack_ns=0.005705
   SIGNOFF PASS iseo_tcn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Timing
========

The worst slack of each mode and corner is listed below (ns). The worst
setup item is the bounded path of ``aresetn`` into its synchronizer, and
the worst hold item is the byte mask of history bank 6
(``u_writeback.hist_write_mask[24]`` to ``A_BM[0]``) at the fast corner.

====== =================== ======= ======
Mode   Corner              Setup   Hold
====== =================== ======= ======
func   slow_1p08V_125C     +1.215  +0.180
func   typ_1p20V_25C       +1.504  +0.080
func   fast_1p32V_m40C     +1.678  +0.006
shift  slow_1p08V_125C     +17.62  +0.180
shift  typ_1p20V_25C       +20.10  +0.080
shift  fast_1p32V_m40C     +21.43  +0.006
====== =================== ======= ======

The hold margin at the fast corner is 5.7 ps. The flow measured 45 ps on
the same path with its own extraction, so the sign-off timer reads about
40 ps less there. The margin is positive but thin. The ECO stage (``make
eco``) raised the flow's hold figure to 0.128 ns on the trial layout for
about 590 cells. It was not applied to this database.

3 Other figures
===============

The figures of the other checks are listed below.

============================ ============================================
Figure                       Value
============================ ============================================
Power, workload, typical     22.28 mW (macros 4.09 mW, clock 5.40 mW)
Static IR drop               VDD 0.068 %, VSS 0.071 % (0.856 mV)
Clock skew, port skew        0.183 ns, 0.086 ns (limit 0.5 ns)
Clock slew at typical        64 ps (limit 150 ps)
DRC, LVS, antenna, router    0 markers, 0 opens, 0 shorts, 0 violations
Coverage                     98.95 % of lines, 98.08 % of branches
Mutants                      28 of 30, and 20 of 20 in control logic
Wire length                  2.22 m, Metal2 to Metal5 only
============================ ============================================

4 Not judged
============

The SRAMs are the kit's black boxes, so DRC and LVS check only their
edges. The IR drop is static and fed over the block's 16 TopMetal1 pin
shapes of each net, so the chip grid's own drop adds to it. Density was
not checked. Of the rtl check's 17,048 compare points, 349 rest on 20,000
random cycles instead of a proof (``u_bank_alloc.region_size`` and the
region bases). The two surviving mutants (``request_wdata`` never reset,
``read_waiting`` stuck at 0 in the request acceptance) could not be shown
at the ports by any test so far; neither was proved equivalent.
