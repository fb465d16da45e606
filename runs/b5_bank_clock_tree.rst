=======================================
B5: bank clock tree and the hold passes
=======================================

The bank's clock tree stage repairs hold twice, once for ``func`` and once
for ``shift``, because the layout otherwise reads only the ``func`` SDC, in
which ``scan_en`` is held at 0 and the scan paths get no hold repair. The
first version of the stage ran the design repair, setup repair, ``func``
hold and then the ``shift`` hold pass (SDC read again in ``shift``, 10 ns).

The shift pass found 434 hold ends, added 302 hold buffers and resized 1,470
cells. Timed at 10 ns, it spent the ``func`` setup margin. The stage ended at WNS -53.5 ps in the build
folder and -17.2 ps in a scratch build.

The order was changed to the shift hold pass first, then the ``func`` setup
repair, then the ``func`` hold repair, so that the setup repair sees the cells
that the shift pass resized.

===================  ==========================  =========================
after the tree       shift hold last             shift hold first (kept)
===================  ==========================  =========================
WNS (SS, aged)       -53.5 ps (build),           +9.6 ps
                     -17.2 ps (scratch)
worst hold                                       +10.6 ps
===================  ==========================  =========================

From the tree report of the kept order::

    latency 205-219 ps at SS, skew 14.6 ps at registers, slew 31 ps at registers, 160 buffers

The clock gates in front of the register file clocks are clocked 90 to
115 ps before the flops. The latency report counts the register file clock
pins, so it gives a spread of 122 to 138 ps, not the 14.6 ps among the
flops.

Not checked
===========

Hold was not recorded for the first order. The skew between the register
file clocks and the flops has been judged only inside the bank, not through
the hierarchy.
