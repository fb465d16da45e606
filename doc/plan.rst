=================
Lavatera-LSQ plan
=================

Lavatera-LSQ is the store-to-load disambiguation unit of the access-execute
vector engine, built on ASAP7 for 850 MHz (1.176 ns). The access unit issues
loads ahead of older stores whose data the execute unit delivers later. For
each load the unit finds one candidate store through a last-store table and
forwards its bytes when it is older, at the same doubleword and covers the load.
Otherwise the load takes the data cache's value. Forwarding is a prediction,
and a filter of store sequence numbers tells the commit unit which loads must
be re-executed. This is the store vulnerability window of "Store Vulnerability
Window (SVW): Re-Execution Filtering for Enhanced Load Speculation" (slides
"SVW Implementation" and "SVW for Speculative Forwarding"). The hazard that
the filter guards against, a load that bypasses an older store to the same
address, is the one described in "Learning from Speculative Store Bypass how
the fast memory access unit of a modern processor works" (an article in
Japanese, section "Speculative Store Bypass is a technique that exploits the
speed-up of reordering loads and stores").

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
     - commit port registers, retire count, drain sequencer and buffer, the
       commit SSN
   * - ``lsq_check``
     - top
     - the 16-entry check queue, issue on the address pointer, answers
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
  entry is released at the same edge at which the drain's filter write is
  made or buffered, and a check reading that edge takes the drain's value, so
  no store falls between the two.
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
specification fixes it.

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
     - table data, pointer test, 32-to-1 read of the candidate entry; the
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
``ssn[5:0]``. ``ENTRIES`` is 32. The specification planned 24 and accepted
16 to 32 after trial synthesis, and the value nearest the estimate of
24,000 cells was taken. An entry costs about 430 cells and 63 flops on top of about
2,600 fixed cells (runs S1 and S2), so no allowed value reaches 24,000
synthesized cells. The largest, 32, is nearest, with 16,485 cells after
synthesis (run S4) and 26,322 in the routed bank (run F10). `Planned size`_
shows where layout adds the difference. With 64 live stores spread
over four banks a bank holds 16 on average, so 32 entries leave room for
twice that before store addresses stall.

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
returns X for a read and a write of one row at the same edge, and such data
is never used. The lookup bypasses or gives RETRY. The filter is not read in
such a cycle at all: a filter write to the row that a check reads waits in a
one-row write buffer, later drains to that row merge into it, and it is
written at the first edge at which no check reads its row. A check takes its
lane's value from the drain of its own edge, else from the buffer, else from
the SRAM, so its answer is the same as if every drain had written at once.
The buffer is emptied by a clear, which zeroes the filter anyway.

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

The kit's behavioural models have the wrong ports, so the project has its own
in ``sim/models/``. Reads are synchronous, with data 218 ps after ``rclk``, and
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

Planned size
------------

The specification estimates 24,000 cells a partition and 16,000 of the top's
own, about 112,000 placed cells in all. The locked ``cells`` limit of each
level is the planned ceiling of sign-off's size check, twice that estimate
(48,000 a bank and 32,000 for the top), and the check accepts a synthesized
netlist of up to 1.5 times the ceiling. The sized design does not come out at
the estimate, so the plan uses the measured size instead:

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 14 14 14

   * - level
     - estimate
     - synthesized
     - placed
     - placed / estimate
     - runs
   * - bank, ENTRIES = 32
     - 24,000
     - 16,485
     - 26,322
     - 1.10
     - S4, F10
   * - top's own logic
     - 16,000
     - 36,125
     - 64,261
     - 4.02
     - F11
   * - block, four banks and the top
     - 112,000
     - 102,065
     - 169,549
     - 1.51
     - F10, F11

The bank stays below its estimate after synthesis because no accepted
``ENTRIES`` value reaches it (see `Bank partition`_), and layout brings it to
1.10 times. The top's own logic is 2.26 times its estimate straight out of
synthesis, since the check and replay queues are 16 entries written by three
lanes a cycle (see `Top area`_), and layout adds three quarters again.
Against the size check's ceiling the bank's netlist stands at 0.34 and the
top's at 1.13, both within 1.5 (runs F10 and F11).

Layout adds cells at these stages, as far as the runs measured them:

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 28 8

   * - level
     - stage
     - added
     - what for
     - run
   * - bank
     - timing-driven global placement
     - 25.3% of cell area (628 um²)
     - buffers and inverters for the 70 ps slew limit at SS on the ``ck_``,
       ``st_`` and ``lk_`` inputs that fan out to every entry, and the
       ``scan_en`` tree to 2,583 scan flops; the runs do not split the two
     - B2
   * - bank
     - placement as a whole
     - 16,485 to 24,380 cells
     - the same buffers and repair
     - S4, B3
   * - bank
     - clock tree
     - 160 clock buffers, 302 hold buffers, 1,470 cells resized
     - the tree, and hold on the scan paths in ``shift``
     - B5
   * - bank
     - route
     - 374 hold buffers
     - hold repair with a 15 ps margin before the detailed route
     - B6
   * - bank
     - ECO
     - none
     - repair of slew, setup and hold on the extracted route, which found
       nothing to repair on B18
     - E6
   * - bank
     - reset tree
     - 21 buffers and inverters
     - the bank takes the top's synchronized reset, which enters the logic
       after these; the buffers behind the logic gates count as repair
     - K1
   * - top
     - timing-driven global placement
     - 35% of cell area (5,631 to 7,592 um²)
     - buffers for the 70 ps slew limit at SS: 4,800 on the synchronous reset
       tree, 1,000 on the banks' outputs, 850 on ``scan_en``, and the rest, not
       counted, on wide register fanouts in the check and replay queues
     - T3
   * - top
     - clock tree, hold and route
     - 297 clock tree cells, 2,517 hold buffers
     - hold buffers at the data queue SRAM inputs (about 50 ps of hold each)
       and the tree
     - K1
   * - top
     - ECO
     - none
     - the same repair, judged also by flat timing through the banks, which
       found nothing to repair on T19 and T20
     - E7, E8

Runs B2 to B6 used the earlier 131.4 x 50.2 um bank die and run T3 the 1.75:1
outline, so these are the shares of those runs and not a split of the counts
of F10 and F11. Run K1 splits the routed layouts of F10 and F11 by function
("Release 1.0 baseline: cells by function and power by unit"). Layout added 11,220 of the
bank's 26,322 cells: 165 clock tree cells, 374 hold buffers, 398 ``scan_en``
buffers, 21 reset buffers and 9,583 other repair and slew buffers, the rest
being remapped logic. At the top it added 28,666 of the 64,261: 297 clock
tree cells, 2,517 hold buffers, 1,389 ``scan_en`` buffers, 1,237 buffers on
the banks' outputs, 121 reset buffers and 22,345 other repair and slew
buffers. In release 1.0 no flop at either level was behind a clock gate,
since the clock gates served the register files alone. Release 1.1 gates the
register arrays (see `Clock gating`_).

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
their own domains by ``lsq_reset_sync``. Every other flop that has a reset
takes it synchronously, so all of them can be scan flops (see `Resets`_). The
ready and credit outputs are ANDed with the synchronized reset, whose
assertion is asynchronous, so they fall with ``rst_n`` at once. The core
registers (``CTRL``, ``WRAP``, the counters) live in the core domain, and APB
reaches them through a four-phase request and acknowledge pair. The request
crosses through ``lsq_sync``. The acknowledge and the synchronized core reset
itself cross through two flops each that take no APB reset, so the APB side
learns that the core is held without any ``clk`` edge and still knows it right
after an APB reset. While the core is held it answers every access but ``ID``
with PSLVERR.

