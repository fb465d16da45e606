=========================
Lavatera-LSQ integration
=========================

Lavatera-LSQ is one hard macro, ``lsq_top``, of 285.552 x 143.100 um on ASAP7,
with four bank partitions (``lsq_bank``) and the store data queue inside. It
sits in each of the twelve vector engines of the processor, between the access
unit (north edge), the execute unit (south), the data cache (west) and the
commit unit with the APB bus (east). The behaviour at the ports is specified
in "Lavatera-LSQ interface", and the design with its budgets in "Lavatera-LSQ
plan".

Placement and pins
==================

The macro's north edge faces the access unit, and the pin sides below assume
that orientation. The outline is 2:1 (2.0000 in run C3), and the
specification's die-area goal, which holds it within about 1% of its size,
passes in run F11. The chip may route nothing over the macro on M1 to M7, and
M8 and M9 over it carry the macro's own power mesh. Nothing above M9 is
used.

=======  =============================================  ====  ======
edge     interfaces                                     pins  layers
=======  =============================================  ====  ======
north    dispatch, loads, store addresses, ``clk``,      391  M7
         ``rst_n``, ``scan_en``, ``scan_in``,
         ``scan_out``
south    store data                                       89  M7
west     load results, replay, drain                     453  M4, M6
east     commit, checks, answers, APB with               382  M4, M6
         ``apb_pclk`` and ``apb_presetn``
=======  =============================================  ====  ======

``clk`` is at the middle of the north edge. The 52 reset and scan pins sit
beside it, over the channel between the north banks and up to 2 um over the
banks on either side. West and east pins lie in the band of the spine between
the two bank rows.

Inside, the banks stand in the four corners with 2 um halos, the north banks
in R0 with their pins facing south and the south banks in MX with their pins
facing north, onto the spine. The channel between the banks of a row is
10.07 um wide (run C3). Each bank leaves a third of its M6 tracks to the top,
open in its abstract (253 of 733, run C3). The bank's M6 track grid starts at
0.056 um, so a bank track runs through the middle of its 0.24 um pins, and the
top places each bank with a top M6 track through the middle of the pins.
Since both grids have the same pitch, every M6 track of the bank, the reserved
ones included, then falls on a top track in R0 and MX alike. The M6
reservation check on the placed top finds all 253 free tracks of every bank
copy on a top M6 track (runs M3 and C3). The top crosses the banks on M7
today, so no top wire uses them yet.

Power
=====

The macro has one supply, VDD, and ground, VSS. It expects the chip's bumps
on a 40 um grid for each rail, the VSS grid offset by 20 um in both axes, each
with a 16 um pad over the macro's M9 straps of the same rail. The macro's grid
is drawn for the bump grid centred on the block:

=====  ==========================================  ==================
rail   pad centres in the macro (um)               pads
=====  ==========================================  ==================
VDD    x = 17.96 + 40i, y = 13.98 + 40j            28 (7 x 4)
VSS    x = 37.96 + 40i, y = 33.98 + 40j            21 (7 x 3)
=====  ==========================================  ==================

Sign-off feeds each pad at 16 points, four on each M9 strap under it (448 VDD
and 336 VSS points in run F11). The straps are these:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - layer
     - direction
     - width
     - placement
   * - M9
     - vertical
     - 1.6 um
     - four under each pad column, 4 um apart
   * - M8
     - horizontal
     - 1.6 um
     - over the whole die, a strap of each rail every 8 um
   * - M7
     - vertical
     - 0.544 um
     - over the whole die, a stripe of each rail every 5.4 um, with a via
       array onto each bank M6 strap it crosses
   * - M6
     - horizontal
     - 0.288 um
     - in the spine at 5.4 um pitch, kept 2 um from the banks; in a bank,
       the bank's supply pins
   * - M5
     - vertical
     - 0.12 um
     - in the spine at 5.4 um pitch, and 0.504 um straps at 2.16 um pitch
       across each data queue SRAM

The specification allows a static drop of 2% per rail from the bumps, with
3 mW added to each of the 16 SRAMs. The levels' drops add, so the limit is
shared as 1.7% for the top and 0.3% for each bank, the bank's share set from
its measured 0.244%.

=============================  ==============  =====
figure                         value           run
=============================  ==============  =====
bank drop, VDD                 0.244%          F10
bank drop, VSS                 0.235%          F10
top drop, VDD                  1.647%          F11
top drop, VSS                  1.242%          F11
sum of both levels, VDD        1.891%          C3
sum of both levels, VSS        1.477%          C3
power, a bank                  18.38 mW        F10
power, macro                   114.7 mW        F11
=============================  ==============  =====

