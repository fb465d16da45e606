===========================================================
Release 1.0 baseline: cells by function and power by unit
===========================================================

Run K1 splits the placed cells of the release-1.0 layouts by function and
their power on the sign-off workload by unit. The layouts are those of runs
F10 (bank) and F11 (top) at commit 12c6d5d. The build that was read is the
release-1.0 build, whose final DEF files have the digests that F10 and F11
recorded (``f0c6705b...`` for the bank, ``811954fb...`` for the top), so its
layouts are byte for byte those of the two runs. The power figures are those
of the same sign-off runs.

``make census`` writes its reports into ``$(B)/reports``, and the release
build is read-only, so the target was not run against it. The script was run
directly with the arguments that the target passes, reading the release
build and writing into the work tree's own build folder:

.. code-block:: text

   R=/var/cache/lavatera/build
   L=/opt/orfs/flow/platforms/asap7/lef
   LEFS="--lef $L/asap7sc7p5t_28_L_1x_220121a.lef --lef $L/asap7sc7p5t_28_R_1x_220121a.lef
         --lef $L/asap7sc7p5t_28_SL_1x_220121a.lef --lef $L/asap7sc7p5t_28_SRAM_1x_220121a.lef
         --lef $R/kit/fakeregfile_128x64.lef --lef $R/kit/fakeregfile_64x64.lef"
   python3 scripts/census.py --level lsq_bank --def $R/lsq_bank/8_final.def $LEFS \
     --power $R/signoff/lsq_bank/power/instances.tsv --report $R/signoff/lsq_bank/report.json \
     --limits signoff/lsq_bank.limits.toml --clock clk --reset-port rst_n --scan-enable scan_en \
     --out build/reports/census_lsq_bank.txt
   python3 scripts/census.py --level lsq_top --def $R/lsq_top/8_final.def $LEFS \
     --lef $R/lsq_bank/abstract/lsq_bank.lef --power $R/signoff/lsq_top/power/instances.tsv \
     --report $R/signoff/lsq_top/report.json --limits signoff/lsq_top.limits.toml \
     --block lsq_bank=$R/signoff/lsq_bank/report.json --clock clk --clock apb_pclk \
     --reset-port rst_n --reset-port apb_presetn --reset-sync u_core_reset \
     --reset-sync u_ready_reset --reset-sync u_apb_reset --scan-enable scan_en \
     --by-instance --out build/reports/census_lsq_top.txt

.. code-block:: text

   CENSUS lsq_bank PASS (build/reports/census_lsq_bank.txt)
   CENSUS lsq_top PASS (build/reports/census_lsq_top.txt)

How cells are counted
=====================

The script reads the final DEF, takes pin directions from the cell, register
file and bank LEF files, and follows the nets. Sign-off's ``placed_cells``
counts the standard cells without fill and tap cells and without macros
(26,322 = 81,189 components less 53,690 fill, 1,174 tap and 3 register files;
64,261 = 215,915 less 149,822 fill, 1,824 tap, 4 register files and 4 banks).
The census total must equal that figure, and a cell whose master has no LEF
or fits no known cell family stops the run.

The buffer and inverter classes follow the nets forward from their roots
through buffers and inverters only, in this order: the clock ports and the
clock gate outputs, the reset ports and the outputs of the reset
synchronizers, ``scan_en``, and at the top the outputs of the bank instances.
Of the remaining buffers and inverters, those named ``hold*`` are hold
buffers, those with any other flow name (``rebuffer``, ``load_slew``,
``max_length``, ``input``, ``output``, ``remap``) are repair and slew
buffers, and those from synthesis count as logic. An enable mux is an AO, OA
or MUX cell that drives a flop's D pin and takes that flop's own output on an
input, both through buffers and inverters. Every cell with a flow name goes
to the unit ``layout``, and the others to the unit of their first instance
name, with the top's own glue under ``lsq_top``.

Cells by function
=================