The core reset leaves the handshake alone: the request synchronizer, the
acknowledge, and the read data and error that the acknowledge carries. A core
reset as short as four ``clk`` cycles can come and go between two
``apb_pclk`` edges, so the APB side can't be relied on to see it. With the
handshake untouched, an access that the core answered before its reset
completes with that answer, and one that it did not answer is taken up after
the reset or ended with PSLVERR when the APB side sees the core held. The core
starts no access while it is held, and the APB reset clears the request, which
clears the acknowledge three ``clk`` edges later.

The modes are ``func`` (end-of-life timing), ``func_fresh`` (OCV only) and
``shift`` (``scan_en`` at 1, both clocks at 10 ns). Corners are SS (0.63 V,
100 C) for setup and hold, FF (0.77 V, 0 C) for hold, and TT for power and
IR drop.

Clock gating
------------

Every register array and data pipeline stage loads through ``lsq_clock_gate``,
apart from the small groups listed below. Each gate takes ``scan_en`` on SE,
so every gate is open in ``shift``. There is one gate per entry, or per group
of fields written under one enable, and a gate serves about 8 flops or more.
The flops behind a gate are written with no enable of their own
(``always_ff @(posedge gated_clk) field <= next;``), so synthesis maps them to
plain flops without an enable mux. A pipeline stage whose fields are read only while its
valid bit is set is gated by the valid bit it takes from the stage before, and
its fields hold their old value while the pipe is idle. A gated register that
keeps a reset has ``!rst_n`` in its gate's enable (see `Resets`_).

The gates by kind are listed below, with RTL instance names (the cell is
``u_icg`` inside each) and the total of flops behind the gates of a row.

=============  =========================================  =====  =====  =================================================
unit           gates                                      count  flops  enable
=============  =========================================  =====  =====  =================================================
``lsq_bank``   ``g_entry[i].g_region[r].u_gate``            128  1,952  ``st_valid`` and ``free_entry`` == i
``lsq_bank``   ``g_d2_gate[k].u_gate``                        4     93  ``dr_valid`` or ``!rst_n``
``lsq_bank``   ``g_lookup[l].u_s3_gate``                      2    162  ``lk<l>_valid`` and not ``flush_valid``
``lsq_bank``   stage-4 and response gates of each lane        8    294  ``s3_valid``, ``s4_valid``, each or ``!rst_n``
``lsq_bank``   ``g_c2_gate[k].u_gate``                        2     37  ``ck_valid`` and not ``flush_valid``
``lsq_bank``   register files                                 6      0  see `Register-file enables`_
one bank       all                                          150  2,538  of 2,583 flops
``u_route``    ``load_port[p]``, ``store_port[q]``            5    311  ``ld<p>_req_valid``, ``sta<q>_req_valid``
``u_route``    ``lookup_bank[k].lookup_lane[l].u_gate``       8    488  a port hits bank k on lane l
``u_route``    ``stage2_pipe[p].u_gate``                      3     45  ``port_valid[p]``
``u_route``    ``queue_entry[i].u_gate``                      8    504  a port address enters entry i
``u_route``    ``bank_store[k].u_gate``                       4    244  a store is sent to bank k
``u_route``    ``u_written_gate0``, ``1``                     2     36  ``send_first``, ``send_second``
``u_sdq``      ``g_south_gate[k]``, ``u_pending_gate``        3    104  ``std_req_valid``, ``south_valid``
``u_sdq``      ``mask_slot[j].u_gate``                       64    512  ``south_valid`` and ``south_ssn[5:0]`` == j
``u_commit``   ``u_flush_gate``                               1     16  ``flush_valid`` pin
``u_commit``   ``bank_drain[k].u_gate``                       4     64  a drain launch to bank k
``u_commit``   ``u_stage1_gate``, ``u_stage2_gate``           2     16  ``launch``, ``stage1_valid``
``u_forward``  ``pipe[p].u_stage3..5_gate``                   9    153  ``stage2_valid[p]`` to ``stage4_valid[p]``
``u_forward``  ``stage6_pipe[p].g_gate[k]``                   6    312  ``stage5_valid[p]``
``u_forward``  ``result_pipe[p].g_gate[k]``                   6    267  ``stage6_valid[p]`` or ``!rst_n``
``u_replay``   ``g_history[s].u_history_gate``                2    140  ``write_valid``, ``history_valid[0]``
``u_replay``   ``g_entry[i].u_fields_gate``                  16    288  a load is inserted into entry i
``u_replay``   ``g_entry[i].u_data_gate``                    16  1,024  an insert into, or a capture by, entry i
``u_replay``   ``u_port_gate``                                1     71  some entry is ready, or ``!rst_n``
``u_check``    ``g_entry[i].u_entry_gate``                   16  1,216  a check enters entry i
``u_check``    ``g_fresh[r].u_fresh_gate``                    3     48  ``chk<r>_valid`` and ``lsq_ready``
``u_check``    ``g_group[s].u_group_gate``                    3     81  the oldest candidate waits (s = 0), else a
                                                                        check in the stage before
``u_check``    ``g_bank[k].u_bank_gate``                      4    276  a check issues to bank k
``u_check``    ``u_answer_gate``                              1     21  an answer on any lane, or ``!rst_n``
``u_apb``      ``u_request_gate``, ``u_prdata_gate``          2     61  state IDLE, and a response or the APB reset
                                                                        (both on ``apb_pclk``)
``u_apb``      ``u_read_gate``, ``u_wrap_gate``               2     49  a core access, and a ``WRAP`` write or ``!rst_n``
``u_apb``      ``g_counter[i].u_counter_gate``                7    224  ``!rst_n``, a counter clear or an increment
``lsq_top``    register files                                 8      0  see `Register-file enables`_
top            all                                          206  6,571  of 7,704 flops
=============  =========================================  =====  =====  =================================================

The block therefore has 806 gates, with 16,723 of its 18,036 flops behind
them. The counts are taken from the RTL and agree with the netlists of
``make synth-lsq_bank`` and ``make synth-lsq_top``, counting a flop as gated
when its clock pin is on an ICG output. No gated flop is an enable flop there.

