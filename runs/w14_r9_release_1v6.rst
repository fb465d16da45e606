=============================================================
W14 to W16 and R9: an APB read cut by a core reset, and the
layouts of release 1.6
=============================================================

One RTL fault of the APB block was mended and the top was laid out again
from synthesis. The bank's RTL did not change, and its stages were not
redone. All runs below were made on 2026-12-24 at eight threads, in the build
folder of the working copy (W14 to W16) and in a clean clone with an empty
build folder (R9).

The mend
========

A read of an offset without a register (0x100) completed with PSLVERR 0
when ``rst_n`` fell after the core side had acknowledged it but before the
APB side had taken that acknowledge. The synchronous core reset cleared
``error_core`` at its first ``clk`` edge, while the acknowledge was already
in the APB side's two sampling flops. The APB side had not yet seen the core
reset through its own two flops, so ``STATE_BUSY`` completed on the earlier
acknowledge with the cleared error. The read data has no reset and stayed
0, so the answer was data 0 without PSLVERR, which neither way of the
interface allows.

Leaving ``error_core`` alone would not have been enough. The core reset also
cleared the acknowledge and the request synchronizer, so after a reset of
four ``clk`` cycles, shorter than one ``apb_pclk`` cycle, the core took the
same request up again and reloaded the read data and error while the APB
side could still be taking the first answer. The core reset now leaves the
whole handshake alone: the request synchronizer (its reset input tied
high), the acknowledge, and the read data and error, which the access that
raises the acknowledge loads together through the read gate. The core
starts no access while ``rst_n`` is low. The APB reset clears the request as
before, and the acknowledge follows it three ``clk`` edges later. ``CTRL``,
``WRAP`` and the counters keep their resets.

