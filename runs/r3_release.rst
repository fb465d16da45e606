=================
R3: release run
=================

Run R3 built release 1.2 from a clean checkout of commit 5877095, placed
beside the lock folder, with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8

The first command built both levels to GDS, ran the sign-off command on the
bank and then on the top with the release bars (``lock`` and ``record``
judged), and ran the own checks. The second gathered the hand-off views.
A second ``make handoff`` started beside the sign-off of the top, in the
same build folder, ended with an error and was not used; the one after the
sign-off wrote all 35 files. R3 gave the figures of run W2 to the last
digit, which the ``record`` items compared.

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults
   CHECKS PASS
   handoff: build/handoff/README.rst lists 35 files

Excerpts: ``excerpts/r3_lsq_bank.txt`` and ``excerpts/r3_lsq_top.txt`` (the
sign-off logs without the survivor lines), ``excerpts/r3_own_checks.txt``
and ``excerpts/r3_report_timing.txt`` (the head of the hand-off's flat
timing report).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsq_bank``
     - ``lsq_top``
   * - setup, ``func`` at SS
     - +48.7 ps
     - +33.9 ps
   * - setup, ``func_fresh`` at SS
     - +80.6 ps
     - +64.5 ps
   * - hold, worst (FF)
     - +14.6 ps
     - +10.5 ps
   * - flat timing through the banks (own check)
     -
     - setup +31.40 ps, hold +10.98 ps
   * - insertion and skew through the hierarchy (own check)
     -
     - 486.8 ps, 34.0 ps
   * - power on the workload
     - 15.24 mW
     - 96.33 mW for the block
   * - placed cells
     - 21,946
     - 57,079 (144,863 in all)
   * - static drop, VDD
     - 0.247%
     - 1.439%

The hand-off's flat timing report reads +26.72 ps setup and +11.14 ps hold
at SS and FF in ``func`` with the hand-off SPEF, against the own check's
+31.40 and +10.98 ps with sign-off's extraction; the report gives the
difference per mode and names its 29 unannotated nets, all input ports
without a load (such as unread ``apb_pwdata`` bits).

CI5 ran ``.ci/run`` on the same commit in a clean clone with an empty HOME
beside R3 and passed in 12 min 2 s; its floorplan check read 52.3%
utilization.
