===============================================
W1 and X4 to X9: the margins that repair keeps
===============================================

W1 is the whole flow and sign-off of commit 0dfed24 (the layouts of H12)
in an empty build folder at eight threads, on a machine new to the
project: ``make signoff SIGNOFF_FLAGS=--record``. The X runs are scratch
builds at six threads that change only the repair margins, each judged on
the flow's own timing after the last ECO round (SS in ``func`` for setup,
FF for hold). Cells are the flow's count of placed standard cells without
fill and taps; for W1's bank it gave 21,569 where sign-off's
``placed_cells`` gave 21,566.

W1
==

The flow repeated H12 to the picosecond on the new machine (top through
the bank views +9.8 ps setup and +14.1 ps hold at FF, flat +6.30 and
+6.34 ps) and took 25 minutes from RTL to both abstracts. Sign-off of the
bank gave setup +14.16 ps and hold +10.76 ps, 21,566 placed cells and
15.21 mW, but ended SIGNOFF FAIL on one item:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 145 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/lsq_bank.sv:89: ERROR: syntax error, unexpected TOK_CONSTVAL

The first reader keeps the bank's per-lane output arrays (``slot_out``,
``rsp_kind_out``, ``rsp_ssn_out``) as memories, because each lane loads on a
clock gate of its own; release 1.1 had the same arrays, and sign-off then
read the bank with its second reader. That reader stopped on the
``return`` statements of the column-region functions that the gate copies
brought. The functions now assign to their own names (commit 33bf0c6), and
the second reader reads the bank again (tried with the same reader
script). At the top, ``rebuilt`` failed on the committed bump feed points,
still those of release 1.1's outline, and ``ir`` then found them on no
strap; the copy of the 1.2 outline's points is committed (3accb42). The
top's ``rtl`` item passed all six items with no note: the compare point
``u_apb.read_data_core[4]``, which rested on random cycles in release 1.1,
is proved since the replay occupancy is counted in carry-save stages
(commit d053481). W1's top run was stopped after ``ir``, since its layouts
were to change.

Setup and hold margins
======================

Every setup repair of both levels stopped at zero slack, and the ECO's hold
repair at zero too, so the margins left over were what the repairs happened
to leave. The X runs give the repairs margins to keep.

.. list-table::
   :header-rows: 1

   * - run
     - bank repair (setup / ECO hold)
     - bank setup, ps
     - bank hold, ps
     - bank cells
     - note
   * - W1
     - 0 / 0
     - +10.0
     - +11.4
     - 21,569
     - eight threads
   * - X4
     - 40 / 0
     - +44.5
     - +10.7
     - 21,813
     - worst hold on a scan path between entries 11 and 9, whose clocks
       arrive 32 ps apart at FF
   * - X6
     - 40 / 12
     - +45.5
     - +15.9
     - 22,064
     -
   * - X7
     - 40 / 7
     - +43.3
     - +14.0
     - 21,894
     -
   * - X8
     - 40 / 9
     - +46.3
     - +15.0
     - 21,949
     - taken (commit 7e39e1c)
   * - X9
     - 30 / 9
     - +29.3
     - +14.6
     - 22,092
     - not taken: less slack for more cells

Sign-off read the bank 4.2 ps better than the flow on setup and 0.6 ps
worse on hold in W1, so X8's figures leave release 1.0's +34.9 / +13.7 ps
in reach. The hold buffers of the ECO may not take setup below its
40 ps.

At the top, X4 repaired setup to 20 ps at placement, tree, route and ECO
(on X4's banks). After the first ECO round it read +16.7 ps through the
bank views and +16.66 ps flat, with hold at FF +9.2 and +4.30 ps, for 500
more top cells (57,332 at that round against W1's 56,832). It is taken
(commit 63f5aff). With X8's banks X4's figures pointed to about 145,100
cells, just over the 145,000 target; W2 (below) came to 144,863.

A wiring fault in the ECO
=========================

X4's second top ECO round stopped on a fault of the router's own: a loop of
M1 on ``clknet_leaf_34_clk`` at (84.24, 69.507) um, a net that the change did
not touch. Routed again alone, the net got the same loop. The ECO now
routes the named nets again, then every net with a pin within 3 um of a
fault, then within 6 um, and stops on a fault that names no net (commits
c5d2e84 and a0d8148). On X4's database (run X4c) the second attempt routed
498 nets again and left no fault.

X10 repaired the top's setup to 10 ps on W2's banks, to see whether the
block would then come in under the cell target. It was stopped in its first
ECO round, unjudged, once W2 came in under the target with 20 ps.

W2
==

W2 is the whole flow of commit 63f5aff and later 7534d1e at eight threads
in an empty build folder, with sign-off ``--record``. Its bank repeated X8
exactly (six and eight threads gave the same layout) and passed sign-off:
setup +48.7 ps, hold +14.6 ps, 21,946 placed cells, 15.24 mW. The top's
sign-off failed ``electrical`` on two pins, 76.2 and 72.7 ps against 70 ps:
the third ECO round had added two BUFx2 (``load_slew115680`` and
``load_slew115681``) whose nets the router led longer, and no round was left
to see them routed. A fourth round (commit 7534d1e) took them below the
limit, and the top's sign-off then passed: setup +33.9 ps through the bank
views, hold +10.5 ps, 96.33 mW for the block, and on the flow's own flat
timing +26.69 ps setup and +11.61 ps hold. Its figures are those of
``runs/signoff.csv`` from this run on.
