=====================================================
W17 and W18: the slew at the banks' clock pins
=====================================================

Release 1.6's top carried two clock pins over the SDC's 40 ps limit on
clock paths at SS. The top was laid out again from its ECO rounds with a new
stage, and the bank was not touched. All runs below were made on 2026-12-24
at eight threads, in the build folder of the working copy (W17, W18) and in
clean clones beside the lock folder (R10, CI11).

The fault
=========

On the parasitics that sign-off extracts from release 1.6's layout, at SS
in ``func``, ``func_fresh`` and ``shift`` alike, ``u_bank0/clk`` reached
40.77 ps and ``u_bank2/clk`` 40.37 ps, against the 40 ps that the top's SDC
sets on clock paths. These figures were measured on release 1.6 from a
clean checkout of 4030fc6, outside the runs of this record, under the names
``lsq_top:electrical:slew/func/SS``, ``lsq_top:electrical:slew/func_fresh/SS``
and ``lsq_top:electrical:slew/shift/SS``. The flow's own extraction of the
same layout read 36.6 and 36.7 ps at those pins.

Sign-off's ``electrical`` check passed on that layout. Its slew report
(``timing/MODE/CORNER/max_slew.rpt`` under the run's folder) lists the worst
pin against the 70 ps data limit, and in a session made here the STA's
limit check did not apply the SDC's clock-path limit either: with that
limit lowered to 25 ps, it flagged none of the chain pins at 25.6 to
29.2 ps.
The clock limit is read by the project's transition report
(``scripts/report_transition.py``), which lists and does not fail.

Each bank's clock pin hangs on a chain of its own (``bank_clock.tcl``):
delay cells at the root, then BUFx24 cells at most 75 um apart down the
north channel and along the spine, the last of them driving the pin. The
last span ran up to 64 um of M6 along the spine and ended on the bank's
clock pin, which takes 6 fF against a BUFx24 input's 2.19 fF.

Tries
=====

.. list-table::
   :header-rows: 1

   * - run
     - built from
     - what it showed
   * - W17
     - 4030fc6 with one more cell of each chain beside the pin, added when
       the chains are hung during clock tree synthesis (scratch change to
       ``bank_clock.tcl``)
     - bank pins 15.0 to 16.6 ps in the flow, but the changed tree moved the
       routing around a clock cluster at (63-87, 61-72) um: 21 slew misses
       after the last ECO round (data pins to 107 ps, one clock pin at
       54.6 ps), and sign-off's ``electrical`` failed on data slew; dropped
   * - W18, first runs
     - 4030fc6's layout through its ECO rounds (rebuilt, the same bank-chain
       figures as W14), then a new stage that adds the cell beside each pin
     - the legalizer took bank 2's new cell 28 um down the row, 61.1 ps at
       its input; seated beside the pin, its input still read 35.55 ps in
       the flow, since the span's own wire, 0.19 to 0.22 fF/um on the spine,
       sets most of the slew
   * - W18
     - 005629f: the new cell 45% of the last span from the pin (below)
     - every bank pin and chain input 29.21 ps or less on sign-off's
       parasitics; both levels SIGNOFF PASS with ``--record``, CHECKS PASS
   * - R10
     - 3042d23, a clean clone beside the lock
     - SIGNOFF PASS at both levels with ``--release``, CHECKS PASS,
       hand-off of 37 files (see "Release run")
   * - CI11
     - 3042d23, ``.ci/run`` in a clean clone with an empty HOME
     - PASS in 366 s

The stage
=========

The slew stage (``flow/lsq_top/slew.tcl``) runs between the top's last ECO
round and its final stage. For each bank it reads the pin's late arrival at
SS with placement estimates, inserts one more cell of the chain in the spine
row next to the bank's halo, 45% of the last span from the pin, where the
two parts' wire delays match, and picks the chain's delay section (none, one
or two cells of a ladder) and the new cell's size (BUFx16f or BUFx24) that
bring the arrival nearest to where it was. The new cells are held where they
were seated while the cells under them move aside, and the changed nets are
routed again. It then repairs the slew misses left on extracted wires, data
nets with no margin and clock drivers within 5% of the clock limit, three
passes at most, without timing repair. Its report in W18
(``build/lsq_top/reports/slew_changes.txt``):

.. code-block:: text

   Bank clock pins: late arrival at SS in func with placement estimates, aim and after, ps
     bank          aim    after delay cells          pin cell seated at, um
     u_bank0     211.4    211.8 BUFx24               BUFx24   (97.96, 93.15)
     u_bank1     217.1    216.2 BUFx12f,BUFx12f      BUFx16f  (187.16, 93.15)
     u_bank2     214.4    215.8 none                 BUFx24   (95.58, 49.95)
     u_bank3     221.1    223.5 none                 BUFx24   (189.11, 49.95)
   Their change: cells added, resized and moved, nets routed again: 7 0 17 46

   Pins over a limit in any mode before: 0; after the bank pins' change: 1; after: 0
   Clock pins within 5% of the clock limit after: 0

   pass   pins over   added  resized  moved  nets routed  clock stepped   clock left
   1              1       3        1     10           37              0            0

