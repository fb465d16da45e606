===========
Release 1.0
===========

Release 1.0 of Lavatera-LSQ is commit 12c6d5d, tagged ``v1.0``. Both levels,
the bank partition ``lsq_bank`` and the top ``lsq_top``, are signed off: the
release run R1 built them from a clean checkout of that commit with an empty
build folder and gave SIGNOFF PASS on each with the release bars, and the
project's own checks passed on the same layouts. The RTL is that of commit
f5337bb, frozen since. The record of the run is "R1: release run" in ``runs/``, and
``lock``, which needs the lock folder beside the checkout, was compared in
the working copy on the same files.

What is signed off
==================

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
============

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
==============

From a clean checkout of the tag, with the tools that the README names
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