.. list-table::
   :header-rows: 1

   * - class
     - ``lsq_bank``
     - ``lsq_top``
   * - flops, plain
     - 0
     - 6
   * - flops, scan
     - 2,583
     - 7,698
   * - clock gates (ICG)
     - 6
     - 8
   * - clock tree buffers and inverters
     - 165
     - 297
   * - reset tree buffers and inverters
     - 21
     - 131
   * - ``scan_en`` tree buffers and inverters
     - 398
     - 1,389
   * - buffers on the bank outputs
     -
     - 1,237
   * - hold buffers
     - 374
     - 2,517
   * - other repair and slew buffers
     - 9,583
     - 22,345
   * - enable muxes
     - 2,498
     - 4,989
   * - other logic
     - 10,694
     - 23,644
   * - total, equal to sign-off's ``placed_cells``
     - 26,322
     - 64,261
   * - of which added by layout
     - 11,220
     - 28,666
   * - macros, not in the total
     - 3 register files
     - 4 register files, 4 banks

No flop at either level takes its clock from a clock gate: 0 of 2,583 in the
bank and 0 of 7,704 at the top. All 14 clock gates sit in the register file
wrappers, and each drives one clock buffer in front of a register file clock
pin. Every flop is clocked straight from ``clk`` or ``apb_pclk`` through the
tree.

The reset tree is small at both levels because the synchronized reset is
used synchronously and enters the logic early. At the top the output of
``u_core_reset`` reaches 370 logic cells (mostly AND2, NOR2 and AO/OA gates),
one flop and the four banks' ``rst_n`` pins through 119 buffers and
inverters, and the buffering behind those gates is counted as repair. This is not the 4,800 reset buffers of run T3, which counted
buffers on the whole reset fanout of an earlier layout.

The top's own cells by unit, without the cells that layout added:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - enable muxes
     - other logic
     - ICGs and reset tree
     - total
   * - ``u_check``
     - 1,718
     - 580
     - 5,971
     -
     - 8,269
   * - ``u_replay``
     - 1,558
     - 1,337
     - 5,421
     -
     - 8,316
   * - ``u_route``
     - 1,678
     - 1,039
     - 3,484
     -
     - 6,201
   * - ``u_sdq``
     - 874
     - 771
     - 1,539
     -
     - 3,184
   * - ``u_forward``
     - 843
     - 240
     - 1,598
     - 2
     - 2,683
   * - ``u_commit``
     - 620
     - 537
     - 1,259
     -
     - 2,416
   * - ``u_apb``
     - 362
     - 234
     - 945
     -
     - 1,541
   * - ``u_alloc``
     - 45
     - 8
     - 372
     -
     - 425
   * - ``u_sdq_forward0`` to ``2``, ``u_sdq_drain``
     -
     -
     - 284
     - 8
     - 292
   * - ``u_core_reset``, ``u_ready_reset``, ``u_apb_reset``
     - 6
     -
     - 9
     -
     - 15
   * - ``lsq_top`` (glue)
     -
     -
     - 2,245
     - 8
     - 2,253
   * - layout
     -
     - 243
     - 517
     - 121
     - 28,666

The layout row also holds the 297 clock tree cells, 1,389 ``scan_en``
buffers, 1,237 bank output buffers, 2,517 hold buffers and 22,345 repair and
slew buffers. The logic of the register file wrappers is mostly the 255 tie
cells that layout placed for their constant pins, which carry the wrapper's
name and so are not counted as added by layout. In the bank, 15,102 cells
come from synthesis and 11,220 from layout, 9,386 of them ``rebuffer``
cells.

Power by unit
=============

Each level's power is the sum of its instances on the workload at TT, plus
3.0 mW for every register file (``macro_mw`` of the locked limits) and, at
the top, the bank's own sign-off figure of 18.382 mW for every bank. Both
sums equal sign-off's ``power_mw`` to 0.001 mW, and the internal, switching
and leakage sums equal its figures.

