=====================================================
Releases 1.0, 1.1 and 1.2: cells, power and margins
=====================================================

Run K3 is the census of the layouts of run W2 (commit 5877095), taken with
``make census`` and the same script and arguments as K1 and K2. Both
levels' totals equal sign-off's ``placed_cells`` (21,946 and 57,079) and both
power sums equal its ``power_mw`` (15.241 and 96.334 mW). The release run R3
builds the same commit from an empty build folder; its figures are given in
"R3: release run" and in the README. The 1.0 column is K1 and run R1, the
1.1 column K2 and run R2. Power is TT on the locked workload, with 3.0 mW
added to every register file and, at the top, each bank at its own run.

Outline and timing
==================

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - bank die
     - 140.94 x 46.98 um, 6,621.4 um²
     - the same
     - 134.136 x 44.820 um, 6,011.98 um²
   * - bank starting utilization (floorplan rule)
     - 52%
     - 45.5%
     - 52.3%
   * - top die
     - 295.92 x 147.96 um, 43,784.3 um²
     - the same
     - 282.528 x 141.480 um, 39,972.1 um²
   * - bank setup / hold (sign-off, ``func`` SS / worst FF)
     - +34.9 / +13.7 ps
     - +7.9 / +7.5 ps
     - +48.7 / +14.6 ps
   * - top setup / hold through the bank views
     - +14.0 / +4.4 ps
     - +11.9 / +12.3 ps
     - +33.9 / +10.5 ps
   * - flat setup / hold through the banks (own check)
     - +16.10 / +3.42 ps
     - +7.38 / +7.44 ps
     - +31.40 / +10.98 ps
   * - insertion / skew through the hierarchy (own check)
     - 415.5 / 23.1 ps
     - 562.5 / 77.4 ps
     - 486.8 / 34.0 ps
   * - block power
     - 114.67 mW
     - 95.19 mW
     - 96.33 mW
   * - placed cells, four banks and the top
     - 169,549
     - 143,886
     - 144,863

Cells by function
=================

.. list-table::
   :header-rows: 1

   * - class
     - bank 1.0
     - bank 1.1
     - bank 1.2
     - top 1.0
     - top 1.1
     - top 1.2
   * - flops behind a clock gate
     - 0 of 2,583
     - 2,538
     - 2,538
     - 0 of 7,704
     - 6,570
     - 6,570
   * - clock gates
     - 6
     - 46
     - 150
     - 8
     - 199
     - 206
   * - clock tree cells
     - 165
     - 649
     - 430
     - 297
     - 1,034
     - 875
   * - reset tree cells
     - 21
     - 35
     - 34
     - 131
     - 129
     - 133
   * - ``scan_en`` tree cells
     - 398
     - 460
     - 533
     - 1,389
     - 1,116
     - 1,138
   * - buffers on the bank outputs
     -
     -
     -
     - 1,237
     - 1,327
     - 1,256
   * - hold buffers
     - 374
     - 1,015
     - 985
     - 2,517
     - 3,535
     - 3,344
   * - other repair and slew buffers
     - 9,583
     - 7,552
     - 7,621
     - 22,345
     - 20,943
     - 21,048
   * - enable muxes
     - 2,498
     - 1
     - 1
     - 4,989
     - 866
     - 867
   * - other logic
     - 10,694
     - 9,332
     - 9,609
     - 23,644
     - 20,321
     - 20,508
   * - placed cells
     - 26,322
     - 21,673
     - 21,946
     - 64,261
     - 57,174
     - 57,079

K2's top count (57,174) is that of F20; R2's layout had 57,194 after the
ECO of F23.

Power by group
==============

.. list-table::
   :header-rows: 1

   * - group, mW
     - bank 1.0
     - bank 1.1
     - bank 1.2
     - top 1.0
     - top 1.1
     - top 1.2
   * - flops
     - 2.599
     - 0.182
     - 0.183
     - 8.346
     - 3.777
     - 3.791
   * - clock tree and gates
     - 1.464
     - 0.467
     - 0.764
     - 4.209
     - 3.163
     - 2.904
   * - register files, with 3.0 mW each
     - 13.948
     - 13.945
     - 13.945
     - 22.03
     - 22.03
     - 22.034
   * - logic and buffers
     - 0.371
     - 0.319
     - 0.350
     - 6.557
     - 6.561
     - 6.641
   * - level, the top with its four banks
     - 18.382
     - 14.913
     - 15.241
     - 114.673
     - 95.180
     - 96.334

The bank's clock power rose from 0.467 to 0.764 mW: 150 gate copies in place
of 46 gates, each driving its own short branch. The tree itself fell from 649
to 430 cells, and the clock wire at the tree stage from 18,556 to about
11,000 um (runs H1 to H10).

Hold buffers by cause
=====================

Each hold buffer is traced back through buffers and inverters to its source
and forward to the pins it feeds.

.. list-table::
   :header-rows: 1

   * - cause
     - bank 1.1
     - bank 1.2
     - top 1.1
     - top 1.2
   * - scan chain
     - 161
     - 169
     -
     - 237
   * - input port
     - 467
     - 547
     - 1,773
     - 1,652
   * - register file
     - 111
     - 120
     -
     - 20
   * - register to register
     - 276
     - 149
     -
     - 1,435
   * - total
     - 1,015
     - 985
     - 3,535
     - 3,344

The bank's input port buses with the most hold buffers are ``st_addr``
(148), ``lk1_addr`` (92), ``lk0_addr`` (75) and ``st_ssn`` (65); at the top
``chk0_addr`` (223), ``std_req_data`` (171), ``chk0_svw`` (108) and
``ld1_req_addr`` (88). The 1.1 split at the top was given by port only
(census of commit 4be5048 on the F20 layout). The port buffers still
dominate, since the port budgets count from the mean clock arrival; the
bank's worst hold path in run X4 was a scan path between entries whose
clocks arrived 32 ps apart at FF. The hold repair of 1.2 keeps 40 ps of setup at the bank and
20 ps at the top, so no hold buffer takes a setup path below those margins.

Fanouts not taken
=================

The ``scan_en`` tree (1,138 cells at the top, 533 a bank) and the bank-output
repeaters (1,256) were left as the flow builds them. ``scan_en`` is held
constant by case analysis in every functional mode, so its tree costs
leakage and cells but no timing and no switching power on the workload; a
pipelined ``scan_en`` would change the interface's shift protocol, and a
copy per bank side was not tried. The bank-output repeaters
drive wires of up to about 230 um along the spine to the data queue and the
check unit, where the floorplan puts their loads; with 144,863 cells the
block is within its 145,000 target, so neither was needed for a target.
