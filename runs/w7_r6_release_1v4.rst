============================================
W7 to W10 and R6: the layouts of release 1.4
============================================

Release 1.4 keeps the RTL, function, spares, ports and outline of release
1.3, and the bank of 1.3 exactly (the same DEF as R4's). The top's clock tree
is built anew: the banks' clock pins join it by chains of their own, sized
from the routed bank ("X15 to X18: the top's tree against the banks, and bank
inputs"). All builds ran the whole flow at eight threads from an empty build
folder.

Builds
======

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - W7
     - a214109
     - the layouts of X16b, signed off with ``--record``: bank SIGNOFF FAIL on
       the ``sdc`` item (its port entries still gave every input a minimum of
       0), top FAIL on ``levels`` only; bank +51.2 / +15.4 ps, top +33.8 /
       +4.9 ps, flat +36.09 / +7.23 ps, insertion 483.8 ps and skew 43.7 ps
       (own checks, CHECKS PASS)
   * - W8
     - fe1a987
     - the first build in which the bank's clock tree stage took the new input
       delays: the bank's own tree moved, setup fell to +41.1 ps in the flow's
       timing, 1,007 hold buffers; the top's third ECO round found 4,610 shorts
       after the second and stopped
   * - W9
     - b051b28
     - every bank input back at 0: the bank equals R4's; bank SIGNOFF PASS;
       the top failed ``electrical`` on one input port net, 71.05 ps against
       70 at SS
   * - W10
     - 51253e8
     - W9 with a buffer at the pin of every input port net above 90% of the
       slew limit in the top's ECO rounds: top SIGNOFF PASS (30 passed) with
       ``--record``, CHECKS PASS; 13 input port nets got a buffer at the pin
       in its first ECO round
   * - R6
     - b4da84e
     - release run: from a clean clone beside the lock folder, the same
       DEFs as W9 and W10; SIGNOFF PASS at both levels with ``--release``
       (bank 29 passed, top 31 passed, ``lock`` and ``record`` judged) and
       CHECKS PASS in 42 minutes; ``make handoff`` wrote 37 files and
       their README (579 MB), the manifest naming b4da84e with a clean
       work tree

W7's figures are the best of these for the top's hold (+4.9 ps) and setup
(+33.8 ps), but its bank had taken the derived input delays into its ECO
rounds alone, which a clean build does not reproduce (W8). W9 and W10 are
what the committed flow builds.

Release 1.2, 1.3 and 1.4
========================

Timing is sign-off's (``func`` at SS with OCV and aging, hold the worst of
SS and FF), flat timing and the clock tree are the own checks on sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R3)
     - 1.3 (R4)
     - 1.4 (W9, W10)
     - 1.4 target
   * - bank setup / hold
     - +48.7 / +14.6 ps
     - +49.9 / +15.4 ps
     - +49.9 / +15.4 ps
     - at least +44.9 / +10.4 ps
   * - top setup / hold
     - +33.9 / +10.5 ps
     - +24.2 / +12.4 ps
     - +27.5 / +7.8 ps
     - at least +28.9 / +7.4 ps
   * - flat setup / hold
     - +31.40 / +10.98 ps
     - +41.81 / +0.20 ps
     - +23.03 / +7.79 ps
     - at least +36.81 / +5.98 ps
   * - insertion / skew through the hierarchy
     - 486.8 / 34.0 ps
     - 545.8 / 83.4 ps
     - 484.3 / 53.9 ps
     - at most 500 / 50 ps
   * - mean arrival, top's registers against all, SS / FF
     - +0.7 / +1.5 ps
     - -24.0 / -11.6 ps
     - +4.4 / +1.6 ps
     - within 5 ps
   * - block power
     - 96.33 mW
     - 96.42 mW
     - 96.46 mW
     - at most 100 mW
   * - placed cells without spares, bank / top / in all
     - 21,946 / 57,079 / 144,863
     - 22,016 / 56,578 / 144,642
     - 22,016 / 56,328 / 144,392
     - at most 145,000 in all
   * - spare cells, bank / top
     - none
     - 442 / 1,142
     - 442 / 1,144
     - as 1.3
   * - hold buffers on input ports, bank / top
     - 547 / 1,652
     - 596 / 1,796
     - 596 / 1,643
     - at most 300 a bank
   * - hold buffers in all, bank / top
     - 985 / 3,344
     - 1,036 / 3,348
     - 1,036 / 3,609
     -

