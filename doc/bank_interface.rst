===========================
Lavatera-LSQ bank interface
===========================

The bank partition (module ``lsq_bank``, instances ``u_bank0`` to
``u_bank3``) owns the stores whose doubleword hashes to it. It holds their
addresses in store-address entries, keeps two copies of a last-store table for
the two lookup lanes, and keeps the filter of drained store SSNs that answers
checks. The top sends it store addresses, load lookups, drains, checks, clears
and flushes, and takes its answers at fixed latencies, so the top matches each
answer to its request by position alone.

This document gives what can be seen at the ports of ``lsq_bank`` cycle by
cycle, so that a testbench can drive the bank on its own. The timing follows
from what the top promises at its own ports ("Lavatera-LSQ interface",
sections "Timing" and "Where requests meet"), and the sizes follow the plan
("Lavatera-LSQ plan", section "Bank partition").

Conventions
===========

Every port is synchronous to the rising edge of ``clk``. An input *in cycle
t* is sampled at the edge that ends t. Every output comes from a register, so
an output *in cycle t* is the value that its register took at the edge that
begins t. In the top, every input comes from a register and every output goes
into one.

Addresses on the bank ports are doublewords, ``a = addr[39:3]``. The bank
never uses the bank hash, only the index inside the bank:

=========  ==================================  ==============================================
name       definition                          use
=========  ==================================  ==============================================
index      ``a[12:4] ^ a[21:13]``              table and filter entry (``addr[15:7] ^ addr[24:16]``)
row        ``index[8:2]``                      SRAM row, four entries of 16 bits
lane       ``index[1:0]``                      entry in the row, bits ``[16*lane+15:16*lane]``
slot       ``ssn[5:0]``                        data queue slot of a store
=========  ==================================  ==============================================

SSNs are 16-bit unsigned numbers and are compared as such. SSN 0 means "no
store".

Ports
=====

The bank has one parameter, ``ENTRIES`` (32), which the top never overrides.

=====================  ===  =====  ==================================================
port                   dir  width  meaning
=====================  ===  =====  ==================================================
``clk``                in   1      core clock
``rst_n``              in   1      the top's synchronized core reset, active low,
                                   used as a synchronous reset
``scan_en``            in   1      scan shift, 0 in functional use
``scan_in``            in   4      chain inputs
``scan_out``           out  4      chain outputs, tied to 0 in the RTL
``clr_valid``          in   1      clear one row of both table copies and the filter
``clr_row``            in   7      the row
``flush_valid``        in   1      flush, applied at the end of this cycle
``flush_ssn``          in   16     youngest surviving store
``lkl_valid``          in   1      lookup on lane l (0 or 1)
``lkl_addr``           in   37     load doubleword
``lkl_mask``           in   8      load byte mask
``lkl_ssn``            in   16     the load's ``ssn``
``lkl_slot``           out  6      slot of the candidate
``lkl_slot_valid``     out  1      the lookup has a candidate
``lkl_rsp_valid``      out  1      compare result
``lkl_rsp_kind``       out  2      0 NONE, 1 FWDCAND, 3 RETRY
``lkl_rsp_ssn``        out  16     SSN of the candidate
``st_valid``           in   1      store address write
``st_addr``            in   37     store doubleword
``st_mask``            in   8      store byte mask
``st_ssn``             in   16     store SSN
``st_room``            out  1      at least three entries are free
``dr_valid``           in   1      drain of one store
``dr_ssn``             in   16     its SSN
``dr_rsp_valid``       out  1      drain answer
``dr_rsp_addr``        out  37     the store's doubleword
``dr_rsp_mask``        out  8      the store's byte mask
``ck_valid``           in   1      check of one committing load
``ck_addr``            in   37     the load's doubleword
``ck_ssn``             in   16     the load's ``ssn``
``ck_svw``             in   16     the load's window start
``ck_rsp_valid``       out  1      check answer
``ck_rsp_rex``         out  1      1: re-execute the load
=====================  ===  =====  ==================================================

State
=====

An entry holds a valid bit, the doubleword, the byte mask and the SSN of one
store. There are ``ENTRIES`` of them, and the entry number has five bits.