Both levels pass their shares in F10 and F11, and the sum passes in C3. The
worst VDD point of the top is in ``u_bank0``, where sign-off feeds the bank's
power in near its middle, 18 um from the nearest VDD bump (runs F5 and F11).
The worst VSS point is at the drain copy of the data queue (run F11). Power
is at TT. The macro's figure takes the activity of the testbench's sustained
workload, with each bank counted at 18.38 mW. That bank figure comes from the
directed run of the bank's own testbench, not from the bank's activity under
the workload.

Clocks
======

``clk`` is the core clock, 1.176 ns (850 MHz), and enters on M7 at the middle
of the north edge. ``apb_pclk`` is 10 ns, enters on the east edge and is
asynchronous to ``clk``. Every crossing between the two is synchronized
inside, and no port uses a divided clock.

The figures below are from flat timing through the routed banks, in ``func``
at SS with the derates, on sign-off's parasitics (run W10, release 1.4):

.. list-table::
   :header-rows: 1
   :widths: 52 18 10 10

   * - figure
     - value
     - limit
     - run
   * - insertion delay, at the latest sink (a register of bank 2)
     - 484.3 ps
     - 595 ps
     - W10
   * - earliest sink (a check register)
     - 430.4 ps
     -
     - W10
   * - skew through the hierarchy
     - 53.9 ps
     - 100 ps
     - W10
   * - earliest arrival with the early derate
     - 353.7 ps
     -
     - W10
   * - mean clock arrival over the top's registers, and over all
     - 407.4 and 411.8 ps
     - within 5 ps
     - W10
   * - bank clock pin to the bank's registers, mean, at SS and FF
     - 273.0 and 148.9 ps
     -
     - W10
   * - clock slew at every corner
     - within the limit
     - 40 ps
     - W10

The chip's tree should balance the macro's ``clk`` pin against the 484.3 ps
insertion. Port budgets count from the mean clock arrival at the macro's
registers, the banks' included. The block's own timing sessions, which see the
banks as views, take the mean over the top's registers, and the top's tree
holds it within 5 ps of the mean over all of them at SS and FF, so a flat
timing of the whole block and the block's views count from the same
reference.

Resets
======

``rst_n`` and ``apb_presetn`` are asynchronous and active low. Each is
asserted asynchronously and released through a two-flop synchronizer of its
own domain, so either can be asserted and released at any time and in any
order. The three synchronizers (core logic, ready outputs, APB) stay out of
the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - reset
     - domain
     - behaviour
   * - ``rst_n``
     - ``clk``
     - Must be low for at least four cycles of a running ``clk``.
       ``lsq_ready``, ``sta_ready``, ``disp_ready`` and ``chk_credit`` fall
       as soon as ``rst_n`` falls, and every other output takes its reset
       value at the first ``clk`` edge with ``rst_n`` low. Work taken before
       the reset gets no answer. The banks get the synchronized reset and use
       it synchronously. After the release the tables are cleared in 128
       cycles, and ``lsq_ready`` rises at most 140 cycles after the first edge
       with ``rst_n`` high. Meanwhile APB accesses to ``ID`` complete as
       usual, and the rest complete with ``apb_pslverr``.
   * - ``apb_presetn``
     - ``apb_pclk``
     - Must be low for at least four ``apb_pclk`` cycles. Only the APB
       interface is reset, with ``apb_pready`` low until it is out of reset.
       The core keeps running with its settings and counters.

An APB access that overlaps an edge of ``rst_n``, or starts within three
``apb_pclk`` cycles after one, may complete either way, but it always
completes. Neither reset has a port budget. The SDC bounds each to its
synchronizer's clear pins with a maximum delay of 1,176 ps and checks no
removal, because the synchronizer retimes the release.

Scan
====

The macro has full scan with muxed scan flops and no compression, in 25
chains of at most 1,000 flops, each in one clock domain. The bank chains are
wired through the bank instances.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - chains
     - count
     - ``scan_in`` and ``scan_out`` bits
     - clock
   * - bank k (0 to 3)
     - 4 each
     - [4k+3:4k]
     - ``clk``
   * - top core
     - 8
     - [23:16]
     - ``clk``
   * - APB
     - 1
     - [24]
     - ``apb_pclk``

The chains hold 18,030 flops, the longest 954 (run C3). Shift runs at
100 MHz with ``scan_en`` at 1, and the clock gates take ``scan_en`` on their
test enable. In functional use ``scan_en`` and ``scan_in`` must be held at 0.

Port budgets
============

