========================================================
T16, F5 and C1: the top's second sign-off and own checks
========================================================

The top was rebuilt in ``build/`` (run T16) with its ports buffered, the bump
grid centred on the block, a denser M7 and M8 grid, four M9 straps under each
pad column, and the bank abstract of run B16, whose pin edge keeps a band free
of the bank's own M5. The router finished with no marker, against 14 in T15.

The whole sign-off of that top (run F5, with ``--record``) passed 29 checks
and failed one:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.6453 % (at most 1.5), 11.5 mV at u_bank0 (72.486, 123.136)

.. list-table::
   :header-rows: 1

   * - figure
     - F2 (T15)
     - F5 (T16)
   * - setup slack, func SS
     - +14.7 ps
     - +45.9 ps
   * - setup slack, func_fresh SS
     - +41.9 ps
     - +71.2 ps
   * - hold slack, FF
     - +12.1 ps
     - +1.9 ps
   * - router markers at sign-off
     - 16
     - 0
   * - ports without a buffer
     - 108
     - 0
   * - VDD drop (top share 1.5%)
     - 1.85%
     - 1.65%
   * - VSS drop
     - 2.45%
     - passes
   * - placed cells
     - 62,658
     - 63,514

Sign-off feeds each bank's power in near the bank's middle, and the worst VDD
point is there, at the north-west bank, 18 um from the nearest VDD bump.
Straddling the bank middles with M7 stripes gave router shorts, and swapping
the rails moved the worst point to the drain copy of the store data queue.
Together with the bank's own 0.244% the rail drops 1.889%, inside the 2% that
the specification gives per rail, but above the top's 1.5% share of it. This
stays open.

The project's own checks (run C1, ``make checks`` on F4 and F5) passed the
clock tree through the hierarchy (skew 94.5 ps, insertion 429.1 ps), SLVT
(10.6% in the bank, 6.8% at the top), channels (10.07 um between the banks),
the M6 reservation, both scan shift runs (25 chains at the top, 18,030 flops)
and the four-state run. They failed three:

* Flat timing: -12.18 ps setup in ``func`` at SS on four input paths from
  ``std_req_valid`` to ``u_sdq.south_data``. In flat timing the port budgets
  count from the mean arrival over the banks' registers too, and those arrive
  about 50 ps after the top's. The bank's timing view also places its
  registers about 40 ps earlier than flat timing finds them, so the top's tree
  chose delays in front of the bank pins that push the banks the wrong way.
* Clock layers at the top: six nets above the leaf buffers run on M3 or M4 for
  1.5 to 7.02 um. The bank gives such nets the clock layers by name; the top's
  route stage does not yet.
* IR over both levels, for the top's share as above.

Excerpts are in ``excerpts/f5_lsq_top.txt`` and ``excerpts/c1_own_checks.txt``.