A bank is laid out bit by bit: each address and mask bit of the 32 entries
forms a column beside its read multiplexer, and each entry's SSN bits stand
together beside its flush and drain compares. One gate per entry would
therefore drive a branch across the whole bank (run B19). Each entry gate has
four copies on the same enable instead, one for each column region
(``addr_region`` and ``mask_region`` in the RTL, with the SSN bits in a region
of their own), and the drain answer and the stage-4 registers have one copy
for the address side and one for the SSN side. In run H3 the half-perimeter
of an entry gate's flops fell from about 160 um to 64 um at most, and the
bank's clock wire from 18,556 to 10,410 um at the clock tree stage. The
check's second stage, the drain answer and the stage-4 compare were split
the same way after run H6 found ``c2_entry_hit`` clocked 58 ps before the
mean on a check branch across the bank. At the top, the data queue's south
register and the forward unit's stage-6 and result registers have one copy
for the data and one for the other fields, which stand 80 to 100 um further
east (run H7). The region map follows where placement puts the columns, so
it must be checked again when the bank's pins or outline change.

The 45 flops of a bank and 1,134 of the top that stay on the free clock are
valid bits, pointers, counters, credits and state machines, which change in
most cycles or need their reset anyway. Registers written in every cycle
(``commit_history``, ``flush_prev_ssn``, the check queue's ready bits) stay
there too, as do groups below 8 flops (``ck_rsp_rex``, ``answer_rex``, the
data-valid, address-present and two bank bits of each data queue slot), all
of ``u_alloc`` and the synchronizers. ``cmt_ssn`` and ``cmt_ssn_plus`` stay
because their enable is the drain transfer, which waits for the late
``drn_ready`` and is kept to a final select. The drain buffer (the ``drn_*``
port registers and the three hold entries, 436 flops) stays for the same
reason: behind gates whose enables waited for ``drn_ready``, the top's
placement missed setup by 84 ps at those enables (run F13). After synthesis a
bank keeps one enable flop (``ck_rsp_rex``) and the top 793, all on ``clk``.

A gate sits upstream in the clock tree, so its enable has roughly 60 to 80 ps
less time than a flop's D input. Most enables come from registers through
little logic. The bank's entry gate takes ``st_valid`` rather than the store
write, which keeps the 16-bit flush compare out of its enable, so a squashed
store loads the free entry's fields while the entry stays invalid. Every
reader of an entry is qualified with ``entry_valid``. These enables must be
checked after clock tree synthesis:

* from input ports, the route's load and store port gates, the south gate and
  the flush gate (each the valid pin itself), the check queue's entry and
  fresh gates (``chk<r>_valid`` with ``lsq_ready`` and the tail decode) and
  ``u_prdata_gate`` (``apb_psel`` and ``apb_paddr``);
* deep cones from registers, the route's queue entry, bank store and written
  gates (the send choice, which waits for the banks' ``st_room``), the drain
  launch gates (two 64:1 selects of the slot bits) and the check queue's bank
  gates (the three-deep issue chain).

A few outputs now differ from release 1.0 while their valid is low.
``rpl_tag`` and ``rpl_data`` hold while no replay entry is ready instead of
going to zero, and the tags of all three answer lanes load when any lane
answers, so an idle lane's ``chk_rsp<r>_tag`` can change. Values while the
valid is high are unchanged, and every output keeps its reset value.

Resets
------

One synchronizer, ``u_core_reset``, drives every synchronous reset of the
top's units and the ``rst_n`` pins of the four banks. It is not copied per
unit, since the release 1.0 layouts have only 131 reset tree buffers at the
top and 21 in a bank (run K1, "Release 1.0 baseline: cells by function and
power by unit"), and copies would keep the four-state check's self-test, which
puts in a stuck ``lsq_reset_sync``, from covering the core reset.

A register keeps its reset only where the function needs one. Valid bits,
pointers, counters, credits, state machines and every output that the
interface specifications give a reset value keep theirs ("Lavatera-LSQ
interface", section "Resets", and "Lavatera-LSQ bank interface", section
"Reset"). A datapath field that is never read while its valid bit is low has
none. A gated register with a reset has ``!rst_n`` in its gate's enable, so
that the gate opens at the reset edge. The registers with a reset are these,
besides the synchronizers:

=============  =================================================================  ==============================
unit           registers                                                          rule
=============  =================================================================  ==============================
``lsq_bank``   ``entry_valid``, ``d2_valid``, ``s3_valid``, ``s4_valid``,         valid bits
               ``c2_valid``, ``pending_valid``
``lsq_bank``   ``st_room``, ``slot_out``, ``slot_valid_out``, ``rsp_*_out``,      outputs, 0 after a reset
               ``d2_addr``, ``d2_mask``, ``ck_rsp_valid``, ``ck_rsp_rex``
``u_route``    ``port_valid``, ``lookup_valid``, ``stage2_valid``,                valid bits
               ``store_port_valid``, ``queue_valid``, ``bank_store_valid``,
               ``written_valid``
``u_route``    ``queue_head``, ``address_pointer``, ``sta_room`` (1)              pointers and room
``u_sdq``      ``south_valid``, ``pending_valid``, ``data_valid``,                valid bits
               ``address_present``
``u_commit``   ``flush_valid``, ``flush_prev_valid``, ``bank_drain_valid``,       valid bits
               ``stage1_valid``, ``stage2_valid``, ``drn_valid``, ``hold_valid``
``u_commit``   ``retired_waiting``, ``next_drain`` (1), ``drain_claimed``,        counters and state
               ``cmt_ssn_plus`` (1), ``cmt_idle``, ``drain_done``
``u_commit``   ``cmt_ssn``, ``drn_addr``, ``drn_data``, ``drn_mask``              outputs
``u_forward``  ``stage3_valid`` to ``stage6_valid``, ``result_valid``             valid bits
``u_forward``  ``result_tag``, ``result_kind``, ``result_data``,                  outputs
               ``result_svw``
``u_replay``   ``history_valid``, ``entry_valid``, ``entry_ready``,               valid bits
               ``rpl_valid``
``u_replay``   ``rpl_tag``, ``rpl_data``                                          outputs
``u_check``    ``fresh_valid``, ``entry_waiting``, ``group_valid``,               valid bits
               ``bank_check_valid``, ``answer_valid``
``u_check``    ``tail``, ``issue_index``, ``count``, ``credit`` (16)              pointers, counter, credits
``u_check``    ``answer_tag``, ``answer_rex``                                     outputs
``u_alloc``    every register                                                     counters and state
``u_apb``      ``state``, ``request``, ``apb_pready``, ``apb_pslverr``,           APB state machine, outputs
               ``apb_prdata``
``u_apb``      ``count_enable``, ``wrap_point`` (0xFFFF), ``increment_q``,        ``CTRL``, ``WRAP``, counters
               the counters
=============  =================================================================  ==============================

The registers below have no reset. None of them is an output, and none is
read before it has been written after a reset. The APB handshake's request
synchronizer and acknowledge have none either (see `Clocks, resets and
modes`_).

============================  =====  ====================================================
register                      flops  why the reset is not needed
============================  =====  ====================================================
``lsq_bank`` ``d2_entry``        32  read only as ``d2_valid && d2_entry[i]``
``u_commit.flush_ssn``           16  read only under ``flush_valid``, in the route, the
                                     data queue, ``u_alloc`` and the banks
``u_commit.flush_prev_ssn``      16  read only under ``flush_prev_valid``
``u_forward.commit_history``     96  follows ``cmt_ssn`` every cycle and is read only in
                                     cycle 6 of a valid NONE or RETRY result. Loads are
                                     taken only after the 128 clear cycles, so it holds
                                     0 by then.
``u_apb.read_data_core``         32  copied to ``apb_prdata`` only in BUSY with the
                                     acknowledge high, and the access that raises the
                                     acknowledge loads it at the same edge
``u_apb.error_core``              1  copied to ``apb_pslverr`` like the read data, and
                                     loaded with it
============================  =====  ====================================================

Register-file enables
---------------------

A register file reads and writes only on an access that the function uses:

========================  =============================================  =========================================
port                      enable                                         access
========================  =============================================  =========================================
bank table copy l, read   ``lk<l>_valid`` and not ``flush_valid``        a lookup that survives stage 2, the same
                                                                         signal as ``s3_valid`` (flush term new)
bank table copies, write  ``clr_valid`` or ``store_write``               every clear and every store that survives
                                                                         the flush compare
bank filter, read         ``ck_valid`` and not ``flush_valid``           a check that survives C1 (flush term new)
bank filter, write        ``clr_valid``, ``d2_valid`` or                 every clear, every drain and each cycle
                          ``pending_valid``                              that the write buffer holds a row
forwarding copy p, read   ``stage4_valid[p]``, not ``flush_valid``, not  a load in stage 4 with a candidate that
                          the third pipe's RETRY, and the slot valid of  the flush of that cycle does not remove
                          its bank and lane                              (flush term new)
drain copy, read          ``stage1_valid`` of ``u_commit``               every launch, buffered two cycles later
all four copies, write    ``south_valid``                                store data taken at the south port
========================  =============================================  =========================================

The table write keeps the flush compare, because a squashed store must leave
its index's pointer at the previous store, and this is the deepest enable from
the bank's ports. A few accesses still move data that is never used, because
leaving them out would need a deep enable cone or a result that comes later:

* a lookup that bypasses or retries because a store or clear hits its row
  still reads its table copy (the ``st_addr`` hash and the SSN compare from
  the ports), and so does a check that takes its filter value from the drain
  or the write buffer (the index hash and the D2 compare);
* while the write buffer waits for its row, the filter port writes no lanes of
  the row next to it, so that the write enable does not wait for the check's
  index;
* the forwarding copies are read for loads that stage 5 turns into NONE or
  RETRY, which is known only in cycle r+5;
* a squashed store's data is still written to all four copies, since leaving
  it out would put two 16-bit compares against the flush registers in front
  of the four write gates. Its slot's data-valid bit stays clear until the
  slot is allocated again.

Scan
====

Scan is full scan with muxed scan flops (SDFHx1 and its sizes). Flops are
swapped after the floorplan, and chains are stitched by location after the
first global placement, at most 1,000 flops a chain and each chain in one
clock domain. Clock gates take ``scan_en`` on SE, and the reset synchronizer
flops stay plain.

A bank of 32 entries has 2,583 flops (run S4), which run B3 stitched into
four chains of 645 or 646. The top was planned with six core chains, and
eight if its first synthesis gave more than 6,000 core-domain flops. It gave
about 7,500 (7,547 core scan flops in run S5), so the top has eight core
chains of at most 1,000, and run T4 stitched them at 928 flops each. The APB
domain has 72 flops (run S5) and one chain. The bank chains are wired through
the bank instances, and the top's own chains are stitched after its global
placement. On the routed layouts the scan shift check passes through all 25
chains, 18,030 flops with the longest chain 954, and through the bank's four
chains of 2,583 flops, the longest 646 (run C3).

========================  ======  ====================
chains                    count   ``scan_in`` bits
========================  ======  ====================
bank k (k = 0 to 3)       4 each  [4k+3:4k]
top core                  8       [23:16]
APB                       1       [24]
total                     25
========================  ======  ====================

Floorplan
=========

Outline
-------

The outline is 2:1, with the access unit on the north edge, the execute unit
on the south, the data cache on the west, and commit and APB on the east. The
top's own cells and the data queue SRAMs form a spine across the whole width,
between two rows of two banks. The only channels are the 10 um gap between
the two banks of a row and the banks' 2 um halos to the spine and to the die
edge. The channel between the north banks takes the clock trunk and its
buffers.

With bank width w, bank height h and spine height s, the outline is

* height 2 + h + 2 + s + 2 + h + 2 = 2h + s + 8,
* width 2 + w + 10 + w + 2 = 2w + 14.

A 2:1 outline needs 2w + 14 = 2(2h + s + 8), so w = 2h + s + 1. The plan
first had a 30 um spine and a bank 31 um wider than twice its height. The
top's cells need a spine of about 46 um (see `Top area`_), so the bank is now
drawn 47 um wider than twice its height. The top floorplan takes the die
width from the two banks and the channel, sets the die height to half of it
and gives the spine whatever the two bank rows leave. It stops if the top's
cells would fill more than 56% of the spine's rows.

Bank area
---------

The bank's die is sized from its own netlist, with every flop counted as its
scan twin. In run B1 the 32-entry bank had 2,471 to 2,512 um² of cells and
about 1,158 taps (34 um²), which need about 4,900 um² of rows at 52%. The
three register files with 2 um halos keep out 3 x 12.36 x 37.6 = 1,394 um².
With the first 31 um offset run B1 drew a die of 131.4 x 50.2 um, or
6,601 um². At the same area and utilization, w = 2h + 47 gives

    2h² + 47h = 6,601 um², so h = 46.9 um and w = 140.8 um.

The bank is therefore about 141 x 47 um, and the outline is
2 x 140.8 + 14 = 295.6 um wide and 2 x 46.9 + 46 + 8 = 147.8 um tall, about
296 x 148 um. These sizes follow from run B1's area. The layout draws the
bank at 140.94 x 46.98 um (6,621.36 um² in run F10) and the outline at
295.92 x 147.96 um, 2.0000:1 (run C3). The specification's die-area goals hold
both within about 1% of these sizes, and both pass in F10 and F11.

Placement adds buffers for the 70 ps slew limit on the high-fanout compare
inputs and the ``scan_en`` tree (see `Planned size`_). The routed bank of run
F10 has 26,322 cells, 3,313 um² of standard cells in a core of 6,220 um².

Release 1.1 kept this outline for its gated netlist, which has a quarter
fewer cells, so it started at 45.5% of the placeable area (CI run of commit
8af669e) instead of the specification's 52%.

Release 1.2 sizes the bank by the rule again, and the die-area goals are now
ceilings at release 1.0's outline. The gated netlist with the gate copies
has 2,182 um² of cells after scan swap and about 1,081 taps (31.5 um²), so
the rows must hold 4,236 um² at 52%. The top's own cells take 5,085 um² after
scan swap, and at half of spine rows 232 um long (the die less the four data
queue columns) they need a spine of 43.5 um, so the bank is drawn 44.5 um
wider than twice its height:

    2h² + 44.5h = 4,236 + 1,394 um² of core, with a 1.08 um margin,

which gives a core of 158 rows and a die of 134.136 x 44.820 um
(6,011.98 um², 52.3% in run H6). The outline is then
2 x 134.136 + 14 = 282.27 um, 282.528 um on the site grid, by 141.480 um
(39,972.1 um², 1.997:1), and its spine of 43.8 um is 49.8% filled by the top's
cells (run H7). Both die areas are below release 1.0's (6,621.36 and
43,784.3 um²). The bank's region map for the clock gate copies was read from
the placement of run H1, at a nearly equal die of 136.08 x 44.55 um (see
`Clock gating`_).

Release 1.5's filter write buffer adds 478 cells to the bank's synthesized
netlist (13,222), and the same rule gives a die of 135.756 x 45.630 um
(6,194.55 um²) and an outline of 285.552 x 143.100 um (40,862 um², 1.995:1)
in run W13.

Top area
--------

The top's own logic synthesizes to about 36,000 cells (35,964 in the netlist
of run T4, 36,125 in that of runs F6 and F11), 2.2 to 2.3 times the 16,000
that the specification estimated. Run T1 measured the units after synthesis:

===============  ========
unit             area um²
===============  ========
``lsq_check``    1,263
``lsq_replay``   1,221
``lsq_route``    921
``lsq_sdq``      455
``lsq_forward``  439
``lsq_commit``   374
``lsq_apb``      227
top glue         125
``lsq_alloc``    56
===============  ========

The check queue and the replay queue are 16 entries each, written by three
lanes a cycle, and the write multiplexers of every bit dominate them. The
route holds the 8-entry address queue and the three load pipes' registers.

In plain terms the top is more than twice its planned size, and a
30 um spine cannot hold it (run T1). The logic was kept as specified and
given room instead. After scan swap the top's cells take 5,631 um² (run T1). In
a 296 um die the four data queue SRAM columns of 12.36 um leave 246.6 um of
row length, so at 50% of the rows the cells need

    5,631 um² / (0.50 x 246.6 um) = 45.7 um,

about 46 um of spine. Run T3 chose 50% over 58% because placement adds about
35% of cell area for the slew limit (4,800 buffers on the synchronous reset
tree alone), and at 58% the rows were 81% full after placement. The floorplan
stops at 56%, which is a spine of 40.8 um. The planned size of the top, and
how it stands against the size check, is in `Planned size`_.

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
R0 with their pin edges west, each behind a 12 um column for its pipe
registers and the hold buffers of its inputs, 28 um tall in the middle of the
46 um spine. The drain copy stands first, nearest the drain port.

In a bank the two table copies are mirrored about a 10 um gap near the middle
of the spine-facing edge (copy 0 in MY, copy 1 in R0), so both pin edges face
the lookup logic between them, and the filter is at the east end in R0, its
pins facing west to the drain and check logic. The bank's
pins lie on its spine-facing edge, with the lookup ports near the middle and
the drain and check ports toward the east, and its clock pin in the middle.

Pins
----

=======  =============================================  ====  ===================
edge     interfaces                                     pins  layers
=======  =============================================  ====  ===================
north    dispatch, loads, store addresses, ``clk``,      391  M7
         ``rst_n``, ``scan_en``, ``scan_in``,
         ``scan_out``
south    store data                                       89  M7
west     load results, replay, drain                     453  M4, M6
east     commit, checks, answers, APB                    382  M4, M6
=======  =============================================  ====  ===================

The counts follow from the port list. ``clk`` sits at the middle of the north
edge, and the 52 reset and scan pins beside it, over the channel and up to
2 um over the banks on either side. North and south pins sit over the banks
and reach the spine on M7, with thousands of free M7 tracks along 296 um.
West and east pins go in the 50 um band of the spine and its halos, where M4
and M6 give about 1,820 tracks, so a pin every second track gives 910 places
for at most 453 pins. A bank has
about 410 pins along its 141 um spine-facing edge on M5.

Routing layers
--------------

Banks route on M1 to M6 and leave a third of their M6 tracks to the top. The
reserved tracks are chosen among those that the M6 supply straps leave free,
and each is covered by a one-wire-wide routing blockage in the bank and left
open in its abstract (run B15). In the routed bank 253 of the 733 M6 tracks are
open in the abstract, 34.5%, where a third needs 245 (run C3). Spreading the
reserved tracks over the whole height keeps them clear of the bank's pin
columns. The top routes on M1 to M7.

The top can use the reserved tracks only where they lie on its own M6 grid,
and the south banks are mirrored. The bank's M6 track grid starts at 0.056 um
rather than the kit's 0.016 um, so that a bank track runs through the middle
of its 0.24 um pins, and the top floorplan places
each bank row with a top M6 track through the middle of the pins. Both grids
have the same pitch, so once one bank track lies on a top track every other
one does too, the reserved ones included, whether the bank stands in R0 or in
MX. The M6 reservation check on the placed top finds all 253 free tracks of
every bank copy on a top M6 track (run M3, and again in C3).

With the kit's grid every bank track sat 24 nm off the top's (run M1). Pins
0.288 um deep, whose middle fell on the old track at 0.144 um, aligned the
tracks too (runs B17 and M2), but the bank's router then left two violations
at two port pins on M5. The pins went back to 0.24 um, and the grid moved
instead. Today the top crosses the banks on M7 and does not use the M6
tracks.

Clock tree
==========

``clk`` enters at the middle of the north edge. The top's trunk runs on M7
down the channel between the north banks to the spine, and on M6 along the
spine to the banks' clock pins and the top's own branches. Clock nets above
the leaf buffers are on M5 to M7 at the top and on M5 and M6 in a bank,
outside the reserved bands, and only leaf nets and pin access use lower
layers.

The whole tree, banks included, must keep skew within 100 ps and insertion
delay within 595 ps. The budget is split so:

* each bank's tree has an insertion of 300 ps from its clock pin and 40 ps of
  skew;
* the trunk delivers the clock to every bank pin at 230 ps, within 15 ps;
* the top balances its own sinks to 530 ps, within 40 ps.

The latest sink is then at 230 + 15 + 300 + 20 = 565 ps, 30 ps inside the
limit, and all sinks lie between 495 and 565 ps, 70 ps apart, which leaves
30 ps of the skew limit for the difference between the estimates and the
routed tree.

The banks' clock pins do not join the top's tree while it is built. Left on
it, they are balanced by the clock tree paths of the banks' views, and the
tree builder's reading of those moved by 34 ps between releases 1.2 and 1.3
while the views moved by 7 ps, so that 1.3's top registers came 45 ps after
the banks' (runs X15 to X18). Once the tree stands, each bank's clock pin is
hung on it by a chain of its own from the root: delay cells at the root, then
BUFx24 cells at most 75 um apart down the north channel and along the spine.
The chain puts the bank's registers at the mean arrival of the top's
registers. It is sized from the routed bank's own delay
from its clock pin to its registers, which the bank's abstract stage measures
with the ``func`` derates. Even on the fastest chains the banks are the
latest sinks, so the top's tree waits behind a few cells at the root. Each ECO round of the top times the
routed block flat and sizes the chains again, so that the banks' mean is off
the top's by equal and opposite amounts at SS and FF, the banks' trees and
the top's scaling differently between the corners.

The bank's clock pin takes 6 fF, nearly three times a BUFx24's input, and
the last span of a chain runs up to 75 um along the spine on M6, where its
wire takes 0.19 to 0.22 fF/um in the flow's extraction against 0.15 fF/um on
the chain's vertical spans.
Ending on the pin, that span cannot meet the 40 ps clock limit at SS on
sign-off's parasitics; ending on a cell beside the pin, its own wire still
sets most of its slew. After the ECO rounds, the slew stage
(``flow/lsq_top/slew.tcl``) therefore splits each chain's last span with one
more cell in the spine row beside the bank, 45% of the span from the pin,
where the two parts' wire delays match. It then sizes the chain's delay
section and the new cell again, so that the pin's arrival stays where the
last ECO round put it, timed with placement estimates before and after, and
holds the new cell where it was seated while the cells under it move aside.

Balancing the two means matters beyond skew. The port budgets count from the
mean clock arrival at the registers ("Timing budgets"). The top's own
sessions see only its registers, and flat timing sees the banks' as well. The
block has one reference, the mean over all of its registers, and the tree
keeps the top's own mean within 5 ps of it at SS and FF, which an own check
holds (in release 1.3 they were 24.0 ps apart at SS).

On the routed layouts of release 1.4, timed flat through the banks in
``func`` at SS with the derates on sign-off's parasitics (run W10), the 17,980
sinks on ``clk`` lie between 430.4 ps (a check register) and 484.3 ps (a
register of bank 2), 53.9 ps of skew and 484.3 ps of insertion. The means over
the top's registers and over all are 4.4 ps apart at SS and 1.6 ps at FF. The
banks' own delay from the clock pin to the registers is 273.0 ps on average
at SS and 148.9 ps at FF.

The tree is sized at SS, where a buffer reaches the 40 ps clock slew at about
two thirds of its TT load, so leaves drive about 32 fF at most, and each SRAM
clock pin (25 fF) gets its own driver after its clock gate.

Power grid
==========

Power is a VDD and VSS mesh on M8 and M9 across the die. The chip feeds each
rail from bumps on a 40 um grid, the VSS grid offset by 20 um in both axes,
and each bump feeds the M9 straps under its 16 um pad. The grid stage centres
the bump grid on the block, so that both rails have a column within 40 um of
the west and of the east edge and a row near each bank row. In the
285.552 x 143.100 um outline that gives 28 VDD and 21 VSS pads, which sign-off
reads as 448 and 336 feed points, four on each M9 strap under a pad (run W13).

Four M9 straps, 1.6 um wide, run under each pad column. M8 straps of both
rails, 1.6 um wide, run over the whole die, with a strap of each rail every
8 um over the banks as well as the spine. M6 and M8 are both horizontal, so
M7 stripes of both rails (0.544 um wide, a stripe of each rail every 5.4 um)
cross the banks and land on every bank M6 strap, which are the bank's supply
pins, with a via array at each crossing. The spine's M5 and M6 straps reach
the M1 and M2 rails, and each data queue SRAM gets M5 straps at 2.16 um pitch
across its M4 supply pins. Inside a bank the M5 straps run at 2.688 um across
the register files (run B15). This grid dates from run T16. It replaced a
sparser one that doubled the M8 and M9 straps over the data queue at the west
end only.

The 2% static drop allowed to each rail is shared between the levels, since
their drops add. The bank's share was set from its measured drop, 0.244% in run
F4, so a bank gets 0.3% and the top 1.7%. Each SRAM carries 3 mW on top of what
its Liberty gives for the run's activity, so every drop figure is an estimate.
The signed-off layouts stay within their shares:

=========  =======  =======  =====  =====
level      VDD      VSS      share  run
=========  =======  =======  =====  =====
bank       0.244%   0.235%   0.3%   F10
top        1.647%   1.242%   1.7%   F11
sum        1.891%   1.477%   2%     C3
=========  =======  =======  =====  =====

The top's worst VDD point is in ``u_bank0``, where sign-off feeds the bank's
power in near its middle, 18 um from the nearest VDD bump (runs F5 and F11).
Its worst VSS point is at the drain copy of the data queue (run F11).

Timing budgets
==============

Top ports
---------

Budgets count from the mean clock arrival at the registers, which for the
block is the mean over all of its registers, the banks' included ("Clock
tree"). Every input is driven by BUFx4_ASAP7_75t_R and every output loads
4 fF.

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

``drn_ready`` has no budget in the specification and takes the largest input
delay, 640 ps. Each input reaches a port register close to its pin (at most
about 60 um of M7 over a bank), so the 470 ps inputs leave 671 ps for the wire
and setup after the 35 ps uncertainty.

Bank ports
----------

Every bank input comes from a top register and every bank output goes to a
top register, so each crossing is one cycle shared between the levels. The
top's registers that drive a bank sit on the spine beside that bank's pins,
2 um away across the halo, but the flush and clear registers at the east end
reach the west banks over about 230 um. Bank outputs travel further: the slot
of a lookup goes to the data queue SRAMs at the west end, and check answers
to the east end, up to about 220 um. The outside therefore gets more of the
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
timing across the hierarchy checks that the two halves add up (it passes in
run C3 with 16.10 ps of setup slack at SS in ``func``).

A bank input can change no earlier than its top register's clock arrival,
clock-to-output and the wire and cells to the bank's pin. Up to release 1.3
every input had a minimum delay of 0, so the bank's hold repair padded each
one as if it could change with the clock edge, and 596 of a bank's 1,036 hold
buffers stood behind an input port (run K4). Each input group can instead
have the minimum delay that the routed top gives it. Flat timing of the top
with its routed banks at FF, in ``func`` and ``func_fresh``, gives for every bank
input the earliest arrival at the top cell that drives it. Less the early
clock arrival at the bank's own reference register (the one nearest the mean
of the bank's registers, from which its SDC counts), that is how much later
than the bank's clock the input can change at the earliest. The least of
these over a group's bits and the four banks, less a margin of 10 ps, is the
group's minimum delay. At SS the same arrivals are about twice as large, so
the FF figure holds at both corners.

=================================  ================  =============
inputs                             least arrival     minimum delay
=================================  ================  =============
``clr_valid``, ``clr_row``         117.6, 111.4 ps   107, 101 ps
``flush_valid``, ``flush_ssn``     148.2, 87.7 ps    138, 77 ps
``lk0_valid``, ``_addr``,          69.6, 52.5,       59, 42,
``_mask``, ``_ssn``                66.0, 54.6 ps     56, 44 ps
``lk1_valid``, ``_addr``,          54.7, 68.9,       44, 58,
``_mask``, ``_ssn``                75.9, 74.0 ps     65, 64 ps
``st_valid``, ``_addr``,           52.0, 56.2,       42, 46,
``_mask``, ``_ssn``                57.8, 69.8 ps     47, 59 ps
``dr_valid``, ``dr_ssn``           49.3, 44.5 ps     39, 34 ps
``ck_valid``, ``_addr``,           51.6, 43.4,       41, 33,
``_ssn``, ``_svw``                 59.5, 54.5 ps     49, 44 ps
=================================  ================  =============

The arrivals are from run X15, whose top had the tree of release 1.4 on the
bank of 1.3. ``scripts/bank_input_budget.py`` derives the table and writes it
into the bank's SDC and into sign-off's port entries for the bank, where
``rst_n``, ``scan_en`` and ``scan_in`` keep a minimum of 0. The flat check
through the banks in every mode at SS and FF is the proof that the top keeps
to such delays, and a change of the top's tree or of the cells that drive the
banks needs the script run again on the new layout.

Release 1.4 does not apply the table, and every bank input keeps a minimum
delay of 0. Built anew with it (run W8), the bank's own clock tree came out
with its registers between 246 and 310 ps behind the pin, against 265 to
295 ps before, its setup fell from +45.0 to +41.1 ps in the flow's timing, and
its hold buffers fell only from 1,039 to 1,007, most of them added by the
ECO rounds after routing. The top built on it did not route clean. An earlier
build (W7) had applied the table in the bank's ECO rounds alone, because its
clock tree stage was not redone when the SDC changed, and came to 910 hold
buffers. Delays taken port by port rather than by group were derived on W7
(their medians lie 10 to 25 ps above the group's least) and not built.

A third build (X21) took the table from the clock tree on only, with the
delays derived anew from W10's flat timing (2 to 14 ps below the table
above). The layout stages before the tree, and synthesis, set
``::clock_tree_built`` to 0, and the bank's SDC then leaves the table out;
every other reader, sign-off among them, takes it. The bank's placement
came out as W9's (the same DEFs as W11, W9's flow built again), and the
bank signed off (SIGNOFF PASS, +46.4 / +14.7
ps) with 630 hold buffers against 1,036, 185 of them on input ports against
596. The top built on that bank's views was placed and its tree built
otherwise than W10's, and its second ECO round could not route (25,261
router violations, 5,031 shorts), as W8's third round could not; in its
first round the timer's parasitics of the clock nets above the replay gates
changed during a slew repair that touched none of them. The table
therefore stays empty, and the delays need a top that comes through its ECO
rounds on the changed views ("W11, X21, X22 and P4" in ``runs/``).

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
LVT is unrestricted. Synthesis reads LVT, RVT and SLVT together and comes out
at about 5 to 6% SLVT (5.7% in the bank in run S4, 4.4% at the top in run S5).
Placement repair brought the bank to 8.6% (run B3), and the routed levels
have 11.2% in the bank and 5.7% at the top (run C3). The synthesis report
counts the share and warns above 28%.

