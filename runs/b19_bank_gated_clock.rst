=====================================================
B19 and the clock tree behind the bank's entry gates
=====================================================

Release 1.1 puts each of the 32 store entries of a bank behind its own clock
gate, together with the drain, lookup and check stages (40 gates over 2,538
of 2,583 flops). The runs below were made on the bank alone, from the same
placement of that RTL, to find a tree that meets the 40 ps clock slew limit
once routed without adding more insertion delay than the hierarchy's 595 ps
can take. All figures are at SS in ``func`` on the extracted routed bank,
after the ECO stage unless the table says otherwise. Every run here used the
die that the fill rule gave the smaller gated netlist, 6,002 um² instead of
the frozen 6,621 um², so their wires are shorter than in the final outline
(run F16 found the die below its goal, and the outline is fixed since). Insertion is the late
clock arrival at the bank's registers from its clock pin.

Scan chains first
=================

With the entry gates on ICGx1 cells, the first tree (run N1) clocked every
flop about 100 ps later than the ungated tree of release 1.0 (322 to 339 ps
against 224 to 239 ps at the clock tree stage), and the shift-mode hold pass
inserted 1,709 hold buffers. Swapping the gates to ICGx5 before the tree (N2)
took the arrivals back to 246 to 278 ps but still needed 1,590 hold buffers.
They sat on the SI pins of the entry flops (731 on ``entry_addr`` alone): the
chains were stitched by location only, so a flop's neighbour in the chain
mostly hung behind another gate, and the OCV derate on the long uncommon
clock path ate the margin of the bare QN to SI link. Stitching the flops of
one gate next to each other (N3) left 277 hold buffers, against 205 in 1.0.

Slew against insertion
======================

Each entry's flops are spread over the whole bank, because the bank is laid
out bit by bit, so every gated branch is as wide as the bank. The tree
builder met the slew limit on its estimate, but the routed branches passed
it: the first full bank run (B19) had 29 clock pins over 40 ps, on nets of
55 to 120 um driven by BUFx16f and BUFx24 cells. Aiming at a lower slew or
capping the distance between tree cells cures that at the price of more
levels, and every level is about 31 ps.

.. list-table::
   :header-rows: 1

   * - run
     - tree settings
     - insertion min / median / max, ps
     - clock pins over 40 ps
     - setup ps
     - hold at FF ps
     - cells
   * - B19
     - ICGx5 on register gates, skew 10 ps
     - 292 / 301 / 332 (before ECO)
     - 29
     - +1.8
     - +12.1
     - 21,882
   * - V1
     - all gates ICGx5, load derate 0.5
     - 274 / - / -
     - 25
     - +22.3
     - +14.7
     -
   * - W3
     - all gates ICGx5, ECO steps up drivers
     - 273 / 283 / 307
     - 16
     - +12.3
     - +9.3
     - 21,826
   * - X7
     - as W3, 50 um between cells
     - 285 / 293 / 318
     - 6
     - +1.3
     - +15.7
     - 22,267
   * - X1
     - as W3, slew aim 35 ps
     - - / - / 318
     - 9
     - +21.1
     - +6.0
     -
   * - X3
     - as W3, slew aim 33 ps
     - - / - / 309
     - 5
     - +6.1
     - +13.8
     -
   * - X5
     - as W3, 40 um between cells
     - 325 / 336 / 354
     - 1
     - +19.7
     - +12.6
     - 22,507
   * - V2
     - slew aim 30 ps, 30 um between cells
     - 334 / 344 / 363
     - 0
     - +13.9
     - +11.7
     -
   * - X6
     - as W3, 30 um between cells
     - 366 / 376 / 397
     - 0
     - +18.5
     - +14.3
     - 22,710
   * - V4
     - slew aim 28 ps, 25 um between cells
     - 376 / 385 / 399
     - 1
     - +18.0
     - +14.9
     -

Two other ideas were tried and dropped. Marking the gates as leaves of the
tree (X4) let each gate drive its 61 flops directly: the tree had 105 ps of
skew and 46 nets over the slew limit. Weighting each gated clock net by 8 in
global placement (P1) drew each entry into a strip 3 to 5 um tall but still
up to 100 um wide, and the tree came out as deep as before (median 343 ps)
with 7 pins over the limit.

The flow takes the setting of X5, at most 40 um between the tree's cells,
and the ECO stage steps up the driver of every clock net within 5% of the
limit before its timing repair. The first full run with V2's settings gave
the bank +20.3 ps of setup and +14.0 ps of hold at FF with no pin over a
limit, but a median insertion of 354 ps, which put the top's latest
registers at 611 ps through the hierarchy (run F12).

What was not settled
====================

The bank's setup margin is below release 1.0's +34.9 ps in every variant.
The worst paths run from the ports into flops whose clock is late against
the mean arrival that the port budgets count from, and hold buffers on the
shared input stems (up to 62 ps on ``st_ssn`` and ``dr_ssn``) sit on them.
Cloning each entry gate into one copy per region, which would make each
gated branch local, was not tried, since sign-off's equivalence check would
have to prove the copies. A tree built by hand was not tried either.
