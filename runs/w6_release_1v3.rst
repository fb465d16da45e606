=====================================
W6 and R4: the layouts of release 1.3
=====================================

W6 is the whole flow of commit c1d6efa at eight threads, with the spare
clusters put in at the end of the clock tree stage ("W3 to W6: spare cells,
where they go in"), followed by sign-off of both levels with ``--record``.
Commit 35864e9 holds its figures in ``runs/signoff.csv``. R4 is the release
run of commit af11edb, whose stage inputs equal W6's, from a clean clone
beside the lock folder with an empty build folder. CI6 is ``.ci/run`` on the
same commit with an empty HOME. K4 is the census of the W6 layouts.

Sign-off
========

Both levels give SIGNOFF PASS (excerpts ``w6_lsq_bank.txt`` and
``w6_lsq_top.txt``)::

    SIGNOFF PASS lsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna, faults, record

``record`` is not applicable because these runs wrote the figures. The own
checks all pass (``w6_own_checks.txt``). The first ``make checks`` was started
while the top's sign-off was still running. ``check-ir-lsq_top`` then failed
on the missing top report, and ``check-flat-timing-lsq_top`` on 2,667
drivers without parasitics. Every one of those is an open spare output with
no load, so no wire to extract. The check now counts such drivers apart and
holds only drivers with loads to its limit (commit 35864e9). Run again
after the top's sign-off, both passed.

Release 1.2 against 1.3
=======================

The 1.2 column is R3. Timing is sign-off's (``func`` at SS with OCV and
aging, hold the worst of SS and FF), flat timing and the clock tree are the
own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R3)
     - 1.3 (W6)
     - 1.3 target
   * - bank setup / hold
     - +48.7 / +14.6 ps
     - +49.9 / +15.4 ps
     - at least +43.7 / +13.7 ps
   * - bank setup without aging
     - +80.6 ps
     - +81.7 ps
     -
   * - top setup / hold
     - +33.9 / +10.5 ps
     - +24.2 / +12.4 ps
     - at least +28.9 / +5.5 ps
   * - flat setup / hold
     - +31.40 / +10.98 ps
     - +41.81 / +0.20 ps
     - at least +26.40 / +5.98 ps
   * - insertion / skew through the hierarchy
     - 486.8 / 34.0 ps
     - 545.8 / 83.4 ps
     - at most 500 / 50 ps
   * - clock nets above the leaves below M5
     - 0.38 / 0.29 um
     - 0.38 / 0.35 um
     - pin access only
   * - block power
     - 96.33 mW
     - 96.42 mW
     - at most 100 mW
   * - bank power
     - 15.24 mW
     - 15.24 mW
     -
   * - placed cells without spares, bank / top
     - 21,946 / 57,079
     - 22,016 / 56,578
     -
   * - four banks and the top without spares
     - 144,863
     - 144,642
     - at most 145,000
   * - spare cells, bank / top / in all
     - none
     - 442 / 1,142 / 2,910
     - about 2% a level
   * - clusters, bank / top
     - none
     - 21 / 54
     -
   * - farthest logic cell from a complete cluster, bank / top
     -
     - 15.80 / 15.78 um
     - at most 20 um
   * - die areas
     - 6,011.98 / 39,972.1 um²
     - the same
     - the same
   * - static drop, bank / top share
     - 0.247% / 1.439%
     - 0.247% / 1.439%
     - 0.3% / 1.7%
   * - mutants, bank / top (all, control)
     - 93.3%, 95% / 96.7%, 70%
     - the same
     - 85%, 70%

Each cluster holds the whole mix: two INVx2, BUFx2, BUFx4f, two NAND2x1, two
NOR2x1, NAND3x1, AO22x1, OA22x2, AOI21x1, OAI21x1, XOR2x1, ICGx1, two
SDFHx1, DFFHQNx1, DFFASRHQNx1, TIELOx1 and TIEHIx1. On top of the mix the
bank has one and the top eight tie cells beside spares that the legalizer
set more than 6 um from their cluster's tie cell. Spares are 1.97% of the
bank's placed cells and 1.98% of the top's (K4).

K4 gives 1,036 hold buffers a bank (1.2: 985) and 3,348 at the top (3,344).
The input ports still cause about half of them: 596 a bank (547) and 1,796
at the top (1,652). The bank's input budgets leave 0.412 ns of the cycle to
the top, so a bank input arrives early in the fast corner, and repair holds
it at the pin. At the top, the banks' outputs and the core's input ports
are the early paths.

Targets missed
==============

Four targets of the top's clock tree and timing are missed in W6, with
every sign-off item and own check passing:

* Top setup +24.2 ps, 9.7 ps below 1.2's and so more than 5 ps below it,
  from the input ``drn_ready`` into ``u_commit.hold_data[21]``. Release
  1.0's +14.0 ps is kept.
