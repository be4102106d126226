.. ====================================================================
.. 31_sp_signoff.rst
.. Run record of the single-port derivative's sign-off and benches
.. ====================================================================

=======================================================================
Run 31: sign-off, record rows and benches of the single-port derivative
=======================================================================

1 Runs
======

The layout of run 30 went through the sign-off command in the main build
folder on 2026-12-21, each run in an output folder of its own, as listed
below.

.. code-block:: text

   record_sp      bench size placement routing power slack
                  constrained exceptions sdc clocks (--record)   23:13, 4 min, 10 passed;
                                                                 record: 19 figures written
                                                                 to runs/signoff.csv
   iseo_tcn_sp_idle_power  power (make REVISION=sp
                  signoff-power-idle)                            23:17, 1 passed,
                                                                 power_mw=2.304
   drc-extra-iseo_tcn_sp   drc with the kit's extra rules        23:18, 30 min 26 s, 862 rules,
                                                                 0 markers
   iseo_tcn_sp    the whole configuration (make REVISION=sp
                  signoff-run)                                   23:17, 30 min 32 s,
                                                                 SIGNOFF PASS, 30 passed;
                                                                 record 21 of 21

The second whole run passed every check (N/A: frozen, rebuilt, levels
and faults), its goals (occupancy, die area, width and height) and its
record check, with every figure equal to the rows. ``make REVISION=sp
handoff`` then wrote the derivative's hand-off views from it and passed
its 47 checks. The record rows hold the first whole run's figures (run
30), which the record run measured again: setup +0.919 ns, hold +0.091 ns, 47.793 mW,
23,135 synthesized cells, 556,005 um2 of cells, a die of 2,701,446 um2,
2.35 m of wire and 94.9 % MAC occupancy.

2 Power
=======

The derivative's power over the two windows of the Iseo-TCN design
specification, section 17.1, at the typical corner, is listed below
against the final's of release 1.3.

=========== ============== ======================= ===============
Window      Final (run 28) Derivative              Difference
=========== ============== ======================= ===============
computing   48.556 mW      47.793 mW (run 30)      -0.763 mW
waiting     2.433 mW       2.304 mW (this run)     -0.129 mW
=========== ============== ======================= ===============

Both windows rest on the kit's SRAM models, which give a deselected
macro no power while its clock runs (as for the final).

3 Benches
=========

The collision monitor (``make REVISION=sp bench-sp-collision``, 319 s
with its build) ran the 12 bench runs of the RTL inside the bank
monitor. Every named case was reached, and no bank was read and written
at one edge. The counts are those of the Iseo-TCN design specification,
section 19.3. The bank accesses over all runs are listed below.

.. code-block:: text

   bank 0      50291 writes    106457 reads
   bank 1      54336 writes     58884 reads
   bank 2      47046 writes     88693 reads
   bank 3      49744 writes     52180 reads
   bank 4      46073 writes     86889 reads
   bank 5      48700 writes     50988 reads
   bank 6      45395 writes     96584 reads
   bank 7      48444 writes     54692 reads

The broken copies of the schedule are listed below
(``make REVISION=sp bench-sp-collision-bad``). Each makes a bank read and
write at one edge, or makes an access that no known source explains.

.. code-block:: text

   wrapper  read_early        %Error: iseo_hist_bank.sv:33: Assertion failed in
                              g_hist[1].u_hist_bank: history bank: read and write at one edge
   wrapper  writeback_late    the same assertion
   guard    read_early        BENCH FAIL workload cycle 19164: result frame 0 beat 0:
                              expected 04031f10, seen 04031f15
   guard    read_early_unmasked
                              %Error: history_sram_guard.v:58: Assertion failed in
                              g_hist[1].u_hist_bank.u_sram
   monitor  read_early        BENCH FAIL workload cycle 19121: bank collision: bank 1 read
                              and written at edge 19122, write-back
   monitor  writeback_late    BENCH FAIL workload cycle 19122: bank collision: bank 1 read
                              and written at edge 19123, write-back
   monitor  read_at_setup     history read at edge 19115 with no tap issue
   monitor  write_unasked     history write at edge 18864 with no writer
   summary  read_early, writeback_late
                              case a (layer change) has a read and a write of one bank at
                              one edge

``read_early`` moves the sequencer's gap to the first read of a layer one
edge earlier, ``writeback_late`` delays the write-back by one register.
The wrapper set keeps the wrapper's assertion, the guard set removes it
and runs the history macro's model shell in place of the kit's model, as
the netlist runs do, and the monitor set removes it and runs under the
collision monitor. The 10 copies took 1,367 s, two at a time.

The copy whose first read of a layer comes one edge early shows the
weakness of the macro model's check: with the wrapper's read mask in
place, the meeting reaches the macro as a write alone, so the model's
check stays silent and only the bench's result check fails. The check
fires only when the read mask is removed as well.

The RESULTS_SENT and ID copies of the derivative
(``make REVISION=sp bench-sp-bad``) were all caught:

.. code-block:: text

   combinational, clear_wins, no_push_term, no_empty_term, no_pending,
   pending_kept, pending_no_reset, enable_ignored     BENCH FAIL results_sent ...
   id_wrong    ID 15e17c03: feature bits base, residual, results sent must read 1, 1, 1
   id_final    ID 15e07c07: bits 31:8 must read 15E17C, the single-port derivative

The 10 copies took 1,368 s, three at a time.

The final's engine gate monitor, whose gate, sequencer and register file
the derivative shares, ran on the derivative's 12 runs at commit 046a525
(``make REVISION=sp bench-sp-gate``, 272 s) and passed. Its broken copies
on the derivative's sources (``make REVISION=sp bench-sp-gate-bad``, among
them the two surviving mutants) were started once and stopped before any
copy ran, so they are not checked on the derivative; on the final they
are all caught (run 32).

4 Not checked
=============

The collision monitor ran on the RTL in the two-state simulator only,
not on a netlist, not in scan mode and not in the four-state simulator.
Its checks for a clear during a pass and the summary's failures on a
missing log were not seen to fail. No broken copy moves the frame copy's
timing. ENABLE during stopping arose once, in the ordering run.
