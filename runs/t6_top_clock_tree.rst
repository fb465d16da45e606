========================
T6: the top's clock tree
========================

The top's clock tree was first built against the bank's abstract written
from its placed database. In that view the bank's clock pin carries the
bank's whole unbuffered clock net, 1,223 fF, and the top's tree cannot
drive it::

    1,160 ps slew at the bank clock pins, top tree 22 levels, 613-635 ps, WNS -97 ps

The bank's views were rebuilt from its database after the clock tree (a
scratch build of the abstract from the tree stage). The bank's clock pin is
then 5 fF, with an insertion of 194 to 234 ps inside the view. ``make
cts-lsq_top`` redid the top from the floorplan against that view (placement
WNS +66.1 ps, TNS 0) and built the tree, which was tried with a skew target
of 60 and of 40 ps.

.. list-table::
   :header-rows: 1

   * - after the tree
     - placed bank view
     - skew target 60 ps
     - skew target 40 ps (kept)
   * - top tree
     - 22 levels, 613 to 635 ps
     - 13 levels, 165 to 417 ps to the top's sinks
     - 13 levels, 165 to 417 ps to the top's sinks
   * - registers apart through the hierarchy
     -
     - 114.7 ps
     - 103.7 ps
   * - WNS / TNS
     - -97 ps
     - +3.2 ps / 0
     - +2.4 ps / 0
   * - worst hold
     -
     - +10.0 ps
     - +10.0 ps

The spread of the registers counts the derates and the bank's own insertion.
The data queue SRAM clock pins, behind the wrapper clock gates, come about
40 to 50 ps after the top's flops (the drain copy's read clock at 456 ps).

The 40 ps target was kept. The make flow now builds the bank's views from
its database after the tree by default, since the top's tree means nothing
against a view without it.

Not checked
===========

The registers are 103.7 ps apart through the hierarchy, over the 100 ps skew
limit, and this is on placement parasitics only. The top has not been routed,
and the tree has not been built in the 2:1 outline.