* Flat hold +0.20 ps at SS in ``func``, below release 1.0's +3.42 ps. The
  path is again from ``drn_ready``, into ``u_commit.hold_data[36]``, whose clock arrives
  at 529.6 ps, 119 ps after the mean arrival (410.3 ps) that the port budget
  counts from.
* Insertion 545.8 ps (at ``u_replay.g_history[0].data[43]``) and skew
  83.4 ps through the hierarchy, against 500 and 50. The specification's
  595 and 100 ps are met.

The cause is the top's own tree, not the spares, which go in after the tree
stands at both levels. The bank's layout changed with its spares, so its
timing views moved: against 1.2's, single setup and hold arcs at SS moved by
-64 to +47 ps, and clock-to-output arcs at FF by -8.6 to +14.7 ps. The top is
placed, treed and repaired against those views. At its tree stage W6's top built 963 buffers where 1.2's built
856, its latest register sat at 484 ps against 447, and its registers lay
125 ps apart against 106. The commit and replay registers behind their gates
came last. Runs W4 and W6 built two such tops, and neither came back to
1.2's tree (W4: setup +32.0 ps, hold +1.3 ps). A top tree balanced for the
new views was not tried. It is the next step.

CI
==

CI6 ran ``.ci/run`` on commit af11edb in a clean clone with an empty HOME
and passed in 7 minutes. Its self-test of the own checks now includes the
three spare cases (a missing kind, a reset tied low, a far cell), each
rejected. Its one ``FLOORPLAN CHECK FAIL`` line is the floorplan check's own
test on a layout with its pin edges turned round.

R4: release run
===============

R4 cloned the repository beside the lock folder, checked out commit af11edb,
linked ``build`` to an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` and then ``make handoff THREADS=8``
(excerpts ``r4_lsq_bank.txt``, ``r4_lsq_top.txt``, ``r4_own_checks.txt``)::

    SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults
    CHECKS PASS
    handoff: build/handoff/README.rst lists 37 files

``lock`` and ``record`` were judged at both levels and passed. Every figure
of both sign-off reports equals W6's (placed cells, setup and hold slack,
power), as do the own checks' figures. ``make signoff`` took 50 minutes on
15 cores and ``make handoff`` 15. The hand-off adds ``lsq_bank_spares.csv``
and ``lsq_top_spares.csv`` to release 1.2's 35 files, and its manifest names
commit af11edb with a clean work tree. Its flat timing report reads setup
+39.04 ps and hold 0.00 ps at SS in ``func`` with the hand-off parasitics,
2.77 and 0.20 ps below the own check's sign-off parasitics, and lists 2,651
drivers without parasitics, each an open spare output or an input port
without a load.

P1 and P2: metal-only ECO trial
===============================

``make eco-trial`` ran on W6's base at four threads ("Metal-only ECO", the
notes in ``eco/``). P1 is the bank's change (a flush that meets a store
address takes ``st_room`` away for a cycle), P2 the top's (``CTRL[2]``
becomes ``rex_all``, which makes every check answer re-execute).

.. list-table::
   :header-rows: 1

   * - figure
     - P1, bank
     - P2, top
   * - spares used
     - 3 gates and 1 flop of cluster 16
     - 16 gates of clusters 47 and 11, 1 flop of cluster 47
   * - nets rerouted
     - 10, 4 of them new
     - 35, 17 of them new
   * - layers changed
     - M1 to M4, V1 to V3 (M1 and V1 at pins only)
     - the same
   * - ECO stage run time
     - 32 s
     - 93 s
   * - setup / hold in ``func`` at SS, base then ECO
     - +49.9 / +38.5 then +50.3 / +38.5 ps
     - +24.2 / +21.8 then +23.6 / +21.2 ps
   * - worst hold at FF, base then ECO
     - +15.4 then +15.2 ps
     - +12.4 then +11.8 ps

Sign-off with ``--only equiv,rtl,frozen,structure,timing,routing,drc,lvs,
electrical`` passed every item at both levels: ``frozen`` with no cell
added, moved or resized and the base layers kept, ``rtl`` with 2,590 and
7,713 registers' next states proved against the patched RTL, and the worst
slew at 62.0 ps in the bank and 68.3 ps at the top (the same pin and value
as the base). The largest change is the top's shift-mode setup at SS, from
+214.4 to +128.0 ps, because the new logic loads the APB address decode. The
maps name W6's nets, so they must be redone for any other base. The stage's
self-test refused a map with two drivers on one net.

What was not run
================

The trials left out the benches, gate-level runs, coverage, mutants,
crossings, power and drop of the patched RTL, and the top was not timed with
a bank that carries its own ECO. Sign-off's DRC ran on a sample of windows
as in every earlier run.
