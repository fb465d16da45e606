===============================
Mutant survivors at both levels
===============================

Sign-off's mutant runs (``--only bench,mutants``) left six survivors at the
top and two at the bank. Three of the top's survivors showed flush and replay
cases that no run reached, and the testbench now has directed cases for them.
The other five change no output that the specification constrains, and the
arguments are given below with each survivor's note line.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - place
     - outcome
   * - top
     - 1
     - replay queue, free count, ``free[12]`` stuck at 1
     - caught by ``test=replay``
   * - top
     - 21
     - replay queue, ``reserved`` bit 4
     - caught by ``test=replay``
   * - top
     - 17
     - bank 0, flush release of entry 19
     - caught by ``test=flush``
   * - top
     - 8
     - clock gate SE stuck at 0
     - no output changes
   * - top
     - 96
     - load routing, ``lookup_hit`` of pipe 1, lane 1
     - no output changes
   * - top
     - 109
     - bank 0, lane 1 stage 3 not cancelled by a flush
     - no output of the top changes
   * - bank
     - 1
     - clock gate SE stuck at 1
     - no output changes
   * - bank
     - 30
     - reset of ``rsp_ssn_out[0]`` held on
     - only a free output changes

New cases
=========

The bench may have at most twelve runs, and both designs already list twelve
(with a thirteenth, the design check fails with ``fail bench/runs: 13 runs (at
most 12)``). The new cases therefore run inside ``test=replay`` and
``test=flush``. They can also be run alone with ``+test=replay_full`` and
``+test=flush_entries``.

Replay queue full
-----------------

Entries of the replay queue are taken lowest first, in pipe order. Each load
of these cases waits on a store whose data the case holds back, so the queue
fills in a known order, and the reference model decides WAIT or RETRY by the
count in "Lavatera-LSQ interface", section "Replay".

* Fill: 10 to 15 waiting loads, three a cycle, then three more in one cycle.
  With 13 loads the queue holds entries 0 to 12, and the two lower pipes of
  the last cycle need entries 13 and 14.
* Hole: 16 waiting loads, then the store of entry h gets its data, so only
  entry h is free after its replay. One more load must wait, and the next one
  must get RETRY, for h from 0 to 15.

Survivor 1 adds entry 12 to the free count below entry 14. With entries 0 to
12 taken and 13 and 14 free, entry 14 counts as the third free entry, so the
second waiting load of the cycle gets RETRY:

.. code-block:: text

   ERROR: load tag 53 pipe 1 req 912 addr 400000a290 size 3 ssn 67 stamp 51: result RETRY svw 51, allowed: WAIT/66

Survivor 21 marks entry 4 reserved in every cycle in which pipe 0 does not
insert. It shows only when entry 4 is the one free entry, which the hole case
with h = 4 builds:

.. code-block:: text

   ERROR: load tag 47 pipe 1 req 1567 addr 400000db00 size 3 ssn 192 stamp 174: result RETRY svw 174, allowed: WAIT/191

Squashed bank entries
---------------------

The flush case puts a squashed store into each entry of a bank in turn. The
bank fills its lowest free entry, so stores held back from retiring fill the
entries below, and round k places the squashed store in entry k. After the
flush a new store takes the squashed SSN at another index of the same bank,
and a load at the squashed doubleword with that SSN must get NONE. The last
round sends two stores to the bank one cycle apart, which reaches entry 30.
All four banks are covered.

Survivor 17 keeps entry 19 of bank 0 valid through the flush. The old pointer
then still names a live entry with the right SSN, and the load forwards the
new store's data:

.. code-block:: text

   ERROR: load tag 5 pipe 1 req 2805 addr 6000001000 size 3 ssn 84 stamp 64: result FWD svw 84 breaks the forwarding rule

A scratch copy of the bank, with the release left out for one entry at a time,
failed the case for entries 0, 1, 12, 13, 19, 28, 29 and 30 and passed for
entry 31. Entry 31 cannot be reached from the top: an address is sent only
when its bank had three free entries after the previous edge, so at most 30
entries are valid when it is written.

Once a bank holds 14 entries the reference model leaves exact timing, so from
round 13 on the load's NONE is held by the case's own expectation and by the
model's bounds on FWD and WAIT, not by the exact outcome list.

Survivors that change no output
===============================

Clock gates (top 8, bank 1)
---------------------------

.. code-block:: text

   note: survivor 8 (all): rtl/lsq_clock_gate.sv:9: u_bank0.g_lookup[0].u_table.u_read_gate.scan_en stuck at 0 at pin SE of u_bank2.g_lookup[1].u_table.u_write_gate.u_icg
   note: survivor 1 (all): rtl/lsq_clock_gate.sv:9: g_lookup[0].u_table.u_read_gate.scan_en stuck at 1 at pin SE of u_filter.u_write_gate.u_icg

