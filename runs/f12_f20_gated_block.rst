==========================================
F12 to F20: the gated block to the end
==========================================

Release 1.1 puts the top's queues, pipelines and registers behind 199 clock
gates and the banks' entries and stages behind 46 gates each. Runs F12 to
F20 built the whole block from that RTL. Each changed one thing in the top's
flow or RTL after reading the previous run's paths, slews and clock
arrivals. Figures are at SS in ``func`` after the top's ECO stage unless the
table says otherwise. Insertion is the latest clock arrival at a register
through the hierarchy, flat through the banks' routed netlists.

Placement without the placer's own buffers
==========================================

The timing-driven global placement keeps the buffers of its own repair
passes. On the release 1.0 top they were 22,700 of the 64,261 placed cells.
Placing the same netlist with ``-keep_resize_below_overflow 0`` (run G1)
left the repair to the placement stage, which needed 13,500 buffers and
ended at +61.3 ps against +47.6 ps, with 51,121 cells against 59,993 at that
stage. The top's global placement keeps no buffers since.

The runs
========

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, views / flat
     - hold at FF, views / flat
     - insertion
     - pins over a slew limit
     - top cells
   * - F12
     - first full run, tree skew limit 40 ps
     - +0.7 / +8.00
     - +12.6 / +5.50
     - 611 ps
     -
     - 53,660
   * - T21
     - F12 with skew limit 15 ps
     - +1.5 / +0.43
     - +8.1 / +2.02
     - 602 ps
     -
     - 53,372
   * - F13
     - bank tree at 40 um between cells, top skew 20 ps
     - +5.5 / +9.57
     - +13.9 / +12.64
     - 552 ps (top registers)
     -
     - 56,838
   * - F14
     - drain buffer on the free clock (RTL)
     - +0.9 / +6.92
     - +13.8 / +11.66
     - 564 ps (top registers)
     - 24
     - 57,711
   * - F15
     - port buffers at their pins, 40 um between tree cells, hold margins 5 and 8 ps
     - +2.6 / +2.55
     - +9.4 / +4.25
     -
     - 11
     - 57,845
   * - F16
     - ECO in two rounds, port nets open to slew repair
     - +2.2 / +2.15
     - +9.4 / +3.16
     - 626 ps
     - 1
     - 57,845
   * - F17
     - F16 without the 40 um limit and with the hold margins of 1.0, far split of long clock nets
     - +4.9 / +13.76
     - +11.9 / +11.88
     - 591 ps
     - 3
     - 57,778
   * - F19
     - outline of 1.0, no split
     - +6.0 / +12.18
     - +9.4 / +6.94
     - 571 ps
     - 13 (top), 3 (bank)
     - 59,039
   * - F20
     - split by side beside the driver
     - +4.7 / +0.32
     - +12.4 / +7.92
     - 561 ps
     - 2 by the flow's reading, none in sign-off (F22)
     - 57,174

F12 met every timing check but put the latest top registers at 611 ps
through the hierarchy, over the 595 ps limit. The banks' registers sat 354 ps
behind their clock pins, 120 ps later than in release 1.0, because every
entry's gated branch spans the whole bank ("B19 and the clock tree behind
the bank's entry gates"), and the top's tree balanced its own registers to
them. A tighter skew limit at the top (T21) took 9 ps off. F13 took the
bank's shorter tree and a limit of 20 ps, which brought the top registers to
518 to 552 ps.

In F13 the placement stage missed setup by 84 ps at the enable of
``u_commit.hold_entry[2]``'s clock gate. Its cone starts at ``drn_ready``,
the latest input (640 ps outside), and the repair sized 31,000 cells and
added 9,108 buffers. With the drain buffer back on enable flops (F14) the
same placement met setup by sizing alone.

F14 left 24 pins over a slew limit: gated branches of the forward pipes
routed 145 um long from a BUFx24, port nets of up to 94 um from a pin to its
buffer (the port nets are kept from repair), and data nets of cells that the
ECO added after the route. F15 and F16 placed each port buffer at its pin,
opened port nets over the limit to the slew repair, and ran the ECO twice, so
that the second round sees the first one's cells routed. That left one
clock net from a BUFx24. The limit of 40 um between tree cells, which helped
in the bank, lengthened the top's trunk to the banks from 190 to 260 ps and
put the latest registers at 626 ps, and lower hold margins saved no cells
and cost hold slack, so F17 takes both back. F17 also split a clock net whose
driver was already a BUFx24, with a twin placed among the far half of its
loads. That moved the long wire in front of the twin, onto the gate's output,
and left three pins over the limit there.

Run F16's sign-off of the bank then failed the die area goal: 6,002 um²
against at least 6,555 um². The bank's floorplan sized the die from the
synthesized cells, and the gated netlist is a quarter smaller, so every run
from B19 to F17 had a smaller bank and top than release 1.0. The outline is
fixed at release 1.0's 140.94 x 46.98 um since. In that outline the bank's
gated branches are longer. With the far split (F18) the bank kept four pins
over the limit and +2.4 ps of hold, and a denser placement (D1) did not help.
Without the split (F19) the bank had three pins over the limit on one root
net of 105 um and the top thirteen, on gated branches of the forward and
replay pipes of 106 to 158 um, all driven by BUFx24 cells. F20 splits such a
net by side: a twin next to the driver takes the loads on one side of it, and
the driver in front steps up one size.

.. list-table::
   :header-rows: 1

   * - run (bank)
     - setup
     - hold at FF
     - pins over a slew limit
     - cells
   * - F16 (small die)
     - +22.4
     - +12.1
     - 0
     - 22,507
   * - F18
     - +0.5
     - +2.4
     - 4
     -
   * - D1
     - +9.6
     - +5.1
     - 10
     -
   * - F19
     - +8.0
     - +6.9
     - 3
     - 21,671
   * - F20
     - +0.4
     - +7.9
     - 0
     - 21,673

What limits the top
===================

Every gated branch adds the gate's delay and a level or two to the tree, so
the block's insertion rose from 415 ps to above 550 ps. The port budgets
count from the mean clock arrival, and the 5% OCV derate on that longer
insertion widens the hold window of every input port's first register. The
hold buffers on those inputs sit on the setup paths from the same ports, and
the top's worst setup paths run from ``drn_ready`` and ``chk<r>_valid``
through them. The top's setup margin of release 1.0 (+14.0 ps) was not
reached in any run.

After F20
=========

The own checks on F20 (C4) failed the top's clock-layer check: two nets that
the ECO had split were routed on M4 (3.70 and 2.02 um), because the route
stage's layer rule for clock nets above the leaves does not stay with the
database and the ECO's incremental route did not apply it. Run F23 gave the
split nets the clock layers. It left one net, the output of a resized driver
(``clknet_0_u_replay__01493_``, 2.16 um on M2 beside a pin, where pin access
is allowed 1.5 um). Giving every clock net above the leaves the rule in the
ECO (commit 8af669e) left the layout byte for byte as it was: the router
reports 13 nets it could not keep on the rule (DRT-9860), and this is one of
them. The item stands in the pending list.

F23's top: setup +3.6 ps through the views and +0.27 ps flat at SS, hold
+12.4 ps and +7.92 ps at FF, and three pins over a slew limit by the flow's
own reading, which sign-off judged as passing on F20.
