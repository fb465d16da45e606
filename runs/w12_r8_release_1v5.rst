==========================================================
W12, W13 and R8: the APB side in core reset, the filter
write buffer and the layouts of release 1.5
==========================================================

Two RTL faults were mended and the block was laid out again from synthesis
at both levels. All runs below were made on 2026-12-23 at eight threads, in
the build folder of the working copy (W12, W13) and in a clean clone with an
empty build folder (R8).

The mends
=========

APB accesses while the core is held in reset
---------------------------------------------

With ``rst_n`` held low from power-up and ``clk`` not yet running, an access
to any register but ``ID`` hung the APB bus or completed with power-up data.
The APB side learned of the core reset from ``u_apb.core_in_reset``, a plain
``clk`` flop loaded with ``!rst_n``, which keeps its power-up value until
``clk`` runs. Its synchronizer and the acknowledge synchronizer were cleared
by the APB reset, so in the two cycles after one they read "running, no
acknowledge" whatever the core did, and BUSY tested the acknowledge before
the reset flag.

The APB side now samples the synchronized core reset itself, which
``lsq_reset_sync`` asserts without a clock edge, and the acknowledge, each
through two ``apb_pclk`` flops that take no APB reset. BUSY tests the core
reset first. The new testbench run ``apb_core_held`` holds ``clk`` at 0 from
power-up, applies APB resets of 6 cycles and reads ``CTRL`` and ``STATUS`` and
writes ``WRAP`` 1, 2 and 4 cycles after each, then starts ``clk`` and reads
``WRAP`` back as 0xFFFF. On the RTL before the mend, in four states:

.. code-block:: text

   2083.000 ns cycle 0 ERROR: APB access to 004 did not complete
   APB read of 004 with the core in reset: prdata 00000000, pslverr 0 after 201 wait states

and from a random two-state start (seed 1):

.. code-block:: text

   123.000 ns cycle 0 ERROR: APB read of 004 with the core in reset: prdata f1d725d9, pslverr 1 after 4 wait states

On the mended RTL it passes in four states and from random starts 1 to 3.
The run first drove ``rst_n`` from X to 0, which gives no falling edge in a
two-state simulator, so the reset synchronizers' asynchronous clear never
acted there. It now drives ``rst_n`` from 1 to 0 at 0.1 ns.

The interface now says that an access started in the first cycle after an
APB reset takes at most two wait states more than usual, ``ID`` included. A
scratch copy of ``test=apb_reset`` printed the wait states of such accesses
and of the next ones, in three resets, on the RTL before and after the mend
alike:

.. code-block:: text

   PROBE first WRAP after APB reset: 5 wait states
   PROBE later WRAP: 3 wait states
   PROBE first ID after APB reset: 2 wait states, data 4c535101
   PROBE later ID: 0 wait states

A check beside a drain to its filter row
----------------------------------------

A check whose filter read met a drain's write to another index of the same
row answered ``rex`` 1, because the register file's read of that row is
unknown at that edge. The bank now keeps such a write in a one-row buffer
(row, four lane bits, four SSNs) until no check reads its row, merges later
drains to that row into it, and gives a check its lane from the drain of its
own edge, else from the buffer, else from the register file. The new run
``drain_check_row`` builds the case of a store drained at one index and a
check of the row mate answered two cycles later, sweeps the check from V-2
to V+6 around the drain in all four banks, and keeps a control at the
store's own index. Before the mend:

.. code-block:: text

   620.000 ns cycle 527 ERROR: check tag 1 (dw 0800000511 ssn 17 svw 16) rex 1, expected 0

