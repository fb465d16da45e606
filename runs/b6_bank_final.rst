=============================================
B6: first clean route and final bank database
=============================================

B6 ran the whole bank flow on the repository's scripts, from the floorplan
to the abstract views, with the synthesized netlist of the build folder and
a scratch copy of the kit that held the register file LEF copies of B4. Stage
times were 1 s floorplan, 1 s grid, 12 s global placement, 14 s placement,
22 s tree, 20 s route, 10 s final and 31 s for the abstract (three corner
sessions).

The first final stage reported a hold miss::

    hold -7.7 ps at u_filter raddr_in[0] (FF, from ck_addr[15])

That run timed without wire parasitics, because the extraction did not reach
the timer by itself. The final stage now writes the SPEF and reads it back,
and with real extraction the same database had +45 ps on that path.

The route stage repairs hold on global-route estimates before the detailed
route, with a margin. Margins of 15 and 30 ps were compared.

==========================  ===================  ===================
final                       margin 15 ps (kept)  margin 30 ps
==========================  ===================  ===================
hold buffers at route       374                  1,939
WNS / TNS (SS, aged)        +21.6 ps / 0         +8.8 ps / 0
hold ``func`` / ``shift``   +9.9 / +9.9 ps       +25.5 / +25.5 ps
cell area                   4,181 um² (67%)      4,276 um² (69%)
==========================  ===================  ===================

The 15 ps margin was kept. The 30 ps margin costs 1,565 more buffers and 13 ps
of setup for hold slack that the bank does not need. From the kept run::

    route: 0 violations, 149,751 um of wire (M2-M6, none above M6)
    no slew, load or fanout violations after extraction
    clock: latency 227-232 ps at SS, skew 4.5 ps at registers

Counted with the register file clock pins, each behind its clock gate and a
small tree of its own, and with the early and late derates, the latency
report gives a spread of 143 ps.

The reserved M6 tracks were checked on the routed bank. Every third M6 track
is blocked for the bank unless it lies within 0.072 um of an M6 strap, which
blocked 216 of 261 and left 45 by the straps. No bank wire lies on a reserved
track, and the routed abstract has no M6 obstruction within 0.048 um of any
of the 216.

Not checked
===========

The 143 ps spread has not been judged against the 100 ps skew limit at the
top. The GDS was not written in this run. IR drop has not been analysed. The
early sign-off check on the placed bank stopped at its design entry, which
did not exist yet, so the taps were checked by script instead (every row
piece has taps, and no cell is more than 25 um from one in its row).
