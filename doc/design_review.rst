==========================
Lavatera-LSQ design review
==========================

This table keeps every fault found in the plan by working concrete cases
through it, with the failing case, its severity, the fix now in the plan and
in "Lavatera-LSQ interface", the test or run that covers it and its state.
The DR rows are those of "Design review of the architecture plan", made
before any design work. The R2 rows are cases in the detailed pipeline rules,
fixed before the RTL. DR-13 records a later change, made when the first
synthesis and placement of the top showed that its cells did not fit the
planned spine, and the R3 rows are the cases found in that changed plan.

Tests are runs of the top's testbench (``+test=NAME``). Its twelve runs pass
on the RTL and, as gate-level runs, on the top's synthesized and final
netlists in the whole sign-off of the top (run F11). The bank signs off on its
own testbench, whose ten runs pass on the RTL and the bank's netlists in run
F10, with the top's testbench as an extra bench. The models are the two
protocol models run by ``make model``, which pass. The pipeline model ticks
its clock in every state, so its deadlock check cannot fire, and progress is
checked there by bounded ages of waiting loads, checks and retired stores,
with a planted stall that is caught. Runs named S, B and T are synthesis and
layout runs, M the M6 track alignment runs, E the ECO stage runs, F the
sign-off runs and C the project's own checks, all in the run table ("Runs", in
``runs/``). A row is closed when its cover passes, and open when a figure
still misses or has not been judged against the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - Stores 10 and 11 with load L (``ssn`` 10, ``svw`` 9) between them. L
       read the stale cache value before store 10's address arrived, and store
       11's data was computed from L. Store 11 drained before L's check came
       back with ``rex`` 1, so memory kept a value derived from a wrong load.
     - high
     - A store is retired only after every older load has committed,
       re-execution included. Checks have their own lanes and do not wait for
       drains, so the answer is back before the next store is needed.
     - ``+test=check`` (load, store, load sequences with flagged loads; no
       younger store drains before the flagged load is resolved), message
       model
     - closed: the test passes on the RTL and the netlists in F11, and
       the model passes
   * - DR-2
     - Three shared lanes carried both retires and checks, so three loads and
       one store a cycle needed four. A check waited for every older drain,
       and a store, load, store pattern ran at 0.2 stores a cycle. Two checks
       a cycle to one bank met one filter read port.
     - high
     - Three check lanes and a separate retire count. A check waits only for
       older store addresses and is answered from the filter and an entry
       search. The workload sends each cycle's loads to three banks.
     - ``+test=workload`` FIGURE lines against 2.97, 1.97 and 0.97, pipeline
       model
     - closed: 3, 2 and 1 a cycle in F11 (goals pass), and the model passes
   * - DR-3
     - Stores 40 and 41 reach bank 2 in one cycle, 41 waits in the address
       queue, both retire, and 41's drain searches the bank before its entry
       is written. The filter misses the store and its late entry is never
       released, so the bank fills and store addresses stall for good.
     - high
     - Each slot has an address-present bit set by the bank write. A drain
       waits for data and address, checks wait for the address pointer, and
       the address queue is served oldest first.
     - ``+test=conflict`` (both store pipes to one bank, immediate retire),
       pipeline model
     - closed: the test passes on the RTL and the netlists in F11, and
       the model passes
   * - DR-4
     - An SRAM read on the edge that writes the same row returns X: (a) store
       data for slot s lands on the edge of a load's slot read and the load
       returns FWD with X; (b) a load and a younger store in one table row
       meet and the pointer is X; (c) a drain's filter write and a check's
       read of one row give an X answer.
     - high for the filter, medium otherwise
     - Every lookup, check and data queue read compares its row or slot with
       the writes of the same edge and bypasses, waits or gives RETRY.
       Data-valid rises the cycle after the write, and the replay queue takes
       the writes a load in flight could not see.
     - ``+test=conflict`` and ``+test=replay`` (a collision for each SRAM),
       the four-state run with no unknown control output, pipeline model
     - closed: the tests pass on the RTL and the netlists in F11, the
       four-state run passes in C3, and the model passes
   * - DR-5
     - Load L (``ssn`` 40) forwards from store 40 with ``svw`` 35. Store 40
       drains, its filter entry becomes 40, which is above 35, and L is
       re-executed because of the store it forwarded from.
     - medium
     - A FWD or WAIT result returns the candidate's SSN as ``svw``.
     - ``+test=forward`` (forwarded loads with no later store at their
       doubleword are not flagged)
     - closed: the test passes on the RTL and the netlists in F11
   * - DR-6
     - ``flush_ssn`` 35 arrives in the cycle that data for store 37 is
       captured. Allocation rewinds to 36, the pending write marks slot 37
       valid, and the new store 37 later drains the squashed store's data to
       its own address.
     - high
     - A flush drops store data above ``flush_ssn`` that is in flight or
       presented up to cycle f+1, and the execute unit sends none for a
       squashed store after that.
     - ``+test=flush`` (flushes in every stage of every pipe, the store data
       port included), message model
     - closed: the test passes on the RTL and the netlists in F11, and
       the model passes
   * - DR-7
     - The last store before a wrap has SSN 65535. A load dispatched during
       the clear carries ``ssn`` 65535, is sent again after the restart and
       forwards from the new store 1, since 1 <= 65535, and nothing flags it.
     - high
     - ``disp_hold`` stops every load and store dispatch from the wrap point
       to the restart, and a load dispatched after the restart carries ``ssn``
       0.
     - ``+test=wrap`` with a low ``WRAP`` value and loads offered during the
       hold
     - closed: the test passes on the RTL and the netlists in F11
   * - DR-8
     - ``rst_n`` falls in cycle k while the registered ``lsq_ready`` and
       ``sta_ready`` still read 1, so a request in cycle k completes its
       handshake while the request registers reset, and its result never
       comes.
     - medium
     - Every ready and credit output is forced low by the asynchronously
       asserted local reset.
     - ``+test=core_reset`` and ``+test=apb_reset`` (each reset alone in
       mid-traffic, nothing taken during reset, an access in the first cycle
       after it)
     - closed: both tests pass on the RTL and the netlists in F11
   * - DR-9
     - Clock slew was planned at TT. BUFx12f reaches 40 ps at 49.7 fF at TT
       but at 32.5 fF at SS, and an SRAM's two clock pins (50 fF) are more
       than BUFx24 can drive within 40 ps at SS (47.2 fF).
     - high
     - The tree is sized and checked at SS, with leaves of about 32 fF at most
       and a driver for each SRAM clock pin.
     - sign-off's electrical and clock checks of both levels at every corner
     - closed: both pass in F10 and F11
   * - DR-10
     - The fakeregfile Liberty gives 1.345 pJ an edge, 2.29 mW for a
       free-running clock pin at 850 MHz, on top of the 3 mW that the analysis
       adds. Ungated, the 16 SRAMs draw about 75 mW, and the data queue column
       about 19 mW under one bump.
     - medium
     - Each SRAM port clock is gated by its enable. The top's grid gives every
       pad column four M9 straps and runs M8 of both rails over the whole die
       (run T16), which replaced the doubled straps at the west end of the
       spine.
     - sign-off's drop check of both levels and the project's IR sum
     - closed: the bank's drop is 0.244% of its 0.3% share in F10, the top's
       is 1.647% on VDD and 1.242% on VSS of its 1.7% share in F11, and the sum
       is 1.891% and 1.477% of 2% in C3
   * - DR-11
     - Halos, two 57 um banks and a 30 um spine stack to 152 um, but two 139
       um banks, the channel and halos make 292 um, a 1.92:1 outline. Reaching
       2:1 needed a 22 um channel, over the 12 um limit.
     - medium
     - The bank is 31 um wider than twice its height (145 x 57 um), for an
       outline of 304 x 152 um. Replaced by DR-13.
     - the floorplan check in CI
     - replaced by DR-13
   * - DR-12
     - The top's own storage counts about 4,600 flops, more than four chains
       of 1,000 can hold.
     - low
     - Eight chains in the top's core logic, 25 in all, since the first
       synthesis gave 7,547 core-domain scan flops (run S5).
     - the scan check in CI and the scan shift run through every chain
     - closed: 25 chains and 18,030 flops shift in C3, the longest chain 954
   * - DR-13
     - The top's own logic synthesizes to about 36,000 cells (35,964 in run
       T4), 2.2 times the estimate, and they take 5,631 um² after scan swap
       (run T1). The planned 30 um spine would be 97% full before any repair
       (run T1), and placement adds about 35% of cell area in buffers (run
       T3).
     - high
     - The spine is about 46 um. The bank is drawn 47 um wider than twice its
       height, so the outline stays 2:1. The top floorplan sets the die height
       to half its width, gives the spine what the two bank rows leave, and
       stops if the spine's rows would be over 56% full. The layout holds the
       bank at 140.94 x 46.98 um and the top at 295.92 x 147.96 um, which the
       specification's die-area goals now lock.
     - the floorplan check in CI, sign-off's placement and routing, the
       project's channel check
     - closed: F10 and F11 pass with the die-area goals, and C3 measures a
       2.0000:1 outline with 10.07 um channels
   * - R2-1
     - With addresses free to arrive out of order across the two pipes, store
       45's address waits in the queue for room in bank 2, which is full of
       younger stores 50 to 73. Those cannot drain before store 45, and store
       45 cannot be written while the bank is full: a deadlock.
     - high
     - Store addresses come in SSN order across both pipes and are written
       into the banks in that order, up to two a cycle. A full bank then holds
       only stores older than the waiting one, and they can drain.
     - ``+test=conflict`` (one bank filled with pending checks), random seeds,
       pipeline model
     - closed: the tests pass on the RTL and the netlists in F11, and
       the model passes
   * - R2-2
     - A flush arrives while a load is in stages 3 to 6. Its result or a
       replay comes after the core has squashed or resent the load, and the
       resent load with the same tag takes the stale answer, or a WAIT entry
       replays data from a slot that now belongs to another store.
     - high
     - A flush cancels every load in stages 0 to 6: no result in cycles f+2 to
       f+7, the replay queue emptied, and the core resends surviving loads
       that had no final result.
     - ``+test=flush`` and ``+test=replay``
     - closed: both pass on the RTL and the netlists in F11
   * - R2-3
     - A flush arrives while a check is in its bank. The answer for a squashed
       load comes back later, and a new check with the same tag takes it,
       while the credit count drifts.
     - high
     - A flush drops every unanswered check, in the banks too, and returns its
       credit. The core resends surviving checks in order.
     - ``+test=flush`` and ``+test=check`` (credits after a flush)
     - closed: both pass on the RTL and the netlists in F11
   * - R2-4
     - Store 30 drains in the cycle of a load's request, and the data cache
       read for that load does not see it. A stamp taken after that edge
       counts store 30, so ``svw`` is 30, the filter entry 30 is not above it,
       and the stale value escapes re-execution.
     - high
     - The stamp is ``cmt_ssn`` in the request cycle, which counts only drains
       of earlier cycles, and the data cache shows a drain to every request
       from the next cycle on.
     - ``+test=check`` (a drain in the request cycle of a load at its
       address), message model
     - closed: the test passes on the RTL and the netlists in F11, and
       the model passes
   * - R2-5
     - The execute unit sends a byte mask narrower than the store's address
       and size. The entry's mask says the store covers the load, so the load
       forwards bytes the store never supplied, while the drain writes fewer
       bytes than the filter assumed.
     - medium
     - ``std_req_mask`` must equal the mask of the store's address and size.
       The entry mask serves forwarding and the data queue mask the drain, and
       by this rule they agree.
     - a testbench assertion in every run, random seeds
     - closed: every run passes on the RTL and the netlists in F11
   * - R3-1
     - The tree plan puts every sink between 495 and 565 ps, yet run T6
       measured 103.7 ps of spread through the hierarchy. The banks' own trees
       add about 43 ps of on-chip variation between early and late paths, and
       the new die is 19 um wider.
     - high
     - The limits are read at SS with the derates on, and the data queue SRAM
       clocks get larger gates. Delays in front of the bank pins, chosen from
       the bank model's clock tree paths, set the banks late (94.5 ps in run
       C1), because the model places the bank's registers about 60 ps earlier
       than flat timing finds them. The tree now balances the bank pins
       without them (run T17).
     - the project's clock tree check through the hierarchy
     - closed: 23.1 ps of skew and 415.5 ps of insertion in C3
   * - R3-2
     - M6 and M8 are both horizontal, so the top's M8 straps join the banks'
       M6 straps only where M9 crosses, leaving 32 um of each bank strap unfed
       against the bank's share (0.5% at the time).
     - medium
     - The top's grid runs M7 stripes of both rails over every bank, R0 and MX
       alike, a stripe of each rail every 5.4 um, with a via array onto each
       of the bank's M6 straps at every crossing and M7 joined to M8 at every
       crossing, so no bank strap span is fed from one end only (run T16).
     - sign-off's drop check on both levels and the project's IR sum
     - closed with DR-10: the sum is 1.891% on VDD and 1.477% on VSS in C3,
       and each level passes its share in F10 and F11
   * - R3-3
     - The extra straps at the spine's west end cover the first 40 um, but the
       four data queue copies span about 100 um from the west edge.
     - medium
     - The doubled straps are gone. Every pad column now has four M9 straps
       and M8 of both rails runs over the whole die (run T16), so the data
       queue is fed like the rest of the spine. The worst VDD point is in
       ``u_bank0`` (runs F6 and F11), not at the data queue.
     - sign-off's drop check at the top
     - closed with DR-10: the worst VSS point of F11 is at the data queue's
       drain copy, 1.242% against the 1.7% share, and VDD is 1.647%
   * - R3-4
     - The requirements count placed cells, and the top's placed count grows
       well past its synthesized 35,964 (4,800 reset buffers alone).
     - medium
     - The locked ``cells`` limit is the planned ceiling of the size check,
       twice the specification's estimate, and the size check counts the
       synthesized netlist. The plan gives the measured size, placed and
       synthesized, with the stages where layout adds cells.
     - sign-off's size check and the plan's planned size
     - closed: the size check passes in F10 and F11, and the pending rows of
       the planned size were removed when the limits were locked
   * - R3-5
     - Drain answers of the east banks travel 250 to 310 um to the west end,
       and flush and clear reach the west banks over about 245 um, more than
       the plan's 220 um. Both still fit their budgets.
     - low
     - The bank's clear and flush pins now sit at its east end (127.0 to 130.5
       um), after the check pins (run B15).
     - the top's timing at sign-off and the project's flat timing
     - closed: F11 slack passes, and flat timing passes in C3 (+16.10 ps
       setup at SS)
   * - R3-6
     - The two north banks are not on the top's M5 and M6 track grid, so their
       pins and reserved M6 tracks miss the top's tracks.
     - low
     - The bank's M6 track grid starts at 0.056 um, so a track runs through
       the middle of its 0.24 um pins, and the top places each bank with a
       top M6 track through the pin middle. Every bank M6 track, the
       reserved ones included, then falls on a top track in R0 and MX alike.
       Pins 0.288 um deep aligned the tracks as well (run B17) but left two
       router violations at the bank's pins, and were reverted.
     - the M6 reservation check on the placed top
     - closed: 253 of 253 free tracks of every bank copy lie on the top's M6
       tracks in run M3, and again in C3
   * - R3-7
     - Utilization was quoted on two bases, the whole core and the rows
       outside the SRAM keep-outs.
     - low
     - The floorplan check and the plan use the rows outside the keep-outs.
     - the floorplan check in CI
     - closed in the plan; no run record gives the check's figure
   * - R3-8
     - The plan quoted 7,547 scan flops but eight chains of 928 hold 7,424.
     - low
     - Both figures are quoted with their runs (synthesis S5, layout T4).
     - the scan check
     - closed: C3 quotes 18,030 flops with the longest chain 954