Repair margins
--------------

Timing repair keeps slack in hand rather than stopping at zero, so that the
levels keep release 1.0's margins (bank +34.9 ps setup and +13.7 ps hold,
top +14.0 ps setup, flat +16.10 ps setup). The bank repairs setup to 40 ps
at the tree, route and ECO stages and hold to 9 ps in the ECO, whose hold
buffers may not take setup below 40 ps. The top repairs setup to 20 ps at
placement, tree, route and ECO. Each margin costs cells (about 380 a bank
and 500 at the top in runs X8 and X4), and the block's 145,000-cell target
leaves little room for more.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a fix found after
tape-out can be made in metal alone. The spares stand in clusters of 21 cells,
each with the same mix, chosen from the logic that a late fix of this block
would touch: a control bit, a compare term or a one-cycle delay.

=========  ==========================  =====
kind       cell                        count
=========  ==========================  =====
inv        INVx2_ASAP7_75t_R           2
buf        BUFx2_ASAP7_75t_R           1
bufx4      BUFx4f_ASAP7_75t_R          1
nand2      NAND2x1_ASAP7_75t_R         2
nor2       NOR2x1_ASAP7_75t_R          2
nand3      NAND3x1_ASAP7_75t_R         1
ao22       AO22x1_ASAP7_75t_R          1
oa22       OA22x2_ASAP7_75t_R          1
aoi21      AOI21x1_ASAP7_75t_R         1
oai21      OAI21x1_ASAP7_75t_R         1
xor2       XOR2x1_ASAP7_75t_R          1
icg        ICGx1_ASAP7_75t_R           1
sdff       SDFHx1_ASAP7_75t_R          2
dff        DFFHQNx1_ASAP7_75t_R        1
dffr       DFFASRHQNx1_ASAP7_75t_R     1
tielo      TIELOx1_ASAP7_75t_R         1
tiehi      TIEHIx1_ASAP7_75t_R         1
=========  ==========================  =====

