===========================================
T4 and T5: top placement and an IR estimate
===========================================

Placement (T4)
==============

T4 is ``make place-lsq_top`` on the RTL with 25 scan bits, in the scratch
folder with the kit and bank built there by make. It used the spine of T1's
first fix at 50%, so the outline is 1.75:1, not the 2:1 of the plan. From its
reports::

    35,964 cells, 7,498 flops, spine 49.5 um, outline 276.912 x 158.220 um (1.750), channel 10.07 um
    scan: 8 core chains of 928 flops (scan_in[23:16]), APB chain of 70 (scan_in[24])
    global placement: constraints, unconstrained endpoints, macros on grid and tracks, supplies passed
    place: WNS +28.2 ps, TNS 0, no slew, capacitance or fanout violation, rows 70% full
    routability: will route, tightest 118%, 1% of the die over 100%

T1 had left ten slew misses of 80 ps after placement. A second design repair
after the timing repair removed them. The worst ends are the store-address
inputs into the address queue (``sta0_req_ssn`` to ``u_route.queue_*``,
+28 to +38 ps, with 432 ps of logic behind the 470 ps input budget) and the
check inputs into the ready test of the check queue (``chk0_ssn`` to
``u_check.entry_ready``, +61 ps).

===================  ==============  ==================
after placement      T1              T4
===================  ==============  ==================
slew misses          10, of 80 ps    0
WNS / TNS                            +28.2 ps / 0
===================  ==============  ==================

The grid script also writes the bump feed points for sign-off, 240 on VDD
and 288 on VSS, on the M9 straps under each 16 um pad.

IR estimate (T5)
================

T5 is a static IR analysis of T4's placed database in a scratch session,
outside the flow, to see where the drop will go. It took TT, an activity of
0.2 on every net (there was no workload yet), 5.3 mW for each data queue
SRAM (2.3 mW from its Liberty and the 3 mW added), each bank as 25 mW (a
guess, since the bank has no power view yet) and the bump pads as sources.
The top's own cells drew 40.7 mW and the whole block 143 mW.

=====  ====================  ===================================================
rail   worst                 worst at the top's own cells
=====  ====================  ===================================================
VDD    10.4 mV (1.49%)       7.6 mV (1.1%), buffers in the north channel next to
                             the clock and scan pins (median 1.9 mV)
VSS    9.5 mV (1.35%)        6.9 mV (0.98%), the east end (``u_check``) and the
                             drain copy of the data queue
=====  ====================  ===================================================

The worst figures sit at the banks' centres, where the analysis hangs each
bank's whole power on one node, so they say little. At the top's own cells
the drop is within the 1.5% share of the top.

Not checked
===========

T5 is an estimate only. Sign-off spreads a block's power over its pins and
takes the workload's activity, and neither was available. The top was not
routed. T4's outline is not the 2:1 outline of the plan.
