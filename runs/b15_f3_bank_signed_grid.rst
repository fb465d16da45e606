=======================================================
B15 and F3: bank grid, clock layers, pin edge, sign-off
=======================================================

Three faults of the first bank sign-off (F1) and of the project's own checks
were mended together, and the bank went through the whole sign-off again.

The VDD drop of 0.521% sat at the lane-0 table copy, which a single VDD M5
strap crossed at the 5.376 um pitch. The M5 straps now run at half that
pitch. The reserved M6 tracks were every third track less the 45 beside the
straps (27.7% open); they are now a third of all tracks, chosen among those
the straps leave free. Two clock nets that feed only clock gates were routed
like leaf nets and ran up to 6.94 um on M4, because the router counts a clock
gate's pin as a clock pin. Those 41 nets now get M5 and M6 by name. At the
top, 16 end-of-line markers sat at bank pins whose abstract had an M5
obstruction in the pin's own column, so the bank now keeps a 0.4 um band
along its pin edge free of its own M5, with pins 0.24 um deep.

.. list-table::
   :header-rows: 1

   * - figure
     - F1 (B11)
     - F3 (B16 in ``build/``)
   * - setup slack, worst of all modes and corners
     - +27.1 ps
     - +28.9 ps
   * - hold slack, worst
     - +13.0 ps
     - +14.6 ps
   * - power on the workload (TT)
     - 18.8 mW
     - 18.4 mW
   * - VDD drop (share 0.5%)
     - 0.521%
     - passes
   * - M6 tracks open for the top
     - 27.7%
     - 34.6% (scratch run B15)
   * - clock nets below M5 above the leaves
     - 6.94 um on M4
     - 0.38 um under the clock pin
   * - mutants (all, control)
     - 22 of 30, 15 of 20
     - 28 of 30, 20 of 20 with the bank's own bench
   * - router violations
     - 0
     - 0

The sign-off excerpt of F3 is in ``excerpts/f3_lsq_bank.txt``. Every check
but ``record`` passed, and ``record`` needs one run with ``--record``, which
followed. The top has not yet been rerouted against this abstract at the
time of writing.