Every clock gate of the RTL sits in a register file wrapper, in front of one
port clock, and its enable is the same net as that port's enable (``ren_in``
or ``wen_in``). The register file acts on a port clock edge only while its
port enable is high. SE adds clock edges only in cycles with the enable low,
and the register file ignores exactly those edges, so SE stuck at 0 or at 1
changes nothing behind the gate, with ``scan_en`` high or low. No flop is
clocked through these gates in the RTL, and ``scan_out`` is tied to 0 there,
so a run with ``scan_en`` high has nothing to observe at the ports. A scan
shift test needs the netlist after the scan swap, where the project's scan
shift check runs the chains.

A scratch simulation put three register files side by side, with the gates as
designed, SE tied to 0 and SE tied to 1, and drove random enables, rows, data
and masks for 200,000 cycles with ``scan_en`` high in a quarter of them. The
read data never differed, in Verilator and in the project simulator:

.. code-block:: text

   cycles with scan_en 49882, read data differences 0, read data changes 88848

Load routing (top 96)
---------------------

.. code-block:: text

   note: survivor 96 (control): rtl/lsq_route.sv:132: 'port_valid[p] & !port_retry[p] & (port_bank[p] == 2'(k))' stuck at 1 in 'port_valid[p] & !port_retry[p] & (port_bank[p] == 2'(k)) & (port_lane[p] == 1'(l))', in the logic of u_route.lookup_hit

The mutated term is the one of pipe 1, lane 1 and one bank k. Since
``port_lane[1]`` is ``pair01`` (pipes 0 and 1 valid in one bank), the
mutant makes ``lookup_hit[1][k][1]`` equal to ``pair01``.

* When k is the pair's bank, the original term is ``pair01`` too, because the
  pair implies a valid pipe 1 in that bank and pipe 1 never gets a bank RETRY.
* For every other bank, the mutant starts a lookup on lane 1 of bank k with
  pipe 1's address. No load of that cycle uses lane 1 of bank k, because lane
  1 belongs to the second load of a bank, and with pipes 0 and 1 in the pair's
  bank pipe 2 can only be second in that same bank.

A bank lookup only reads the lane's table copy and fills the lane's stage 3,
stage 4, slot and answer registers. The top reads a lane's slot in stage 4 and
its answer in stage 5 only for a load that looked up on that lane in stage 2,
and by then that load's own lookup has written every one of those registers.
``lkl_rsp_valid`` has no load at the top. The extra lookup is therefore never
seen.

Flush in bank stage 3 (top 109)
-------------------------------

.. code-block:: text

   note: survivor 109 (control): rtl/lsq_bank.sv:283: '!flush_valid' stuck at 1, in the logic of u_bank0.g_lookup[1].s3_valid

A lookup on lane 1 of bank 0 in the bank's flush cycle (cycle f+1 of the top,
so a load presented in cycle f-1) then goes on to stage 4 and the answer
registers. The top cancels that load with the same registered flush, at the
same edge, in its own pipeline, so no result appears on ``ldp_rsp_*``, and the
next load on that lane overwrites the bank's registers before it reads them,
as above. The cancellation is visible only at the bank's ports, where the bank
bench checks it. A scratch copy of the bank with this change failed both runs
of that bench:

.. code-block:: text

   BENCH ERROR cycle 261: lk1_rsp_valid is 0x1, expected 0x0

The mutant was drawn in the top's sign-off, which runs only the top's bench.

Lookup answer SSN after reset (bank 30)
---------------------------------------

.. code-block:: text

   note: survivor 30 (all): rtl/lsq_bank.sv:390: 'rsp_ssn_out[lane] <= '0' stuck at 1, in the logic of rsp_ssn_out

The reset branch of ``rsp_ssn_out[0]`` is taken in every cycle, and the load
of a lookup answer, which comes later in the same block, still wins. So
``lk0_rsp_ssn`` is 0 in every cycle without an answer and correct in every
cycle with one. "Lavatera-LSQ bank interface" requires 0 only in the cycle
after a reset edge (section "Reset") and leaves ``lkl_rsp_ssn`` free in a
cycle without an answer (section "Free outcomes"), so the mutant stays within
the specification in every cycle. A test that caught it would have to demand
that the output holds its value, which the specification does not ask. At
the top, ``lk0_rsp_ssn`` is read only in stage 5 of the load whose answer it
is.

The bank bench does check ``lk0_rsp_ssn`` in the cycle after a reset edge,
with an answer of 700 still in the register. A scratch copy of the bank
without that reset failed it:

.. code-block:: text

   BENCH ERROR cycle 1002: lk0_rsp_ssn is 0x2bc, expected 0x0