The new top-level testbench run ``apb_reset_edge`` times undisturbed reads
of 0x100 and ``CTRL`` (at most 50.0 ns from ``apb_psel`` rising to the
master's return), then lets ``rst_n`` fall 0 to 55 ns after ``apb_psel``
rises, in 1 ns steps, once with ``rst_n`` held low until the read ends and
once for exactly four ``clk`` cycles, 224 reads in all. A read of 0x100 must
end with PSLVERR 1 and data 0. ``CTRL``, written to 1 before each read, may
give 1, or 0 with PSLVERR, and after the short reset also 0 without PSLVERR,
the value after the reset. On the RTL before the mend, in four states:

.. code-block:: text

   MISS: read of 100, rst_n low to the end falling at 15.0 ns: prdata 00000000, pslverr 0 after 3 wait states
   read of 100, rst_n low to the end, 56 falls, 0 to 55 ns: 36 pslverr, 0 read 1, 0 read 0, 20 wrong
   read of 100, a 4-cycle reset, 56 falls, 0 to 55 ns: 46 pslverr, 0 read 1, 0 read 0, 10 wrong
   ERROR: 30 of 224 reads across a fall of rst_n answered wrongly

The wrong reads are the falls at 15 to 34 ns with the held reset and 25 to
34 ns with the short one. On the mended RTL the run passes, in four states
and from a random two-state start (seed 1), with the same counts:

.. code-block:: text

   read of 100, rst_n low to the end, 56 falls, 0 to 55 ns: 56 pslverr, 0 read 1, 0 read 0, 0 wrong
   read of 100, a 4-cycle reset, 56 falls, 0 to 55 ns: 56 pslverr, 0 read 1, 0 read 0, 0 wrong
   read of 004, rst_n low to the end, 56 falls, 0 to 55 ns: 15 pslverr, 41 read 1, 0 read 0, 0 wrong
   read of 004, a 4-cycle reset, 56 falls, 0 to 55 ns: 11 pslverr, 41 read 1, 4 read 0, 0 wrong

``core_reset``, ``apb_reset``, ``apb_core_held`` and ``workload`` pass on the
mended RTL, and so does the four-state check. The run stands in the extra
bench of both sign-off configurations. It uses 50,910 of the bench's 60,000
cycles, mostly the 130 clear cycles after each reset, so a block slower to
leave reset would trip the bench's limit.

What the run leaves out: only falls of ``rst_n`` are swept, its rise only
through the short reset, and neither writes nor accesses that start within
three ``apb_pclk`` cycles after a rise are swept. The run is deterministic,
so its seed changes nothing.

Builds
======

.. list-table::
   :header-rows: 1

   * - run
     - built from
     - what it showed
   * - W14
     - aa1dab8, the mended RTL with 1.5's flow; the bank's stages not redone
     - bank SIGNOFF PASS (28 passed), the same figures as W13; top slack
       +27.07 / +9.28 ps (``--only slack,electrical``, both passed)
   * - W15
     - W14 with the last ECO round taking hold buffers off setup paths
       (scratch change to the top's ECO script)
     - setup +26.2 ps in the flow, but hold at FF from +11.1 to +2.7 ps;
       dropped
   * - W16
     - W15 with the buffers taken off one at a time
     - setup +20.2 ps in the flow and flat setup +3.01 ps, with a clock gate's
       clock pin as a setup end; dropped, cause not traced
   * - W14
     - aa1dab8 again, the ECO script as committed
     - the W14 layout (the flow's final timing equal), signed off with
       ``--record``
   * - R9
     - d551066, a clean clone beside the lock
     - SIGNOFF PASS at both levels with ``--release``, CHECKS PASS,
       hand-off of 37 files (see "Release run")
   * - CI10
     - d551066, ``.ci/run`` in a clean clone with an empty HOME
     - PASS in 465 s

The top's setup (W14 to W16)
============================

W14's top met its hold target for the first time since 1.4 (+9.28 ps
against at least +7.4) and missed its setup target by 1.8 ps (+27.07 ps
against at least +28.9). Its worst setup paths run from the late
``drn_ready`` input into ``u_commit.hold_addr``, and the worst carries a
48 ps hold buffer (``hold113507``, HB1xp67) on the input's stem:

.. code-block:: text

   Startpoint: drn_ready (input port clocked by clk)
   Endpoint: u_commit.hold_addr[14]$_DFFE_PP_
     ...  ^ rebuffer105110/Y (BUFx12f_ASAP7_75t_SL)
   0.0487    1.2138 ^ hold113507/Y (HB1xp67_ASAP7_75t_R)
     ...
                                        0.0271   slack (MET)

The worst hold path through that buffer had 54 ps to spare at FF in the
flow's timing, so the buffer outlived its cause. The ECO's step that takes
hold buffers off setup paths looks only at paths within 20 ps of failing in
the flow's timing, whose worst setup at the top was +22.3 ps.

Two scratch changes to the last ECO round took such buffers off. W15 took
off, at once, each of the 22 hold buffers on paths within 30 ps whose hold
slack exceeded its own delay by 10 ps in every mode. Buffers in series,
each judged alone, then cost their hold paths both delays, and hold at FF
fell to +2.7 ps. W16 took them off one at a time in ``func`` with 15 ps kept
in hand (16 of 22), but setup fell to +20.2 ps in the flow, and flat timing
read +3.01 ps at ``ld1_rsp_svw[12]`` and at the clock pin of
``u_forward.result_pipe[1].g_gate[1].u_gate.u_icg``, an end that no earlier
run had shown near failing. That was not traced. Both changes
were dropped, and the release keeps 1.5's ECO script and W14's layout. The
setup target stays missed.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (W13)
     - W14
   * - bank setup / hold (the same layout)
     - +64.6 / +15.3 ps
     - +64.6 / +15.3 ps
   * - top setup / hold (through the bank views)
     - +37.2 / +6.2 ps
     - +27.07 / +9.28 ps
   * - flat setup / hold through the banks (own check)
     - +33.85 / +6.20 ps
     - +28.98 / +11.11 ps
   * - insertion / skew through the hierarchy at SS (own check)
     - 448.0 / 45.7 ps
     - 488.3 / 39.4 ps
   * - mean clock arrival, top's registers against all, SS / FF
     - +1.4 / +3.0 ps
     - -2.6 / +1.8 ps
   * - block power on the workload
     - 96.33 mW (bank 15.23)
     - 96.57 mW (bank 15.23)
   * - synthesized cells, top
     - 28,818
     - 28,880
   * - placed cells without spares, bank / top / in all
     - 22,109 / 57,118 / 145,554
     - 22,109 / 56,558 / 144,994
   * - hold buffers, top: on input ports / in all (census)
     - 1,424 / 2,709
     - 1,797 / 2,937
   * - spares, top
     - 1,142 in 54 clusters (1.96%)
     - 1,143 in 54 (1.98%)
   * - die, bank / top
     - 6,194.55 / 40,862 um²
     - 6,194.55 / 40,862 um²

The top's outline and bump table are 1.5's (the grid stage wrote the same
table). Against the targets, top hold (at least +7.4 ps) and the placed
cells (at most 145,000) are now met, and top setup (at least +28.9 ps) is
missed, with flat setup, the hold buffers on input ports and the outline,
as the README lists. The sign-off excerpts are ``excerpts/w14_lsq_bank.txt``
and ``excerpts/w14_lsq_top.txt``, the own checks and census
``excerpts/w14_own_checks.txt``.

Release run
===========

R9 cloned the head at aa1dab8 beside the lock folder, linked an empty build
folder and ran ``make final abstract THREADS=8`` beside W14's top sign-off.
Its DEFs equal W14's at both levels. The clone was then fast-forwarded to
d551066, which adds only records, the README and W14's ``runs/signoff.csv``
and changes no input of a layout stage, and ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` redid no layout stage and ran both
sign-offs and the own checks (36 min). ``make handoff`` followed (15 min).

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults
   CHECKS PASS
   handoff: build/handoff/README.rst lists 37 files

``lock``, ``record`` (14 and 20 figures within 2% of W14's) and ``levels``
were judged. The GDS files differ from W14's only in the dates of their
library and structure headers (a scratch comparison record by record:
3,729,120 records in the bank's file and 13,366,784 in the top's, none other
differs). The hand-off manifest names d551066 with a clean work tree,
582 MB. CI on the same commit passed in 465 s (run CI10). The excerpt is
``excerpts/r9_release.txt``.

Mutant survivors
================

The mutants item passed at both levels. The survivors are the same as in
W13's draw: at the top 16 (replay insert data), 90 (reset of
``u_commit.cmt_idle``), 92 (the write buffer's clear term), 97 (the replay
port gate's reset term) and 108 (a constant of the APB state machine's ``ID``
branch), and at the bank 9, 28 and 101. None is in the code changed here,
and none has a new test: this work was held to the mend.
