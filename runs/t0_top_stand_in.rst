=====================================
T0: top scripts on a stand-in netlist
=====================================

Before the top's RTL synthesized, the top's floorplan, grid and placement
scripts were brought up on a stand-in: a made-up netlist and a 145 x 57 um
bank abstract with a matching timing view, kept in a scratch folder and
never committed. Its figures say nothing about the design. It only shaped
the scripts. The floorplan, grid, global placement and placement stages all
ran::

    outline 304.56 x 152.28 um (2.000), bank 145.152 x 57.024 um

It found two faults in the scripts. Placing the banks at exact coordinates
left their pins off the routing tracks, and the global router found 2,168
pins with no access point. Without the exact option the macro placer moves
each block a few nm onto the tracks, and the global placement stage now
checks every macro signal pin against its layer's track pattern.

The grid generator also dropped M8 and M9 straps (1.6 um wide) without a
message when two stood closer than 4 um.

====================  =========================  ===================
fault                 before                     after
====================  =========================  ===================
bank pins on tracks   2,168 without access       every pin checked
M8/M9 strap pairs     dropped at 2.6 to 3.6 um   kept at 4.0 um
====================  =========================  ===================

The strap sets are now laid out 4 um apart.

Not checked
===========

No timing, congestion or area figure of T0 applies to the real top.
