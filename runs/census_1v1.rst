=====================================================
Release 1.1 against 1.0: cells, power and gated flops
=====================================================

Run K2 is the census of the layouts of run F20, which sign-off runs F21
(bank) and F22 (top) judged, taken with the same script and arguments as the
baseline K1 ("Release 1.0 baseline: cells by function and power by unit").
Both levels' totals equal sign-off's ``placed_cells`` and both power sums
equal its ``power_mw``. The power figures are TT on the locked workload, with
3.0 mW added to every register file by the locked limits and, at the top,
each bank at its own run.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - bank 1.0
     - bank 1.1
     - top 1.0
     - top 1.1
   * - flops behind a clock gate
     - 0 of 2,583
     - 2,538 (98.3%)
     - 0 of 7,704
     - 6,570 (85.3%)
   * - clock gates
     - 6
     - 46
     - 8
     - 199
   * - clock tree cells
     - 165
     - 649
     - 297
     - 1,034
   * - reset tree cells
     - 21
     - 35
     - 131
     - 129
   * - ``scan_en`` tree cells
     - 398
     - 460
     - 1,389
     - 1,116
   * - buffers on the bank outputs
     -
     -
     - 1,237
     - 1,327
   * - hold buffers
     - 374
     - 1,015
     - 2,517
     - 3,535
   * - other repair and slew buffers
     - 9,583
     - 7,552
     - 22,345
     - 20,943
   * - enable muxes
     - 2,498
     - 1
     - 4,989
     - 866
   * - other logic
     - 10,694
     - 9,332
     - 23,644
     - 20,321
   * - placed cells
     - 26,322
     - 21,673
     - 64,261
     - 57,174
   * - power: flops
     - 2.599 mW
     - 0.182 mW
     - 8.346 mW
     - 3.777 mW
   * - power: clock tree and gates
     - 1.464 mW
     - 0.467 mW
     - 4.209 mW
     - 3.163 mW
   * - power: register files, with 3.0 mW each
     - 13.948 mW
     - 13.945 mW
     - 22.03 mW
     - 22.03 mW
   * - power: logic and buffers
     - 0.371 mW
     - 0.319 mW
     - 6.557 mW
     - 6.561 mW
   * - power of the level
     - 18.382 mW
     - 14.913 mW
     - 114.673 mW
     - 95.180 mW

The four banks and the top place 143,866 cells (1.0: 169,549) and the block
takes 95.18 mW on the workload (1.0: 114.67 mW). The banks' share fell from
73.53 to 59.65 mW and the top's own logic from 19.11 to 13.50 mW. The
register files' power is unchanged: the workload reads and writes them in
almost every cycle, and their 3.0 mW additions are fixed.

By unit, the top's own cells (not counting the 28,724 that layout added) and
their power moved so:

.. list-table::
   :header-rows: 1

   * - unit
     - cells 1.0
     - cells 1.1
     - power 1.0
     - power 1.1
   * - ``u_check``
     - 8,269
     - 6,625
     - 2.378 mW
     - 1.496 mW
   * - ``u_replay``
     - 8,316
     - 5,607
     - 2.171 mW
     - 0.932 mW
   * - ``u_route``
     - 6,201
     - 4,644
     - 2.076 mW
     - 0.966 mW
   * - ``u_forward``
     - 2,683
     - 2,576
     - 1.126 mW
     - 0.967 mW
   * - ``u_sdq``
     - 3,184
     - 2,027
     - 0.937 mW
     - 0.431 mW
   * - ``u_commit``
     - 2,416
     - 2,409
     - 0.762 mW
     - 0.702 mW
   * - ``u_apb``
     - 1,541
     - 1,554
     - 0.325 mW
     - 0.114 mW
   * - layout-added cells
     - 28,666
     - 28,724
     - 9.159 mW
     - 7.680 mW

Where the cells went
====================

The enable muxes are gone, apart from the drain buffer of ``u_commit`` (436
flops) and registers written in most cycles. Every gated branch brought its
own tree cells, and the clock tree grew from 957 to 3,630 cells over the
block. Hold buffers grew from 4,013 to 7,595: the longer insertion delay
widens the hold window at the ports' first registers, and a gated flop has
no mux in front of its D pin to delay the data. The repair and slew buffers
fell by 9,500: 8,100 in the banks, whose logic shrank, and 1,400 at the top,
where the global placement keeps no buffers of its own any more (run G1) but
the setup repair after the tree added most of them back.

The ``scan_en`` tree (1,116 at the top, 460 a bank) and the bank outputs
(1,327 buffers at the top) were left as they are. The ``scan_en`` buffers
are the slew repair of a net with 7,900 loads at the top. A pipelined
``scan_en`` would need its registers kept out of the chains and would leave
the scan inputs of every flop timed in the functional modes, and it was not
tried. The bank output buffers are repeaters on wires of up to 230 um along
the spine. The reset tree stayed small (129 and 35), so the synchronizer was
not copied.

The command and the census reports are those of K1 with the build of F20:
``make census`` writes them to ``build/reports/``. The census was run on the
layouts of F20 itself; the release layouts differ from them only by the
routing of two split clock nets at the top (run F23).