The table and the filter each have 512 entries of 16 bits in a 128x64
register file, written through the bit mask one lane at a time. A table entry
is a pointer ``{entry[4:0], ssn[10:0]}`` to the last store written with that
index. It is *trusted* when that entry is valid and holds a store whose
``ssn[10:0]`` equals the pointer's, so a pointer to a drained or flushed store
is not trusted. A filter entry holds the SSN of the last store drained with
that index.

The register files are not reset. After a reset the top clears all 128 rows
before it sends anything else, and until a row is cleared, lookups and checks
that read it give undefined results. A cleared table entry is all zeros,
which is never trusted because no live store has ``ssn[10:0]`` equal to 0 in
entry 0. SSNs that are a multiple of 2048 break that rule (see `Free
outcomes`_).

Store address
=============

A store address in cycle t is written at the edge that ends t: into a free
entry, and as the pointer of its index into both table copies. The store can
be a candidate for lookups in cycle t+1 and later, a drain can find it from
cycle t+1, and a check sees it from cycle t+1.

``st_room`` in cycle c is 1 when at least three entries were free after the
edge that ended c-1 and ``rst_n`` was high at that edge. Every edge counts:
writes, drain releases and flushes. With the bank empty, ``st_room`` is 1, and it is 0 after the edge that
fills the 30th entry, while 30, 31 or 32 entries are valid.

Lookup
======

A lookup in cycle t (stage 2 of the load) reads the table row of its index on
its own lane's copy at the edge that ends t. In cycle t+1 the bank tests the
pointer and registers the trusted entry as the candidate, and in cycle t+2 it
compares the candidate with the load.

=======  =====================================================================
cycle    outputs of a lookup presented in cycle t
=======  =====================================================================
t+2      ``lkl_slot_valid`` = the pointer was trusted in cycle t+1;
         ``lkl_slot`` = the candidate's ``ssn[5:0]``
t+3      ``lkl_rsp_valid`` = 1, with ``lkl_rsp_kind`` and ``lkl_rsp_ssn``
=======  =====================================================================

With candidate C (entry mask M) and the load's mask L, the kind is:

=============================================================  ========
condition                                                      kind
=============================================================  ========
table row collision (below)                                    RETRY
no candidate                                                   NONE
``C.addr != lkl_addr`` or ``C.ssn > lkl_ssn``                  NONE
``(M & L) == 0``                                               NONE
``(M & L) != L``                                               RETRY
``(M & L) == L``                                               FWDCAND
=============================================================  ========

``lkl_rsp_ssn`` is the candidate's SSN whenever the lookup had a candidate,
whatever the kind. The top uses it only with FWDCAND.

A store address written at the edge that ends t, in the row that a lookup
reads at that edge, makes the row's read data unknown. The bank decides from
the store instead:

* same index and ``st_ssn <= lkl_ssn``: the store's new pointer is used, so
  the store becomes the candidate (trusted in cycle t+1, since it was just
  written);
* another index of the row, or ``st_ssn > lkl_ssn``: RETRY.

Both lanes can look up the same index in one cycle, and each decides on its
own.

For example, store 12 at doubleword 0x2468ACF (index 152, mask 0xFF) is
written in cycle 10. A lookup on lane 1 in cycle 11 at the same doubleword,
mask 0xF0 and ``ssn`` 12 shows ``lk1_slot_valid`` 1 and ``lk1_slot`` 12 in
cycle 13, and FWDCAND with ``lk1_rsp_ssn`` 12 in cycle 14. With mask 0xF0 on
the store and 0xFF on the load the kind is RETRY, and with ``ssn`` 11 it is
NONE. Had the lookup come in cycle 10 itself, the bypass gives the same
results, except RETRY with ``ssn`` 11.

Drain
=====

A drain in cycle t (D1) names a store that holds an entry in cycle t. The bank
finds the entry by SSN and registers its address and mask.

=======  =====================================================================
cycle    outputs and state of a drain presented in cycle t
=======  =====================================================================
t+1      ``dr_rsp_valid`` = 1, ``dr_rsp_addr`` and ``dr_rsp_mask`` of the store
end t+1  the filter entry of the store's index takes ``dr_ssn``, and the
         entry is released (free from cycle t+2)
=======  =====================================================================

One drain can be presented every cycle. A flush does not affect drains,
because the top drains only retired stores, which a flush never squashes.

Check
=====

