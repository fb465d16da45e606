===================================
B1: bank die sized from the netlist
===================================

The plan sized the bank from an estimate of 24,000 cells. Once the bank was
synthesized, the floorplan sized the die from the netlist instead. The
flops are swapped for their scan twins before sizing, so the area counts
what will be placed. Taps are estimated, and the three register files with
2 um halos are taken off. With a core margin m of 1.08 um and the width
offset of 31 um that the plan then had, the core height h solves

    2h² + (31 + 2m)h = (cells + taps) / 0.52 + halo area.

The run used the bank netlist with 2,583 flops (the 32 entries of run S4)
and went through ``make place-lsq_bank`` in the build folder. From the
floorplan report::

    cells 2,471-2,512 um2 (after scan swap), taps 1,158 (33.8 um2), macros with halos 1,394 um2
    die 131.436 x 50.220 um (= 2 x 50.22 + 31.0), core 129.276 x 48.060 um, 178 rows
    cells and taps over placeable area: 52.0-52.1%

The two table copies stand in MY and R0 at x 52.336 and 70.752 um, 10.0 um
apart and centred on the die, and the filter in R0 at the east end. All
three are flush with the north core edge, their M4 pins on M4 tracks and
their pin columns on M5 tracks.

=====================  ==============  ================
figure                 plan estimate   B1
=====================  ==============  ================
bank die               145 x 57 um     131.4 x 50.2 um
die area               8,265 um²       6,601 um²
register file halo     1 um            2 um
cells and taps         52%             52.0 to 52.1%
=====================  ==============  ================

B1's area is what the current bank shape is derived from. After the top's
spine grew to 46 um the width offset became 47 um, and the same 6,601 um²
gives a bank of about 141 x 47 um. That shape has not been placed yet, and
every bank run below used the 131.4 x 50.2 um die.
