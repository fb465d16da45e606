==================================
F1: first whole sign-off of a bank
==================================

The sign-off command was run once, whole, on the routed bank in ``build/``
(the bank of run B11, RTL of commit f5337bb with the testbench of fc99114),
eight cores, about 15 minutes. Twenty-five checks passed, among them every
timing group (54 slack items over three modes and three corners), electrical,
clocks, routing, DRC, LVS, equivalence against the synthesized netlist and the
RTL, the gate-level runs of the bench and coverage.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.521 % (at most 0.5), 3.65 mV at g_lookup[0].u_table.u_macro (61.268, 27.264)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lsq_bank

The drop is at the lane-0 table copy, which one VDD M5 strap crossed at the
5.376 um pitch while the other two macros got two. A trial with the M5 straps
at half that pitch read 0.248%, so the grid now uses 2.688 um on M5 and keeps
the M6 straps, which are the bank's supply pins, where they were. The same
rebuild (run B15) also reserves a third of all M6 tracks for the top, chosen
among the tracks the straps leave free.

.. list-table::
   :header-rows: 1

   * - figure
     - F1 (B11)
     - B15
   * - setup slack, func SS
     - +27.1 ps
     - +13.5 ps (flow's extraction)
   * - hold slack, func FF
     - +13.0 ps
     - +13.4 ps (flow, SS)
   * - router violations
     - 0
     - 0
   * - VDD drop
     - 0.521%
     - not yet rerun
   * - M6 tracks open for the top
     - 27.7%
     - 33.8%

The mutant survivors went to the testbench (better tests, not design
changes). The record check needs one run with ``--record`` once the other
checks pass. Sign-off has not been rerun on B15 yet.
