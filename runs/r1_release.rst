=================
R1: release run
=================

R1 is the run that release 1.0 stands on. It started from a fresh clone of
commit 12c6d5d with an empty build folder, at 14:01 on 2026-12-21, with
eight threads on the 15-core host:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8 REPORT_JOBS=3

The first command built both levels from the RTL to GDS, ran the sign-off
command on the bank and then on the top, each with ``--release`` (every
check, with the release bars and nothing open), and then the project's own
checks. ``make handoff`` started once the layouts existed, beside the bank's
sign-off run, and gathered the hand-off views and the three reports. The
release bars were run inside ``make signoff`` rather than in separate
``signoff run --release`` calls after it, because a release run already runs
every check of a plain run and the layouts are the same, so a second pair of
runs would only have repeated the first.

Results
=======

.. code-block:: text

   SIGNOFF PASS lsq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsq_top: 30 passed; not applicable: lock, frozen, antenna, faults
   CHECK check-flat-timing-lsq_top PASS ... CHECK check-xprop-lsq_top PASS
   CHECKS PASS
   handoff: build/handoff/README.rst lists 35 files

The layouts came out byte for byte the same as those of F10 and F11 (the
final DEF of each level has the same digest), and every figure that the
sign-off command reports equals F10's and F11's except the simulation time.
The ``record`` check compared them with ``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsq_bank``
     - ``lsq_top``
   * - setup slack, ``func`` SS
     - +34.9 ps
     - +14.0 ps
   * - hold slack, worst (FF)
     - +13.7 ps
     - +4.4 ps
   * - static drop, VDD
     - 0.244%
     - 1.647%
   * - placed cells
     - 26,322
     - 64,261
   * - cell area
     - 3,312.9 um²
     - 8,344.0 um²
   * - die area
     - 6,621.4 um²
     - 43,784.3 um²
   * - power on the workload
     - 18.38 mW
     - 114.67 mW
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 18 of 20

The own checks gave the same lines as C3, all thirteen passing (``excerpts/r1_own_checks.txt``).
The whole ``make signoff`` took 94 min 51 s and ``make handoff`` 39 min, beside it. Excerpts of the three reports that
``make handoff`` wrote are in ``excerpts/r1_report_timing.txt``,
``excerpts/r1_report_transition.txt`` and ``excerpts/r1_report_clock_layers.txt``.
The reports' flat timing reads the final SPEF of each level, where the own
flat timing check reads the sign-off run's extraction, so their slacks differ
by a few ps (setup +14.09 ps against +16.10 ps in ``func`` at SS, hold +5.71
ps against +3.42 ps in ``shift`` at FF).

Continuous integration
======================

CI1 ran ``.ci/run`` (``make -k ci THREADS=8``) in another fresh clone of
12c6d5d with an empty ``HOME``, while R1's top sign-off ran beside it. It
passed in 17 min 24 s: lock, design, bench, coverage and mutants of both
levels, the bank through global placement with its equivalence proof, the
floorplan check and its deliberate failure, ``--early`` on both levels, the
own checks' self-test and the four-state run.

What was not checked
====================

* The ``lock`` check was not applicable in the clone, which has no lock folder
  beside it. ``signoff lock`` in the working copy passed on the same
  ``signoff/`` files (F10, F11 and a separate ``signoff lock`` call).
* The manifest of the hand-off describes the bank's Liberty views as having
  no wire parasitics. That line of the Makefile was stale: since T20 the views
  carry their extracted wires. The Makefile was corrected after the release.
* The checks that sign-off leaves out on ASAP7 (antenna rules, an LVS deck,
  the whole-die DRC) stay as the README lists them.
