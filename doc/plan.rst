=================
Lavatera-LSQ plan
=================

Lavatera-LSQ is the store-to-load disambiguation unit of the access-execute
vector engine, built on ASAP7 for 850 MHz (1.176 ns). The access unit issues
loads ahead of older stores whose data the execute unit delivers later. For
each load we find one candidate store through a last-store table and forward
its bytes when it is older, at the same doubleword and covers the load.
Otherwise the load takes the data cache's value. Forwarding is a prediction,
and a filter of store sequence numbers tells the commit unit which loads must
be re-executed. This is the store vulnerability window of "Store Vulnerability
Window (SVW): Re-Execution Filtering for Enhanced Load Speculation" (slides
"SVW Implementation" and "SVW for Speculative Forwarding"). The hazard that
the filter guards against, a load that bypasses an older store to the same
address, is the one described in the article on speculative store bypass
("Speculative Store Bypass に学ぶ現代プロセッサの高速メモリアクセスユニットの仕組み",
on how a modern memory access unit works, in its section on speculative
store bypass as a load-store reordering technique, "Speculative Store Bypass
は、ロードストアの順番を入れ替える高速化技術を使った技法").

What the ports and registers do is specified in the interface document
("Lavatera-LSQ interface"). This plan explains how the block is built and why,
with its floorplan, clocking, power and timing budgets.

The block has five hardened parts: four identical bank partitions
(``lsq_bank``, instances ``u_bank0`` to ``u_bank3``) and the top
(``lsq_top``), which holds its own logic, the store data queue and the wiring
between them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - unit
     - level
     - function
   * - ``lsq_alloc``
     - top
     - SSN allocation, commit SSN, flush rewind, wrap hold and drain, the
       128-cycle table clear after reset and wrap
   * - ``lsq_route``
     - top
     - bank hash, three load pipes and two store-address pipes to the banks,
       bank conflicts, the 8-entry store-address queue
   * - ``lsq_sdq``
     - top
     - 64-slot store data queue: data in four 64x64 SRAMs (three forwarding
       copies, one drain copy), byte masks and data-valid and address-present
       bits in flops
   * - ``lsq_forward``
     - top
     - result stage and the byte-aligning forward mux of each load pipe
   * - ``lsq_replay``
     - top
     - 16-entry replay queue for loads whose store has no data yet
   * - ``lsq_commit``
     - top
     - retire count, drain sequencer and buffer, the 16-entry check queue
   * - ``lsq_apb``
     - top
     - APB3 registers on ``apb_pclk``, with a four-phase handshake to the
       core domain
   * - ``lsq_bank``
     - partition
     - store-address entries, two table copies, the filter, the lookup and
       compare-forward pipeline, the drain and check ports

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``lsq_sram_128x64`` (fakeregfile_128x64), ``lsq_sram_64x64``
(fakeregfile_64x64), ``lsq_clock_gate`` (ICGx1_ASAP7_75t_R with ``scan_en`` on
SE), ``lsq_sync`` (two flops) and ``lsq_reset_sync`` (asynchronous assert,
synchronous release, two plain flops).

Sequence numbers
================

Every store gets a 16-bit SSN at dispatch, in program order, from 1 upward
after reset and after each wrap, and SSN 0 means "no store". A store's data
queue slot is ``ssn[5:0]``, so at most 64 stores can be between dispatch and
drain. Each load carries ``ssn``, the SSN of its youngest older store. The
commit SSN (``cmt_ssn``) is that of the last drained store. A load's window
start ``svw`` is its candidate's SSN when it forwards or waits, and otherwise
the commit SSN of its request cycle.

The forwarding rule and the re-execution rule are stated in the interface
document. Here is why they are enough.

* A load that forwards takes bytes from a store that is older, at its
  doubleword and covers all its bytes, and whose slot still belongs to it: a
  slot is given to a new store (SSN + 64) only after the old one has drained,
  and a candidate that drained by cycle r+4 gives NONE.
* The stamp for NONE counts only drains in earlier cycles, and the data cache
  shows a drain to every later load request. Every store at or below ``svw``
  is therefore in the value that the load read. For FWD and WAIT the candidate
  covers every byte, so stores older than it do not matter either.
* A check waits until the address pointer has reached the load's ``ssn``.
  Store addresses arrive and are written in SSN order, so every store up to
  ``ssn`` is then in its bank. A store in the window is either still in an
  entry, which the check searches at the load's doubleword, or has drained,
  and then the filter entry of its index holds its SSN or a larger one. The
  entry is released at the same edge at which the filter write lands, and a
  check reading that edge takes the written value, so no store falls between
  the two.
* No store younger than the load can drain before the load's check, because
  a store is retired only after every older load has committed. The filter
  therefore never holds an SSN above the load's ``ssn`` when it is read.
* A flagged load is re-executed once ``cmt_ssn`` has reached its ``ssn``, when
  every older store is in the data cache.
* A squashed store never drains, so the filter never holds its SSN, and its
  entry is dropped. Table pointers to it stay behind, but they either fail the
  entry's SSN test or point at a store at another doubleword.
* SSNs never wrap while a store is live: dispatch holds at the wrap point,
  and the tables and filters are cleared only once every store has drained.
  A load dispatched after the restart carries ``ssn`` 0.

There is no deadlock either. A full bank holds only stores older than the one
that waits, and those can retire, because the checks of their older loads need
only store addresses, not drains. A full replay queue turns WAIT into RETRY,
and the core sends the load again.

Pipelines
=========

Load
----

The load path is seven cycles from request to result, to match the data
cache's load-to-use. The compare-forward stage is a single cycle, as the
requirements fix it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - stage
     - where
     - work
   * - 0
     - top, north side
     - request port registers; stamp ``svw`` from ``cmt_ssn``
   * - 1
     - top
     - bank hash and choice (two loads a bank, pipe 0 first, the third gets
       RETRY); registered into the bank's lookup inputs
   * - 2
     - bank
     - table read on the lane's own table copy; compare with the store
       address written at the same edge (bypass or RETRY)
   * - 3
     - bank
     - table data, pointer test, 24-to-1 read of the candidate entry; the
       candidate's slot is registered to the top
   * - 4
     - bank and top
     - compare-forward: address, byte overlap, age, select; the top reads the
       pipe's data queue copy
   * - 5
     - top
     - data queue data registered near the forward mux; data-valid and
       committed-candidate tests, WAIT or RETRY against the replay queue's
       free count
   * - 6
     - top, west end
     - byte-aligning forward mux and the result register; WAIT loads enter
       the replay queue
   * - 7
     - port
     - ``ldp_rsp_*``

Stores and drains
-----------------

Store addresses are registered at the north side and enter the 8-entry queue.
Up to two leave a cycle, head first, the second only to another bank, and each
is written in its bank one cycle later (entry, both table copies, the slot's
address-present bit, the address pointer). Store data is registered at the
south side and written a cycle later into all four data queue copies, and the
slot's data-valid bit rises the cycle after that. The replay queue watches the
same write bus.

``cmt_st_count`` moves the retire SSN. The drain sequencer launches the oldest
retired store once its data and address are present and the 4-entry drain
buffer has room. The bank finds the entry in the next cycle, and in the cycle
after it writes the filter, releases the entry and returns the address and
mask, which join the data from the drain copy in the buffer on the west side.

Checks
------

Checks enter the 16-entry check queue under ``chk_credit``. Once the address
pointer has passed a check's ``ssn`` it goes to its bank, up to three a cycle
to three different banks. The bank reads the filter and searches its entries
in the first cycle and registers the answer in the second, and the top
registers the answer into ``chk_rsp*`` in the third. Checks are sent in order
and the latency is fixed, so answers come out in order without reordering.

Top to bank
-----------

Every bank input comes from a register in the top, and every bank output from
a register in the bank, so each crossing has one cycle split between the two
levels (see `Timing budgets`_). The top keeps the pipe, tag and lane of every
request, and the bank answers at fixed latency.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - group
     - ports and latency
   * - clear
     - ``clr_valid``, ``clr_row[6:0]``: writes a zero row into both table
       copies and the filter
   * - flush
     - ``flush_valid``, ``flush_ssn[15:0]`` from the top's east port register,
       applied at the end of the cycle it is high
   * - lookup, lanes 0 and 1
     - ``lkl_valid``, ``_addr[39:3]``, ``_mask[7:0]``, ``_ssn[15:0]`` in;
       ``lkl_slot[5:0]`` and ``lkl_slot_valid`` two cycles after the input
       register, ``lkl_rsp_valid``, ``_kind[1:0]``, ``_ssn[15:0]`` three
       cycles after
   * - store address
     - ``st_valid``, ``st_addr[39:3]``, ``st_mask[7:0]``, ``st_ssn[15:0]`` in;
       ``st_room`` (at least three free entries) out
   * - drain
     - ``dr_valid``, ``dr_ssn[15:0]`` in; ``dr_rsp_valid``,
       ``dr_rsp_addr[39:3]``, ``dr_rsp_mask[7:0]`` two cycles after
   * - check
     - ``ck_valid``, ``ck_addr[39:3]``, ``ck_ssn[15:0]``, ``ck_svw[15:0]`` in;
       ``ck_rsp_valid``, ``ck_rsp_rex`` two cycles after
   * - clock, reset, scan
     - ``clk``, ``rst_n`` (the top's synchronized reset, used synchronously),
       ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``

Bank partition
==============

A bank owns the stores whose doubleword hashes to it. An entry holds valid,
``addr[39:3]``, the byte mask and the SSN, and nothing else, since the slot is
``ssn[5:0]``. ``ENTRIES`` is 24, and 16 to 32 are accepted after trial
synthesis. With 64 live stores spread over four banks a bank holds 16 on
average, so 24 leave room for a 50% skew before store addresses stall.

The table and the filter each hold 512 sixteen-bit entries, four to a 64-bit
row of a 128x64 SRAM, written through the bit mask. A table entry is
``{entry[4:0], ssn[10:0]}`` and is trusted only when that entry is valid and
holds the same low SSN bits, so a stale pointer costs a NONE and never a wrong
forward. Eleven bits keep the chance of a stale pointer passing the test to
entries that were reused exactly 2048 stores later, and such a pointer still
fails the address compare. The slides use the same 512-entry filter size
("(How Well) Does This Work?").

Each cycle a bank takes two lookups (one table copy each), one store address
(written to an entry and both copies), one drain (SSN search, filter write,
release) and one check (filter read, entry search). The fakeregfile model
returns X for a read and a write of one row at the same edge, and we never use
such data: the lookup bypasses or gives RETRY, and the check takes the drain's
SSN or answers 1.

Memories and wrappers
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - wrapper
     - macro
     - count
     - use
   * - ``lsq_sram_128x64``
     - fakeregfile_128x64, 8.36 x 33.6 um
     - 3 a bank, 12
     - table copy 0, table copy 1, filter
   * - ``lsq_sram_64x64``
     - fakeregfile_64x64, 8.36 x 28.0 um
     - 4
     - data queue copies for pipes 0, 1, 2 and the drain copy

The kit's behavioural models have the wrong ports, so we write our own in
``sim/models/``. Reads are synchronous, with data 218 ps after ``rclk``, and
writes take a 64-bit bit mask. A wrapper gates ``rclk`` with its read enable
and ``wclk`` with its write enable through ``lsq_clock_gate``, because a
free-running clock pin costs 2.29 mW (1.345 pJ an edge at 850 MHz).

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - item
     - size
     - reason
   * - data queue
     - 64 slots
     - slot = ``ssn[5:0]``; dispatch stops at 62 live stores so that a pair
       always finds two slots
   * - store-address queue
     - 8
     - two in and two out a cycle; ``sta_ready`` needs two free entries, and
       the rest absorbs pairs to one bank and banks without room
   * - bank room
     - 3 free entries
     - room is registered, so one store may sit in the bank's input register
       and another be sent in the same cycle; the third is spare
   * - drain buffer
     - 4
     - launch to ``drn_valid`` takes three cycles, so four keep one drain a
       cycle while ``drn_ready`` is high
   * - check queue
     - 16
     - a check holds its entry four cycles at least, so three a cycle need 12
       entries, and the remaining four give a credit of at least three
   * - replay queue
     - 16
     - a full queue costs a RETRY, not a stall
   * - table and filter
     - 512 x 16 bits a bank
     - 9-bit index, 1 KB filter a bank
   * - wrap clear
     - 128 cycles
     - one SRAM row of every table and filter a cycle

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - clock
     - period
     - what it clocks
   * - ``clk``
     - 1.176 ns in ``func`` and ``func_fresh``, 10 ns in ``shift``
     - the banks and the top's core logic
   * - ``apb_pclk``
     - 10 ns
     - the APB registers, asynchronous to ``clk``

``rst_n`` and ``apb_presetn`` are asynchronous, active low and synchronized in
their own domains by ``lsq_reset_sync``. Every other flop has a synchronous
reset, so all of them can be scan flops. The ready and credit outputs are
ANDed with the synchronized reset, whose assertion is asynchronous, so they
fall with ``rst_n`` at once. The core registers (``CTRL``, ``WRAP``, the
counters) live in the core domain, and APB reaches them through a four-phase
request and acknowledge pair, each crossing through ``lsq_sync``. A
synchronized copy of the core reset tells the APB side to answer with
PSLVERR.

The modes are ``func`` (end-of-life timing), ``func_fresh`` (OCV only) and
``shift`` (``scan_en`` at 1, both clocks at 10 ns). Corners are SS (0.63 V,
100 C) for setup and hold, FF (0.77 V, 0 C) for hold, and TT for power and
IR drop.

Scan
====

Scan is full scan with muxed scan flops (SDFHx1 and its sizes). Flops are
swapped after the floorplan, and chains are stitched by location after the
first global placement, at most 1,000 flops a chain and each chain in one
clock domain. Clock gates take ``scan_en`` on SE, and the reset synchronizer
flops stay plain.

A bank has about 1,500 flops in its entries (24 x 62 bits) and about 900 in
its pipelines, so four chains of about 600 each leave room for 32 entries.
The top's queues and state come to about 4,800 flops (replay 1,600, checks
1,300, data queue masks and bits 640, drain buffer 440, address queue 470,
counters and pointers 350), and its pipeline and port registers to about
3,000 more. Six core chains hold 6,000 flops, so this count is tight: if the
first synthesis gives more than 6,000 top core flops, the top gets eight core
chains. The APB domain has under 200 flops and one chain.

========================  ======  ====================
chains                    count   ``scan_in`` bits
========================  ======  ====================
bank k (k = 0 to 3)       4 each  [4k+3:4k]
top core                  6       [21:16]
APB                       1       [22]
total                     23
========================  ======  ====================

Floorplan
=========

Outline
-------

The outline is 2:1, with the access unit on the north edge, the execute unit
on the south, the data cache on the west, and commit and APB on the east. The
top's own cells and the data queue SRAMs form a spine 30 um tall across the
whole width, between two rows of two banks. The only channels are the 10 um
gap between the two banks of a row and the banks' 2 um halos to the spine and
to the die edge.

With bank width w and height h, the outline is

* height 2 + h + 2 + 30 + 2 + h + 2 = 2h + 38,
* width 2 + w + 10 + w + 2 = 2w + 14.

A 2:1 outline needs 2w + 14 = 2(2h + 38), so w = 2h + 31: the bank is 31 um
wider than twice its height. With h = 57 um the bank is 145 x 57 um and the
outline 304 x 152 um. At RTL freeze the bank height is set from the first
synthesis at 52% utilization and the width follows from this rule.

Bank area
---------

A bank of 145 x 57 um is 8,265 um². Its three SRAMs with 1 um halos take
3 x 10.36 x 35.6 = 1,106 um², which leaves 7,159 um², or 3,720 um² of cells
at 52%. That is 24,000 cells at 0.155 um² each. We expect about 0.13 um² a
cell (2,400 scan flops at 0.36 um² and the rest at about 0.1 um²), so the
bank has about 20% margin, and 32 entries still fit.

The spine offers about 300 x 30 um, of which the four data queue SRAMs with
their pin-access gaps take about 1,700 um². The top's own logic comes to some
8,000 flops (2,900 um²) and 12,000 other cells (1,200 um²), more than the
16,000 cells first estimated, and the spine still holds it at about 56%. The
channel between the north banks takes the clock trunk and its buffers.

Placement
---------

The north banks are placed R0 with their pins on their south edge, and the
south banks are the same abstract mirrored (MX), with their pins on their
north edge. Bank 0 is north-west, bank 1 north-east, bank 2 south-west and
bank 3 south-east. Load, store-address and store-data wires cross the banks on
M7 to port registers on the spine's north and south sides. The forwarding
copies, the forward muxes, the replay queue and the drain output sit at the
spine's west end beside the data cache pins, and the check queue, the drain
sequencer and the APB block at its east end.

The four data queue SRAMs stand at the west end of the spine, side by side in
R0 with their pin edges west and about 6 um apart for pin access, 28 um tall
in the 30 um spine. In a bank the two table copies are mirrored about a 10 um
gap near the middle of the spine-facing edge (copy 0 in MY, copy 1 in R0), so
both pin edges face the lookup logic between them, and the filter is at the
east end in R0, its pins facing west to the drain and check logic. The bank's
pins lie on its spine-facing edge, with the lookup ports near the middle and
the drain and check ports toward the east, and its clock pin in the middle.

Pins
----

=======  =============================================  ====  ===================
edge     interfaces                                     pins  layers
=======  =============================================  ====  ===================
north    dispatch, loads, store addresses, ``clk``,      364  M5, M7
         ``rst_n``, ``scan_en``, ``scan_in``
south    store data                                       89  M5, M7
west     load results, replay, drain                     453  M4, M6
east     commit, checks, answers, APB, ``scan_out``      405  M4, M6
=======  =============================================  ====  ===================

North and south pins sit over the banks and reach the spine on M7, with
thousands of free M7 tracks along 304 um. West and east pins go in the 34 um
band of the spine and its halos, where M4 and M6 give about 1,240 tracks, so
a pin every second track gives 620 places for at most 453 pins. A bank has
about 410 pins along its 145 um spine-facing edge on M5.

Routing layers
--------------

Banks route on M1 to M6 and leave a third of their M6 tracks free for the
top. The reserved tracks are three horizontal bands of 6.4 um (100 tracks)
centred at a sixth, a half and five sixths of the bank's height, 300 of its
890 tracks, covered by routing blockages in the bank and left open in its
abstract. The top routes on M1 to M7 and uses these bands to cross the banks.

Clock tree
==========

``clk`` enters at the middle of the north edge. The top's trunk runs on M7
down the channel between the north banks to the spine, and on M6 along the
spine to the banks' clock pins and the top's own branches. Clock nets above
the leaf buffers are on M5 to M7 at the top and on M5 and M6 in a bank,
outside the reserved bands, and only leaf nets and pin access use lower
layers.

The whole tree, banks included, must keep skew within 100 ps and insertion
delay within 595 ps. We split it so:

* each bank's tree has an insertion of 300 ps from its clock pin and 40 ps of
  skew;
* the trunk delivers the clock to every bank pin at 230 ps, within 15 ps;
* the top balances its own sinks to 530 ps, within 40 ps.

The latest sink is then at 230 + 15 + 300 + 20 = 565 ps, 30 ps inside the
limit, and all sinks lie between 495 and 565 ps, 70 ps apart, which leaves
30 ps of the skew limit for the difference between the estimates and the
routed tree.

The tree is sized at SS, where a buffer reaches the 40 ps clock slew at about
two thirds of its TT load, so leaves drive about 32 fF at most, and each SRAM
clock pin (25 fF) gets its own driver after its clock gate.

Power grid
==========

Power is a VDD and VSS mesh on M8 and M9 across the die. The chip feeds each
rail from bumps on a 40 um grid, the VSS grid offset by 20 um in both axes,
and each bump feeds the M9 straps under its 16 um pad. We therefore run M9
straps in pairs 8 um apart under each bump column, VDD columns every 40 um and
VSS columns between them, and M8 straps across them at 10 um pitch, alternating
rails. Depending on where the chip's bump grid falls, the outline holds 21
to 32 bumps of each rail.

The mesh joins the banks' M6 straps by stacked vias, outside the reserved
bands, and the spine's M5 and M6 straps, which reach the M1 and M2 rails and
the SRAMs' M4 pins. The drain copy is read and written every cycle and the
forwarding copies nearly so, so the west end of the spine gets twice the M8
and M9 straps over its first 40 um.

The 2% static drop allowed to each rail is shared between the levels, since
their drops add: 1.5% for the top and 0.5% for a bank. Each SRAM carries 3 mW
on top of what its Liberty gives for the workload's activity.

Timing budgets
==============

Top ports
---------

Budgets count from the mean clock arrival at the registers. Every input is
driven by BUFx4_ASAP7_75t_R and every output loads 4 fF.

================================================  ============  ============
ports                                             input delay   output delay
================================================  ============  ============
load and store-address requests, dispatch         470 ps        530 ps
store data                                        640 ps
commit, checks, flush                             590 ps        530 ps
load results, replay, drain, ``drn_ready``        640 ps        530 ps
APB                                               50% of 10 ns  50% of 10 ns
every port in ``shift``                           50% of 10 ns  50% of 10 ns
================================================  ============  ============

``drn_ready`` has no budget in the requirements and takes the tightest input
budget. Each input reaches a port register close to its pin (at most about
60 um of M7 over a bank), so the 470 ps inputs leave 671 ps for the wire and
setup after the 35 ps uncertainty.

Bank ports
----------

Every bank input comes from a top register and every bank output goes to a
top register, so each crossing is one cycle shared between the levels. The
top's registers that drive a bank sit on the spine beside that bank's pins,
2 um away across the halo, but the flush and clear registers at the east end
reach the west banks over about 230 um. Bank outputs travel further: the slot
of a lookup goes to the data queue SRAMs at the west end, and check answers
to the east end, up to about 220 um. We therefore give the outside more of the
cycle on outputs than on inputs:

=============  =============  ===============  ======================
bank port      outside share  delay in SDC     left inside the bank
=============  =============  ===============  ======================
inputs         35%            0.412 ns         0.729 ns
outputs        60%            0.706 ns         0.435 ns
=============  =============  ===============  ======================

The inside figures are the cycle less the outside share and the 35 ps
uncertainty. A bank output leaves a register directly, so 435 ps covers its
clock-to-output and pin buffer many times. These delays go into the bank's
SDC in ``constraints/`` for ``func`` and ``func_fresh``, and the top's flat
timing across the hierarchy checks that the two halves add up.

Derates and corners
-------------------

The SDC derates every cell and net by 0.95 early and 1.05 late. ``func`` and
``shift`` take late cell delays to 1.092, the 4% end-of-life derate on top of
OCV, which costs a path about 50 ps. Hold is met at SS and FF, both in
``func_fresh`` and with the aged capture clock of ``func``. Uncertainty is
35 ps for setup and 8 ps for hold on every clock. The SRAMs have a typical
view only, so their arcs take a further 10% each way (0.90 early and 1.10
late on top of the cell derates), and every figure that rests on them is an
estimate.

Maximum transition is 70 ps on data nets and 40 ps on clock nets at every
corner. SLVT cells are allowed for at most 28% of the cells at each level, and
LVT is unrestricted. Synthesis maps to RVT and LVT, and SLVT is used only to
repair failing paths, with the share counted by our own script.

Protocol models
===============

The ordering and replay rules are the main job of this block, so they are
model-checked before the RTL. ``make model`` runs two small Murphi models in
``model/``: one of the messages at the ports (dispatch, address, data, load,
check, retire, drain, flush, wrap), and one of the pipeline cycle by cycle with
its tables, at the smallest size at which requests collide (one bank with two
entries, two indexes in one table row, a data queue of four slots). They check
forwarded data, re-execution of every wrong load, drain order and deadlock.
They have not been run yet, and their results, the decisions they force and
what they leave out will be added here, with each counterexample kept as a
test case in ``tests/cases/``.

What has not been run
=====================

No synthesis, placement or timing run exists yet, so every size, area and
margin above is derived from cell and macro dimensions, not measured. The
protocol models and the testbench runs are still to be run.
