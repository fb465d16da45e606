======================
Lavatera-LSQ interface
======================

Lavatera-LSQ (module ``lsq_top``) disambiguates stores and loads for the
vector engine. The access unit sends loads ahead of older stores whose data the
execute unit delivers later. For each load the block looks up one candidate
store and either forwards that store's bytes, tells the core to take the data
cache's value, holds the load until the store's data arrives, or asks for the
load to be sent again. Forwarding is a prediction. When a load commits, the
commit unit sends a check, and the answer says whether the load must be
re-executed, following the store vulnerability window of "Store Vulnerability
Window (SVW): Re-Execution Filtering for Enhanced Load Speculation" (slides
"SVW Concept" and "SVW Implementation").

This document describes what can be seen at the ports and registers of
``lsq_top``. Everything here can be checked by a testbench that drives the
ports and models the rules below.

Conventions
===========

Every port except the APB ports and the two resets is synchronous to the
rising edge of ``clk``. A transfer *presented in cycle t* is sampled at the
rising edge that ends cycle t. Every output comes from a register, so an
output *in cycle t* is the value that a register took at the edge that begins
cycle t. The ready and credit outputs are the one exception (see `Resets`_).

The store sequence number (SSN) is 16 bits wide and counts stores in program
order. SSN 0 means "no store". SSNs are compared as plain unsigned numbers,
because they never wrap while a store is live (see `Wrap`_). Each load carries
``ssn``, the SSN of the youngest store older than the load, or 0 when no store
has been dispatched since the last reset or wrap.

Addresses are byte addresses of 40 bits. The doubleword of an address is
``addr[39:3]``. Accesses are naturally aligned, and the byte mask of an access
follows from its address and size:

===========  =====  ===========================================
size         bytes  byte mask
===========  =====  ===========================================
0            1      ``8'b1 << addr[2:0]``
1            2      ``8'b11 << addr[2:0]``
2            4      ``8'hF << addr[2:0]``
3            8      ``8'hFF``
===========  =====  ===========================================

The block splits the address space between four banks and, inside a bank,
over 512 table and filter entries. These hashes decide where requests meet,
so a testbench needs them:

==================  =====================================  =========================================
name                definition                             use
==================  =====================================  =========================================
bank                ``addr[4:3] ^ addr[6:5]``              bank of a load, store, drain or check
index               ``addr[15:7] ^ addr[24:16]``           9-bit table and filter entry in the bank
row                 ``index[8:2]``                         SRAM row (four entries a row)
slot                ``ssn[5:0]``                           store data queue slot of a store
==================  =====================================  =========================================

Ports
=====

``p`` stands for the load pipe (0, 1, 2), ``q`` for the store-address pipe
(0, 1) and ``r`` for the check lane (0, 1, 2), so the RTL has names such as
``ld0_req_valid``, ``sta1_req_ssn``, ``chk2_svw`` and ``chk_rsp0_rex``.

