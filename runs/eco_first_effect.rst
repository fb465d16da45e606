=====================================
E1 to E8: first runs of the ECO stage
=====================================

The ECO stage sits between detailed routing and the final stage on both
levels. It reads ``7_route.odb``, extracts it and reads the parasitics for
each corner, repairs slew, setup and hold in ``shift``, ``func_fresh`` and
``func`` at SS and FF, legalizes with every unchanged cell locked, destroys
the wires of the nets whose pins changed or moved, routes them again and
extracts once more. It writes ``7_eco.odb`` and ``reports/eco_changes.txt``,
and it fails when the router leaves a violation or the wiring check finds a
fault. Slew is repaired with ``scan_en`` free of its case analysis and with 5%
in hand below each limit. At the top, each end is judged with the slack that flat timing through
the banks' routed netlists gives it, where that is less than the views give.

E1 to E5 were made with four threads in scratch build folders beside the
project's build cache: ``eco/build`` (a copy of ``build/`` after routing),
``eco/build_committed``, ``eco/build_stress`` and the sign-off folder
``eco/so_bank``. E6 to E8 are the stage in the project's own builds (eight
threads) of runs B18, T19 and T20.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - input
     - change
     - router violations
     - result
     - stage time
   * - E1
     - bank
     - ``build/`` copy, pins 0.288 um deep (current floorplan script)
     - 1 cell resized, 5 nets rerouted
     - 2
     - failed, no ``7_eco.odb``
     - 45 s
   * - E2
     - bank
     - the floorplan script before the 0.288 um pins (pins 0.24 um), rebuilt from the same netlist
     - none
     - 0
     - passed
     - 31 s
   * - E3
     - bank
     - E2's route, setup uncertainty 60 ps and hold 40 ps in a scratch SDC
     - 1,460 added, 22 resized, 5 moved
     - 0
     - passed
     - 39 s
   * - E4
     - top
     - ``build/`` copy, bank views of E1's bank
     - none
     - 0
     - passed
     - 230 s
   * - E5
     - bank
     - ``signoff --only slack,electrical`` on E2's final
     -
     -
     - 73 of 73 items passed
     - 393 s
   * - E6
     - bank
     - run B18 (0.24 um pins, M6 grid from 0.056 um)
     - none
     - 0
     - passed
     - 31 s
   * - E7
     - top
     - run T19, on B18
     - none
     - 0
     - passed
     - 183 s
   * - E8
     - top
     - run T20, bank views with wires
     - none
     - 0
     - passed
     - 166 s

Slack before and after
----------------------

Worst slack in ps through each level's own constraints (the bank alone, the
top through the bank views). E2 and E4 changed nothing, so their after
columns repeat the before columns.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - E1 setup
     - E1 hold
     - E2 setup
     - E2 hold
     - E3 setup
     - E3 hold
     - E4 setup
     - E4 hold
   * - func
     - SS
     - +20.7 / +20.7
     - +37.5 / +37.5
     - +20.4
     - +44.3
     - -4.6 / +1.3
     - +12.3 / +33.8
     - +34.1
     - +16.8
   * - func
     - FF
     - +280.3 / +280.3
     - +14.3 / +14.3
     - +270.2
     - +15.4
     - +245.2 / +245.6
     - -16.6 / +0.6
     - +254.6
     - +4.4
   * - func_fresh
     - SS
     - +52.6 / +52.6
     - +42.7 / +42.7
     - +52.1
     - +48.0
     - +27.1 / +31.5
     - +16.0 / +33.8
     - +60.1
     - +29.5
   * - func_fresh
     - FF
     - +287.5 / +287.5
     - +15.2 / +15.2
     - +277.5
     - +16.4
     - +252.5 / +252.9
     - -15.6 / +0.6
     - +268.2
     - +10.8
   * - shift
     - SS
     - +4256.3 / +4256.3
     - +37.5 / +37.5
     - +4256.0
     - +44.3
     - +4231.0 / +4236.9
     - +12.3 / +33.8
     - +327.7
     - +16.8
   * - shift
     - FF
     - +4553.0 / +4553.0
     - +14.3 / +14.3
     - +4563.7
     - +15.4
     - +4538.7 / +4538.7
     - -16.6 / +0.6
     - +737.2
     - +4.4

E1 cleared its two slew violations (80.0 ps against the 70 ps limit at
``remap12703/A``) by moving ``remap12702`` from AND4x1 RVT to LVT. E3 shows
the stage at work on a real miss: hold buffers for a hold TNS of -10,882 ps
at FF, two resized cells for the setup miss, and 3,010 nets with new wire
lengths, all routed without a violation in 39 s. Its scratch SDC is not the
project's, so its cells were not kept.

