=====================================================
M1 and M2: reserved M6 tracks on the top's track grid
=====================================================

A third of each bank's M6 tracks is reserved for the top, but with the bank
pins 0.24 um deep none of them lay on a top M6 track. The top places each bank
so that a top M6 track crosses the middle of its pins (0.12 um into the bank),
while the bank's own M6 tracks start at 0.016 um with the top's pitch of
0.064 um. Every bank track therefore sat 24 nm off the top's grid in R0 and
in MX alike, and the top's router could not have used one.

We made the pins 0.288 um deep. Their middle, 0.144 um into the bank, is then
itself a bank M6 track, and placing a bank with a top track through that point
puts every bank track on a top track, in both orientations, whatever the bank
height. The M5 band along the pin edge grew with the pins to 0.448 um, so the
cap beyond each pin keeps its 0.08 um of clearance.

The M6 reservation check now also reads the placed top. For each bank copy it
maps the bank tracks that are free of the bank's wiring and open in the
abstract into the top's coordinates and counts those that fall on a top M6
track. Its bad input (``tests/cases/m6_top_misaligned.def``, one mirrored copy
8 nm off the grid) fails in ``make check-selftest``.

M1 was a scratch build of the previous floorplan script: the bank to its power
grid, its abstract from that database, and the top's floorplan. M2 is the
check on the final layouts of runs B17 and T18 (``make check-m6-tracks-lsq_top``).

.. list-table::
   :header-rows: 1

   * - figure
     - M1 (pins 0.24 um)
     - M2 (pins 0.288 um)
   * - bank M6 tracks
     - 734
     - 734
   * - free of the bank's wiring and open in the abstract
     - 626 (power grid only, no routing yet)
     - 254 (34.6%, routed bank)
   * - of those on a top track, u_bank0 and u_bank1 (R0)
     - 0 and 0
     - 254 and 254
   * - of those on a top track, u_bank2 and u_bank3 (MX)
     - 0 and 0
     - 254 and 254
   * - bank origins in y (top, nm)
     - 98968 (R0), 2052 (MX)
     - 98944 (R0), 2012 (MX)

The check needs 245 tracks (a third of 734) on each copy. M1's figures come
from the bank before routing, since the old layout was not rebuilt past its
grid, but the offset is the same for every track, so the routed bank would
have shown none on the grid either. The top does not route on the reserved
tracks today: it crosses the banks on M7, and no run has yet measured a top
wire on them.
