==============================================================
X15 to X18: the top's tree against the banks, and bank inputs
==============================================================

Release 1.3 missed four targets of the top (setup, flat hold, insertion and
skew through the hierarchy). These runs find the cause in the top's clock
tree, replace the way the banks' clock pins join it, and derive the banks'
minimum input delays from the top's real arrivals, which release 1.4 then
does not keep. Figures are flat timing
through the routed banks at SS in ``func`` with the derates, on the flow's own
parasitics (``8_final.spef`` of each level), unless a line says otherwise.
They differ from sign-off's by a few ps. X15 and X17 used the bank of
release 1.3 (R4). X16, X16b and X18 used a bank whose ECO rounds took the new
input delays, while its clock tree stage, not redone because the Makefile did
not list the SDC for it, kept 1.3's (see "Bank input delays"). X17 and X18 ran
at four threads in scratch folders, the others at eight.

Cause
=====

``scripts/clock_groups.py`` sums the flat clock arrivals by unit. On the
layouts of 1.2 (Q1, the same as R3) and 1.3 (R4):

.. list-table::
   :header-rows: 1

   * - registers
     - 1.2, least / mean / greatest ps
     - 1.3, least / mean / greatest ps
   * - 10,344 in the four banks
     - 455.5 / 466.9 / 482.3
     - 462.5 / 472.2 / 493.8
   * - 874 SDQ
     - 453.6 / 462.1 / 472.1
     - 499.4 / 511.7 / 526.1
   * - 620 commit
     - 453.9 / 466.1 / 479.7
     - 499.4 / 523.2 / 535.3
   * - 1,558 replay
     - 456.1 / 469.3 / 488.0
     - 500.2 / 526.2 / 548.1
   * - 1,718 check
     - 455.4 / 462.4 / 467.7
     - 500.2 / 512.4 / 520.6
   * - 1,678 route
     - 454.7 / 463.8 / 473.6
     - 499.5 / 514.0 / 521.7
   * - 843 forward
     - 453.8 / 466.1 / 483.7
     - 499.4 / 519.7 / 529.7
   * - 292 APB
     - 455.7 / 462.5 / 466.0
     - 504.9 / 510.3 / 514.4
   * - mean over the top's registers / over all
     - 464.8 / 466.0
     - 517.1 / 491.2

Every group of the top came 45 to 50 ps later in 1.3, while the banks moved
by 6 ps. The banks did not change their own delay: the routed bank's mean
arrival from its clock pin to its registers, measured by its abstract stage
with the ``func`` derates, is 273.1 ps at SS and 148.8 ps at FF in 1.2 and
273.0 and 148.9 ps in 1.3. Their timing views moved little either: the SS
view's ``max_clock_tree_path`` spans 262.3 to 307.9 ps over its slew index in
1.2 and 269.2 to 311.5 ps in 1.3, ``min_clock_tree_path`` 229.5 to 251.8 and
230.4 to 252.7 ps.

The tree builder is what moved. Its log gives, without derates, the latency
of its sinks and its own skew, in which a bank's pin counts with the
insertion it reads from the view::

    1.2  Latency 176.4 - 446.6 ps, skew 270.2 ps ... The tree of clk has a skew of 27.5 ps
    1.3  Latency 180.4 - 484.1 ps, skew 303.7 ps ... The tree of clk has a skew of 25.9 ps

So it took a bank's insertion to be about 270 ps in 1.2 and about 304 ps in
1.3, and delayed the top's branches to match. ``scripts/tree_paths.tcl``
shows how. It built 856 buffers in 1.2 and 963 in 1.3, and the small ones
(BUFx2 to BUFx5) went from 87 to 214 while the large ones fell. 7,606 of the
top's 7,640 sinks were 12 cells below the clock port in 1.2, and 6,386 were
13 in 1.3, while a bank pin went from 5 cells to 4. The extra level is
padding on the top's side.

The commit and replay registers came last because they sit behind clock
gates whose branches grow most once routed and repaired. The ECO's clock
slew step steps a violating gate from ICGx5 up to ICGx8DC, which is slower.
In X15b one replay register moved from 456.5 ps after routing to 483.1 ps
after the ECO rounds, its gate having become an ICGx8DC.

The two references
==================

The port budgets count from the mean clock arrival at the registers. The
top's own sessions, sign-off of ``lsq_top`` among them, see only the top's
registers, because the banks are views. Flat timing sees every register. With
the top's registers 45 ps after the banks', the two means of (early + late) /
2 were 24.0 ps apart at SS and 11.6 ps at FF in 1.3 (0.7 and 1.5 ps in 1.2).
Flat hold from ``drn_ready`` into ``u_commit.hold_data[36]``, a path that
crosses no bank, read +0.20 ps, while the top's sign-off found no hold path
below +12.4 ps. The gap between the references at FF accounts for 11.6 ps of
that difference.

The block's interface has one reference: the mean clock arrival over all of
its registers, banks included, which is what flat timing and the chip's own
timing of the block find. The top's tree now balances its registers against
the banks' mean, so that the top's own mean is the same within a few ps, and
the own check ``check-clock-tree-lsq_top`` (SS) and ``check-clock-tree-ff-lsq_top``
(FF) fail if the two differ by more than 5 ps.

The fix
=======