The flops are those the design uses: the scan flop of every register, a plain
flop and the reset synchronizers' flop with asynchronous clear and preset.
ASAP7 has no two-input multiplexer, so AO22 with an inverter serves as one,
beside the XOR.

Placement
---------

Clusters are placed by ``flow/common/spares.tcl`` at the end of the clock tree
stage. A regular grid of 22 um pitch covers the densest run of rows and
columns of each level (the bank's core, the top's spine), which leaves every
cell there within 15.6 um of a grid point. Where a cell of a channel or an
edge is still more than 16 um from a cluster, a cluster is added at the
uncovered cell that reaches most of the others. The rest of the level's
budget of about 2% of its placed cells goes over the control logic by
k-means over its registers: the bank's valid, retry, bypass, lane and
response registers and its drain and check pipeline (``c2_*``, ``ck_rsp_*``),
and at the top the APB registers, commit, check, replay and allocation. The
bank has 21 clusters (12 on the grid, 3 for reach, 6 over control) and the
top 54 (26, 11 and 17). The 16 um reach leaves 4 um of the 20 um rule for
legalization and for cells added after the tree.

No cluster stands within 16 um of a clock port or within 3 um of a register
file, whose pins face the channel beside it. The spares go into free sites
near their places. Logic cells within 6 um of a cluster's place may move
aside, and every other cell is held, port buffers and clock cells included.
After legalization the spares are FIRM, so later repair builds round them.

