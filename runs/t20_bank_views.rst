=========================================
T20: bank timing views with their wires
=========================================

While the top's hand-off views were written, the bank's SS view showed a
shortest clock tree path of 125 ps, where the routed bank with its final SPEF
has 174 ps. The bank's abstract stage extracted the routed bank in each
corner's session but never read the result back, and the timer only sees an
extraction once its SPEF is read. The views were therefore written without
any wire delay. The top was built and signed off against them, which is why
its setup through the views read far better than flat timing through the bank
netlists (T19: +41.3 ps against +15.21 ps in ``func`` at SS), and why the
views' setup arcs at some bank inputs were up to 131 ps short (``E1 to E8``).

Each corner's session now writes its extraction and reads it back before the
view is written. A first rebuild then redid only the top's floorplan, whose
database came out unchanged, because the later top stages did not list the
bank views among their inputs although each of them times the banks through
them. They do now, and T20 is the whole top rebuilt on the new views.

.. list-table::
   :header-rows: 1

   * - figure
     - T19 (views without wires)
     - T20 (views with wires)
   * - bank SS view, clock tree path min / max
     - 125 ps (min)
     - 179.4 / 205.7 ps
   * - top setup, ``func`` SS, through the views
     - +41.3 ps
     - +12.4 ps
   * - top setup, ``func`` SS, flat through the banks
     - +15.21 ps
     - +15.37 ps
   * - top hold, ``func`` FF, through the views
     - +13.7 ps
     - +5.9 ps
   * - top hold, ``func`` FF, flat through the banks
     - +13.68 ps
     - +6.04 ps

The figures are those of each top's ECO stage, which times both ways. The
views and flat timing now differ by 3 ps in setup and 0.1 ps in hold. The
top's hold margin at FF fell to 6 ps: the tree now balances the top's
registers against the bank registers' real arrival.

Sign-off
--------

The bank of B18 passed the whole sign-off run with ``--record`` (F10:
SIGNOFF PASS, setup +34.9 ps, hold +13.7 ps, drop 0.244%), and so did the
top of T20 (F11: SIGNOFF PASS, setup +14.0 ps, hold +4.4 ps at FF, every one
of its 30 applicable checks). Both runs renewed ``runs/signoff.csv``. The
project's own checks on them all pass (C3), with flat setup +16.10 ps in
``func`` at SS, flat hold +3.66 ps at FF, and 23.1 ps of skew and 415.5 ps of
insertion delay through the hierarchy, against 62.8 ps and 399.4 ps in C2.
Excerpts are in ``excerpts/f10_lsq_bank.txt``, ``excerpts/f11_lsq_top.txt``
and ``excerpts/c3_own_checks.txt``.

Flat hold at FF is the thinnest margin of the block. The tree builder now
balances the top's registers against the banks' real clock arrival, which
took the hold margin that the optimistic views had left.