The reference models lost the rule (the top's exact answer and its bounds,
the bank's cycle model), and the bank bench's one directed expectation of it
changed from 1 to 0. ``make model`` passes with the pipeline model's collision
rule removed (4,022,937 states). Both new runs stand in the top's extra
bench, because the bench itself is limited to twelve runs.

Builds
======

.. list-table::
   :header-rows: 1

   * - run
     - built from
     - what it showed
   * - W12
     - the mended RTL (commit 3ff1608's RTL and flow)
     - bank sign-off slack, electrical, crossings and structure pass, +64.6 /
       +15.3 ps; top slack and crossings pass at +34.1 / +1.6 ps, but
       ``electrical`` fails on one clock pin at 72.65 ps
   * - W13
     - 7bb2e45, W12 with the top's ECO change below, on W12's bank
     - bank SIGNOFF PASS (28 passed); top 28 passed, FAIL on ``rebuilt`` and
       ``ir`` only, both from the bump table (below)
   * - R8
     - 6d8bcc5, a clean clone beside the lock
     - SIGNOFF PASS at both levels with ``--release``, CHECKS PASS,
       hand-off of 37 files (see "Release run")

The clock net that the last ECO round moved away (W12)
======================================================

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst clkbuf_leaf_0_u_replay__01494_/A 0.07265 ns (at most 0.07)

The last ECO round stepped the branch driver ``clkbuf_0_u_replay__01494_`` up
from BUFx16f to BUFx24. Resized cells were free in legalization, and the wider
buffer was seated at (112.0, 68.0) um instead of (84.9, 74.3), east of all
five leaf buffers it drives. Its net grew from 86.5 to 129.4 um (70.7 um on
M6, 47.2 um on M7), and the far leaf at (63.1, 88.6) saw 73.5 ps in the flow's
own extraction. No round follows the last one, so nothing repaired it.

Since 7bb2e45 a stepped-up clock driver is locked where the tree put it, and
the free cells under its wider outline move instead. In W13 the four rounds
kept 2, 4, 3 and 1 drivers in place and moved 3 cells aside, and the top's
``electrical`` passed.

The outline and the bump table (W13)
====================================

The bank's floorplan sizes its die from the synthesized cell area at 52%
utilization. The write buffer adds 478 synthesized cells (13,222 against
12,744), so the bank's die went from 6,011.98 to 6,194.55 um² (135.756 x
45.630 um) and the top's, built around the four banks, to 285.552 x 143.100
um (40,862 um², release 1.4: 39,972.1). The locked goal of at most 44,230 um²
holds. The grid stage places the bumps on the new outline, so the committed
bump table no longer matched:

.. code-block:: text

   fail signoff/lsq_top.bumps.toml: differs from build/lsq_top/bumps.toml
   error drop/VDD: power.sources: ['M9', 17.264, 4.74] lies on no wire of VDD

With the table that the grid stage wrote (commit 6d8bcc5), ``--only
ir,rebuilt`` passed on the same layout. The own IR check reads the top's
sign-off IR item and failed with it in W13's ``make checks``.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (W9, W10)
     - W13
   * - bank setup / hold
     - +49.9 / +15.4 ps
     - +64.6 / +15.3 ps
   * - top setup / hold (through the bank views)
     - +27.5 / +7.8 ps
     - +37.2 / +6.2 ps
   * - flat setup / hold through the banks (own check)
     - +23.03 / +7.79 ps
     - +33.85 / +6.20 ps
   * - insertion / skew through the hierarchy at SS (own check)
     - 484.3 / 53.9 ps
     - 448.0 / 45.7 ps
   * - mean clock arrival, top's registers against all, SS / FF
     - +4.4 / +1.6 ps
     - +1.4 / +3.0 ps
   * - block power on the workload
     - 96.46 mW (bank 15.24)
     - 96.33 mW (bank 15.23)
   * - placed cells without spares, bank / top / in all
     - 22,016 / 56,328 / 144,392
     - 22,109 / 57,118 / 145,554
   * - hold buffers on input ports, bank / top (census)
     - 596 / 1,643
     - 375 / 1,424
   * - spares, bank / top
     - 442 (1.97%) / 1,144 (1.99%)
     - 488 in 23 clusters (2.16%) / 1,142 in 54 (1.96%)
   * - die, bank / top
     - 6,011.98 / 39,972.1 um²
     - 6,194.55 / 40,862 um²

The sign-off excerpts are ``excerpts/w13_lsq_bank.txt`` and
``excerpts/w13_lsq_top.txt``, the own checks and census
``excerpts/w13_own_checks.txt``.

Release run
===========

R8 cloned the head at 7bb2e45 beside the lock folder, linked an empty build
folder and ran ``make final abstract THREADS=8`` (20 min, beside W13's
sign-off). The clone was then fast-forwarded to 6d8bcc5, which adds only
``runs/signoff.csv`` and the bump table, and ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` redid no layout stage and ran both
sign-offs and the own checks (33 min). ``make handoff`` followed (14 min).

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults
   CHECKS PASS
   handoff: build/handoff/README.rst lists 37 files

``lock``, ``record`` (14 and 20 figures within 2% of W13's) and ``levels``
were judged. The final DEFs of both levels equal W13's byte for byte, and
the GDS files differ only in the dates of their library and structure
headers (compared record by record: 3,729,120 records in the bank's file and
13,322,399 in the top's, none other differs). The hand-off manifest names 6d8bcc5 with a
clean work tree, 581 MB. The excerpt is ``excerpts/r8_release.txt``.

Mutant survivors
================

The mutants item passed at both levels (control score 85% at the bank and 80%
at the top by the design's own bench). Sign-off draws its mutants anew for
each RTL, and these survived: at the top 16 (replay insert data), 90 (reset of
``u_commit.cmt_idle``), 92, 97 (the replay port gate's reset term) and 108,
and at the bank 9 (a stage 4 gate's reset term), 28 (reset value of
``rsp_ssn_out``) and 101 (a response gate's enable held on). Two of them are
in the code changed here:

* 92 holds the buffer's clear term (``!rst_n || clr_valid``) at 0. A clear or
  reset cycle carries no drain and no live check, so the buffer's next valid
  bit is 0 either way, and the buffer cannot be written in a clear cycle,
  whose write port the clear holds. No sequence that the bank interface
  allows tells the mutant apart.
* 108, as its note reads, inverts bit 0 of the constant at the state
  register's multiplexer input in the ``ID`` branch, which is RESPOND (2).
  State 3 is handled by the default branch exactly as RESPOND. This is read
  from the note and the RTL, not proven.

The other six have no new test: this work was held to the two mends, and they
stay open.

CI
==

``.ci/run`` passed in a clean clone of c292745 (the release and its records)
with an empty HOME, in 7 minutes (run CI9).

What was not run
================

* W12's top was not signed off whole; its partial run is the evidence for the
  ECO change.
* The bank's outline was not held at release 1.4's size, which would have
  needed another layout of both levels.