The stage was judged at placement and at the tree. Put in after global
placement, before repair, the clusters changed the placement under the
bank's tree: its routed trunk passed the 40 ps clock slew limit on 14 nets
(one in release 1.2), and the ECO's splits of those nets moved the register
file reads, so that sign-off read +29.9 ps of setup against 1.2's +48.7 ps
(runs W3 and W3b). Put in at the end of the tree stage, they leave
placement and tree as they were, and the stage's setup slack moved by -0.6
ps at the bank and +0.6 ps at the top (run X12). The runs are recorded in
"W3 to W6: spare cells, where they go in".

Connections
-----------

Every input of a spare is tied low through its cluster's TIELO, except the
clear and preset of the reset flop, which are tied high through its TIEHI.
Clock pins are tied low too, so no spare switches. Outputs are left open. A
spare more than 6 um from its tie cell is tied to a tie cell of its own
beside it (``spare_cNN_tielo_KIND_I``), because a tie net strewn along a
channel reached 80 ps of slew in sign-off (run W3). Gates, tie cells and tie
nets are dont_touch, so no repair resizes, buffers or removes them. The flops
are not, because the tree builder stops on a dont_touch flop. Spare flops
join no scan chain.

In an ECO a spare flop takes its clock from the leaf net of the nearest
register of the same clock and enable (the output of that register's clock
gate or leaf buffer), whose wire is then routed again. Registers in this
design have synchronous resets, so a reset is a gate in front of D. Only the
APB and reset synchronizer domains use the asynchronous clear, which the
reset flop takes from the reset synchronizer's output net. Scan stays tied
(SE and SI low), so a new register is not scanned. Stitching it into a chain
would cut the chain at its neighbour and reverse the chain's parity, because
SDFH has only QN.

