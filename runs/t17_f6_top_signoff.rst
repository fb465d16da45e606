============================================================
T17, F6 and C2: bank clock pins without delays, top sign-off
============================================================

Run C1 found flat timing through the hierarchy 12.18 ps short at SS in
``func`` on four input paths, and six of the top's clock nets above the leaf
buffers on M3 and M4. Both came from the top's tree and routing stages.

The delays that the tree stage put in front of the bank clock pins were chosen
from the bank model's clock tree paths, which place the bank's registers 116 to
148 ps behind the pin at SS, where flat timing through the routed bank finds
205 to 226 ps. The delays therefore set the banks late, widened the spread
through the hierarchy to 94.5 ps, and moved the mean clock arrival that the
port budgets count from, which is what the four input paths lost. The stage
now leaves the bank pins as the tree builder balances them. The route stage
gives every clock net that feeds only gates and buffers the layers M5 to M7 by
name, as the bank's does.

.. list-table::
   :header-rows: 1

   * - figure
     - F5 and C1 (T16)
     - F6 and C2 (T17)
   * - setup slack, func SS (top alone)
     - +45.9 ps
     - +26.8 ps
   * - hold slack, FF (top alone)
     - +1.9 ps
     - +11.1 ps
   * - flat setup, func SS
     - -12.18 ps
     - +2.45 ps
   * - flat hold, FF
     - +13.49 ps
     - +13.34 ps
   * - skew through the hierarchy
     - 94.5 ps
     - 62.8 ps
   * - insertion delay
     - 429.1 ps
     - 399.4 ps
   * - clock nets above the leaves below M5
     - 6, up to 7.02 um
     - none beyond 0.15 um at a pin
   * - VDD drop (top share 1.5%)
     - 1.645%
     - 1.645%

Sign-off of T17 (run F6) passed 29 checks; ``ir`` is open with the row in
``signoff/pending`` (SIGNOFF OPEN). The own checks (run C2) all pass but the
summed drop, for the same top share. The top's setup margin alone went down by
19 ps because the banks' registers now arrive earlier and the top's own
registers later, which the flat figures count correctly. Excerpts are in
``excerpts/f6_lsq_top.txt`` and ``excerpts/c2_own_checks.txt``.
