=========================
Lavatera-LSQ integration
=========================

Lavatera-LSQ is one hard macro, ``lsq_top``, of about 296 x 148 um on ASAP7,
with four bank partitions and the store data queue inside. It sits in each of
the twelve vector engines of the processor, between the access unit (north
edge), the execute unit (south), the data cache (west) and the commit unit
with the APB bus (east). This document gives what chip integration needs to
place, connect, time and power it. The behaviour at the ports is specified in
"Lavatera-LSQ interface", and the design with its budgets in "Lavatera-LSQ
plan".

Hand-off views
==============

The repository's Makefile builds every view from a clean checkout.

==========  ==================================================================
view        contents
==========  ==================================================================
GDS         ``lsq_top`` with the four banks and all SRAMs merged
LEF         abstract of ``lsq_top``: outline, signal pins on their edges,
            VDD and VSS on M8 and M9, routing obstructions up to M7
Liberty     timing model of ``lsq_top`` for ``func``, ``func_fresh`` and
            ``shift`` at SS, FF and TT
netlist     Verilog netlist after scan stitching and the last ECO, with
            ``lsq_bank`` as four instances
SPEF        extracted parasitics of the top and of the bank, at each corner
SDC         the constraints of ``lsq_top`` for each mode
==========  ==================================================================

Nothing above M9 is used, and M8 and M9 carry power only. Over the macro the
chip may route nothing on M1 to M7.

Clocks and resets
=================

``clk`` is the core clock, 1.176 ns (850 MHz), and enters at the middle of the
north edge. Its tree inside the macro has an insertion delay of at most 595 ps
and a skew of at most 100 ps, banks included, and the chip's tree should
balance the macro's clock pin against that insertion. ``apb_pclk`` is 10 ns
and asynchronous to ``clk``. Every crossing between the two is synchronized
inside. No port uses a divided clock.

``rst_n`` and ``apb_presetn`` are asynchronous and active low, and each is
synchronized inside its own domain, so either can be asserted and released at
any time and in any order. Each must be held low for at least four cycles of
its running clock. After ``rst_n`` the macro clears its tables and holds
``lsq_ready`` low for about 130 cycles. An APB reset alone leaves the core
running. The interface document states what each reset does at the ports.

Modes
=====

===============  ====================================================
mode             use
===============  ====================================================
``func``         functional timing at end of life (aging derate)
``func_fresh``   functional timing with OCV only
``shift``        scan shift, ``scan_en`` at 1, both clocks at 10 ns
===============  ====================================================

The corners are SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for
hold and TT for power. The macro is closed for a 15-year automotive mission
profile through the aging derate of ``func``.

Scan
====

The macro has full scan with 25 chains of at most 1,000 flops, each in one
clock domain, and no compression. ``scan_in[15:0]`` and ``scan_out[15:0]``
carry the bank chains (bank k on bits 4k+3 to 4k), which are wired through
the bank instances. Bits 23 to 16 are the top's eight core chains and bit 24
the APB chain. The first synthesis of the top gave about 7,500 core-domain
flops, hence eight core chains. Shift runs at 100 MHz with ``scan_en`` at 1.
Clock gates take ``scan_en`` on their test enable, and the three reset
synchronizers (core logic, ready outputs and APB) stay outside the chains. In functional use ``scan_en`` and
``scan_in`` must be held at 0.

Power and bumps
===============

The macro has one supply, VDD, and ground, VSS, as a mesh on M8 and M9. It
expects the chip's bumps on a 40 um grid for each rail, the VSS grid offset by
20 um in both axes, with a 16 um pad over the macro's M9 straps of the same
rail. The block's static IR drop, at most 2% per rail from the bumps, is
shared as 1.5% for the top and 0.5% for each bank. The analysis adds 3 mW to
each of the 16 SRAMs. The west end of the macro, where the store data queue
is, draws the most current.

What the core must do
=====================

The access, execute and commit units and the data cache must keep the rules
in the section "What the core must do" of "Lavatera-LSQ interface". The ones
that matter most at integration are these: a store is retired only after
every older load has committed, store addresses come in SSN order, the data
cache shows a drained store to every later load, a flagged load is
re-executed only once ``cmt_ssn`` has reached its ``ssn``, and nothing is
dispatched while ``disp_hold`` is high, though work dispatched before the
hold goes on to completion.

Estimates and status
====================

The fakeregfile SRAMs have a typical view only. Their timing is derated by 10%
for the slow and fast corners, and their power and the IR drop use the added
3 mW, so every timing, power and IR figure that involves an SRAM is an
estimate, and the Liberty model inherits this.

The kit's fakeregfile LEFs place the M4 supply bars 0.024 um from the ends of
the signal pins, so every wire or via onto a pin broke M4 spacing to a bar,
and the bank's first route kept 1,349 violations (run B4). The flow therefore
uses run-time copies of both register file LEFs, written by the technology
setup, with the M4 bars pulled back to x 0.120 to 8.240 um. Size, pins and
obstructions are the kit's, and the M5 straps still land on the bars. Every
layout stage and the GDS are made against these copies, so a chip-level check
of the macros must read them too.

The macro is not signed off. Synthesis has run on both levels and the bank
has been routed, but the top has only been placed and given its clock tree,
in a 1.75:1 outline from before the bank was redrawn to keep 2:1. The run
table in ``runs/`` and the README's table of targets against measured results
say what has been reached.
