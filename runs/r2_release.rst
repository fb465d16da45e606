=================
R2: release run
=================

Run R2 built release 1.1 from a clean checkout of commit 8af669e, placed
beside the lock folder, with an empty build folder, in the same way as R1:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8

The first command built both levels to GDS, ran the sign-off command on the
bank and then on the top with the release bars, and ran the own checks. It
took 105 min. ``make handoff`` ran beside the sign-off of the bank once the
layouts stood and took 25 min. This time ``lock`` was judged, and
``record`` compared the run's figures with those that F21 and F22 wrote.

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults
   CHECKS FAIL: check-clock-layers-lsq_top
   handoff: build/handoff/README.rst lists 35 files

The layouts are byte for byte those of the working build: the bank of run
F20 and the top of run F23 (final DEF digests ``8db36cd4...`` and
``78b96a0e...``). The one own check that failed is the clock net that the
pending list carries (``clknet_0_u_replay__01493_``, 2.16 um on M2 beside a
pin where 1.5 um is allowed).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsq_bank``
     - ``lsq_top``
   * - setup, ``func`` at SS
     - +7.9 ps
     - +11.9 ps
   * - setup, ``func_fresh`` at SS
     - +42.8 ps
     - +37.4 ps
   * - hold, worst (FF)
     - +7.5 ps
     - +12.3 ps
   * - flat timing through the banks (own check)
     -
     - setup +7.38 ps, hold +7.44 ps
   * - skew and insertion through the hierarchy
     -
     - 77.4 ps, 562.5 ps
   * - power on the workload
     - 14.91 mW
     - 95.19 mW for the block
   * - placed cells
     - 21,673
     - 57,194 (143,886 in all)
   * - static drop, VDD
     - 0.244%
     - 1.337%
   * - mutants caught on the locked bench, all and control
     - 96.7%, 95.0%
     - 93.3%, 70.0%

The handoff's flat timing report reads the flow's own extraction and gives
+0.61 ps of setup at SS in ``func``, where the own check, on sign-off's
extraction, gives +7.38 ps. Both are above zero. The figures rest on the
register files' typical-only views and are estimates where a path or a power
figure goes through one.

A first start of the handoff with four threads began to rebuild the bank's
early stages in the release build, because the thread count is one of every
stage's inputs. It was stopped after 33 s, and ``make gplace-lsq_bank
THREADS=8`` rewrote those stages. Their outputs and every later file were then
byte for byte those of the working build, and the bank's sign-off had read
its files before the first rewrite.
