=============================================
T2 and T3: unit regions and spine utilization
=============================================

Both runs used the real top netlist and bank of T1 in the scratch folder.

Regions (T2)
============

The plan places the forward muxes, the replay queue and the drain output at
the spine's west end and the check queue and APB block at its east end. T2
tried to force this with inclusive regions: ``u_forward`` and ``u_replay``
west of x = 121 um (the last data queue column plus 40 um), ``u_check`` and
``u_apb`` in the east 80 um, on the 42.7 um spine.

=======================  =====================  ===========================
                         no regions (kept)      regions
=======================  =====================  ===========================
WNS after global place   +21.0 ps               -26.2 ps (TNS -268 ps)
detailed placement       WNS +59.0 ps, TNS 0    failed, 9,726 sites short
=======================  =====================  ===========================

Without regions the placer already puts ``u_check`` at x 226 to 270 (the
east end), ``u_apb`` at 196 to 215, ``u_replay`` at 40 to 114 and the data
queue's pipe flops in the data queue columns. ``u_forward`` spreads over x 12
to 158, because its early stages face the banks and only its result stage
faces the data cache port. ``u_commit`` spans the die as it should, with the
commit port registers east and the drain buffer west. No regions are used.

Utilization (T3)
================

Timing-driven global placement adds about 35% of cell area::

    cell area 5,631 -> 7,592 um2 during timing-driven global placement

Almost all of it is buffers for the 70 ps slew limit at SS: 4,800 on the
synchronous reset tree, 1,000 on the banks' outputs, 850 on ``scan_en`` and
the rest on wide register fanouts in the check and replay queues. T3
compared the spine sized for 58% and for 50% of its rows.

========================  =====================  ==========================
spine sized for           58%, 42.7 um           50%, 49.5 um (kept)
========================  =====================  ==========================
outline                   276.9 x 151.2 (1.83)   276.9 x 158.2 (1.75)
rows filled after place   81%                    70%
WNS / TNS after place     +59.0 ps / 0           +57.7 ps / 0
die over 100% demand      2%                     1%
tracks over 115%          126
========================  =====================  ==========================

The spine sized for 50% was kept, which leaves room for the clock tree and for
the hold buffers at the data queue SRAM pins (about 50 ps of hold each).

Not checked
===========

Neither run had a clock tree, so hold is not compared. The number of tracks
over 115% at 50% was not recorded.