Ten cells were added (the four new chain cells, three delay cells and three
slew buffers) and six delay cells removed, so the top has four placed cells
more.

Results
=======

Slews at SS on sign-off's parasitics of W18 (``excerpts/w18_clock_slew.txt``,
made by ``runs/clock_pin_slew.tcl`` and ``scripts/report_transition.py`` on
the SPEF of W18's top sign-off; the flow's figures are from its own
extraction of the slew stage's layout). The three modes give the same
figures.

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.6, sign-off's parasitics
     - W18, flow
     - W18, sign-off's parasitics
   * - ``u_bank0/clk``
     - 40.77 ps
     - 28.03 ps
     - 28.49 ps
   * - ``u_bank1/clk``
     -
     - 22.39 ps
     - 23.41 ps
   * - ``u_bank2/clk``
     - 40.37 ps
     - 28.65 ps
     - 29.21 ps
   * - ``u_bank3/clk``
     -
     - 21.22 ps
     - 21.56 ps
   * - worst chain cell input
     -
     - 25.98 ps
     - 26.53 ps (``u_bank3_clock_2/A``)
   * - worst clock pin of the top
     -
     -
     - 37.53 ps (``clkbuf_leaf_1_u_check__01419_/A``), none over 40 ps
   * - worst data pin of the top
     -
     -
     - 66.35 ps, none over 70 ps

Sign-off with ``--record`` on the W18 layouts: SIGNOFF PASS at both levels
(28 passed at the bank, whose layout is W13's, and 30 at the top), and the
own checks pass (``excerpts/w18_lsq_top.txt``,
``excerpts/w18_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (W14)
     - W18
   * - top setup / hold (through the bank views)
     - +27.07 / +9.28 ps
     - +24.13 / +8.40 ps
   * - flat setup / hold through the banks (own check)
     - +28.98 / +11.11 ps
     - +24.94 / +10.95 ps
   * - insertion / skew through the hierarchy at SS (own check)
     - 488.3 / 39.4 ps
     - 494.9 / 39.9 ps
   * - mean clock arrival, top's registers against all, SS / FF
     - -2.6 / +1.8 ps
     - -0.2 / +3.5 ps
   * - block power on the workload
     - 96.57 mW
     - 96.60 mW
   * - placed cells without spares, top / in all
     - 56,558 / 144,994
     - 56,562 / 144,998
   * - hold buffers, top: on input ports / in all (census)
     - 1,797 / 2,937
     - 1,797 / 2,937
   * - farthest logic cell from a complete spare cluster, top
     - 15.53 um
     - 15.53 um

The cost is 2.9 ps of top setup. The worst path is W14's, from the late
``drn_ready`` input into ``u_commit.hold_addr[14]``, and the port budgets
count from the mean clock arrival over all registers. The banks' registers
now come later against the top's: at SS the mean over all registers was
2.6 ps before the top's own mean in W14 and is 0.2 ps before it in W18,
which moves the input's budget 2.4 ps later against the top's registers. That was read from the two runs' figures and not
traced path by path. Top setup was already under its target (at least
+28.9 ps) in release 1.6 and stays under it; top hold (at least +7.4 ps)
and the placed cells (at most 145,000) still meet theirs.

Release run
===========

R10 cloned 3042d23, which adds W18's records to 005629f, beside the lock
folder, linked an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` (48 min for the flow, both sign-offs and
the own checks) and ``make handoff THREADS=8`` (14 min). Its DEFs equal
W18's at both levels, and the slew stage's log lines are W18's.

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults
   CHECKS PASS
   handoff: build/handoff/README.rst lists 37 files

``lock``, ``record`` (14 and 20 figures) and ``levels`` were judged. The
hand-off manifest names 3042d23 with a clean work tree, 582 MB. Its
transition report, on the flow's parasitics, reads 37.68 ps on the top's
worst clock pin at SS and none over 40 ps at any corner. CI on the same
commit passed in 366 s (run CI11), in a clean clone with an empty HOME. The
excerpt is ``excerpts/r10_release.txt``.

What was not done
=================

* No project check fails on a clock pin over 40 ps on sign-off's
  parasitics. The transition report lists the worst clock and data pins
  of the flow's parasitics in ``make reports``; the reading on sign-off's
  parasitics above was made for this record.
* Bank 2's and bank 3's chains have no delay cells left and are 1.4 and
  2.4 ps late against their aims by placement estimates.
