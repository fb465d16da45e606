=====================================================================
W11, X21, X22 and P4: the bank's input budget after the tree, the last
ECO round and the top's ECO trial on the release base
=====================================================================

The build folders of release 1.4's runs were lost with the machine they ran
on, so the layouts were built again from commit 8d39147, which has the flow
of b4da84e, at eight threads from empty build folders (run W11). All figures
below are from these builds and their sign-off runs on 2026-12-23.

Builds
======

.. list-table::
   :header-rows: 1

   * - run
     - built from
     - what it showed
   * - W11
     - 8d39147 (the flow of release 1.4)
     - the bank and the top of W9 and W10 built again: the bank's sign-off
       (run in X22's folder, the same bank) gives W9's figures, and the
       top's, with ``--only slack,routing``, gives W10's recorded setup
       +27.528 ps, hold +7.79 ps and 479,710 um of wire (W10: 479,714)
   * - X21
     - W11 with the bank's input minimum delays from the tree on
     - the bank's placement as W11's, 630 hold buffers against 1,036,
       bank SIGNOFF PASS; the top built on it stopped in its second ECO round
   * - X22
     - W11 with the last ECO round keeping the banks' chains
     - see "The last ECO round" below
   * - P4
     - the top ECO trial map of 682fdd2 on W11's top
     - every sign-off item it ran passed

The bank's input budget after the tree (X21)
=============================================

Run W8 had read the derived minimum input delays in every stage of the
bank, and its global placement and clock tree moved with them. The delays
count from the clock arrival at the bank's reference register, which exists
only once the tree stands, so X21 leaves them out of the stages before the
tree: those stages set ``::clock_tree_built`` to 0, and the bank's SDC then
gives every input a minimum of 0, as in release 1.4. The tree stage, routing,
the ECO rounds and sign-off take the table. The delays were derived anew
from W10's flat timing at FF in ``func`` and ``func_fresh`` with a margin of
10 ps (``scripts/bank_input_budget.py``); they lie 2 to 14 ps below those of
X15 that the plan lists ("Bank ports"):

=================================  ====================
inputs                             minimum delay, ps
=================================  ====================
``clr_valid``, ``clr_row``         96, 96
``flush_valid``, ``flush_ssn``     126, 75
``lk0_valid``, _addr, _mask, _ssn  54, 40, 53, 42
``lk1_valid``, _addr, _mask, _ssn  39, 44, 59, 51
``st_valid``, _addr, _mask, _ssn   39, 43, 45, 57
``dr_valid``, ``dr_ssn``           35, 32
``ck_valid``, _addr, _ssn, _svw    39, 31, 47, 42
=================================  ====================

The table was not committed: X21 ran from a working copy, and written into
the bank's SDC and sign-off entries by ``scripts/bank_input_budget.py
--run W10 --sdc ... --toml ...`` on W10's layout it builds X21 again.

A first form of X21 emptied the table unless ``::clock_tree_built`` was set.
Sign-off sets no such variable, so it would have timed every input with a
minimum of 0 against a bank padded for the table. The stages before the tree
now set the variable to 0 themselves, and synthesis too. Built again with
that form, the bank's netlist after synthesis and every DEF of the bank were
byte for byte the same (md5 of ``1_synth.v``, the seven DEFs and
``8_final.v``).

The bank (sign-off of X21 with the table, beside W9's; W11's bank is built
from the same flow as W9's):

.. list-table::
   :header-rows: 1

   * - figure
     - W9 (release 1.4)
     - X21
   * - floorplan, global placement and placement DEFs
     - W11's
     - the same md5 as W11's
   * - hold buffers added, tree / route / ECO rounds 1 to 4
     - 482 / 348 / 170, 36, 3, 1
     - 188 / 242 / 112, 80, 2, 3
   * - hold buffers in the final layout
     - 1,039
     - 635
   * - hold buffers by cause (census): input port, scan chain, macro,
       register to register
     - 596, 175, 120, 145 (1,036)
     - 185, 190, 57, 198 (630)
   * - setup / hold, the flow's final timing
     - +43.3 / +15.7 ps
     - +40.4 / +15.2 ps
   * - setup / hold, sign-off
     - +49.9 / +15.4 ps, SIGNOFF PASS
     - +46.4 / +14.7 ps, SIGNOFF PASS (29 passed), 15.24 mW

The top built on the X21 bank did not come through its ECO rounds. Its
placement and tree differ from W11's from the start, because the bank's
timing views changed with the bank's input padding: the top's own tree came
out 23.5 ps later (383.9 against 360.4 ps at SS in the tree stage) and the
chains longer, and the routed top had 95 slew violations against W11's 9.
The first ECO round stepped up eight clock drivers for slew, six of them on
the replay unit's gated branches; its hold repair in ``shift`` then found 108 ends in the
replay unit's history registers at -23.6 ps and put 104 buffers on them, and
the setup repair in ``func_fresh`` started from -190.4 ps on 368 ends. The
round ended at -37.3 ps of setup at SS in ``func`` through the views, with
7,845 nets rerouted (W11: +22.7 ps, 619 nets). In the second round
incremental global routing of 10,375 nets left 1,169 tracks of overflow, the
detailed route ended with 25,261 violations and stopped as not closing, and
extraction found 5,031 shorts, on which the stage stopped. W8's top had stopped in the same way in its third
round (4,610 shorts).

A scratch copy of the first round, with reports added and stopped after the
``shift`` repairs, on a copy of X21's routed top (its changes not kept),
traced the hold path into ``u_replay.g_history[1].slot[0]`` at FF:

.. list-table::
   :header-rows: 1

   * - point in the round
     - launch clock at the register
     - capture clock
     - hold slack
   * - before the clock slew step
     - 
     - 
     - +17.2 ps
   * - after the clock slew step
     - 211.1 ps
     - 258.4 ps
     - +13.4 ps
   * - after the slew repair in ``shift``
     - 241.1 ps
     - 326.6 ps
     - -23.6 ps

The slew repair in ``shift`` (153 buffers on 145 nets, with ``scan_en``
free) changed no clock net: each kept its driver, loads and wires in the
database. The timer's parasitics of the clock nets above the replay gates
changed all the same: ``clknet_2_0_0_clk`` went from 20.2 to 24.0 fF and its
wire delay to ``clkbuf_3_0__f_clk`` from 6.1 to 10.8 ps, ``clknet_3_0__f_clk``
from 25.8 to 29.7 fF and its wire delay to ``clkbuf_leaf_2_clk`` from 1.8 to
16.2 ps (slew 18.3 to 57.2 ps). The two history branches came 30 and 68 ps
later, and the repairs that followed worked on those clocks: 104 hold
buffers in ``shift``, then setup from -190.4 ps in ``func_fresh``. The same
copy of W11's round kept this path at +28.4 ps throughout; W11's slew repair
in ``shift`` touched 19 nets and X21's 145, and X21's round ended with an
incremental global route of 4,606 nets against W11's 179. Holding every
clock net (1,099) with ``dont_touch`` through the repairs, in a second
scratch copy, left the same -23.6 ps, so it is not the repair changing the
clock nets; which step replaced their extracted parasitics was not found. The next
attempt that this points to keeps the clock nets' extracted parasitics, and
their routes, through the ECO's repairs; it was not built.

Three builds have now taken the derived delays: W7 (in the bank's ECO rounds
only, 910 hold buffers), W8 (in every stage, 1,007) and X21 (from the tree
on, 635). The bank comes through each, and the best figure is X21's. None
gave a top that came through its ECO rounds but W7's, which a clean build
cannot reproduce. What limits it is the top's flow, not the bank: the top
is placed and its tree built against the bank's views, a change of the
views' input checks moves both, and the top's ECO rounds then repair a
different layout that in two of three builds they could not route. Release
1.4 keeps every bank input at 0, and the target of at most 300 hold buffers
on a bank's input ports stays missed.

The last ECO round (X22)
========================

Each of the top's four ECO rounds sizes the banks' clock chains again from
flat timing and then repairs setup and hold. The last round has no round
after it, and a chain changes in steps of one cell. In W11 the last round
found bank 2's registers 10.5 ps early at SS and gave its chain a BUFx12f,
17 ps, and the flow's flat setup at SS in ``func`` fell from +17.92 to
+15.91 ps in that round; in X19 the last round took 7.8 ps of flat setup.
X22 keeps the chains in the last round as the third sized them and only
reports the offsets. Its first three rounds are W11's exactly (the same
reports).

.. list-table::
   :header-rows: 1

   * - figure
     - W10 (sign-off) / W11 (the flow)
     - X22
   * - flat setup at SS in ``func``, the flow's, after the last round
     - +15.91 ps (W11)
     - +21.35 ps
   * - flat setup at SS in ``func_fresh``, the flow's
     - +47.05 ps (W11)
     - +51.59 ps
   * - flat hold at FF in ``func``, the flow's
     - +9.72 ps (W11)
     - +9.74 ps
   * - top setup / hold, sign-off
     - +27.5 / +7.8 ps (W10)
     - +26.9 / +7.8 ps
   * - flat setup / hold, own check
     - +23.03 / +7.79 ps (W10)
     - +27.91 / +7.83 ps
   * - insertion / skew, own check
     - 484.3 / 53.9 ps (W10)
     - 481.8 / 50.6 ps
   * - means over the top's registers and over all, own check, SS / FF
     - +4.4 / +1.6 ps (W10)
     - +0.4 / -0.7 ps

Kept in the last round, the chains leave bank 2's registers 10.5 ps early
at SS, and neither end of the tree is a bank's: the latest register is in
the replay unit (``u_replay.g_entry[15].data[23]``, 481.8 ps) and the
earliest in the check unit (``u_check.g_entry[9].tag[6]``, 431.2 ps), so the
skew of 50.6 ps is the top's own spread. Flat setup gains 4.9 ps, while the
top's own setup, through the banks' views, loses 0.6 ps; the top's worst
paths are the port paths of "X15 to X18", which the chains do not touch.
X22 misses the same targets as release 1.4 and moves none of them across its
limit, so it was not released; the head's flow carries it for the next
release. Own checks: CHECKS PASS. X22's first top sign-off ran before its
bank's and failed ``levels`` only, with the banks' power left out. Run again
after the bank's, with ``--record``, it gave SIGNOFF PASS (30 passed) with
the same slack, 96.46 mW for the block, and wrote the figures that
``runs/signoff.csv`` now holds for the top.

Top ECO trial on the release base (P4)
======================================

``make eco-trial-lsq_top`` ran the map of commit 682fdd2 on W11's top:
three clusters of spares, 16 gates and a flop, and 32 nets rerouted on M2 to
M4 (vias V1 to V3), none off those layers, no cell added, removed, resized or
moved. The ECO stage took 198 s at four threads. Its sign-off
(``signoff/lsq_top_eco.toml``, with ``--only`` the trial's items) passed all
15 checks that it ran: structure, frozen (16 items), lvs, routing, equiv,
rtl, parasitics, electrical (19), slack (63), corners, drc, exceptions,
clocks, constrained and sdc, with setup +29.9 ps and hold +7.8 ps. It took
66 minutes, most of it the timing audit of ``shift`` at SS on one thread.
With P3 on W9 before it, both trials pass on 1.4's base.

Release bars on the head (R7)
=============================

R7 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
6661120 beside the lock folder with an empty build folder, in 93 minutes:
SIGNOFF PASS on lsq_bank (29 passed) and lsq_top (31 passed), ``lock`` and
``record`` judged against the figures of X22 and W9, and CHECKS PASS. Its
final DEFs equal X22's at both levels (md5), so the commits after X22, the
comment of the last round and the bank SDC's new reading, changed no layout.
R7 is not a release: ``make handoff`` was not run and no release notes name
it.

CI
==

CI8 ran ``.ci/run`` in a clean clone of 707c324 with an empty HOME and passed
in 18 minutes.

Not checked
===========

W11's top was signed off only for slack and routing; its DEFs could not be
compared with W10's, whose build folder was lost with the old machine. X21's top was not signed off,
since it has no final layout. The census of X22's top was not run.
