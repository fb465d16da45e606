===========================================================
M1 to M3: reserved M6 tracks on the top's track grid
===========================================================

A third of each bank's M6 tracks is reserved for the top, but none of them lay
on a top M6 track. The top places each bank so that a top M6 track crosses
the middle of its pins (0.12 um into the bank, the pins being 0.24 um deep),
while the bank's own M6 tracks started at 0.016 um with the top's pitch of
0.064 um. Every bank track therefore sat 24 nm off the top's grid, in R0 and
in MX alike, and the top's router could not have used one.

The cure is to put a bank M6 track through the pin middle. Placing a bank with
a top track through that point then puts every bank track on a top track, in
both orientations and whatever the bank height, because the two grids share
their pitch and one track.

The pins were first made 0.288 um deep, so that their middle fell on the
existing track at 0.144 um (run B17, checked as M2). Every free track then
met a top track, but the bank's router left two violations at the pins of
``dr_rsp_addr[26]`` and ``lk1_addr[25]`` on M5 (0.229 um into the die), which
the new ECO stage rightly refused. The same netlist with 0.24 um pins had
routed clean. The pins went back to 0.24 um, and the bank's M6 track grid
was instead moved to start at 0.056 um, so that a track runs through the pin
middle at 0.12 um (run B18, checked as M3). The bank's routing reads its
tracks from the grid, and the reserved tracks are chosen from it after the
power grid, so nothing else changed.

The M6 reservation check now also reads the placed top. For each bank copy it
maps the bank tracks that are free of the bank's wiring and open in the
abstract into the top's coordinates and counts those that fall on a top M6
track, at least a third of the bank's tracks being needed. Its bad input
(``tests/cases/m6_top_misaligned.def``, one mirrored copy 8 nm off the grid)
fails in ``make check-selftest``.

M1 was a scratch build of the previous floorplan script: the bank to its power
grid, its abstract from that database, and the top's floorplan. M2 and M3 are
``make check-m6-tracks-lsq_top`` on the final layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - M1 (previous)
     - M2 (pins 0.288 um)
     - M3 (track grid from 0.056 um)
   * - bank M6 tracks
     - 734
     - 734
     - 733
   * - free of the bank's wiring and open in the abstract
     - 626 (grid only, not routed)
     - 254 (34.6%)
     - 253 (34.5%)
   * - on a top track, u_bank0 and u_bank1 (R0)
     - 0 and 0
     - 254 and 254
     - 253 and 253
   * - on a top track, u_bank2 and u_bank3 (MX)
     - 0 and 0
     - 254 and 254
     - 253 and 253
   * - bank router violations
     - not routed
     - 2
     - 0

The check needs a third of the bank's tracks on each copy (245 of 734, 245 of 733).
M1's figures come from the bank before routing, since the old layout was not
rebuilt past its grid, but the offset is the same for every track, so the
routed bank would have shown none on the grid either. The top does not route
on the reserved tracks today: it crosses the banks on M7, and no run has yet
measured a top wire on them.