The banks' clock pins are taken off the clock before the top's tree is built,
and each then goes on it by a chain of its own from the root
(``flow/lsq_top/bank_clock.tcl``): delay cells at the root and BUFx24 cells
at most 75 um apart down the north channel and along the spine. The chain is
sized so that the bank's registers arrive with the top's on average, from the
routed bank's own delay that its abstract stage now writes. The banks are the
latest sinks even on the fastest chains, so the top's tree waits behind one to
three cells at the root. Each ECO round sizes the chains again from flat
timing, taking out the offset that leaves equal and opposite errors at SS and
FF, because the banks' trees and the top's scale differently between them.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - insertion / skew ps
     - references apart, SS / FF ps
     - top setup ps (the flow's, through the views)
     - flat hold at FF ps
   * - R4
     - release 1.3, the tree builder balances the banks' pins
     - 548.1 / 85.6
     - -24.0 / -11.6
     - +20.2
     - +1.40
   * - X15
     - chains at 60 um steps, the last cell at the pin, sized once
     - 515.0 / 63.5
     -
     - +28.1
     - +15.5
   * - X15b
     - chains as committed, sized in each ECO round at SS
     - 483.2 / 59.8
     - -3.0 / -2.3
     - +21.5
     - +4.00
   * - X17
     - X15b with the tree's clock slew aimed at 30 ps
     - 508.4 / 49.5
     - +2.5 /
     - +24.1
     - +7.43
   * - X16
     - X15b on the bank with the new delays in its ECO rounds
     - 485.8 / 48.4
     - +0.3 / +4.3
     - +24.4
     - +8.78
   * - X18
     - X16 with the tree's clock slew aimed at 30 ps
     - 543.1 / 80.8
     - +1.2 / +7.8
     - +24.8
     - +2.74
   * - X16b
     - X16 with the chains sized against SS and FF together
     - 480.8 / 44.8
     - -1.6 / +3.6
     - +26.2
     - +7.75

In X15b the top's own registers alone spread over 55 ps, and its replay and
commit registers set the skew. A sharper tree slew (X17, X18) made the top's
tree deeper, 1,078 cells in X17, and the banks' chains could not follow it
once routed; it was dropped. X16b became run W7.

Top setup stays near 25 ps in every attempt. Its worst paths come from the
inputs with the largest budgets, ``drn_ready`` (640 ps) into the commit
unit's hold registers. Such a path is launched at the late clock arrival of
the reference register and captured at the early arrival of its own register,
about 460 ps down separate branches of the tree, which costs it some 75 ps of
OCV, and it carries hold buffers for the same port's hold at FF. Release 1.2
reached +33.9 ps with 1.2's wider flat reference, and these attempts did not.

Bank input delays
=================

``scripts/bank_input_budget.py`` timed X15 flat at FF in ``func`` and
``func_fresh``. For each bank input it took the earliest arrival at the top
cell that drives it, less the early clock arrival at the bank's own reference
register, the one nearest the mean of its registers, from which the bank's
SDC counts. The least over a group's bits and the four banks, less 10 ps, is
the group's minimum input delay:

.. list-table::
   :header-rows: 1

   * - inputs
     - earliest arrival ps
     - minimum delay ps
   * - ``clr_valid``, ``clr_row``
     - 117.6, 111.4
     - 107, 101
   * - ``flush_valid``, ``flush_ssn``
     - 148.2, 87.7
     - 138, 77
   * - ``lk0_*`` (valid, addr, mask, ssn)
     - 69.6, 52.5, 66.0, 54.6
     - 59, 42, 56, 44
   * - ``lk1_*``
     - 54.7, 68.9, 75.9, 74.0
     - 44, 58, 65, 64
   * - ``st_*`` (valid, addr, mask, ssn)
     - 52.0, 56.2, 57.8, 69.8
     - 42, 46, 47, 59
   * - ``dr_valid``, ``dr_ssn``
     - 49.3, 44.5
     - 39, 34
   * - ``ck_*`` (valid, addr, ssn, svw)
     - 51.6, 43.4, 59.5, 54.5
     - 41, 33, 49, 44

At SS the same arrivals are about twice as large, so the FF figures hold at
both corners. X16 and W7 took them into the bank's ECO rounds only: the
bank's clock tree stage reads the SDC but was not redone when it changed, and
kept 1.3's hold repair. Those builds had 910 hold buffers a bank against
1,039, setup +45.0 ps in the flow's timing and +51.2 ps in sign-off, and flat
hold of +7.23 ps at FF through the banks. Sign-off failed the bank's ``sdc``
item on them, whose port entries still gave every input a minimum of 0.

Run W8 built the bank anew with the delays in every stage, once the Makefile
listed the SDC for each. Its clock tree stage put in 179 hold buffers where
1.3's put in 482, but the bank's own tree came out otherwise: its registers
lie 246 to 310 ps behind the pin (265 to 295 ps before), setup fell to
+41.1 ps in the flow's timing, and the ECO rounds added the rest of the hold
buffers after routing, 1,007 in all. The top built on that bank did not route
clean in its second ECO round (4,610 shorts in the extraction of round
three). Release 1.4 therefore keeps 1.3's minimum delay of 0 on every bank
input, and the bank of 1.3 (run W9).

Delays taken port by port, from W7's flat timing, would give most bits 10 to
25 ps more than their group's least (``st_addr``: least 46 ps, median 63 ps).
They were derived and not built.

Not checked
===========

The attempts were judged on the flow's parasitics. Sign-off's extraction was
run on W7 and the release runs alone. The top's tree was not tried with fewer transport cells
(longer spans), nor with a faster tree inside the bank, which would take
the whole block's insertion down and with it the OCV on port paths.