A check in cycle t (C1) searches the entries valid in cycle t and reads the
filter row of its index at the edge that ends t. ``ck_rsp_valid`` is 1 in
cycle t+2, with ``ck_rsp_rex`` 1 when any of these holds:

* an entry valid in cycle t holds ``ck_addr`` with ``ck_svw < ssn <= ck_ssn``;
* the filter entry of the index, read at the edge that ends t, is above
  ``ck_svw``.

When a drain writes the check's own index at that edge, the filter value is
the drain's SSN. A drain to another index of the row leaves the check's own
entry as it was. A drain in cycle t-1 therefore meets a check in cycle t on
its own row. Its entry is still valid in cycle t, so the check finds the store
either way.

For example, with store 20 drained at doubleword 0x4000141 (so the filter
entry holds 20) and no store in an entry, checks with ``ssn`` 20 give ``rex``
1 for ``svw`` 17 and 19 and 0 for ``svw`` 20. A check with ``svw`` 0xFFFF is
always 0.

Clear
=====

``clr_valid`` in cycle t writes zeros to row ``clr_row`` of both table copies
and of the filter at the edge that ends t. Entries are not touched. The top
clears in the 128 cycles after a reset and at a wrap, when the bank holds no
store and no other request is sent. A lookup or check that reads a row at the
edge that clears it gives an undefined result.

Flush
=====

``flush_valid`` in cycle t (the top's cycle f+1) acts at the edge that ends t:

* every entry with an SSN above ``flush_ssn`` is released;
* a store address in cycle t above ``flush_ssn`` is dropped, entry and table
  pointer alike, so the pointer of its index stays at the previous store;
* lookups presented in cycles t-2, t-1 and t are cancelled, so
  ``lkl_rsp_valid`` is 0 in cycles t+1 to t+3;
* checks presented in cycles t-1 and t are cancelled, so ``ck_rsp_valid`` is
  0 in cycles t+1 and t+2.

Lookups and checks in cycle t+1 and later see the entries after the flush.
``st_room`` in cycle t+1 counts the released entries. A store that survives
keeps its entry, so drains and their answers are not affected.

Reset
=====

``rst_n`` low at an edge clears every entry and cancels every lookup, drain
and check in flight, and all inputs of that cycle are ignored. In the cycle
after an edge with ``rst_n`` low every output is 0, ``st_room`` included, and
``st_room`` rises in the cycle after the first edge with ``rst_n`` high. The
top takes no store address before its clear has run, so the low ``st_room``
during reset is never seen through the top. The table and the filter keep their
contents, which the top's clear then removes.

Free outcomes
=============

The top does not use these values, so a testbench must accept any of them:

===============================================  ================================
case                                             free outputs
===============================================  ================================
no lookup, drain or check answer in the cycle    ``lkl_slot``, ``lkl_slot_valid``,
                                                 ``lkl_rsp_kind``, ``lkl_rsp_ssn``,
                                                 ``dr_rsp_addr``, ``dr_rsp_mask``,
                                                 ``ck_rsp_rex`` (outside reset)
lookup with a table row collision                ``lkl_slot``, ``lkl_slot_valid``,
                                                 ``lkl_rsp_ssn``
lookup without a candidate                       ``lkl_slot``, ``lkl_rsp_ssn``
lookup cancelled by a flush                      ``lkl_slot``, ``lkl_slot_valid``
pointer to a released store whose entry now      the candidate may be that store
holds a store with the same ``ssn[10:0]``        (``slot_valid`` 1) or none
store SSN that is a multiple of 2048             may be lost as a candidate
``scan_out``                                     carries the chains in the netlist
===============================================  ================================

The pointer case arises after a flush, when the top gives a squashed store's
SSN to a new store and the new store happens to get the same entry. The kind
is NONE either way, because the new store sits at another index. Within a run
of fewer than 2048 SSNs and without flushes, every pointer test is exact.

What the top guarantees
=======================

The bank relies on these rules, and a testbench keeps to them:

* a store address is written only when fewer than ``ENTRIES`` entries are
  valid in that cycle, and no two valid entries have the same SSN;
* a drain names a store that has held its entry since an earlier cycle and
  is not already being drained, with an SSN at or below every later
  ``flush_ssn``;
* no request is sent while ``rst_n`` is low or a row is being cleared, and
  every row is cleared after a reset before the first request;
* ``scan_en`` is 0.