Metal-only ECO
--------------

A late fix is made on the routed base of a release without moving or adding
a cell. The changed RTL is synthesized with the level's own script, which
shows the new registers and the cones in front of the registers whose next
state changed. No tool computes the patch, so those cones are mapped by hand
onto the spares of the nearest cluster and onto nets that the base already
has (a signal or its complement behind a buffer). The map is a table of
connections, one line a pin. The ECO stage (``flow/common/eco_metal.tcl``)
applies it to the final database, checks that no cell was added, moved or
resized and that every touched net has one driver, and routes only the
touched nets, on M2 to M4, in a session where every other net is fixed
metal. The new wires are written back into the base database, and the
level's final files and views are written as its final stage writes them.
Sign-off then judges the result against the resynthesized netlist and the
changed RTL, with a ``frozen`` table that keeps the base layers, ports, pins,
pin order and outline and holds V4 and M5 up. The method, the map format and
the trial on a scratch change at each level are described in "Metal-only
ECO", the notes in ``eco/``.

Protocol models
===============

The ordering and replay rules are the main job of this block, so they were
model-checked before the RTL. ``make model`` runs two small Murphi models in
``model/``: one of the messages at the ports (dispatch, address, data, load,
check, retire, drain, flush, wrap), and one of the pipeline cycle by cycle with
its tables, at the smallest size at which requests collide (one bank, two
indexes in one table row, a data queue of two or four slots). They check
forwarded data, re-execution of every wrong load, drain order, ownership,
deadlock and progress. The pipeline model ticks its clock in every state, so
its deadlock check cannot fire there. Instead every waiting load, queued check
and retired store carries an age, and an invariant bounds it to 3, 4 and 8
cycles. A copy of the pipeline model with a planted stall, in which the
youngest retired store is never launched for drain, must then fail on the
store's age. On four threads the message model passes in 217 s, the pipeline
model in 154 s, and the planted stall is caught in 98 s. Their sizes, the
derivation of the bounds, what they leave out and every counterexample met
while they were built are in "Protocol models", the notes in ``model/``
(sections "Progress bounds" and "Run times").

