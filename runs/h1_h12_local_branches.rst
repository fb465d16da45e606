=========================================================
H1 to H12: local gated branches and the 52% outline
=========================================================

Release 1.1 put each bank entry behind one clock gate, and because the bank
is laid out bit by bit every entry branch spanned the whole bank (record
B19). The runs below split the gates by column region in the RTL, size the
bank by the 52% rule again, and judge each step at the clock tree stage, then
on the routed and extracted layout. They ran in scratch build folders at
eight threads, the CTS-only variants at three to eight. Latency at the tree
stage is the tree builder's own figure on placement estimates (CTS-0901);
the routed figures are at SS in ``func``.

Gate copies per region
======================

The region map was read from the placement of H1: each address and mask bit
of the 32 entries forms a column beside its read multiplexer (address bits 1
to 8 and 25 to 32 with mask bits 0, 6 and 7 in the south-west, the rest of the
address and mask in the north-west), and each entry's SSN bits stand together
by its flush and drain compares. H1 and H2 gave the SSN bits two regions by
bit, which placement then spread over 84 to 134 um; H3 gives them one region,
so an entry's SSN gate drives one column.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree latency, ps
     - entry gate span (half perimeter), um
     - clock wire, um
     - hold buffers at the tree stage
     - setup at the tree stage, ps
   * - 1.1 (F20)
     - one gate per entry, 40 um cap between tree cells
     - 290.1 - 300.2
     - about 160
     - 18,556
     - 506
     - +9.5
   * - H1
     - four copies per entry (SSN split by bit), 40 um cap
     - 296.7 - 314.1
     - 46 median, 107 max
     - 11,149
     - 416
     - +9.1
   * - H2
     - H1 without the cap
     - 265.0 - 279.2
     -
     - 11,010
     - 399
     - +3.6
   * - H3
     - SSN bits in one region, no cap
     - 276.9 - 285.8
     - 64 max
     - 10,410
     - 315
     - +22.4
   * - H4
     - H3 with clusters of 24 sinks over 60 um
     - 268.7 - 281.3
     -
     - 10,252
     - 332
     - +9.4
   * - H5
     - H3 with trees only behind gates of more than 30 flops
     - 228.7 - 262.1
     -
     - 7,444
     -
     -

H5 was dropped: an ICGx5 that drives 24 flops alone reached 151.8 ps of clock
slew against the 40 ps limit. H4 saved 6 ps of latency for 17 more hold
buffers and was not taken. H3 routed to +30.8 ps setup and +13.0 ps hold on
the flow's own timing, with the latest register 325.3 ps behind the clock pin
against 356.2 ps in 1.1.

The 52% outline
===============

H6 sizes the bank by its floorplan rule again (the die-area goals are now
ceilings) and draws it 44.5 um wider than twice its height, so that the
top's cells fill half of a 43.5 um spine: 134.136 x 44.820 um, 52.3% of the
placeable area. Its flow timing fell to +2.8 ps on ``ck_svw[6]`` to
``c2_entry_hit``, whose clock came 58 ps before the mean arrival that the
port budgets count from, on a check gate whose 37 flops spanned 60 um
(``c2_entry_hit`` by the entries, the SVW and lane bits by the filter).

H7 splits the check, drain and stage-4 gates the same way, and at the top
the data queue's south register and the forward unit's stage-6 and result
registers (data on one copy, the other fields on another). The top outline
follows at 282.528 x 141.480 um, spine 49.8% full. H7 was timed by the
sign-off command alone (``--only slack,electrical``) and by the own clock-tree
check:

.. code-block:: text

   lsq_bank  figures: period_ns=1.176 setup_slack_ns=0.014489 hold_slack_ns=0.011028
   lsq_top   figures: period_ns=1.176 setup_slack_ns=0.010164 hold_slack_ns=0.003193
   insertion 515.2 ps at u_forward.result_svw[42]$_SDFF_PP0_/CLK (limit 595.0)
   earliest 438.7 ps at u_bank1/g_entry[12].g_addr[28].stored$_DFF_P_/CLK, skew 76.5 ps (limit 100.0)

