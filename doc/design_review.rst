==========================
Lavatera-LSQ design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second review of the
detailed pipeline rules followed, and its cases (R2) were fixed before the
RTL. Each row gives the failing case, its severity, the fix now in the plan
and in "Lavatera-LSQ interface", and the test or run that covers it. Tests are
runs of the testbench (``+test=NAME``), and the models are the two protocol
models run by ``make model``.

The two protocol models have been run and pass. The testbench has run on the
RTL but has not yet passed all its runs, and sign-off has not run at either
level, so a row whose cover is a test or a sign-off check is not closed yet.
Runs named B, T and S are layout and synthesis runs, recorded in ``runs/``.

DR-13 records a later change, made when the first synthesis and placement of
the top showed that its cells did not fit the planned spine. It changes the
floorplan of both levels, so the changed plan went to a reviewer who had no
part in it and saw only the requirements and the plan. Those findings are the
R3 rows. Where a row says "open", the fix has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Stores 10 and 11 with load L (``ssn`` 10, ``svw`` 9) between them. L
       read the stale cache value before store 10's address arrived, and
       store 11's data was computed from L. Store 11 drained before L's
       check came back with ``rex`` 1, so memory kept a value derived from a
       wrong load.
     - high
     - A store is retired only after every older load has committed,
       re-execution included. Checks have their own lanes and do not wait
       for drains, so the answer is back before the next store is needed.
     - ``+test=check`` (load, store, load sequences with flagged loads; no
       younger store drains before the flagged load is resolved), message
       model
   * - DR-2
     - Three shared lanes carried both retires and checks, so three loads
       and one store a cycle needed four. A check waited for every older
       drain, and a store, load, store pattern ran at 0.2 stores a cycle.
       Two checks a cycle to one bank met one filter read port.
     - high
     - Three check lanes and a separate retire count. A check waits only
       for older store addresses and is answered from the filter and an
       entry search. The workload sends each cycle's loads to three banks.
     - ``+test=workload`` FIGURE lines against 2.97, 1.97 and 0.97, pipeline
       model
   * - DR-3
     - Stores 40 and 41 reach bank 2 in one cycle, 41 waits in the address
       queue, both retire, and 41's drain searches the bank before its entry
       is written. The filter misses the store and its late entry is never
       released, so the bank fills and store addresses stall for good.
     - high
     - Each slot has an address-present bit set by the bank write. A drain
       waits for data and address, checks wait for the address pointer,
       and the address queue is served oldest first.
     - ``+test=conflict`` (both store pipes to one bank, immediate retire),
       pipeline model
   * - DR-4
     - An SRAM read on the edge that writes the same row returns X: (a) store
       data for slot s lands on the edge of a load's slot read and the load
       returns FWD with X; (b) a load and a younger store in one table row
       meet and the pointer is X; (c) a drain's filter write and a check's
       read of one row give an X answer.
     - high for the filter, medium otherwise
     - Every lookup, check and data queue read compares its row or slot with
       the writes of the same edge and bypasses, waits or gives RETRY.
       Data-valid rises the cycle after the write, and the replay queue
       takes the writes a load in flight could not see.
     - ``+test=conflict`` and ``+test=replay`` (a collision for each SRAM),
       the four-state simulation with no unknown control output, pipeline
       model
   * - DR-5
     - Load L (``ssn`` 40) forwards from store 40 with ``svw`` 35. Store 40
       drains, its filter entry becomes 40, which is above 35, and L is
       re-executed because of the store it forwarded from.
     - medium
     - A FWD or WAIT result returns the candidate's SSN as ``svw``.
     - ``+test=forward`` (forwarded loads with no later store at their
       doubleword are not flagged)
   * - DR-6
     - ``flush_ssn`` 35 arrives in the cycle that data for store 37 is
       captured. Allocation rewinds to 36, the pending write marks slot 37
       valid, and the new store 37 later drains the squashed store's data
       to its own address.
     - high
     - A flush drops store data above ``flush_ssn`` that is in flight or
       presented up to cycle f+1, and the execute unit sends none for a
       squashed store after that.
     - ``+test=flush`` (flushes in every stage of every pipe, the store data
       port included), message model
   * - DR-7
     - The last store before a wrap has SSN 65535. A load dispatched during
       the clear carries ``ssn`` 65535, is sent again after the restart and
       forwards from the new store 1, since 1 <= 65535, and nothing flags
       it.
     - high
     - ``disp_hold`` stops every load and store dispatch from the wrap point
       to the restart, and a load dispatched after the restart carries
       ``ssn`` 0.
     - ``+test=wrap`` with a low ``WRAP`` value and loads offered during the
       hold
   * - DR-8
     - ``rst_n`` falls in cycle k while the registered ``lsq_ready`` and
       ``sta_ready`` still read 1, so a request in cycle k completes its
       handshake while the request registers reset, and its result never
       comes.
     - medium
     - Every ready and credit output is forced low by the asynchronously
       asserted local reset.
     - ``+test=core_reset`` and ``+test=apb_reset`` (each reset alone in
       mid-traffic, nothing taken during reset, an access in the first
       cycle after it)
   * - DR-9
     - Clock slew was planned at TT. BUFx12f reaches 40 ps at 49.7 fF at TT
       but at 32.5 fF at SS, and an SRAM's two clock pins (50 fF) are more
       than BUFx24 can drive within 40 ps at SS (47.2 fF).
     - high
     - The tree is sized and checked at SS, with leaves of about 32 fF at
       most and a driver for each SRAM clock pin.
     - sign-off electrical check of both levels at every corner, the clock
       net report
   * - DR-10
     - The fakeregfile Liberty gives 1.345 pJ an edge, 2.29 mW for a
       free-running clock pin at 850 MHz, on top of the 3 mW that the
       analysis adds. Ungated, the 16 SRAMs draw about 75 mW, and the data
       queue column about 19 mW under one bump.
     - medium
     - Each SRAM port clock is gated by its enable, and the west end of the
       spine gets twice the M8 and M9 straps.
     - sign-off IR drop of both levels against the 1.5% and 0.5% shares
   * - DR-11
     - Halos, two 57 um banks and a 30 um spine stack to 152 um, but two
       139 um banks, the channel and halos make 292 um, a 1.92:1 outline.
       Reaching 2:1 needed a 22 um channel, over the 12 um limit.
     - medium
     - The bank is 31 um wider than twice its height (145 x 57 um), for an
       outline of 304 x 152 um. Replaced by DR-13.
     - the floorplan check in CI (outline ratio, channel widths)
   * - DR-12
     - The top's own storage counts about 4,600 flops, more than four chains
       of 1,000 can hold.
     - low
     - Eight chains in the top's core logic, 25 in all, since the first
       synthesis gave 7,547 core-domain scan flops (run S5).
     - the scan check in CI and the scan shift simulation through every
       chain, and run T4, which stitched eight chains of 928 flops
   * - DR-13
     - The top's own logic synthesizes to about 36,000 cells (35,964 in run
       T4), 2.2 times the estimate, and they take 5,631 um² after scan swap
       (run T1). The planned 30 um spine would
       be 97% full before any repair (run T1), and placement adds about 35%
       of cell area in buffers (run T3).
     - high
     - The spine is about 46 um. The bank is drawn 47 um wider than twice
       its height (about 141 x 47 um at the same area and 52%), so the
       outline stays 2:1 at about 296 x 148 um. The top floorplan sets the
       die height to half its width, gives the spine what the two bank rows
       leave, and stops if the spine's rows would be over 56% full.
     - the floorplan check in CI and the top placement run. Runs T1 to T6
       placed a 1.75:1 outline with a 49.5 um spine, and the 2:1 outline
       has not been placed yet.
   * - R2-1
     - With addresses free to arrive out of order across the two pipes,
       store 45's address waits in the queue for room in bank 2, which is
       full of younger stores 50 to 73. Those cannot drain before store 45,
       and store 45 cannot be written while the bank is full: a deadlock.
     - high
     - Store addresses come in SSN order across both pipes and are written
       into the banks in that order, up to two a cycle. A full bank then
       holds only stores older than the waiting one, and they can drain.
     - ``+test=conflict`` (one bank filled with pending checks), random
       seeds, pipeline model
   * - R2-2
     - A flush arrives while a load is in stages 3 to 6. Its result or a
       replay comes after the core has squashed or resent the load, and the
       resent load with the same tag takes the stale answer, or a WAIT entry
       replays data from a slot that now belongs to another store.
     - high
     - A flush cancels every load in stages 0 to 6: no result in cycles f+2
       to f+7, the replay queue emptied, and the core resends surviving
       loads that had no final result.
     - ``+test=flush`` and ``+test=replay``
   * - R2-3
     - A flush arrives while a check is in its bank. The answer for a
       squashed load comes back later, and a new check with the same tag
       takes it, while the credit count drifts.
     - high
     - A flush drops every unanswered check, in the banks too, and returns
       its credit. The core resends surviving checks in order.
     - ``+test=flush`` and ``+test=check`` (credits after a flush)
   * - R2-4
     - Store 30 drains in the cycle of a load's request, and the data cache
       read for that load does not see it. A stamp taken after that edge
       counts store 30, so ``svw`` is 30, the filter entry 30 is not above
       it, and the stale value escapes re-execution.
     - high
     - The stamp is ``cmt_ssn`` in the request cycle, which counts only
       drains of earlier cycles, and the data cache shows a drain to every
       request from the next cycle on.
     - ``+test=check`` (a drain in the request cycle of a load at its
       address), message model
   * - R2-5
     - The execute unit sends a byte mask narrower than the store's address
       and size. The entry's mask says the store covers the load, so the
       load forwards bytes the store never supplied, while the drain writes
       fewer bytes than the filter assumed.
     - medium
     - ``std_req_mask`` must equal the mask of the store's address and size.
       The entry mask serves forwarding and the data queue mask the drain,
       and by this rule they agree.
     - a testbench assertion in every run, random seeds
   * - R3-1
     - The tree plan puts every sink between 495 and 565 ps, yet run T6
       measured 103.7 ps of spread through the hierarchy. The banks' own
       trees add about 43 ps of on-chip variation between early and late
       paths, and the new die is 19 um wider.
     - high
     - The limits are read at SS with the derates on, and the data queue
       SRAM clocks get larger gates. Delays in front of the bank pins, chosen
       from the bank model's clock tree paths, set the banks late (94.5 ps
       in run C1), because the model places the bank's registers about 60 ps
       earlier than flat timing finds them. The tree now balances the bank
       pins without them.
     - the project's clock tree check through the hierarchy
   * - R3-2
     - M6 and M8 are both horizontal, so the top's M8 straps join the
       banks' M6 straps only where M9 crosses, leaving 32 um of each bank
       strap unfed against the bank's 0.5% share.
     - medium
     - The top's grid already runs M7 stripes of both rails over every
       bank, R0 and MX alike, with a via array onto each of the bank's M6
       straps at every crossing and M7 joined to M8 at every crossing, so
       no bank strap span is fed from one end only (run T11).
     - sign-off's drop check on both levels and the project's IR sum
   * - R3-3
     - The extra straps at the spine's west end cover the first 40 um, but
       the four data queue copies span about 100 um from the west edge.
     - medium
     - The doubled straps now follow the data queue SRAMs and reach
       x 118 um, past the last SRAM's halo at 83.4 um (run T11).
     - sign-off's drop check at the top
   * - R3-4
     - The requirements count placed cells, and the top's placed count
       grows well past its synthesized 35,964 (4,800 reset buffers alone).
     - medium
     - The size bar of sign-off counts the synthesized netlist, and the
       placed count is reported beside it in the run table. The locked
       planned size is listed as a pending item.
     - the run table
   * - R3-5
     - Drain answers of the east banks travel 250 to 310 um to the west
       end, and flush and clear reach the west banks over about 245 um,
       more than the plan's 220 um. Both still fit their budgets.
     - low
     - The bank's clear and flush pins now sit at its east end
       (127.0 to 130.5 um), after the check pins (run B15).
     - the top's timing at sign-off
   * - R3-6
     - The two north banks are not on the top's M5 and M6 track grid, so
       their pins and reserved M6 tracks miss the top's tracks.
     - low
     - The top places both bank rows so that an M6 track crosses the middle
       of the bank pins. The reserved M6 tracks still miss the top's grid.
     - the top's routing check
   * - R3-7
     - Utilization was quoted on two bases, the whole core and the rows
       outside the SRAM keep-outs.
     - low
     - The floorplan check and the plan use the rows outside the keep-outs.
     - the floorplan check in CI
   * - R3-8
     - The plan quoted 7,547 scan flops but eight chains of 928 hold 7,424.
     - low
     - Both figures are quoted with their runs (synthesis S5, layout T4).
     - the scan check
