=========================================
W3 to W6: spare cells, where they go in
=========================================

Release 1.3 adds clusters of 21 spare cells to both levels ("Lavatera-LSQ
plan", section "Spare cells"). Runs W3 to W6 built the whole flow with each
version of the insertion, and X11 to X14 tried single stages in scratch
folders. Q1 is release 1.2 (commit 513ad93) rebuilt on this machine at eight
threads, the reference for every comparison below. It repeated R3's layouts
cell for cell (21,946 and 57,079 placed cells).

After global placement (W3, W3b)
================================

W3 (commit 9836b1c) put the clusters in at the start of the placement stage,
before repair, and legalized them with everything else. The slack at the
stages looked harmless:

.. list-table::
   :header-rows: 1

   * - stage, setup / hold ps
     - Q1 bank
     - W3 bank
     - Q1 top
     - W3 top
   * - placement
     - +60.5 / -10.5
     - +61.6 / -10.5
     - +72.8
     - +71.8
   * - clock tree
     - +48.6 / +10.1
     - +44.9 / +10.2
     - +2.8 / +10.4
     - +1.7 / +10.5

Sign-off of the W3 bank failed ``electrical`` on one pin
(``load_slew14400/A``, 74.8 ps against 70) and read +29.9 ps of setup
against Q1's +48.7. Two clusters stood beside the bank's ``clk`` pin, where
Q1's root buffer sat 11 um in. The root moved to 16.7 um, its net and the
trunk passed the 40 ps clock slew limit, and the ECO split the root and
three more clock nets. Those splits made the register file reads launch
later::

    clkbuf_0_clk/Y (BUFx24)  ->  clkbuf_2_1__f_clk_side/Y  ->  ...
    g_lookup[1].u_table.u_macro/rclk   0.3024 launch
    g_lookup[1].g_s4_addr[9].candidate_stored/CLK   0.2217 capture
    slack (MET)  0.0299

The top's sign-off of W3 was stopped after ``electrical`` and ``slack``. It
found a spare input at 80 to 84 ps of slew at TT and FF, on the tie net of a
cluster that the legalizer had strewn along the north channel, a port buffer
input at 91.7 ps, and 1.5 ps of negative setup.

W3b (commits 9c71bad and 242f534) kept clusters 16 um from the clock ports
and 3 um from the register files, and gave the bank a fourth ECO round. The
bank's routed trunk still passed 40 ps on 14 nets (Q1: one, at 40.4 ps), and
its ECO then swung: the second round added 752 cells, resized 1,612 and left
-16.6 ps. The run was stopped after the bank. The bank's placement had
changed under the tree, and the tree builder's estimates no longer held on
the routed trunk.

X13 built W3b's bank tree with a tighter clock slew target. 34 ps left four
routed nets over 40 ps for 92 more clock buffers, and 30 ps left none for
180 more (558 and 646 buffers against 466). At four banks either breaks the
block's cell target, so the tree was left at 40 ps and the spares were moved
instead.

After the clock tree (W4 to W6)
===============================

X12 put the clusters in at the end of the tree stage of Q1's layouts, into
free sites with every other cell held. Placement and tree stay as Q1 built
them. W4 (commit 0e5ed9c) did the same in the flow, with cells near the
clusters added for reach free to move aside. Its bank signed off (+55.3 ps
setup, +14.7 ps hold), and its top failed sign-off on one pin only: an input
buffer in the north channel, moved aside for a cluster, left its kept port
net at 71.1 ps. Every other check of the top passed, ``drc``, ``ir`` and
``mutants`` included.

W5 (commit e080268) held port buffers and clock cells everywhere, but the
test also matched the supply nets, so every cell was held. Its clusters
spread up to 34 um, and the own check found 85 bank cells more than 20 um
from a complete cluster (worst 22.08 um). It was not signed off.

W6 (commit c1d6efa) lets logic cells within 6 um of every cluster's place
move aside and holds port buffers and clock cells. On Q1's trees, the
stage's setup slack moved by -0.6 ps at the bank and +0.6 ps at the top
(X12), the widest cluster was 5.7 and 6.9 um across, and only 4 and 12
spares needed a tie cell of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - W4
     - W5
     - W6
   * - bank clusters, widest
     - 21, 18 um
     - 21, 34 um
     - 21, 5.7 um
   * - top clusters, widest
     - 54, 56.5 um
     - 54, 39 um
     - 54, 7.3 um
   * - extra tie cells, bank / top
     - 17 / 84
     - 55 / 94
     - 1 / 8
   * - farthest logic cell from a cluster, bank / top
     - 15.8 / 19.2 um
     - 22.1 / 20.0 um
     - 15.8 / 15.8 um
   * - placed cells without spares, bank / top
     - 21,898 / 58,226
     - 21,980 / 57,612
     - 22,016 / 56,578
   * - four banks and the top, without spares
     - 145,818
     - 145,532
     - 144,642

The top's cell count moves by several hundred from run to run, because
every change of the bank's layout changes the bank's timing views, and the
top is placed, treed and repaired against them. W4's top had 814 more hold
buffers at its tree stage than Q1's. X14 repeated W4's top tree stage with a
5 ps hold margin in place of 10 and inserted about as many (1,942 and 535
against 1,968 and 485), so the margin is not what sets the count.

The sign-off of W6 is given in "W6: sign-off" below.

What was not run
================

X11 to X14 stopped at the stage that they tried. W3's top sign-off was
stopped partway, and W3b and W5 were not signed off.