E5 read setup +28.9 ps and hold +14.6 ps at sign-off, against +20.4 ps and
+15.4 ps in the stage.

Why E1 failed
-------------

``7_route.odb`` of the work tree's bank already held two opens on M5, at the
pins of the port nets ``dr_rsp_addr[26]`` (102.96, 0.23) and ``lk1_addr[25]``
(74.30, 0.23). The route stage writes its database whatever the router
leaves, and the bank's final stage does not count router violations, so the
opens would have reached the GDS. The ECO stage stops on them::

    Violations left: 2 Tie.
      1 at ( 74.30 0.23 ) - ( 74.30 0.23 ): more nets than tracks
      1 at ( 102.96 0.23 ) - ( 102.96 0.23 ): more nets than tracks
    eco: 2 router violations left, see .../lsq_bank/reports/eco_drc.rpt

Destroying the two nets' wires and routing them alone left the same two
opens, with the router's note that violations at obstructions and pins do
not move. They come with the 0.288 um pins, since the same netlist with the
earlier 0.24 um pins (E2) routed clean. Until the pins or the M5 band beside
them change, the bank stops at this stage, and with it ``make final``.

Flat timing at the top
----------------------

Flat timing of E4's input gave setup +23.19 ps in ``func`` at SS, where the
views give +34.1 ps, and hold +12.66 ps at FF against +4.4 ps. The ECO timed
25,495 ends flat in each mode and corner and compared them one by one. Two
kinds of path differ.

* The top's input paths, on the top's side of the boundary, lose 10.9 ps in
  flat timing. The SDC counts the port budgets from the register nearest the
  mean clock arrival, and flat timing includes the 10,344 bank registers in
  that mean, about 200 ps behind the bank clock pins. The worst flat end,
  ``u_sdq.south_data[3]`` (input ``std_req_*``), is one of these.
* Paths into the banks, on the banks' side. A bank view's setup arc at an
  input folds in the bank's inner path without derates. At
  ``u_bank0/ck_addr[24]`` the view requires 309.1 ps of setup and leaves
  171.9 ps, where the routed bank's path from that pin to
  ``c2_entry_hit`` takes 591 ps and leaves 40.4 ps. The derates explain about
  60 ps of that 131 ps; the rest was not traced. The output port
  ``scan_out[12]`` also reads 86 ps less flat, by a path that was not traced.
  These paths keep over 40 ps flat, so they did not set the
  worst slack.

The stage therefore puts the difference on each end of the view as a path
margin, where flat timing finds less slack than the view and less than 50 ps
(173 ends in ``func``, 74 in ``func_fresh``, 135 in ``shift``, largest 131.4 ps
for setup and 38.8 ps for hold). Flat timing after the stage read the same
figures as before, since nothing needed repair.

Slew with scan_en free
----------------------

Sign-off of T18 (run F8) found five scan-enable pins over the 70 ps limit at
SS (worst ``u_replay.entry_data[665]$_DFFE_PP_/SE`` at 76.7 ps), where E4 had
seen no slew violation. Every mode holds ``scan_en`` constant by case
analysis, which hides its tree from the repair, while sign-off still limits
its slew. The stage now repairs slew with ``scan_en`` free and 5% in hand.
On T19 and T20 the route stage's own repair already left the tree within the
limit (worst data slew at SS 66.6 ps at the top and 64.4 ps in the bank in
the transition report of T19), so E6 to E8 changed nothing.

On T20 the views and flat timing agree far better, since the bank views
now carry their wires (``t20_bank_views.rst``): the stage read setup +12.4 ps
through the views and +15.37 ps flat in ``func`` at SS, and hold +5.9 ps and
+6.04 ps at FF.

Open points
-----------

* Neither route stage fails on router violations. The ECO stage after it
  does, so E1's violations stopped there.
* The bank's final stage reads the SDC before the parasitics, so its port
  budgets take their reference register from unextracted timing. In the ECO
  stage that order moved the top's setup by 5 ps and the bank's by 0.5 ps.
* The top's final report loads TT without parasitics, and its worst hold over
  all corners (-7.5 ps in ``shift``) is that corner's.
* On T18 the views' setup arcs at the bank inputs were optimistic by up to
  131 ps, most of it because the bank views had no wires. The stage makes up
  for any such gap from flat timing, but sign-off of the top reads the views
  alone, so the project's flat timing check stands beside it.
* Sign-off was run on the bank only. The top's final stage ran on E4's
  ``7_eco.odb`` with no router violation and no wiring fault, but the top was
  not signed off.
* The stage's checks on the obstructions and the flat margins were only seen
  to pass, and the DRT-1231 retry never ran. E1 to E5 still kept the scan
  enable and reset trees from the repair, which the stage no longer does.
