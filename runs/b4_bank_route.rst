================================================
B4: first bank route and the register file views
================================================

The first detailed route of the bank (B3's placement) failed. After six
rounds the router left 1,349 violations, nearly all of them at the pin
columns of the three register files::

    429 at x 60-65 (lane 0 table pin column), 301 at x 70-75 (lane 1), 261 at x 120-125 (filter)
    most of the rest on M5, M6 and V5 over the same columns
    metal spacing 582, short 268, end-of-line keep-out 221, end-of-line spacing 121,
    cut spacing 82, corner spacing 60

The cause is in the kit's abstract of the register file. Its M4 VDD and VSS
bars start at x 0.048 um, only 0.024 um from the ends of the signal pins at
x 0 to 0.024, and several pins lie level with a bar. Any M4 wire or V4 via
enclosure on such a pin breaks the M4 end-of-line or corner spacing to the
bar, and the router cannot avoid it.

The same bank was routed again with a copy of the LEF in a scratch kit, its
M4 bars pulled back to x 0.120 to 8.240 um. The macro's M4 obstruction
already starts at x 0.1, and the M5 supply straps still land on the bars, so
the supply connection is unchanged.

==================  ============  ==================
route               kit LEF       bars pulled back
==================  ============  ==================
violations          1,349         0 (round 6 of 8)
wire length         158,811 um    156,375 um
==================  ============  ==================

The technology setup now writes run-time copies of both register file LEFs
(128x64 and 64x64) with the bars clipped to x 0.120 to 8.240 um, and every
stage reads the copies. Size, signal pins and obstructions are the kit's.
The sign-off configuration must name the copies for its macro check, since
it holds the layout to the LEF it was made with.

Not checked
===========

The register files have no GDS, so the change could be checked only against
the abstract. The 64x64 copy, used by the top's data queue, has not been
through a route yet.