.. list-table::
   :header-rows: 1

   * - class, mW
     - ``lsq_bank``
     - ``lsq_top``
   * - flops
     - 2.599
     - 8.346
   * - clock tree
     - 1.460
     - 4.196
   * - clock gates
     - 0.004
     - 0.013
   * - macros, with the additions
     - 13.948
     - 95.561
   * - logic, enable muxes included
     - 0.110
     - 1.659
   * - buffers off the clock tree
     - 0.261
     - 4.898
   * - total
     - 18.382
     - 114.673
   * - sign-off's ``power_mw``
     - 18.382
     - 114.673

The macro class of the bank is its three register files (4.948 mW) and
3 x 3.0 mW. At the top it is the four data queue register files
(10.033 mW), 4 x 3.0 mW and 4 x 18.382 mW for the banks. The clock tree and
clock gates add up to sign-off's clock group (1.464 and 4.210 mW) and the
flops to its sequential group.

.. list-table::
   :header-rows: 1

   * - top unit, mW
     - internal
     - switching
     - leakage
     - total
   * - ``u_sdq_forward0`` to ``2`` (three register files)
     - 6.189
     - 0.022
     - 0.387
     - 6.599
   * - ``u_sdq_drain`` (one register file)
     - 3.293
     - 0.029
     - 0.129
     - 3.451
   * - ``u_check``
     - 2.116
     - 0.257
     - 0.005
     - 2.378
   * - ``u_replay``
     - 1.956
     - 0.213
     - 0.002
     - 2.171
   * - ``u_route``
     - 1.935
     - 0.139
     - 0.003
     - 2.076
   * - ``u_forward``
     - 1.028
     - 0.097
     - 0.001
     - 1.126
   * - ``u_sdq``
     - 0.909
     - 0.027
     - 0.001
     - 0.937
   * - ``u_commit``
     - 0.720
     - 0.039
     - 0.003
     - 0.762
   * - ``u_apb``
     - 0.317
     - 0.006
     - 0.001
     - 0.325
   * - ``lsq_top`` (glue)
     - 0.025
     - 0.071
     - 0.001
     - 0.098
   * - ``u_alloc``
     - 0.054
     - 0.007
     - 0.000
     - 0.061
   * - reset synchronizers
     - 0.004
     - 0.000
     - 0.000
     - 0.004
   * - layout (clock tree, buffers, hold)
     - 3.592
     - 5.512
     - 0.055
     - 9.159
   * - instances
     - 22.138
     - 6.420
     - 0.588
     - 29.146
   * - register file additions, 4 x 3.0
     -
     -
     -
     - 12.000
   * - banks, 4 x 18.382
     -
     -
     -
     - 73.527
   * - ``lsq_top``
     -
     -
     -
     - 114.673

In the bank the synthesized cells take 7.649 mW, of which 4.948 mW are the
register files, and the layout cells 1.733 mW.

Seen to fail
============

The same bank census with a wrong expected count, and with a wrong power
figure, fails as it must:

.. code-block:: text

   python3 scripts/census.py <bank arguments as above> --expect-cells 26321 --out build/reports/census_lsq_bank_bad.txt
   FAIL: 26,322 placed cells counted, expected 26,321
   CENSUS lsq_bank FAIL (build/reports/census_lsq_bank_bad.txt)

   python3 scripts/census.py <bank arguments as above> --expect-power-mw 18.50 --out build/reports/census_lsq_bank_badpower.txt
   FAIL: power sums to 18.382 mW, sign-off reports 18.500 mW
   CENSUS lsq_bank FAIL (build/reports/census_lsq_bank_badpower.txt)

The top's census without the bank's LEF stops with ``cannot run: component
u_bank0: master lsq_bank is in no LEF``. Each exits with 1.

What was not checked
====================

* No cell was left unclassified at either level. The classes rest on the
  definitions above: a buffer behind a logic gate on the reset or
  ``scan_en`` fanout is a repair buffer, and a hold buffer inside a tree
  counts with the tree (one on each level's reset tree).
* Units come from instance names, so the top's units hold only what
  synthesis named after them. Layout cells are not given to the unit they
  drive.
* The bank's power is that of its own testbench, and the top counts each
  bank at that figure, as sign-off does.
* ``make census`` itself was not run, because it writes into the build that
  it reads. CI does not run it either, since CI builds no final layout.