Results
=======

Both levels were run with ``--only bench,mutants`` before and after the new
cases, with three threads except the bank's second run, which had four.
Sign-off drew the same mutants each time. The bank's two survivors are the
ones argued above, so its figures do not move.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - mutants caught (bar 85%)
     - control mutants caught (bar 70%)
     - survivors
     - minutes
   * - top
     - before
     - 26 of 30, 86.7%
     - 18 of 20, 90.0%
     - 1, 8, 17, 21, 96, 109
     - 14.8
   * - top
     - after
     - 29 of 30, 96.7%
     - 18 of 20, 90.0%
     - 8, 96, 109
     - 14.5
   * - bank
     - before
     - 28 of 30, 93.3%
     - 20 of 20, 100%
     - 1, 30
     - 7.7
   * - bank
     - after
     - 28 of 30, 93.3%
     - 20 of 20, 100%
     - 1, 30
     - 6.5

The new cases lengthen ``test=replay`` from 3,842 to 5,875 cycles (0.41 s to
0.55 s in Verilator) and ``test=flush`` from 6,331 to 10,233 cycles (0.31 s
to 0.51 s). Both runs also pass in the project simulator.

Not covered
===========

* No run raises ``scan_en``. The chains exist only in the netlist.
* The flush case does not reach entry 31 of a bank, which the top never uses.
* The survivors marked as changing no output were argued and simulated
  against scratch copies, not proved.

Bank bench at release
=====================

At a release only the design's own bench counts for the mutant check, and the
bank's design bench was the top's testbench with the bank in place as
``dut.u_bank0``. On its own it caught 24 of the 30 mutants and 16 of the 20
control mutants, so a release run of the bank would have failed both bars:

.. code-block:: text

   note: all: 80.0% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

The two benches have therefore swapped places. The bank's own testbench
(``lsq_bank_tb``) is now the design's bench, with ten runs: ``test=directed``,
a new ``test=patterns`` and ``test=random`` with seeds 1 to 8. The top's
testbench stays as an extra bench with its twelve runs and still names the
top's RTL among its files. The extra bench has no key for an instance, and
sign-off found the bank in its four places by itself.

With the swap alone (run tb2/mut_bank_1) the bank bench missed one mutant
that the top's bench caught, a filter write data bit stuck at 0:

.. code-block:: text

   2,all,caught,"lsq_tb.test=random,seed=3",rtl/lsq_sram_128x64.sv:31: u_filter.write_data[12] stuck at 0 at pin wdata_in of u_filter.u_macro

The random test used SSNs below 2048 only, so bits 11 to 15 of an SSN were
never 1 in the bank bench. Two changes cover them:

* ``test=patterns`` fills all 32 entries four times, with SSNs from two base
  values and their complements, in indexes of all four lanes. Each entry is
  looked up and checked one below, at and one above both window edges, and
  after the drains each filter lane is checked at and below its SSN. Every
  SSN bit is therefore both 0 and 1 in every entry and every filter lane.
* ``test=random`` with seed n starts its SSNs at ``((n-1)*5 mod 32)*2048 + 1``
  and restarts there at a wrap. Seed 1 keeps its old sequence.

The new test catches mutant 2, and mutant 29 (bit 0 of entry 10's SSN in the
check window compare) as well, which in the swap run only a random run
caught. The test takes 1,313 cycles, and the ten runs together simulate in
1.5 s.

.. list-table::
   :header-rows: 1

   * - run
     - design bench
     - all, design bench alone
     - control, design bench alone
     - all, both benches
     - control, both benches
   * - tb/mut_bank_1 (before)
     - top
     - 24 of 30, 80.0%
     - 16 of 20, 80.0%
     - 28 of 30, 93.3%
     - 20 of 20, 100%
   * - tb2/mut_bank_1 (swap)
     - bank
     - 27 of 30, 90.0%
     - 20 of 20, 100%
     - 28 of 30, 93.3%
     - 20 of 20, 100%
   * - tb2/mut_bank_2 (after)
     - bank
     - 28 of 30, 93.3%
     - 20 of 20, 100%
     - 28 of 30, 93.3%
     - 20 of 20, 100%

Both runs after the swap used ``--only design,bench,coverage,mutants`` with
four threads, and all four checks passed. Sign-off drew the same mutants as
before, and the survivors are still 1 and 30, argued above. Line and branch
coverage of the bank are 100% (164 lines, 67 branches) by the bank bench
alone. In run tb2/mut_bank_2 no mutant needed the top's bench.

The swap run was built from the bank bench before the SSN change, which was
saved 84 s after its build had started, so its ``report.json`` lists the hash
of the later file. Run tb2/mut_bank_2 used the files as they stand. Gate-level
simulation of the new runs was not part of either run.