Dispatch (access unit, north edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``disp_st_count``     in   2      stores dispatched in this cycle, 0 to 2
``disp_ssn``          out  16     SSN that the first store dispatched in this cycle gets
``disp_ready``        out  1      room for two more stores
``disp_hold``         out  1      wrap hold: dispatch no load or store
``lsq_ready``         out  1      the block takes requests
====================  ===  =====  ===================================================

Load request, pipe p (access unit, north edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``ldp_req_valid``     in   1      request
``ldp_req_tag``       in   7      load tag, returned with the result and the replay
``ldp_req_addr``      in   40     byte address
``ldp_req_size``      in   2      log2 of the size in bytes
``ldp_req_ssn``       in   16     SSN of the youngest older store
====================  ===  =====  ===================================================

Load result, pipe p (data cache side, west edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``ldp_rsp_valid``     out  1      result
``ldp_rsp_tag``       out  7      tag of the request
``ldp_rsp_kind``      out  2      0 NONE, 1 FWD, 2 WAIT, 3 RETRY
``ldp_rsp_data``      out  64     FWD: forwarded bytes, right-aligned, zero above
                                  the size; 0 for every other kind
``ldp_rsp_svw``       out  16     window start of the load
====================  ===  =====  ===================================================

Replay (west edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``rpl_valid``         out  1      a waiting load's data
``rpl_tag``           out  7      tag of the load
``rpl_data``          out  64     aligned as ``ldp_rsp_data``
====================  ===  =====  ===================================================

Store address, pipe q (access unit, north edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``staq_req_valid``    in   1      request
``staq_req_addr``     in   40     byte address
``staq_req_size``     in   2      log2 of the size in bytes
``staq_req_ssn``      in   16     SSN of the store
``sta_ready``         out  1      both pipes may present an address
====================  ===  =====  ===================================================

Store data (execute unit, south edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``std_req_valid``     in   1      request
``std_req_ssn``       in   16     SSN of the store
``std_req_data``      in   64     data in its byte lanes
``std_req_mask``      in   8      byte mask, equal to the mask of the store's address
                                  and size
====================  ===  =====  ===================================================

Drain (data cache, west edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``drn_valid``         out  1      oldest retired store, ready to write
``drn_addr``          out  37     doubleword address, ``addr[39:3]``
``drn_data``          out  64     data in its byte lanes, as received
``drn_mask``          out  8      byte mask, as received
``drn_ready``         in   1      the data cache takes the store
====================  ===  =====  ===================================================

Commit (commit unit, east edge):

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``cmt_st_count``      in   2      stores retired in this cycle, 0 to 2, oldest first
``cmt_idle``          in   1      no dispatched load or store is left in the core
``flush_valid``       in   1      flush
``flush_ssn``         in   16     SSN of the youngest surviving store
``cmt_ssn``           out  16     SSN of the last committed (drained) store
====================  ===  =====  ===================================================

Check, lane r, and check answer (commit unit, east edge):

=======================  ===  =====  ================================================
port                     dir  width  meaning
=======================  ===  =====  ================================================
``chkr_valid``           in   1      check of one committing load
``chkr_addr``            in   37     the load's doubleword, ``addr[39:3]``
``chkr_ssn``             in   16     the load's ``ssn``
``chkr_svw``             in   16     the load's window start, as returned in its result
``chkr_tag``             in   7      tag, returned with the answer
``chk_rspr_valid``       out  1      answer
``chk_rspr_tag``         out  7      tag of the check
``chk_rspr_rex``         out  1      1: re-execute the load
``chk_credit``           out  5      checks that may be presented in this cycle, 0 to 16
=======================  ===  =====  ================================================

APB (east edge, on ``apb_pclk``): ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, and
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out, following APB3.

Clocks, resets and scan:

====================  ===  =====  ===================================================
port                  dir  width  meaning
====================  ===  =====  ===================================================
``clk``               in   1      core clock, 1.176 ns (850 MHz)
``rst_n``             in   1      core reset, asynchronous, active low
``apb_pclk``          in   1      APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``       in   1      APB reset, asynchronous, active low
``scan_en``           in   1      scan shift; held at 0 in functional use
``scan_in``           in   25     chain inputs; held at 0 in functional use
``scan_out``          out  25     chain outputs
====================  ===  =====  ===================================================

Bits [15:0] of ``scan_in`` and ``scan_out`` are the bank chains (bank k on
[4k+3:4k]), bits [23:16] the eight chains of the top's core domain and bit 24
the chain of the APB domain.

A transfer is taken as follows. Nothing else applies back-pressure.

===================  =============================================================
transfer             taken in a cycle with
===================  =============================================================
dispatch             ``disp_st_count`` > 0, ``disp_ready``, not ``disp_hold``
load request         ``ldp_req_valid`` and ``lsq_ready``
store address        ``staq_req_valid`` and ``sta_ready``
store data           ``std_req_valid`` and ``lsq_ready``
check                ``chkr_valid`` and ``lsq_ready``
drain                ``drn_valid`` and ``drn_ready``
retire, flush        ``cmt_st_count`` > 0 or ``flush_valid``, outside core reset
===================  =============================================================

``disp_ready``, ``sta_ready`` and ``chk_credit`` read 0 whenever
``lsq_ready`` is low.

Load results
============

Every load request that is taken gets exactly one result on its own pipe,
seven cycles later: a load presented in cycle r has ``ldp_rsp_valid`` in cycle
r+7, unless a flush or a core reset cancels it first.

=====  =======  ================================  ===========  ====================
kind   name     meaning                           ``svw``      the core
=====  =======  ================================  ===========  ====================
0      NONE     no store in the block supplies    stamp        takes the data
                the load                                       cache's value
1      FWD      the candidate store supplies      candidate's  takes ``rsp_data``
                every byte                        SSN
2      WAIT     the candidate supplies every      candidate's  waits for ``rpl_*``
                byte, but its data has not        SSN          with the tag
                arrived; the load is held in
                the replay queue
3      RETRY    no answer (bank conflict,         stamp        sends the load again
                partial overlap, table row                     with the same ``ssn``
                collision, full replay queue)
=====  =======  ================================  ===========  ====================

The stamp is the value of ``cmt_ssn`` in the load's request cycle, which
counts exactly the stores whose drain transfer came in an earlier cycle. The
window start ``svw`` is therefore the SSN of the youngest store whose bytes the
load is known to have seen: the forwarding store for FWD and WAIT, and the last
store already in the data cache for NONE. The core sends it back with the
load's check.

Candidate store
---------------

Each bank keeps a table that holds, for each of its 512 indexes, a pointer to
the last store whose address was written into the bank with that index. The
pointer stays after its store drains or is squashed, and the table is cleared
only by the clear after a reset and at a wrap. A load reads the pointer of its
own bank and index at the edge that ends cycle r+2, so it sees every store
address written at an edge up to the end of cycle r+1 (the write of the same
edge is covered in `Where requests meet`_). The pointer gives a candidate when
its store still holds its entry in cycle r+3, that is, its address has been
written and its entry has been released neither by its drain nor by a flush.

Note that a store with an SSN that is a multiple of 2048 can be lost as a
candidate, since its pointer may be indistinguishable from an empty one. The
load then gets NONE where FWD, WAIT or RETRY was possible. This is correct,
because the check flags the load, and a testbench must accept NONE there.

Forwarding rule
---------------

With candidate store S (entry mask M) and the load's mask L:

1. A RETRY from the bank choice or a table row collision stays RETRY.
2. No candidate, a different doubleword, ``S.ssn > load.ssn``, or
   ``(M & L) == 0`` give NONE.
3. ``M & L`` not equal to ``L`` (partial overlap) gives RETRY.
4. Otherwise S covers the load. If S's drain transfer came in cycle r+4 or
   earlier, the result is NONE, because S's slot may already belong to a
   younger store.
5. If S's data was presented in cycle r+2 or earlier, the result is FWD.
6. Otherwise the result is WAIT, or RETRY when the replay queue has no room
   (see `Replay`_).

The forwarded value is ``(data >> 8*addr[2:0])`` with every byte above the
load's size cleared. A FWD or WAIT load always returns its candidate's SSN as
``svw``, so a load is not re-executed because of the store it forwarded from.

Checks and re-execution
=======================

The commit unit sends one check for every load that commits, with the load's
doubleword, ``ssn`` and ``svw``. The answer ``rex`` is 1 when a store with
``svw < SSN <= ssn`` may have written the load's bytes after the load read its
value. The core then re-executes the load once ``cmt_ssn`` has reached the
load's ``ssn``, so that every older store is in the data cache.

Each bank keeps a filter with 512 entries of 16 bits, indexed like the table.
When a store's drain reaches the bank, the filter entry of its index takes the
store's SSN, so the entry holds the SSN of the last drained store with that
bank and index. Drains run in SSN order, so this is also the largest such SSN
since the last clear.

A check answered in cycle u reads its bank in cycle u-3. Its ``rex`` is 1
exactly when one of these holds:

* a store with ``svw < SSN <= ssn`` at the load's doubleword holds an entry in
  cycle u-3;
* the filter entry of the load's bank and index, read at the edge that ends
  cycle u-3, is above ``svw``, where a drain's filter write at that same edge is
  included.

The check waits until every store up to its ``ssn`` has its address in the
bank, and the entry of a store is released at the edge at which its filter
write lands. Every store in the window is therefore found. A testbench that
does not model the drain pipeline can hold the answer to these bounds:

* ``rex`` must be 1 when a store with ``svw < SSN <= ssn`` writes the load's
  doubleword. It must also be 1 when such a store has the load's bank and
  index and its drain transfer came in cycle u-2 or earlier.
* ``rex`` must be 0 when no store with ``svw < SSN <= ssn`` has the load's bank
  and index.
* Either value is correct otherwise.

With these rules every load that took a wrong value is re-executed. If the
youngest older store that writes one of its bytes had drained before the
request, the cache already held its data and ``svw`` covers it. If not, that
store's SSN is above ``svw`` and the check finds it in an entry or in the
filter.

Timing
======

Load pipeline
-------------

A load presented in cycle r passes these points. Everything between the
request and the result is fixed, so a testbench can predict the result from
the port events up to cycle r+5.

======  ==========================================================================
cycle   event
======  ==========================================================================
r       request taken; stamp = ``cmt_ssn`` in cycle r
r+1     bank choice (see `Where requests meet`_)
r+2     table read of the load's bank and row, at the edge ending r+2
r+3     candidate entry read
r+4     compare and forward decision; data queue read at the edge ending r+4
r+5     committed-candidate test (``cmt_ssn`` in cycle r+5) and data-valid test
r+7     ``ldp_rsp_*``
======  ==========================================================================

Store data presented in cycle d is written into the data queue at the edge
that ends d+1 and is marked valid at the edge that ends d+2. A load presented
in cycle r therefore gets FWD when its covering candidate's data was presented
in cycle r+2 or earlier, and WAIT when it is presented in cycle r+3 or later.

Store addresses
---------------

A store address presented in cycle s enters an in-order queue of 8 entries at
the edge that ends s. In every cycle c the head of the queue is sent to its
bank when that bank has room. The next entry is sent in the same cycle when
the head was sent, its bank is another one and that bank has room. An address
can be sent in cycle s+1 at the earliest. An address sent in cycle c is
written into its bank (entry, both table copies and the address-present bit of
its slot) at the edge that ends c+1. With an empty queue this is the edge that
ends s+2.

A bank has room in cycle c when at least three of its entries were free after
the edge that ended c-1. A bank holds ``ENTRIES`` stores (32). The top never
changes it.

``sta_ready`` is high in cycle c when the queue held at most 6 addresses after
the edge that ended c-1, and ``lsq_ready`` is high.

Replay
------

A WAIT load enters the replay queue (16 entries) at the edge that ends r+6. It
takes its store's data from the data queue write of that slot and SSN, looking
at writes from the edge that ends r+4 onward, so none is missed. A load whose
WAIT result came in cycle t and whose store data was presented in cycle d can
appear on ``rpl_*`` from cycle max(t+1, d+3). At most one load leaves a cycle.
The order between loads that are ready at the same time is free, but
``rpl_valid`` is high in every cycle in which some load in the queue has
reached its earliest cycle and not yet appeared.

The WAIT or RETRY choice of step 6 counts entries. A load with result cycle t
gets RETRY instead of WAIT when 16 or more of these exist: WAIT results before
cycle t whose replay was not shown before cycle t-1, and WAIT results of lower
pipes in cycle t. Loads cancelled by a flush, and WAIT loads that a flush
removes from the replay queue, are not counted.

Dispatch
--------

``disp_ssn`` in cycle c is one more than the last allocated SSN after the edge
that ended c-1, and 1 after a reset or a wrap. ``disp_ready`` is high in cycle
c when ``disp_ssn - 1 - cmt_ssn`` (both in cycle c) is at most 62, because the
data queue has 64 slots and a dispatch can take two. It is also low in the
cycle after a flush is presented.

Drain and commit
----------------

``cmt_st_count`` retires the oldest stores not yet retired. The drain
sequencer launches store d, the next store after the last launched one, in
cycle L when all of these hold:

* d was retired in cycle L-1 or earlier;
* d's data was presented in cycle L-3 or earlier;
* d's address was written into its bank at the edge ending L-1 or earlier;
* fewer than 4 drains are held in the drain buffer in cycle L or were launched
  in cycles L-1 and L-2.

The bank finds the store's entry in cycle L+1. At the edge that ends L+2 it
writes the filter, releases the entry, and the top puts the store into the
drain buffer. The buffer shows its oldest store on ``drn_*`` from cycle L+3.
A store retired in cycle c therefore has ``drn_valid`` in cycle c+4 at the
earliest, and with ``drn_ready`` held high one store drains every cycle.

The drain transfer commits the store. ``cmt_ssn`` shows its SSN from the next
cycle, and its data queue slot is free from then on. ``drn_mask`` is
``std_req_mask`` and ``drn_addr`` comes from the store address.

Checks
------

A check presented in cycle k enters an in-order queue of 16 entries at the
edge that ends k. It is ready in cycle i when its ``ssn`` is 0 or at most the
address pointer, the SSN of the last store whose address was written into a
bank at an edge up to the end of cycle i-1. Addresses are written in SSN
order, so every store up to the pointer is then in its bank. In every cycle,
starting from the oldest check not yet sent, up to three consecutive ready
checks are sent to their banks when their banks are all different. Sending
stops at the first check that is not ready or whose bank is already taken in
that cycle, and it starts in cycle k+1 at the earliest. A check sent in cycle
i reads its bank in cycle i+1 and is answered on ``chk_rsp*`` in cycle i+4, so
the earliest answer comes in cycle k+5. A check therefore holds its queue entry for four cycles at
least, and 16 entries carry three checks a cycle.

Answers come in the order of the checks, up to three a cycle, the oldest on
lane 0 and lanes used from 0 upward. ``chk_credit`` in cycle c is 16 minus the
checks taken before cycle c that have neither been answered in a cycle up to c
nor dropped by a flush that took effect before cycle c.

Where requests meet
===================

Requests on one address, row or resource meet with these outcomes. Any order
not listed here does not change a result.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Loads of one cycle in one bank
     - The pipes are taken in order 0, 1, 2. The first two loads of a bank
       are looked up; a third load of the same bank gets RETRY.
   * - A store address is written into a load's bank and table row at the
       edge that ends r+2, the edge of the load's table read
     - Same index and store SSN not above the load's ``ssn``: the load sees
       that store as its candidate. Otherwise (another index of the row, or a
       younger store): RETRY.
   * - Two store addresses of one cycle in one bank
     - The younger one waits a cycle in the queue. A bank writes at most one
       store address a cycle.
   * - Store data presented in cycle r+3, whose slot write lands on the edge
       at which a load reads that slot
     - WAIT; the replay queue takes the data from that write.
   * - Candidate store drains while the load is in flight
     - Entry released (edge ending L+2 of its drain) at the edge ending r+2
       or earlier, or drain transfer in cycle r+4 or earlier: NONE.
       Otherwise FWD or WAIT as usual.
   * - A drain writes the filter row that a check reads, same edge
     - Same index: the check sees the drain's SSN. Another index of the row:
       the check sees its own index's filter entry.
   * - A drain and a check meet on one store's entry
     - The check finds the store in the entry or in the filter, whichever
       cycle it reads.
   * - Replay queue full
     - RETRY, counted as in `Replay`_; lower pipes first.
   * - Several replays ready
     - One a cycle, order free.
   * - Ready checks in one bank
     - Among consecutive ready checks, the second one of a bank and every
       later one wait for the next cycle; answers keep their order.
   * - Drain transfer in the request cycle of a load
     - Not counted in the load's stamp; the data cache shows it to loads
       presented from the next cycle on.
   * - Store data or address before the other
     - Free. The drain waits for both.

Flush
=====

A flush is presented in cycle f with ``flush_ssn``, the youngest surviving
store. It takes effect at the edge that ends cycle f+1. Outputs shown up to
cycle f+1 stand. At that edge:

* allocation is rewound, so ``disp_ssn`` is ``flush_ssn + 1`` from cycle f+2,
  and a dispatch presented in cycle f is dropped;
* every load presented in cycle f or earlier that has not had its result by
  cycle f+1 is cancelled. There are no load results in cycles f+2 to f+7, and
  no replay after cycle f+1 until loads presented from cycle f+1 on have WAIT
  results. The core sends the surviving loads again;
* the replay queue is emptied;
* every store with an SSN above ``flush_ssn`` is dropped wherever it is: its
  entry, its slot's data-valid and address-present bits, and its address or
  data in flight, including addresses and data presented in cycles f and f+1.
  An address or data that moves between stages on the edge itself (from the
  address queue into a bank's input register, or from the store data register
  to the data queue write) is dropped too. The address pointer is set to
  ``flush_ssn`` when it was above it;
* every check presented in cycle f or earlier and not answered by cycle f+1 is
  dropped, in the banks too, and its credit returns. The core sends the
  surviving checks again, in order.

Loads and checks presented in cycle f+1 come after the flush. Retired stores
are never squashed, so drains are not affected. A second flush presented in
cycle f+1 acts one cycle later by the same rules.

Wrap
====

SSNs restart after a wrap point, which the ``WRAP`` register sets (65535
after reset; values below 8 act as 8, so a test can wrap after a few stores).
``disp_hold`` is high in every cycle in which ``disp_ssn`` is at or above the
wrap point, so no SSN above it is given out. The core then dispatches nothing
more, completes and commits what it has, and raises ``cmt_idle``.

Let c be the first cycle in which ``disp_hold`` is high, ``cmt_ssn`` equals
``disp_ssn - 1`` and ``cmt_idle`` is high. The block clears its tables and
filters in the 128 cycles c+2 to c+129. In cycle c+130 ``disp_hold`` is low,
``disp_ssn`` is 1, ``cmt_ssn`` and the address pointer are 0, and a load
dispatched from then on carries ``ssn`` 0 until a store is dispatched.
``lsq_ready`` stays high throughout. A flush that rewinds ``disp_ssn`` below
the wrap point before cycle c lowers ``disp_hold`` again.

``disp_hold`` stays high from c to c+129, whatever ``WRAP`` is written
meanwhile. A ``WRAP`` write that makes ``disp_hold`` fall in cycle c+1
cancels the wrap. Once SSN 65535 has been given out, ``disp_ssn`` reads 0
and ``disp_hold`` stays high until the wrap.

Resets
======

The two clock domains are reset separately.

A core reset (``rst_n`` low) resets every register of the ``clk`` domain,
including ``WRAP``, ``CTRL`` and the counters, but not an APB access in
progress (see below). ``lsq_ready``, ``sta_ready``,
``disp_ready`` and ``chk_credit`` fall as soon as ``rst_n`` falls, through the
asynchronously asserted local reset, so no request, store data or check is
taken in the cycle ``rst_n`` falls or later. Inputs such as ``cmt_st_count``,
``flush_valid`` and ``drn_ready`` are ignored during the reset. Every other
output takes its reset value (valid outputs low, ``disp_ssn`` 1, ``cmt_ssn``
0) at the first ``clk`` edge at which ``rst_n`` is low, and a testbench ignores
outputs in the cycle in which ``rst_n`` falls. Loads, stores and checks taken
before the reset get no result, replay, drain or answer.
``rst_n`` must stay low for at least 4 cycles of a running ``clk``.

After ``rst_n`` rises, the tables and filters are cleared in 128 cycles with
``lsq_ready`` low. ``lsq_ready`` rises at most 140 cycles after the first
``clk`` edge at which ``rst_n`` is high, and a testbench waits for it. In the
first cycle with ``lsq_ready`` high every port takes transfers, ``disp_ssn``
is 1 and ``cmt_ssn`` is 0.

While the core is in reset the APB side keeps working. An access to ``ID``
completes as usual. Any other access completes with ``apb_pslverr`` 1 and
``apb_prdata`` 0, and a write is ignored.

An APB reset (``apb_presetn`` low) resets only the APB interface.
``apb_pready`` is held low from the moment ``apb_presetn`` falls until the
interface is out of reset, so no access completes during the reset, and an
access started in the first cycle after it completes normally, with at most
two wait states more than usual, ``ID`` included. The core keeps
running with its settings and counters. An access that an APB reset cuts off
may or may not have taken effect. ``apb_presetn`` must stay low for at least 4
``apb_pclk`` cycles.

An access that overlaps an edge of ``rst_n``, or starts within 3 ``apb_pclk``
cycles after one, may complete either way, but it always completes. Its read
data and ``apb_pslverr`` always belong to the same way, so an access to another
offset ends with ``apb_pslverr`` 1 and ``apb_prdata`` 0 either way.

What the core must do
=====================

The block relies on the core (access, execute and commit units and the data
cache) for the following. A testbench holds its stimulus to them and checks
them with assertions.

* A store is retired only after every older load has committed, its check
  answered and any re-execution done. Retired stores are never squashed, so
  ``flush_ssn`` is at least the SSN of every store retired up to and including
  cycle f, and at most the last SSN allocated before cycle f. In cycles f and
  f+1 no store above ``flush_ssn`` is retired.
* Store addresses are presented in SSN order across both pipes. In one cycle
  ``sta0`` holds the older address, and ``sta1`` is valid only when ``sta0``
  is. Every dispatched, surviving store's address and data are presented
  exactly once, from the cycle after its dispatch on, in any order.
* ``std_req_mask`` equals the byte mask of the store's address and size.
* From cycle f+2 of a flush, no address or data of a squashed store is
  presented.
* Accesses are naturally aligned. ``disp_st_count`` is 0 unless dispatch is
  allowed, and a load's ``ssn`` is the SSN of its youngest older store.
* No load or store is dispatched while ``disp_hold`` is high. The hold stops
  dispatch only, and work dispatched before it completes normally: load
  requests, store addresses, store data, checks and retires go on until every
  store has drained and ``cmt_idle`` is high. From the cycle in which
  ``cmt_idle`` is high until ``disp_hold`` falls, no request, store data,
  check, retire or flush is presented.
* A load tag is not reused while the load waits for a result or a replay.
  A RETRY or a cancelled load is sent again with the same ``ssn``.
* The data cache shows a store whose drain transfer came in cycle x to every
  load request presented from cycle x+1 on.
* A load flagged with ``rex`` is re-executed once ``cmt_ssn`` has reached its
  ``ssn``.
* At most ``chk_credit`` checks are presented in a cycle, on lanes from 0
  upward, the oldest load on the lowest lane, in program order across cycles.

Registers
=========

The APB registers are 32 bits wide at byte offsets. ``ID`` is answered in the
APB domain without wait states. Every other offset goes through a handshake to
the core domain and completes within 16 wait states. Counters are 32 bits
wide, wrap around, count only while ``count_enable`` is 1, and count every
event of a cycle (up to three load results).

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C53_5101
     - constant, also readable during core reset
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``count_enable``; [1] ``count_clear``, write 1 to clear every
       counter, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - \-
     - [0] ``lsq_ready``; [1] ``disp_hold``; [2] clearing; [7:3] replay queue
       occupancy (0 to 16); [12:8] check queue occupancy (0 to 16)
   * - 0x00C
     - ``WRAP``
     - RW
     - 0xFFFF
     - [15:0] wrap point; values below 8 read back as written and act as 8
   * - 0x010
     - ``CNT_LOADS``
     - RO
     - 0
     - load results other than RETRY
   * - 0x014
     - ``CNT_FWD``
     - RO
     - 0
     - FWD results
   * - 0x018
     - ``CNT_WAIT``
     - RO
     - 0
     - WAIT results
   * - 0x01C
     - ``CNT_RETRY``
     - RO
     - 0
     - RETRY results
   * - 0x020
     - ``CNT_DRAIN``
     - RO
     - 0
     - drain transfers
   * - 0x024
     - ``CNT_REX``
     - RO
     - 0
     - check answers with ``rex`` 1
   * - 0x028
     - ``CNT_FLUSH``
     - RO
     - 0
     - flushes taken

Bits that the table does not list read 0 and ignore writes. A write to ``ID``,
``STATUS`` or a counter is ignored and completes without ``apb_pslverr``.
Other offsets read 0, ignore writes and answer with ``apb_pslverr`` 1. A write
of ``CTRL`` with both bits set clears the counters and enables them. A counter
is sampled during the handshake, so a testbench compares counters while no
traffic is running. A new ``WRAP`` value acts from the end of its handshake; a
value at or below ``disp_ssn`` starts a wrap.

Throughput
==========

Without bank conflicts the block takes three loads, two store addresses and
one store data a cycle, drains one store a cycle and answers three checks a
cycle. Loads of one cycle reach full rate when they go to three different
banks, and so do checks. Two store addresses a cycle are held as long as the
address queue and the banks have room, while stores drain at one a cycle.

The workload run of the testbench sends each cycle's loads to three banks and
prints ``FIGURE loads_per_cycle`` (results other than RETRY) and ``FIGURE
store_data_per_cycle`` over a sustained window, and ``FIGURE
store_addresses_per_cycle`` over a burst of two a cycle from an empty queue.
The goals are 2.97, 0.97 and 1.97.

Examples
========

A forward
---------

Store 12 writes eight bytes at 0x12345678 (bank 0, index 152). It is
dispatched in cycle 8, its address is presented on ``sta0`` in cycle 10 and
written into bank 0 at the edge that ends cycle 12. Its data
0x1122334455667788 with mask 0xFF is presented in cycle 11.

A four-byte load at 0x1234567C with ``ssn`` 12 and tag 5 is presented on
``ld1`` in cycle 13. It reads the table at the edge that ends cycle 15 and
finds store 12, which covers bytes 4 to 7. The data came in cycle 11, no later
than cycle 15, so in cycle 20 ``ld1_rsp_kind`` is FWD, ``ld1_rsp_data`` is
0x0000000011223344 and ``ld1_rsp_svw`` is 12. At commit the check carries
``svw`` 12 and ``ssn`` 12. No store lies in that window, and store 12's own
drain writes 12 into the filter, which is not above 12, so ``rex`` is 0.

Had the data come in cycle 16, the result in cycle 20 would be WAIT with
``svw`` 12, and ``rpl_valid`` with tag 5 and data 0x11223344 could come from
cycle 21 on.

A re-execution
--------------

In cycle 30 ``cmt_ssn`` is 17. A load on ``ld0`` with tag 9, eight bytes at
0x20000A08 (bank 1, index 20) and ``ssn`` 20 is presented in cycle 30. Store
20 writes the same doubleword, but its address is presented only in cycle 35
and written at the edge that ends cycle 37. The load finds no candidate and
gets NONE in cycle 37 with ``svw`` 17, and the core takes the data cache's
stale value.

When the load commits, the check with ``addr`` 0x4000141, ``ssn`` 20 and
``svw`` 17 is presented on ``chk0`` in cycle 50. The address pointer passed 20
in cycle 38, so the check is sent in cycle 51 and answered in cycle 55. Store
20 either still holds its entry or has already written 20 into the filter,
and 17 < 20 <= 20, so ``chk_rsp0_rex`` is 1. Stores 18 to 20 are older than the
load, so they can retire and drain, and the core re-executes the load once
``cmt_ssn`` is 20, which gives the value written by store 20.