The mean arrivals of 1.2 and 1.3 are from the flow's parasitics (run
records "X15 to X18"), 1.4's from sign-off's. W7 had top setup +33.8 ps, hold
+4.9 ps, skew 43.7 ps and flat setup +36.09 ps, but its bank had taken the
derived input delays into its ECO rounds alone, which a clean build does not
reproduce.

Four targets are missed, each with the attempts of "X15 to X18" and these
builds:

* Top setup +27.5 ps. The worst paths start at inputs with large budgets
  (``drn_ready``, 640 ps, into the commit unit; ``ld0_req_tag``). Such a path is
  launched at the late clock arrival of the reference register and captured
  at the early arrival of its own register, down separate branches of a
  460 ps tree, and carries hold buffers for the same port at FF.
* Flat setup +23.03 ps. 1.3's +41.81 ps, from which the target came, was
  measured against a reference 24 ps earlier than the top's own. With one
  reference the port paths read alike in flat timing and in the top's
  sign-off.
* Skew 53.9 ps, from ``u_check.g_entry[9].tag[6]`` at 430.4 ps to a register
  of bank 2 at 484.3 ps. Bank 2's registers came 18 ps after the top's mean at
  SS with no delay cell left in its chain to take out, and the top's own
  registers spread over 51 ps.
* Hold buffers on the bank's input ports, 596, since release 1.4 keeps 0 on
  every bank input (W8). Fewer than three attempts were made on this one.

Hold buffers
============

The census by cause of W9 and W10 (``make census``) gives the bank 1,036
hold buffers, 596 on input ports, 175 on scan chains, 120 at the register
files and 145 between registers, as in 1.3. The top has 3,609: 1,643 on input
ports (1.3: 1,796), 1,708 between registers, 227 on scan chains and 31 at the
macros. Against 1.3 the top's hold buffers other than those on input ports
rose by about 410 (1.3: 1,552 of 3,348). Which paths took them was not
traced.

Robustness of the top's tree
============================

Run X19 rebuilt the top of the W7 stage against the bank of the P3 trial ECO,
a bank with four more registers, three more gates and ten rerouted nets, from
the floorplan on. The chains were sized anew and the tree's figures stayed
within the targets: insertion 465.2 ps and skew 42.6 ps at SS, the means over
the top's registers and over all 0.7 ps apart at SS and 1.5 ps at FF (the
flow's parasitics).

Metal-only ECO trial
====================

The bank of W9 is R4's, so the bank trial's map stands as committed, and P3
ran it on W9: every sign-off item it ran passed (equiv and rtl with 2,590
registers, frozen with 10 nets rerouted and no cell changed, structure,
routing, drc, lvs, the timing items and electrical), setup +50.3 ps and hold
+15.2 ps by sign-off. The top's map had to be made anew, because its
clusters' surroundings and the repair and clock nets changed: three clusters
(47, 11 and 12), 16 gates and a flop, 32 nets rerouted on M1 to M4 only. Its
ECO stage passed on W9 and, with the same map, on W10. Its sign-off (P4) did
not run in the time. The new map is commit 682fdd2.

Not checked
===========

R6's ``make handoff`` was stopped with the session that started it and
finished in a second call in the same build folder (2 minutes, the stages
before it being already built). Its flat timing report reads setup +16.89 ps at SS and hold +9.75 ps at
FF in ``func`` with the hand-off parasitics (targets +16.10 and +3.42 ps),
6.14 ps of setup below sign-off's parasitics at SS. CI7 ran
``.ci/run`` on b4da84e in a clean clone with an empty HOME and passed in 7
minutes. P4's sign-off did not run.
