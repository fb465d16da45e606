=================================
T1: the top's cells and the spine
=================================

T1 was the first top run on the real netlist (35,928 cells, 7,498 flops)
with the real bank abstract of 131.436 x 50.220 um, built in a scratch
folder by ``make abstract-lsq_bank`` and then the top's stages. The planned
30 um spine could not hold the top's own cells::

    top cells 5,631 um2 after scan swap (6,002 um2 in synthesis)
    30 um spine, 276.9 um long less four data queue columns of 12.36 um
    spine rows 97% full before any repair

The plan had assumed about 16,000 cells for the top's own logic and a spine
filled to about 56%. The real top is 2.2 times larger, and placement adds
about a third more in buffers (run T3). Its area lies mostly in three units,
as synthesis reported it:

===============  ========
unit             area um²
===============  ========
``lsq_check``    1,263
``lsq_replay``   1,221
``lsq_route``    921
``lsq_sdq``      455
``lsq_forward``  439
``lsq_commit``   374
``lsq_apb``      227
top glue         125
``lsq_alloc``    56
===============  ========

As a first fix the floorplan made the spine max(30 um, cells / utilization /
row length), 42.7 um at 58% and 49.5 um at 50% (run T3). With the bank
unchanged the outline then stopped being 2:1.

==============  ==================  =====================
                plan                T1 fix, 50% (T3, T4)
==============  ==================  =====================
top's cells     about 16,000        35,928
spine           30 um               49.5 um
outline         304 x 152 um, 2:1   276.9 x 158.2 um, 1.75:1
==============  ==================  =====================

The outline was then settled in the plan. The bank is drawn 47 um wider
than twice its height, the die height is half its width, the spine takes
what the bank rows leave (about 46 um), and the floorplan stops if the spine
rows would be over 56% full. This change is DR-13 of the design review.

Not checked
===========

No top run has used the 2:1 floorplan yet. Runs T2 to T6 used the first fix.
Ten slew misses of 80 ps after placement in T1 were removed later by a
second design repair (run T4).