Every input is driven by BUFx4_ASAP7_75t_R and every output loads 4 fF. In
``func`` and ``func_fresh`` the outside takes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ports
     - input delay
     - output delay
   * - dispatch, load and store-address requests (``disp_st_count``,
       ``ld*_req_*``, ``sta*_req_*``)
     - 470 ps
     -
   * - store data (``std_req_*``)
     - 640 ps
     -
   * - commit, flush and checks (``cmt_*``, ``flush_*``, ``chk*``)
     - 590 ps
     -
   * - ``drn_ready``
     - 640 ps
     -
   * - core scan ports, held by ``scan_en`` at 0
     - 640 ps
     - 530 ps
   * - every other core output
     -
     - 530 ps
   * - APB ports and the APB scan chain
     - 5 ns
     - 5 ns

In ``shift`` every port takes half of its clock's 10 ns period outside.
Uncertainty is 35 ps for setup and 8 ps for hold on both clocks.

Modes and corners
=================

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

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/handoff/``: a folder for each level, ``kit/`` with the technology
setup (``technology.tcl``, the built ``kit.tcl`` and the register-file LEF
copies that every stage used) and ``reports/``. Its ``README.rst`` lists
each file with its level, corner and mode, and the commit and work-tree
state it was gathered from. Times are in ps and loads in fF.

===============  ========================================  =====================
view             ``lsq_top``                               ``lsq_bank``
===============  ========================================  =====================
GDS              banks merged, register files empty        the bank
LEF abstract     ``lsq_top.lef``                           ``lsq_bank.lef``
Liberty          ``lsq_top_SS_func``, ``_SS_func_fresh``,  ``lsq_bank_SS``,
                 ``_FF_func``, ``_TT_func``                ``_FF``, ``_TT``
netlist          ``lsq_top.v``, ``lsq_top_pg.v``           the same for the bank
SPEF             one extraction for every corner           the same
SDC              ``func``, ``func_fresh``, ``shift``       the same
database         ``lsq_top.odb`` and ``lsq_top.def``       the same
spare cells      ``lsq_top_spares.csv``                    ``lsq_bank_spares.csv``
===============  ========================================  =====================

Timing views
------------

Each view of ``lsq_top`` is written from the routed top with its extracted
parasitics, in a session that holds only its own corner's libraries and the
banks' view of that corner, so each view has its own corner's clock to
output. The constraints are the top's own without the driving cell on the
inputs, so no driver delay is counted into the arcs. Each arc has an early
table (in the group with ``sdf_cond``) and a late one, and a timer that takes
the worst of parallel arcs uses them as min and max.

=================  ======  ==========================  ================  ====
view               corner  aging                       register files    OCV
=================  ======  ==========================  ================  ====
``SS_func``        SS      late cell delays x 1.04     10% each way      none
``SS_func_fresh``  SS      none                        10% each way      none
``FF_func``        FF      late cell delays x 1.04     10% each way      none
``TT_func``        TT      late cell delays x 1.04     10% each way      none
=================  ======  ==========================  ================  ====

OCV is left out of every view. Apply the chip's own OCV to the macro's arcs,
as the top's SDC applies 5% to the banks' views, and do not apply aging again
with a ``func`` view. Use ``SS_func_fresh`` to time a new part. Aging moves
only late delays, so the early tables of the FF view, which hold is timed
with, are those of a new part. The aging is one shift for each table, taken
at its smallest slew and load. The timer that writes the views drops every
derate, so the shift is taken from the delays annotated with and without the
aging derate. The clock tree path arcs give the latency to the top's own
registers, and the banks' registers sit behind their own trees. The bank's
views hold plain corner delays with their extracted wires (since run T20) and
no derates. There
are no views for shift: time scan with the netlist and ``lsq_top_shift.sdc``.

Constraints
-----------

Each SDC is the mode's constraint file resolved against the final netlist.
Clocks are propagated, and each port delay counts from the register clock
pin nearest the mean clock arrival (``-reference_pin``), so the files must
be read with their netlist and SPEF.

LEF abstract
------------

The outline is 285.552 x 143.100 um. Signal pins lie on M7 at the north and
south edges and on M4 and M6 at the east and west edges. VDD and VSS are
pins on the M9 straps. Every layer up to M7 is obstructed over the whole
outline, and M8 and M9 carry only the supply mesh, given as drawn. Place the
macro with its origin on a multiple of 0.576 um from the track origin, so
that the M4, M6 and M7 pins lie on their tracks. Off that grid, 781 of the M6
and M7 pins had no access in a trial placement. Cell rails, wells and one M5
strap reach up to 23 nm beyond the outline in the GDS, so keep a halo around
the macro.

What was checked
----------------

