.. ====================================================================
.. 03_first_route.rst
.. First routed database and GDS
.. ====================================================================

===============================
Run 3: first route to GDS
===============================

1 Result
========

The flow ran from synthesis to a merged GDS in about 2.5 minutes on eight
threads. Global routing left two gcell edges one track over their
adjusted capacity, all with free tracks, and detailed routing ended with
no marker. The timing of the final database with extracted parasitics is
shown below (ns).

.. code-block:: text

   Stage    Mode   Corner     Setup       TNS      Hold  Hold TNS Limits
   final    func   slow      0.804     0.000     0.172     0.000      0
   final    func   fast      1.494     0.000     0.063     0.000      0
   final    shift  slow     16.758     0.000     0.172     0.000      0
   final    shift  fast     20.827     0.000     0.063     0.000      0

2 Clock trees
=============

The clock report after routing gives the arrivals by sink group below
(slow corner, ns). The SRAM branch leads the register mean by 0.652 ns
against the planned 0.7 ns, and the ``aclk`` registers lie 8 ps from the
``clk`` register mean (design review R9).

.. code-block:: text

   Corner Group                   Sinks      Min     Mean      Max     Skew
   slow   clk registers            4470    1.292    1.383    1.439    0.147
   slow   clk port registers         74    1.292    1.333    1.372    0.080
   slow   aclk registers            166    1.368    1.391    1.393    0.025
   slow   clk SRAM pins              18    0.725    0.731    0.735    0.010

A distance setting for the tree's root buffering (160 to 200 um) gave a
tree of 26 to 38 levels and 2.8 to 3.3 ns of insertion delay, against 7
to 8 levels and 1.5 ns without it, so it is left unset.

3 Open
======

SRAM input hold falls from 0.1 ns at global route to 0.063 ns after
extraction at the fast corner. The ECO stage restores 0.128 ns for about
590 cells, but the base database does not include it yet. DRC and LVS
decks, power and IR drop were not run in this record.