Both levels failed ``electrical`` on two pins each, 75 to 102 ps against the
70 ps limit: buffers that the ECO's second round (bank) and the route stage
(top) added on nets that the router then led two to three times their
length round congestion. The top's forward split came after H7, from its
latest register.

Variants of the tree on H7's placement: clusters of 30 sinks over 80 um
(274.8 - 286.2 ps, 559 hold buffers) and a tree of BUFx12f, BUFx16f and BUFx24
only (238.2 - 255.1 ps, 463 hold buffers, setup +12.5 ps at the tree stage).
Neither was taken: the first is later, and the second buys 17 ps of latency
with larger clock cells on every level.

Hold padding off the setup paths (H8)
=====================================

On H7 the bank's port paths carried hold buffers on their shared stems:
``st_addr[18]`` to ``g_lookup[0].s3_retry`` passes four of them (about
150 ps) in front of the table index, padding that only the entry flops on the
same port need. H8 took the 18 hold buffers on paths within 40 ps of failing
setup out in the second ECO round and let the hold repair pad again with a
40 ps setup margin. The flow's worst setup stayed at +7.2 ps (its worst path
has no hold buffer), and hold at FF fell from +11.7 to +3.2 ps, so the step
was not kept.

ECO rounds (H9, H10)
====================

H9 runs the ECO three times and steps up the driver of a data net left over
the limit. The third round still ended with two data pins and one clock pin
over: its repair again chained BUFx3 cells on the detoured nets, and the
clock pin (40.5 ps) sat behind an INVx8 that the clock steps did not cover.
The ECO now moves data nets over the limit on their routed wires to M4 and up
and routes them again, and steps up inverters and CKINVDC cells in the tree
as it does buffers. On H9's second-round database that third round ended
with no pin over any limit (setup +9.7 ps, hold +11.8 ps on the flow's
timing).

H10 is the whole flow with these changes. The bank ended with no pin over a
limit (sign-off: setup +14.2 ps, hold +10.8 ps). At the top the nets moved to
M4 and up made matters worse: the spine's upper layers carry the clock and
the supply, and 11 pins ended over the limit, up to 112 ps on a ``u_commit``
net driven by a logic cell. The own checks on H10:

.. code-block:: text

   insertion 517.4 ps at u_sdq_forward2.u_macro/rclk (limit 595.0)
   earliest 449.9 ps at u_bank3/g_entry[12].g_addr[28].stored$_DFF_P_/CLK, skew 67.5 ps (limit 100.0)
   func        SS           6.01        0.00     15.04       0.00  aged
   func        FF         215.57        0.00      5.85       0.00  aged

H11 keeps the top's layers and steps up logic drivers as well as buffers and
inverters. Both levels passed ``electrical``; the top's setup was +4.0 ps and
hold +12.9 ps, insertion 516.5 ps and skew 66.5 ps. Its worst setup paths all
start at the late ``drn_ready`` input and pass a 28 ps hold buffer on the
port's stem.

Hold padding off the top's setup paths (H12)
============================================

H12 repeats the step of H8 at the top, where the worst paths do carry hold
buffers: the third ECO round takes out the hold buffers on paths within 20 ps
of failing setup (54 of them) and pads again with 20 ps of setup slack in
hand. Run on H11's second-round database, setup through the bank views rose
from +0.6 to +13.3 ps on the flow's timing and hold at FF fell from +14.1 to
+11.4 ps; flat hold at FF fell from +7.70 to +5.06 ps. The step is in the
top's ECO from H12 on; the release run R3 is the first whole flow with it.

What was not tried
==================

The top's ``scan_en`` tree and the repeaters on the bank outputs were left as
the flow builds them. ``scan_en`` is held constant by case analysis in every
mode, so its tree costs leakage and cells but no timing or switching power,
and a pipelined ``scan_en`` would change the shift protocol of the
interface. Their counts on the release layouts are in the census of R3.
The replay queue's entry and history gates (up to 120 um) were not split.
