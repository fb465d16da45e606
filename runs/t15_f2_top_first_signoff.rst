=====================================================
T15 and F2: both levels by make, first top sign-off
=====================================================

``make final THREADS=8`` rebuilt both levels in ``build/`` from the RTL of
commit f5337bb, the bank against its own routed views and the top against the
routed bank's abstract. The top placed with +45.7 ps at SS in ``func`` and
ended, after routing and the flow's extraction, at +15.3 ps setup and +6.5 ps
hold, with 14 router markers and no global overflow.

The whole sign-off of that top (about 30 minutes, eight cores) passed 21
checks, timing among them:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  goals        3 of 3 items passed
   FAIL  structure    fail unread_input: 16 unread inputs ... apb_pwdata[16] ...
   FAIL  crossings    fail unlisted/func: 4012 crossings with no [[crossing]] entry
   FAIL  lvs          fail gds/cells: u_bank2 (lsq_bank) is not at its place in the GDS ...
   FAIL  electrical   fail port_buffers: 108 ports meet logic with no buffer or pad between
   FAIL  routing      fail rules/Lef58EolKeepOut/M5: 16 ... inst:u_bank1 at 265.968 99.002 um ...
   FAIL  drc          fail rule/M4.S.1: 2 ... at (138.89, 0.12) in lsq_top
   FAIL  ir           fail drop/VDD: 1.8527 % (at most 1.5); fail drop/VSS: 2.4463 % (at most 1.5)
   FAIL  levels       fail lsq_bank: build/signoff/lsq_bank/report.json says FAIL

Causes and what followed:

* The upper 16 bits of ``apb_pwdata`` have no load because every register is
  at most 16 bits wide. They are now allowed with that reason.
* The APB handshake's synchronizers, the data they qualify and both resets
  were not listed. With the entries in the configuration, structure and
  crossings pass (``--only structure,crossings``, 7 and 9 items).
* The two mirrored banks were streamed as if they had no height and landed
  below the die, because the DEF reader takes a block with a FOREIGN
  statement as an empty cell. The GDS merge now places every block copy from
  its DEF orientation and LEF size; a test merge put both at y 49.018 um, as
  the database has them.
* The top did not buffer its ports, the top's vias reach the bank abstract's
  M5 obstruction beside the bank pins, and the drop was computed without the
  bump feed points. These went to the next layout runs.

Figures of F2: setup +14.7 ps (``func`` SS), +41.9 ps (``func_fresh`` SS),
hold +12.1 ps (FF), skew at the top's own registers 10.7 ps, clock latency
335 ps, power 116.6 mW on the workload (97.3 mW of it in the banks and the
data queue macros), 62,658 placed cells.