Three counterexamples changed the rules, and the interface now states each:

* ``disp_hold`` stops dispatch only. A wrap that also stopped the requests and
  checks of loads dispatched before it deadlocked, because the last stores
  could not retire (case ``wrap_hold_requests``).
* A flush drops a squashed store's address or data that moves between stages
  on the flush edge. The address queue's head, moved into a bank's input
  register on that edge, was otherwise written into an entry after its slot
  was freed (case ``flush_sta_queue_head``).
* In cycles f and f+1 the core retires no store above ``flush_ssn``, and
  ``flush_ssn`` covers every store retired up to cycle f
  (case ``flush_retire_boundary``).

The counterexamples are kept as testbench cases in ``tests/cases/``.

What has been run
=================

Both levels were built from the checkout by make at commit 12c6d5d and taken
through the whole sign-off command with ``--record``. The bank of run B18
gives SIGNOFF PASS on all 28 checks that apply (run F10), and the top of run
T20 on all 30 (run F11), both against the limits locked at RTL freeze, the
drop shares of 0.3% and 1.7% and the die-area goals included. The project's
own checks on those layouts all pass (run C3): flat timing through the banks
in every mode at SS and FF, the clock tree through the hierarchy, the
clock-net layers of both levels, the SLVT share, the channels, the bank's M6
reservation and its alignment on the placed top, the summed drop, scan shift
through every chain and the four-state run.

Both levels have an ECO stage between detailed routing and the final stage.
It repairs slew, setup and hold on the extracted route, routes the changed
nets again and fails when the router leaves a violation. On B18, T19 and T20
it found nothing to repair (runs E6 to E8). The top's last ECO round is
followed by its slew stage, which splits the bank clock chains' last spans
(above) and then repairs, on extracted wires and without timing repair, the
slew limit misses that its own rerouting and the last round's leave, three
passes at most; ``reports/slew_changes.txt`` lists what it changed.

The bank signs off on its own testbench, whose ten runs pass on the RTL and on
the bank's synthesized and final netlists in F10, and the top's testbench is
kept beside it as an extra bench. The top's twelve runs pass on the RTL and on
the top's netlists in F11. The mutants that survive, three at the top and two
in the bank, change no output that the specification constrains, and the
argument for each is in "Mutant survivors at both levels" in ``runs/``. The
protocol models pass with their progress bounds, and the planted stall is
caught.

The release run R1 builds the same layouts from a clean checkout of the same
commit with an empty build folder, and its record is "R1: release run" in
``runs/``. The run table and a record of each run that decided something are
in "Runs" in ``runs/``. Sizes above that name a run were
measured there, and the rest are derived from cell and macro dimensions.

These points remain open:

* The top crosses the banks on M7, and no run has put a top wire on the
  reserved M6 tracks.
* Flat hold at FF is the thinnest margin of the block, +3.66 ps in ``func``
  and +3.42 ps in ``shift`` (run C3).
* Sign-off's DRC ran the kit's deck on a sample of windows (36 of the bank's
  75, 90 of the top's 450), and its LVS traced metal and vias to the cell
  pins only, because the kit has no LVS deck.
* The register files have a typical timing view only, so every path through
  them, the power and the drop are estimates.
* The bank's power is taken on its own testbench's directed run, and the top
  counts each bank at that figure (18.38 mW in F10) rather than at the bank's
  activity under the top's workload.
