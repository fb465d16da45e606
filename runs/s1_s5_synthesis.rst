==================================================
First synthesis of the bank and the top (S1 to S5)
==================================================

Every run here used the SS Liberty with LVT, RVT and SLVT read together, the
level's own SDC in ``func`` (1,176 ps, late cell derate 1.092, uncertainty
35 ps) and the repository's synthesis script. Slack is the synthesis estimate
of the layout (wires, clock tree, port buffers) and not a placed figure.
Counts are standard cells without the macros.

Bank size and ENTRIES
=====================

The bank was synthesized at its planned 24 entries and swept over the
accepted range of 16 to 32 with the same script and SDC (S1). After an RTL
change that takes ``dr_rsp_valid`` straight from the second drain stage, the
sweep was run again (S2), and the equivalence checker proved the 24-entry
netlist of S2 equal to its RTL.

=======  ==========  =========  ===========  ==========  =========
ENTRIES  S1 cells    S1 flops   S1 slack     S2 cells    S2 flops
=======  ==========  =========  ===========  ==========  =========
16       9,582       1,623      +3 ps        9,431       1,577
20       11,551      1,875      +0 ps        11,066      1,829
24       12,811      2,127      +4 ps        12,690      2,081
28       15,073      2,379      +5 ps        14,612      2,333
32       16,562      2,631      +1 ps        16,342      2,585
=======  ==========  =========  ===========  ==========  =========

An entry costs about 430 cells and 63 flops on top of about 2,600 fixed
cells. No accepted value reaches the 24,000 cells of the estimate, so 32,
the largest and the nearest, was taken. Even with 30% added in layout a
32-entry bank would stay near 21,500 cells. Run B3 later placed 24,380.

S4 is the 32-entry bank with the bank port budgets of the plan (412 ps on
inputs and 706 ps on outputs), which replaced the 350 ps inputs of the
first SDC. Its worst paths are the inputs that fan out to every entry::

    st_ssn[3] (input, 412 ps) -> st_room                  +13 ps
    ck_svw[2] (input) -> c2_entry_hit                     +23 ps
    table rdata_out -> slot_out[0][5] / s4_candidate_*    +36 to +44 ps
    dr_ssn[9] (input) -> d2_addr                          +49 ps

The ``st_room`` count of 32 entries has the store's own flush compare in
front of it, and the check's entry search compares an SSN range over every
entry. Both are the first paths to watch in layout. A high-fanout bit of the
store write decode drives 32 SRAM write-mask pins (168 fF) unbuffered, which
placement must buffer.

Top
===

S3 synthesized each top unit alone with its ports at a fifth of the period,
which is not the top's SDC, so its slack is only indicative. It showed the
size problem before the top existed as a whole.

===============  ======  =====  ========
unit (S3)        cells   flops  slack
===============  ======  =====  ========
``lsq_replay``   8,775   1,558  +3 ps
``lsq_check``    8,201   1,662  +8 ps
``lsq_route``    6,791   1,685  +1 ps
``lsq_sdq``      3,755   874    +98 ps
``lsq_forward``  2,812   836    +2 ps
``lsq_commit``   2,017   606    +61 ps
``lsq_apb``      1,766   348    +25 ps
``lsq_alloc``    362     44     +3 ps
sum              34,479  7,613
===============  ======  =====  ========

The replay queue and the check queue are 16 entries written by three lanes a
cycle, and the per-bit write multiplexers dominate them.

S5 is the first synthesis of the whole top, with the banks as black boxes::

    35,955 cells, 7,621 flops (7,549 on clk, 72 on apb_pclk, each with 2 reset sync)
    8 clock gates, 4 SRAM macros, 4 bank instances
    LVT 1,219 / RVT 33,142 / SLVT 1,594 -> SLVT 4.4 %
    estimate: met with 5 ps

The worst paths were ``drn_ready`` into the 16-bit increment of ``cmt_ssn``
(+5 ps, 20 cells), the event counters of the APB block (+6 ps, up to three
events a cycle into a 32-bit count), a bank answer into the forward stage
(+7 ps, with the bank's pins guessed at 0.4 of the period) and the wrap
compare behind the dispatch count (+11 ps). The ready outputs met with 14 and
27 ps, but they hang on the synchronized reset, which also resets all 7,500
core flops and the four banks. After layout that net is a large buffer tree,
so these outputs are at risk against their 530 ps budget.

Before and after
================

===============================  =================  ====================
figure                           plan               measured
===============================  =================  ====================
bank cells                       24,000 (estimate)  16,485 (S4)
bank flops                                          2,583 (S4)
bank SLVT after synthesis        0%                 5.7% (S4)
top's own cells                  16,000 (estimate)  35,955 (S5)
top core-domain scan flops       room for 6,000     7,547 (S5)
top core scan chains             6                  8
top SLVT after synthesis         0%                 4.4% (S5)
===============================  =================  ====================

The top came out 2.2 times its estimate, so its spine grew (run T1), and its
core domain needs eight scan chains, so ``scan_in`` and ``scan_out`` became
25 bits wide.

Not checked
===========

The slack figures are estimates before placement, and S3 ran without the
top's SDC. The top's bank pins had no Liberty yet in S5. The early sign-off
check passed on the netlists of S4 and S5 only with a scratch copy of the
sign-off configuration.
