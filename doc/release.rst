===============
Release notes
===============

Release 1.7
===========

Release 1.7 of Lavatera-LSQ lays the top out again from its ECO rounds with
one more stage. The RTL, the bank, the ports, the outline and the rest of
the flow are 1.6's.

* The clock pins of banks 0 and 2 now meet the 40 ps limit that the top's
  SDC sets on clock paths. In 1.6 they reached 40.77 and 40.37 ps at SS on
  sign-off's parasitics, in ``func``, ``func_fresh`` and ``shift``, which
  sign-off's ``electrical`` check does not judge. The top's slew stage,
  between its last ECO round and its final stage, splits the last span of
  each bank's clock chain with one more cell, 45% of the span from the pin,
  and sizes the chain's delay section again so that the pin's arrival stays
  where it was ("Lavatera-LSQ plan", section "Clock tree"). In W18 the bank
  clock pins read 21.56 to 29.21 ps and the worst clock pin of the top
  37.53 ps on sign-off's parasitics.

Its layouts were signed off in run W18 with ``--record``: SIGNOFF PASS at
both levels (the bank's layout is 1.5's) and CHECKS PASS. The record is "W17
and W18: the slew at the banks' clock pins" in ``runs/``. The stage cost
2.9 ps of top setup. Four targets are missed, as in 1.6: top setup
+24.13 ps (at least +28.9), flat setup +24.94 ps (at least +36.81), hold
buffers on input ports (375 a bank against at most 300, 1,797 at the top
against 1.5's 1,424) and the outline, which is still 1.5's. Top hold
(+8.40 ps, at least +7.4) and the placed cells (144,998, at most 145,000)
meet theirs.

Release 1.7 is commit 3042d23. Its release run R10 built the layouts from a
clean clone beside the lock folder with an empty build folder, with the DEFs
of run W18, and gave SIGNOFF PASS at both levels with ``--release``
(``lock``, ``record`` and ``levels`` judged) and CHECKS PASS. Its ``make
handoff`` wrote 37 files and their README, whose manifest names 3042d23 with
a clean work tree. CI on the same commit passed (run CI11).

To build it, from a clone beside the lock folder::

    git worktree add ../lavatera-1.7 3042d23
    cd ../lavatera-1.7
    mkdir -p /var/cache/lavatera/build-1.7
    ln -s /var/cache/lavatera/build-1.7 build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

Release 1.6
===========

Release 1.6 of Lavatera-LSQ mends one fault of release 1.5's APB block and
lays the top out again. The bank, the ports, the outline and the flow are
1.5's.

* An APB access that a fall of ``rst_n`` cuts now completes with the error
  and read data of the answer it takes, or as if the core were held. In 1.5
  (and 1.4) a read of an offset without a register completed with PSLVERR 0
  when ``rst_n`` fell between the core's answer and the APB side's taking
  it. The core reset leaves the request and acknowledge handshake, with its
  read data and error, alone, and the core starts no access while it is
  held ("Lavatera-LSQ plan", section "Clocks, resets and modes").
* "Lavatera-LSQ interface", section "Resets", now says that a core reset
  leaves an APB access in progress alone and that the read data and
  PSLVERR of such an access belong to the same way.

Its layouts were signed off in run W14 with ``--record``: SIGNOFF PASS at
both levels (the bank's layout is 1.5's) and CHECKS PASS. The record is "W14
to W16 and R9" in ``runs/``. Four targets are missed: top setup +27.07 ps (at
least +28.9), flat setup +28.98 ps (at least +36.81), hold buffers on input
ports (375 a bank against at most 300, 1,797 at the top against 1.5's 1,424)
and the outline, which is still 1.5's. Top hold (+9.28 ps, at least +7.4) and
the placed cells (144,994, at most 145,000) now meet theirs.

Release 1.6 is commit d551066. Its release run R9 built the layouts from a
clean clone beside the lock folder with an empty build folder, with the DEFs
of run W14, and gave SIGNOFF PASS at both levels with ``--release``
(``lock``, ``record`` and ``levels`` judged) and CHECKS PASS. Its ``make
handoff`` wrote 37 files and their README, whose manifest names d551066 with
a clean work tree. CI on the same commit passed (run CI10).

To build it, from a clone beside the lock folder::

    git worktree add ../lavatera-1.6 d551066
    cd ../lavatera-1.6
    mkdir -p /var/cache/lavatera/build-1.6
    ln -s /var/cache/lavatera/build-1.6 build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

Release 1.5
===========

Release 1.5 of Lavatera-LSQ mends two faults of release 1.4's RTL and lays
both levels out again.

* An APB access to any register but ``ID`` while the core is held in reset
  before ``clk`` has run now completes with ``apb_pslverr`` 1 and
  ``apb_prdata`` 0 within the register timing, and a write is ignored. In 1.4
  it could hang the bus until ``clk`` started, or complete with power-up data.
  The APB side samples the synchronized core reset and the acknowledge through
  flops that an APB reset leaves alone ("Lavatera-LSQ plan", section
  "Clocks, resets and modes").
* A check is answered from its own filter entry when a drain writes another
  index of its filter row at the same edge. 1.4 answered ``rex`` 1 there,
  which re-executed loads whose filter entry was not newer. Latency and rates
  are unchanged ("Lavatera-LSQ interface", section "Checks and
  re-execution").
* "Lavatera-LSQ interface" and "Lavatera-LSQ bank interface" correct one
  example and one contradiction and state seven behaviours that were left
  open (unlisted register bits, writes to read-only registers, the APB reset
  release, three wrap cases and the replay count after a flush).
* The bank is larger by the write buffer, so the block's outline is now
  285.552 x 143.100 um (1.4: 282.528 x 141.480 um), with the pins on the same
  edges and layers. The LEF, the bump table and every view change with it.
* The top's last ECO round keeps a clock driver that it steps up for slew in
  place, and moves the cells under it instead.

Release 1.5 is commit 6d8bcc5. Its release run R8 built the layouts from a
clean clone beside the lock folder with an empty build folder, byte for byte
those of run W13, and gave SIGNOFF PASS at both levels with ``--release``
(``lock``, ``record`` and ``levels`` judged) and CHECKS PASS. Its ``make
handoff`` wrote 37 files and their README, whose manifest names 6d8bcc5 with
a clean work tree. The record is "W12, W13 and R8" in
``runs/``. Five targets are missed: placed cells (145,554 against at most
145,000), top hold +6.2 ps (at least +7.4), flat setup +33.85 ps (at least
+36.81), 375 hold buffers on each bank's input ports (at most 300) and the
outline, which is no longer 1.3's. Setup at the top (+37.2 ps) and the skew
through the hierarchy (45.7 ps) now meet their targets.

To build it, from a clone beside the lock folder::

    git worktree add ../lavatera-1.5 6d8bcc5
    cd ../lavatera-1.5
    mkdir -p /var/cache/lavatera/build-1.5
    ln -s /var/cache/lavatera/build-1.5 build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

Release 1.4
===========

Release 1.4 of Lavatera-LSQ keeps the RTL, function, spares, ports and
outline of release 1.3, and the bank's layout exactly. The top's clock tree is
built anew, so that the banks' registers and the top's arrive together.

* The top's tree is built with the banks' clock pins off the clock. Each pin
  then goes on it by a chain of its own from the root, sized from the routed
  bank's own delay from its clock pin to its registers, which the bank's
  abstract stage now writes, and each ECO round sizes the chains again from
  flat timing ("Lavatera-LSQ plan", section "Clock tree").
* The port budgets have one reference, the mean clock arrival over all of the
  block's registers. The own clock checks at SS and FF fail if the mean over
  the top's own registers, which the top's sessions see, lies more than 5 ps
  from it.
* ``scripts/bank_input_budget.py`` derives the bank's minimum input delays from
  flat timing ("Bank ports"). Built with them, the bank's own tree moved and
  lost setup (run W8), so every bank input keeps a minimum of 0 as in 1.3.
* Every layout stage is redone when its level's SDC changes, and the top's
  ECO buffers an input port at its pin where its net comes within 10% of the
  slew limit.

Release 1.4 is commit b4da84e. Its layouts were signed off in runs W9 (bank,
the same layout as 1.3's) and W10 (top) with ``--record``: SIGNOFF PASS at both
levels and CHECKS PASS. The release run R6 built the same layouts from a clean
clone beside the lock folder with an empty build folder and gave SIGNOFF
PASS at both levels with ``--release`` (``lock`` and ``record`` judged) and
CHECKS PASS, and ``make handoff`` wrote 37 files and their README, whose
manifest names b4da84e with a clean work tree. The top's ECO trial map for this base is commit 682fdd2. CI on the same commit
passed (run CI7). The record is "W7 to W10 and R6: the layouts of release 1.4"
in ``runs/``. Four targets are missed, as that record says: top setup
+27.5 ps (at least +28.9), flat setup +23.03 ps (at least +36.81), skew
53.9 ps through the hierarchy (at most 50; insertion 484.3 ps is met), and
596 hold buffers on each bank's input ports (at most 300).

After the release, the layouts were built again from the same flow on a new
machine (run W11, the bank's sign-off figures equal to W9's), and the top's
metal-only ECO trial on that base (P4, map 682fdd2) passed all 15 sign-off
checks it ran, with setup +29.9 ps and hold +7.8 ps; with P3 on W9 both
trials pass on 1.4's base. The bank's input delays taken from the clock tree
on (X21) gave a bank with 185 hold buffers on its input ports, but a top that
its ECO rounds could not route, so 1.4 keeps them at 0. Commits after 1.4
change the flow (the last ECO round keeps the banks' chains, X22) and are in
no release; a run of the head with the release bars (R7, commit 6661120)
passed at both levels with CHECKS PASS. The record is "W11, X21, X22 and P4" in ``runs/``.

To build it, from a clone beside the lock folder::

    git worktree add ../lavatera-1.4 b4da84e
    cd ../lavatera-1.4
    mkdir -p /var/cache/lavatera/build-1.4
    ln -s /var/cache/lavatera/build-1.4 build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

Release 1.3 is commit af11edb, 1.2 commit 5877095, 1.1 commit 8af669e and
1.0 commit 12c6d5d, each built the same way with its own commit.

Release 1.3
===========

Release 1.3 of Lavatera-LSQ keeps the function, RTL, clock, modes, ports,
outline and throughput of release 1.2, and adds spare cells to the base
layers of both levels with a metal-only ECO flow for them.

* Both levels carry clusters of 21 spare cells (inverters, buffers, NAND,
  NOR, AND-OR and OR-AND gates, XOR, a clock gate, scan, plain and reset
  flops, and their tie cells): 21 clusters a bank and 54 at the top, 2,910
  spare cells in the block. They stand on a 22 um grid over each level's
  rows, at channels and edges that the grid leaves out of reach, and over
  the control logic, and go in at the end of the clock tree stage so that
  placement and tree stay as before ("Lavatera-LSQ plan", section "Spare
  cells").
* ``make census`` counts spares apart, ``make checks`` holds both levels to
  the spare rule (``check-spares-LEVEL``), and ``make handoff`` lists the
  spares of each level.
* The metal-only ECO stage (``flow/common/eco_metal.tcl``) wires spares by a
  map of connections and routes only the touched nets on M2 to M4. ``make
  eco-trial`` repeats its trial on a scratch change at each level
  ("Lavatera-LSQ integration", section "Metal-only ECO").
* The bank's ECO runs four rounds, as the top's does.

Release 1.3 is commit af11edb. The release run R4 built it from a clean
checkout beside the lock folder with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` gave SIGNOFF PASS at both levels with
``lock`` and ``record`` judged and CHECKS PASS, and ``make handoff`` wrote 37
files. CI on the same commit passed (run CI6), and both metal-only ECO
trials passed their sign-off items (runs P1 and P2). The record is "W6 and
R4: the layouts of release 1.3" in ``runs/``. Four targets of the top's clock tree and timing are
missed, as that record says: top setup +24.2 ps (1.2: +33.9), flat
hold +0.20 ps (1.0: +3.42), and insertion and skew through the hierarchy
of 545.8 and 83.4 ps (targets 500 and 50, specification 595 and 100).

To build it, from a clone beside the lock folder::

    git worktree add ../lavatera-1.3 af11edb
    cd ../lavatera-1.3
    mkdir -p /var/cache/lavatera/build-1.3
    ln -s /var/cache/lavatera/build-1.3 build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

The repository holds no tags. Release 1.2 is commit 5877095, 1.1 commit
8af669e and 1.0 commit 12c6d5d, each built the same way with its own commit.

Release 1.2
===========

Release 1.2 of Lavatera-LSQ keeps the function, clock, modes, ports and
throughput of release 1.1 and repairs what 1.1 gave away in its hand-off.

* Every clock gate of the bank has one copy per column region on the same
  enable, since the bank is laid out bit by bit and an entry's flops spread
  over the whole bank. The data queue's south register and the forward
  unit's stage-6 and result registers at the top have a copy for the data
  and one for the other fields ("Lavatera-LSQ plan", section "Clock
  gating"; runs H1 to H7).
* The bank is sized by the floorplan rule at the specification's 52%
  starting utilization again, and its floorplan target is back at 52% with
  its tolerance. The top's outline follows the smaller banks at 2:1 ("Lavatera-LSQ
  plan", section "Bank area"). Both die areas are below release 1.0's.
* Timing repair keeps margins in hand: setup to 40 ps and hold to 9 ps in
  the bank, setup to 20 ps at the top, with a fourth ECO round at the top
  ("Lavatera-LSQ plan", section "Repair margins"; runs X4 to X9 and W2).
* Every clock net above the leaves is on M5 and up at both levels, and the
  pending list is empty of it.
* The replay queue's occupancy is counted in carry-save stages, and the
  compare point ``u_apb.read_data_core[4]`` that sign-off's ``rtl`` item
  left to random cycles in release 1.1 is now proved.

The release run R3 built commit 5877095 from a clean
checkout beside the lock folder with an empty build folder:
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` gave SIGNOFF PASS at both
levels with ``lock`` and ``record`` judged and CHECKS PASS, and
``make handoff THREADS=8`` wrote the 35 hand-off files. The record is "R3:
release run" in ``runs/``; the figures below are R3's. CI on the same
commit passed (run CI5).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - bank and top die area
     - 6,621.4 and 43,784.3 um²
     - the same
     - 6,011.98 and 39,972.1 um²
   * - bank starting utilization
     - 52%
     - 45.5%
     - 52.3%
   * - bank setup and hold
     - +34.9, +13.7 ps
     - +7.9, +7.5 ps
     - +48.7, +14.6 ps
   * - top setup and hold
     - +14.0, +4.4 ps
     - +11.9, +12.3 ps
     - +33.9, +10.5 ps
   * - flat setup and hold through the banks
     - +16.10, +3.42 ps
     - +7.38, +7.44 ps
     - +31.40, +10.98 ps
   * - insertion and skew through the hierarchy
     - 415.5, 23.1 ps
     - 562.5, 77.4 ps
     - 486.8, 34.0 ps
   * - hold buffers, bank and top
     - 374 and 2,517
     - 1,015 and 3,535
     - 985 and 3,344
   * - block power (target at most 100 mW)
     - 114.67 mW
     - 95.19 mW
     - 96.33 mW
   * - placed cells in all (target at most 145,000)
     - 169,549
     - 143,886
     - 144,863
   * - own checks
     - all pass
     - all but the top's clock-layer check
     - all pass

Cells by function and power by group for the three releases are in
"Releases 1.0, 1.1 and 1.2: cells, power and margins" in ``runs/``.

Open in release 1.2
-------------------

* Mutant survivors without a better test: three at the bank (one new, a
  reset term in a gate copy's enable) and those at the top; the top's
  control score is at its bar of 70%.
* The ``scan_en`` tree and the bank-output repeaters were left as the flow
  builds them (census K3).
* The hand-off's flat report names 29 input nets without a load, and reads
  4.68 ps less setup than the own flat check, by extraction alone.
* The items still open from releases 1.0 and 1.1: the reserved M6 tracks
  unused by the top's router, sign-off's ``lef`` item on ASAP7, and the
  protocol model's own timing.

Release 1.1's CI
----------------

CI of release 1.1's commit, 8af669e, fails the bank's floorplan
target of 52% utilization (45.5%, run CI2); commit 1cdbebd after it
lowered the target to 46%, and CI passed from there (CI3). Release 1.2
puts the target back at 52% and meets it (52.3%), and its CI passes on its
release commit (run CI5).

Building releases 1.0 and 1.1
-----------------------------

Both stay buildable from their commits as the section "Building release
1.0" below says, with 8af669e in place of 12c6d5d for 1.1. Each commit's
``runs/signoff.csv`` holds its own figures, so its ``record`` item passes.
Beside today's lock folder, though, their ``lock`` item fails at both
levels: release 1.2's limits turned the die-area goals into ceilings at
release 1.0's outline, and those commits hold the earlier limits files. A
release run of an old release passes ``lock`` only beside the lock of its own
time.

Release 1.1
===========

Release 1.1 of Lavatera-LSQ recovers power and area on the outline, function
and clock of release 1.0. Every register array and data pipeline stage of
both levels now loads through a clock gate (``lsq_clock_gate``, SE on
``scan_en``), resets are kept only where the function needs them, and no
register file is read for a request that a flush cancels. The plan gives the
gates, the reset registers and the register-file enables ("Lavatera-LSQ
plan", section "Clocks, resets and modes"). Release 1.1 is commit 8af669e,
commit 8af669e.

The release run R2 built it from a clean checkout beside the lock folder with
an empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF
PASS at both levels with ``lock`` and ``record`` judged, and ``make handoff``
wrote the 35 hand-off files. The project's own checks passed but one: the
top's clock-layer check fails on one clock net of 2.16 um on M2 beside a pin,
which the pending list carries with three attempts. The record is "R2:
release run" in ``runs/``. The figures below are R2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - block power on the workload (target at most 100 mW)
     - 114.67 mW
     - 95.19 mW
   * - bank power
     - 18.38 mW
     - 14.91 mW
   * - placed cells in all (target at most 145,000)
     - 169,549
     - 143,886
   * - flops behind a clock gate, bank and top
     - 0 and 0
     - 2,538 of 2,583 and 6,570 of 7,704
   * - bank setup and hold (``func`` SS, worst hold)
     - +34.9 ps, +13.7 ps
     - +7.9 ps, +7.5 ps
   * - top setup and hold
     - +14.0 ps, +4.4 ps
     - +11.9 ps, +12.3 ps
   * - flat setup and hold through the banks
     - +16.10 ps, +3.42 ps
     - +7.38 ps, +7.44 ps
   * - skew and insertion through the hierarchy
     - 23.1 ps, 415.5 ps
     - 77.4 ps, 562.5 ps
   * - sign-off, release bars
     - SIGNOFF PASS at both levels (R1)
     - SIGNOFF PASS at both levels (R2)
   * - own checks
     - all pass (R1)
     - all but the top's clock-layer check (R2)

Both power and area targets are met. The bank's setup and hold margins and
the flat setup margin fell: every entry's gated branch spans the bank, which
raised the insertion delay by about 120 ps, and with it the hold buffering
at the ports' first registers, which sits on their setup paths. The records
are "B19 and the clock tree behind the bank's entry gates", "F12 to F20: the
gated block to the end" and "Release 1.1 against 1.0: cells, power and gated
flops" in ``runs/``.

Open in release 1.1
-------------------

* The top's own clock-layer check, on one net (pending list).
* CI on the release commit fails the bank's floorplan target of 52%
  utilization, which the outline of 1.0 no longer reaches with the gated
  netlist (45.5%). Commit 1cdbebd sets the target to 46% with the plan's
  reason, and CI passes from there (run CI3). The layouts do not depend on
  it.
* The margins above that fell, and ten mutant survivors without a better
  test (eight at the top, two at the bank); the top's control score is at its
  bar of 70% on the locked bench.
* The ``scan_en`` tree and the bank output buffers were left as they are, and
  a pipelined ``scan_en`` was not tried.
* The items still open from release 1.0 below, except the top abstract's
  check, which is now ``make check-abstract-lsq_top`` and passed on the views
  of F20.

Building release 1.0
--------------------

Release 1.0 stays buildable from its commit, 12c6d5d. Its ``runs/signoff.csv``
holds its own figures, so a release run of it passes its record check. From a
clone of this repository::

    git worktree add ../lavatera-1.0 12c6d5d
    cd ../lavatera-1.0
    mkdir -p /var/cache/lavatera/build-1.0
    ln -s /var/cache/lavatera/build-1.0 build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

The build folder must start empty, and the checkout should sit beside the
lock folder so that ``lock`` is judged.

Release 1.0
===========

Release 1.0 of Lavatera-LSQ is commit 12c6d5d. Both levels,
the bank partition ``lsq_bank`` and the top ``lsq_top``, are signed off: the
release run R1 built them from a clean checkout of that commit with an empty
build folder and gave SIGNOFF PASS on each with the release bars, and the
project's own checks passed on the same layouts. The RTL is that of commit
f5337bb, frozen since. The record of the run is "R1: release run" in ``runs/``, and
``lock``, which needs the lock folder beside the checkout, was compared in
the working copy on the same files.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsq_bank``
     - ``lsq_top``
   * - setup slack, ``func`` at SS (OCV and aging)
     - +34.9 ps
     - +14.0 ps
   * - hold slack, worst (FF)
     - +13.7 ps
     - +4.4 ps
   * - flat timing through the banks (own check)
     -
     - setup +16.10 ps, hold +3.42 ps
   * - skew and insertion through the hierarchy
     -
     - 23.1 ps, 415.5 ps
   * - worst data slew at SS (limit 70 ps)
     - 63.4 ps
     - 63.2 ps
   * - static drop, VDD (share)
     - 0.244% (0.3%)
     - 1.647% (1.7%)
   * - outline
     - 140.94 x 46.98 um
     - 295.92 x 147.96 um
   * - placed cells
     - 26,322
     - 64,261
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 18 of 20

Every figure on a path through a register file, every power figure and every
drop figure rests on the register files' typical-only views and is an
estimate. Sign-off's DRC ran the kit's deck on a sample of windows (36 of the
bank's 75, 90 of the top's 450), its LVS traced metal and vias to the cell
pins because the kit has no LVS deck, and the kit has no antenna rules.

What is open
------------

* Flat hold at FF is the thinnest margin (+3.42 ps in ``shift``). It passes,
  but leaves little for a chip-level tree.
* The top's router crosses the banks on M7 and does not use the reserved M6
  tracks yet. They are open in the bank's abstract and lie on the top's grid.
* The top's abstract was checked against its layout with sign-off's
  ``macros`` item on a scratch wrapper and a scratch pin script, not by a make
  target, and sign-off's ``lef`` item does not run on ASAP7.
* Five mutant survivors (three at the top, two at the bank) change no output
  that the specification constrains. The arguments are in "Mutant survivors
  at both levels" in ``runs/``.
* The pipeline protocol model follows its own timing, which differs from the
  specification in three places, and loads that get RETRY carry no age
  ("Protocol models", section "What the models leave out").

How to rebuild
--------------

From a clean checkout of commit 12c6d5d, with the tools that the README names
installed::

    mkdir -p /var/cache/lavatera/build
    ln -s /var/cache/lavatera/build build
    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff THREADS=8

The first command builds both levels to GDS, runs the sign-off command on the
bank and then on the top with the release bars, and runs the own checks. The
second gathers the hand-off views under ``build/handoff/`` with a manifest
that names the commit. The thread count is part of every stage's inputs, and
the layouts repeat exactly at a fixed count. On 15 cores R1 took 95 minutes for ``make signoff`` and 39 for ``make handoff`` beside it.