``make check-abstract-lsq_top`` checks the abstract as an integrator reads
it, and runs with the project's own checks. A small wrapper design places
``lsq_top`` as a macro with its origin on the 0.576 um grid and a 10.368 um
halo, and joins the M9 supply straps to wrapper ports. The sign-off
``macros`` item then compares the LEF with the four Liberty views and the RTL
on every signal pin and direction. Its placement, supply and
LEF-against-layout items hold trivially there, since the wrapper has one
instance and is made from the LEF under test.

Sign-off's ``lef`` check, which compares a LEF with its layout, belongs to the
drawn kinds (cell libraries, analog and memory blocks), not to a block, and on
this kit it stops at "asap7 has no deck for drawn layouts", so the same target also
compares the LEF with the GDS. Every LEF signal pin shape must lie on a GDS
pin shape with a label of its name on the same layer, and every GDS label on
a metal layer must lie on a LEF shape of its name. The GDS outline must equal
the LEF size, and on the layers that the LEF does not block whole (M8 and M9)
every GDS shape must lie under a LEF pin or obstruction. A LEF statement that
the comparison does not read makes it fail.

On the release 1.0 views the target passes, with all seven ``macros`` items
and all 1,315 signal pins. A copy of that LEF with one pin moved and another
removed fails in both parts. The wrapper is not routed here. A scratch wrapper
on the top of run T18 routed to all 1,315 pins with no router violation. Not
checked: the views against flat timing at the chip's boundary, DRC and LVS of
the macro inside a chip, and antennas at the pins (ASAP7 has no rules).

Metal-only ECO
==============

Both levels carry clusters of 21 spare cells in their base layers (21
clusters in each bank, 54 at the top), so that a fix found after tape-out
can be made in metal alone. ``LEVEL_spares.csv`` in the hand-off lists every
spare with its cell, kind, cluster, lower-left corner in um, orientation and
the tie nets it sits on. Every spare input is tied low through its cluster's
TIELOx1, the clear and preset of the DFFASRHQNx1 high through its TIEHIx1,
clock pins included, and outputs are open. A few spares that the legalizer
set far from their cluster have a tie cell of their own beside them
(``spare_cNN_tielo_KIND_I``).

The ECO is a stage of each level's flow. To run it:

#. Write the change as a patch to a copy of ``rtl/`` and synthesize the copy
   with the level's script (``eco/eco.mk`` shows the make rules).
#. Map the changed registers' fan-in cones onto spares of the nearest
   cluster, as "Metal-only ECO" in ``eco/`` explains, and write the map as a
   table of connections (``eco/trial/LEVEL_map.tcl`` are examples).
#. Run ``flow/LEVEL/eco_metal.tcl`` with ``ECO_BASE`` set to the level's
   routed build folder, ``ECO_MAP`` to the map and ``ECO_NETLIST`` to the new
   netlist. It writes the level's final files into its own build folder.
#. Sign the result off with a configuration like
   ``signoff/LEVEL_eco.toml``, whose ``[frozen]`` table names the base's
   routed DEF.

The stage keeps every cell, fill cell, pin, port and the outline of the
base, routes only the touched nets on M2 to M4 with every other net held as
fixed metal, and leaves V4 and M5 up unchanged, so the change touches the
masks up to M4 and V3. A spare flop takes its clock from the leaf net of a
nearby register of the same clock and enable, and joins no scan chain, which
costs its register's scan coverage. A change at the bank must be made in
the bank's layout and its views written again before the top is timed with
it. The stage was tried on a scratch change at each level; "P1 and P2" in
``runs/`` gives the results.

Estimates
=========

The fakeregfile SRAMs have a typical view only. Their timing is derated by a
further 10% each way at the slow and fast corners, and their power and the
drop use the added 3 mW, so every timing, power and drop figure that involves
an SRAM is an estimate, and the Liberty views inherit this.

The kit's fakeregfile LEFs place the M4 supply bars 0.024 um from the ends of
the signal pins, so every wire or via onto a pin broke M4 spacing to a bar,
and the bank's first route kept 1,349 violations (run B4). The flow therefore
uses run-time copies of both register-file LEFs, written by the technology
script, with the M4 bars pulled back to x 0.120 to 8.240 um. Size, pins and
obstructions are the kit's, and the M5 straps still land on the bars. Every
layout stage and the GDS are made against these copies, so a chip-level check
of the macros must read them too.

Both levels are signed off at commit 12c6d5d: the bank gives SIGNOFF PASS in
run F10 and the top in run F11, and the project's own checks pass on those
layouts in run C3. The release run R1 builds the same layouts from a clean
checkout of that commit. The README gives every target against its measured
figure ("Targets and results"), and the plan lists what is still open
("Lavatera-LSQ plan", section "What has been run").
