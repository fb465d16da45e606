====
Runs
====

Every run below up to R2 was made on 2026-12-21, from H1 on on 2026-12-22, from X18 on on 2026-12-23, and from W14 on on 2026-12-24. The layout runs of release 1.0 used
four threads, those from N1 on eight in the build and three to six in
scratch folders.
Timing is at SS in ``func`` (OCV, the 1.092 aging derate and the register
files' extra 10%) unless the record says otherwise, and synthesis slack is
the synthesis estimate of the layout. Overflow is the share of the die above
100% routing demand after placement, DRC the detailed route's violations,
and area the standard cells after the stage reached. An empty cell was not
measured.

The top runs, B6 and some of the bank variants were made in scratch build
folders. T0 used a stand-in netlist and bank. The second route of B4 and
all of B6 used a scratch copy of the kit with the register file LEF copies. The bank runs used the 131.4 x 50.2 um die, and the top
runs T2 to T6 a spine of 42.7 or 49.5 um in an outline of 1.83:1 or 1.75:1.
All of them came before the 2:1 outline of the plan was settled.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - level
     - variant
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - area um²
     - record
   * - S1
     - 2026-12-21
     - bank
     - ENTRIES 24, sweep 16 to 32
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 12,811
     -
     - ``s1_s5_synthesis.rst``
   * - S2
     - 2026-12-21
     - bank
     - ENTRIES 24 after an RTL change, sweep
     - synthesis
     - +36 (estimate)
     -
     -
     -
     -
     - 12,690
     -
     - ``s1_s5_synthesis.rst``
   * - S3
     - 2026-12-21
     - top
     - each unit alone, not the top's SDC
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 34,479 (sum)
     -
     - ``s1_s5_synthesis.rst``
   * - S4
     - 2026-12-21
     - bank
     - ENTRIES 32, budgets 412 / 706 ps
     - synthesis
     - +13 (estimate)
     -
     -
     -
     -
     - 16,485
     -
     - ``s1_s5_synthesis.rst``
   * - S5
     - 2026-12-21
     - top
     - first whole top
     - synthesis
     - +5 (estimate)
     -
     -
     -
     -
     - 35,955
     -
     - ``s1_s5_synthesis.rst``
   * - B1
     - 2026-12-21
     - bank
     - die sized from the netlist
     - floorplan
     -
     -
     -
     -
     -
     -
     - 2,471 to 2,512
     - ``b1_bank_floorplan.rst``
   * - B2
     - 2026-12-21
     - bank
     - repair in global placement (kept)
     - placement
     - +60.2
     -
     -
     - 6%
     -
     - 25,301
     - 4,107
     - ``b2_b3_bank_placement.rst``
   * - B2
     - 2026-12-21
     - bank
     - repair after global placement
     - placement
     - +56.0
     -
     -
     - 11%
     -
     - 23,664
     - 4,104
     - ``b2_b3_bank_placement.rst``
   * - B3
     - 2026-12-21
     - bank
     - CI flow
     - placement
     - +54.2
     - 0
     -
     - 6%
     -
     - 24,380
     - 4,056
     - ``b2_b3_bank_placement.rst``
   * - B4
     - 2026-12-21
     - bank
     - kit register file LEF
     - detailed route, failed
     -
     -
     -
     -
     - 1,349
     -
     -
     - ``b4_bank_route.rst``
   * - B4
     - 2026-12-21
     - bank
     - LEF copy in a scratch kit
     - detailed route
     -
     -
     -
     -
     - 0
     -
     -
     - ``b4_bank_route.rst``
   * - B5
     - 2026-12-21
     - bank
     - shift hold pass last
     - clock tree
     - -53.5 (build), -17.2 (scratch)
     -
     -
     -
     -
     -
     -
     - ``b5_bank_clock_tree.rst``
   * - B5
     - 2026-12-21
     - bank
     - shift hold pass first (kept)
     - clock tree
     - +9.6
     -
     - +10.6
     -
     -
     -
     -
     - ``b5_bank_clock_tree.rst``
   * - B6
     - 2026-12-21
     - bank
     - scratch kit, route hold margin 15 ps (kept)
     - final, extracted
     - +21.6
     - 0
     - +9.9
     -
     - 0
     -
     - 4,181
     - ``b6_bank_final.rst``
   * - B6
     - 2026-12-21
     - bank
     - scratch kit, route hold margin 30 ps
     - final, extracted
     - +8.8
     - 0
     - +25.5
     -
     -
     -
     - 4,276
     - ``b6_bank_final.rst``
   * - T0
     - 2026-12-21
     - top
     - stand-in netlist and bank
     - placement
     -
     -
     -
     -
     -
     -
     -
     - ``t0_top_stand_in.rst``
   * - T1
     - 2026-12-21
     - top
     - 30 um spine
     - floorplan, spine too small
     -
     -
     -
     -
     -
     - 35,928
     - 5,631
     - ``t1_top_spine.rst``
   * - T2
     - 2026-12-21
     - top
     - unit regions
     - global placement, detailed placement failed
     - -26.2
     - -268
     -
     -
     -
     -
     -
     - ``t2_t3_top_placement_settings.rst``
   * - T3
     - 2026-12-21
     - top
     - no regions, 58%, spine 42.7 um
     - placement
     - +59.0
     - 0
     -
     - 2%
     -
     -
     -
     - ``t2_t3_top_placement_settings.rst``
   * - T3
     - 2026-12-21
     - top
     - no regions, 50%, spine 49.5 um (kept)
     - placement
     - +57.7
     - 0
     -
     - 1%
     -
     -
     -
     - ``t2_t3_top_placement_settings.rst``
   * - T4
     - 2026-12-21
     - top
     - spine 49.5 um, outline 1.75:1
     - placement
     - +28.2
     - 0
     -
     - 1%
     -
     - 35,964
     -
     - ``t4_t5_top_placement.rst``
   * - T5
     - 2026-12-21
     - top
     - IR estimate on T4
     - placement
     -
     -
     -
     -
     -
     -
     -
     - ``t4_t5_top_placement.rst``
   * - T6
     - 2026-12-21
     - top
     - bank view from its placement
     - clock tree
     - -97
     -
     -
     -
     -
     -
     -
     - ``t6_top_clock_tree.rst``
   * - T6
     - 2026-12-21
     - top
     - skew target 60 ps
     - clock tree
     - +3.2
     - 0
     - +10.0
     -
     -
     -
     -
     - ``t6_top_clock_tree.rst``
   * - T6
     - 2026-12-21
     - top
     - skew target 40 ps (kept)
     - clock tree
     - +2.4
     - 0
     - +10.0
     -
     -
     -
     -
     - ``t6_top_clock_tree.rst``
   * - T15
     - 2026-12-21
     - top
     - both levels rebuilt by make in build/, current RTL
     - final
     - +15.3
     - 0
     - +6.5
     - 0
     - 14
     - 65,485
     -
     - ``t15_f2_top_first_signoff.rst``
   * - F1
     - 2026-12-21
     - bank
     - whole sign-off of the routed bank
     - sign-off
     - +27.1
     - 0
     - +13.0
     - 0
     - 0
     - 26,047
     - 3,336
     - ``f1_bank_first_signoff.rst``
   * - F2
     - 2026-12-21
     - top
     - whole sign-off of the routed top (T15)
     - sign-off
     -
     - 0
     -
     -
     - 16
     -
     -
     - ``t15_f2_top_first_signoff.rst``
   * - B15
     - 2026-12-21
     - bank
     - M5 straps at half pitch, a third of M6 reserved
     - final
     - +13.5
     - 0
     - +13.4
     - 0
     - 0
     -
     -
     - ``f1_bank_first_signoff.rst``
   * - B16
     - 2026-12-21
     - bank
     - B15's scripts rebuilt by make in build/
     - final
     - +20.4
     - 0
     - +15.4
     - 0
     - 0
     -
     -
     - ``b15_f3_bank_signed_grid.rst``
   * - F3
     - 2026-12-21
     - bank
     - whole sign-off of B16
     - sign-off
     - +28.9
     - 0
     - +14.6
     - 0
     - 0
     -
     - 3,324
     - ``b15_f3_bank_signed_grid.rst``
   * - T16
     - 2026-12-21
     - top
     - port buffers, centred bumps, denser grid, new bank abstract; make in build/
     - final
     - +43.4
     - 0
     -
     - 0
     - 0
     - 65,733
     -
     - ``f5_top_second_signoff.rst``
   * - F5
     - 2026-12-21
     - top
     - whole sign-off of T16 with --record
     - sign-off
     - +45.9
     - 0
     - +1.9
     - 0
     - 0
     - 63,514
     - 8,374
     - ``f5_top_second_signoff.rst``
   * - F4
     - 2026-12-21
     - bank
     - whole sign-off of B16 with --record
     - sign-off
     - +28.9
     - 0
     - +14.6
     - 0
     - 0
     - 26,569
     - 3,324
     - ``b15_f3_bank_signed_grid.rst``
   * - C1
     - 2026-12-21
     - both
     - the project's own checks on F4 and F5
     - checks
     - -12.2 (flat)
     - -56.7 (flat)
     - +13.5 (flat)
     -
     -
     -
     -
     - ``f5_top_second_signoff.rst``
   * - T17
     - 2026-12-21
     - top
     - no delay at the bank clock pins, upper clock nets on M5-M7 by name
     - final
     - +20.9
     - 0
     - +1.3
     - 0
     - 0
     -
     -
     - ``t17_f6_top_signoff.rst``
   * - F6
     - 2026-12-21
     - top
     - whole sign-off of T17 with --record
     - sign-off
     - +26.8
     - 0
     - +11.1
     - 0
     - 0
     - 63,613
     - 8,382
     - ``t17_f6_top_signoff.rst``
   * - C2
     - 2026-12-21
     - both
     - the project's own checks on F4 and F6
     - checks
     - +2.45 (flat)
     - 0 (flat)
     - +13.34 (flat)
     -
     -
     -
     -
     - ``t17_f6_top_signoff.rst``
   * - B17
     - 2026-12-21
     - bank
     - pins 0.288 um deep (eight threads)
     - final
     - +23.5
     - 0
     - +14.3
     - 0
     - 0
     - 25,568
     - 3,319
     - ``m1_m2_m6_alignment.rst``
   * - T18
     - 2026-12-21
     - top
     - on B17 (eight threads)
     - final
     -
     -
     -
     -
     - 0
     -
     -
     - ``m1_m2_m6_alignment.rst``
   * - M1
     - 2026-12-21
     - both
     - previous pins, bank grid and top floorplan only
     - floorplan
     -
     -
     -
     -
     -
     -
     -
     - ``m1_m2_m6_alignment.rst``
   * - M2
     - 2026-12-21
     - both
     - M6 reservation check on B17 and T18
     - checks
     -
     -
     -
     -
     -
     -
     -
     - ``m1_m2_m6_alignment.rst``
   * - B18
     - 2026-12-21
     - bank
     - 0.24 um pins, M6 track grid from 0.056 um, ECO stage (eight threads)
     - final
     - +23.1
     - 0
     - +14.6
     - 0
     - 0
     -
     -
     - ``m1_m2_m6_alignment.rst``
   * - T19
     - 2026-12-21
     - top
     - on B18, ECO stage (eight threads)
     - final
     - +41.3
     - 0
     - +13.7
     - 0
     - 0
     -
     -
     - ``m1_m2_m6_alignment.rst``
   * - M3
     - 2026-12-21
     - both
     - M6 reservation check on B18 and T19
     - checks
     -
     -
     -
     -
     -
     -
     -
     - ``m1_m2_m6_alignment.rst``
   * - F7
     - 2026-12-21
     - bank
     - whole sign-off of B17
     - sign-off
     - +31.9
     - 0
     - +13.2
     - 0
     - 0
     - 25,568
     - 3,319
     - ``m1_m2_m6_alignment.rst``
   * - F8
     - 2026-12-21
     - top
     - whole sign-off of T18
     - sign-off
     - +41.5
     - 0
     - +3.2
     - 0
     - 0
     -
     - 8,405
     - ``eco_first_effect.rst``
   * - E1-E5
     - 2026-12-21
     - both
     - ECO stage in scratch builds (four threads)
     - ECO
     -
     -
     -
     -
     - 0 to 2
     -
     -
     - ``eco_first_effect.rst``
   * - E6-E8
     - 2026-12-21
     - both
     - the ECO stage inside B18, T19 and T20
     - ECO
     -
     -
     -
     -
     - 0
     -
     -
     - ``eco_first_effect.rst``
   * - F9
     - 2026-12-21
     - bank
     - whole sign-off of B18, bench swap in progress
     - sign-off
     - +34.9
     - 0
     - +13.7
     - 0
     - 0
     -
     - 3,313
     - ``eco_first_effect.rst``
   * - T20
     - 2026-12-21
     - top
     - on B18 with bank views that carry wires (eight threads)
     - final
     - +12.4
     - 0
     - +5.9
     - 0
     - 0
     -
     -
     - ``t20_bank_views.rst``
   * - F10
     - 2026-12-21
     - bank
     - whole sign-off of B18 with --record
     - sign-off
     - +34.9
     - 0
     - +13.7
     - 0
     - 0
     - 26,322
     - 3,313
     - ``t20_bank_views.rst``
   * - F11
     - 2026-12-21
     - top
     - whole sign-off of T20 with --record
     - sign-off
     - +14.0
     - 0
     - +4.4
     - 0
     - 0
     - 64,261
     - 8,344
     - ``t20_bank_views.rst``
   * - C3
     - 2026-12-21
     - both
     - the project's own checks on F10 and F11
     - checks
     - +16.10 (flat)
     - 0 (flat)
     - +3.66 (flat)
     -
     -
     -
     -
     - ``t20_bank_views.rst``
   * - R1
     - 2026-12-21
     - both
     - release run: clean clone of 12c6d5d, make signoff with --release, make handoff (eight threads)
     - release
     - +34.9 / +14.0
     - 0
     - +13.7 / +4.4
     - 0
     - 0
     - 26,322 / 64,261
     - 3,313 / 8,344
     - ``r1_release.rst``
   * - CI1
     - 2026-12-21
     - both
     - make ci in a clean clone of 12c6d5d with an empty HOME, beside R1's top run
     - CI
     -
     -
     -
     -
     -
     -
     -
     - ``r1_release.rst``
   * - K1
     - 2026-12-21
     - both
     - census of the F10 and F11 layouts: cells by function, power by unit
     - census
     -
     -
     -
     -
     -
     - 26,322 / 64,261
     -
     - ``census_1v0.rst``
   * - N1 to N3
     - 2026-12-21
     - bank
     - entry gates on ICGx1 (N1), ICGx5 (N2), chains stitched by gate (N3)
     - clock tree
     -
     -
     -
     -
     -
     -
     -
     - ``b19_bank_gated_clock.rst``
   * - B19
     - 2026-12-21
     - bank
     - first full bank run of the gated RTL
     - final
     - +1.8
     - 0.0
     - +12.1 (FF)
     -
     - 0
     - 21,882
     -
     - ``b19_bank_gated_clock.rst``
   * - V1 to X7, P1
     - 2026-12-21
     - bank
     - tree settings against routed clock slew, eleven variants
     - ECO
     - +1.3 to +22.3
     -
     -
     -
     - 0
     - 21,826 to 22,710
     -
     - ``b19_bank_gated_clock.rst``
   * - G1
     - 2026-12-21
     - top
     - 1.0 netlist, global placement keeps no buffers
     - placement
     - +61.3
     - 0.0
     -
     -
     -
     - 51,121
     -
     - ``f12_f20_gated_block.rst``
   * - F12
     - 2026-12-21
     - both
     - first full run of the gated RTL
     - final
     - +0.7
     - 0.0
     - +12.6 (FF)
     -
     - 0
     - 53,660 top
     -
     - ``f12_f20_gated_block.rst``
   * - T21
     - 2026-12-21
     - top
     - F12 with a skew limit of 15 ps
     - ECO
     - +1.5
     - 0.0
     - +8.1 (FF)
     -
     - 0
     - 53,372
     -
     - ``f12_f20_gated_block.rst``
   * - F13
     - 2026-12-21
     - both
     - bank tree at 40 um between cells, top skew 20 ps
     - ECO
     - +5.5
     - 0.0
     - +13.9 (FF)
     -
     - 0
     - 56,838 top
     -
     - ``f12_f20_gated_block.rst``
   * - F14
     - 2026-12-21
     - both
     - drain buffer on the free clock
     - final
     - +0.9
     - 0.0
     - +13.8 (FF)
     -
     - 0
     - 57,711 top
     -
     - ``f12_f20_gated_block.rst``
   * - F15
     - 2026-12-21
     - top
     - port buffers at pins, tree cells 40 um apart, lower hold margins
     - final
     - +2.6
     - 0.0
     - +9.4 (FF)
     -
     - 0
     - 57,845
     -
     - ``f12_f20_gated_block.rst``
   * - F16
     - 2026-12-21
     - both
     - ECO in two rounds; bank sign-off found the die below its goal
     - sign-off (bank)
     - +2.2 top, +22.4 bank
     - 0.0
     - +9.4 top, +12.1 bank (FF)
     -
     - 0
     - 57,845 top, 22,507 bank
     -
     - ``f12_f20_gated_block.rst``
   * - F17
     - 2026-12-21
     - top
     - tree as F13, hold margins of 1.0, far split of long clock nets
     - final
     - +4.9
     - 0.0
     - +11.9 (FF)
     -
     - 0
     - 57,778
     -
     - ``f12_f20_gated_block.rst``
   * - F18
     - 2026-12-21
     - bank
     - outline fixed at 140.94 x 46.98 um, far split
     - ECO
     - +0.5
     - 0.0
     - +2.4 (FF)
     -
     - 0
     -
     -
     - ``f12_f20_gated_block.rst``
   * - D1
     - 2026-12-21
     - bank
     - F18 with placement density 0.72
     - ECO
     - +9.6
     - 0.0
     - +5.1 (FF)
     -
     - 0
     -
     -
     - ``f12_f20_gated_block.rst``
   * - F19
     - 2026-12-21
     - both
     - F18 without the split
     - final
     - +8.0 bank, +6.0 top
     - 0.0
     - +6.9 bank, +9.4 top (FF)
     -
     - 0
     - 21,671 bank, 59,039 top
     -
     - ``f12_f20_gated_block.rst``
   * - F20
     - 2026-12-21
     - both
     - clock nets split by side beside the driver
     - final
     - +0.4 bank, +4.7 top
     - 0.0
     - +7.9 bank, +12.4 top (FF)
     -
     - 0
     - 21,673 bank, 57,174 top
     -
     - ``f12_f20_gated_block.rst``
   * - F21
     - 2026-12-21
     - bank
     - the whole sign-off command with --record on F20
     - sign-off: SIGNOFF PASS
     - +7.9
     - 0.0
     - +7.5
     -
     - 0
     - 21,673
     - 3,143.6
     - ``f21_lsq_bank.txt``
   * - F22
     - 2026-12-21
     - top
     - the whole sign-off command with --record on F20
     - sign-off: SIGNOFF PASS
     - +11.9
     - 0.0
     - +12.3
     -
     - 0
     - 57,174
     - 7,750.6
     - ``f22_lsq_top.txt``
   * - C4
     - 2026-12-21
     - both
     - own checks on F20
     - checks: FAIL (clock layers at the top)
     - +7.20 flat
     - 0.0
     - +7.44 flat
     -
     -
     -
     -
     - ``c4_own_checks.txt``
   * - K2
     - 2026-12-21
     - both
     - census of F20: cells by function, power by unit
     - census
     -
     -
     -
     -
     -
     - 143,866 in all
     -
     - ``census_1v1.rst``
   * - F23
     - 2026-12-21
     - top
     - ECO keeps split and then all upper clock nets on the clock layers
     - final
     - +3.6
     - 0.0
     - +12.4 (FF)
     -
     - 0
     - 57,194
     -
     - ``f12_f20_gated_block.rst``
   * - CI2
     - 2026-12-21
     - both
     - CI in a clean clone, empty HOME (8af669e)
     - FAIL: bank utilization 45.5% against the 52% target
     -
     -
     -
     -
     -
     -
     -
     -
   * - CI3
     - 2026-12-21
     - both
     - CI in a clean clone, empty HOME, target at 46% (1cdbebd)
     - PASS in 12 min 44 s
     -
     -
     -
     -
     -
     -
     -
     -
   * - R2
     - 2026-12-21
     - both
     - release run of 8af669e, clean checkout beside the lock, --release, and make handoff
     - SIGNOFF PASS, SIGNOFF PASS; checks fail on the top's clock layers
     - +7.9 bank, +11.9 top
     - 0.0
     - +7.5 bank, +12.3 top
     -
     - 0
     - 21,673 bank, 57,194 top
     - 3,143.6 / 7,752.0
     - ``r2_release.rst``
   * - H1
     - 2026-12-22
     - bank
     - four gate copies per entry (SSN split by bit), 40 um cap
     - clock tree
     - +9.1
     - 0.0
     -
     -
     -
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H2
     - 2026-12-22
     - bank
     - H1 without the 40 um cap
     - clock tree
     - +3.6
     - 0.0
     -
     -
     -
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H3
     - 2026-12-22
     - both
     - SSN bits in one region; top on this bank
     - final (flow timing)
     - +30.8 bank
     - 0.0
     - +13.0 bank
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H4
     - 2026-12-22
     - bank
     - H3 with clusters of 24 sinks over 60 um
     - clock tree
     - +9.4
     - 0.0
     -
     -
     -
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H5
     - 2026-12-22
     - bank
     - H3 with trees only behind gates of more than 30 flops
     - clock tree
     -
     -
     -
     -
     -
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H6
     - 2026-12-22
     - bank
     - outline at 52% with a 44.5 um offset
     - final (flow timing)
     - +2.8
     - 0.0
     - +11.5
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H7
     - 2026-12-22
     - both
     - check, drain and stage-4 gates split; top gates split
     - sign-off slack and electrical
     - +14.5 bank, +10.2 top
     - 0.0
     - +11.0 bank, +3.2 top
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H8
     - 2026-12-22
     - bank
     - hold buffers off setup paths in the second ECO round
     - ECO (flow timing)
     - +7.2
     - 0.0
     - +3.2 (FF)
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H9
     - 2026-12-22
     - bank
     - three ECO rounds, data drivers stepped up
     - final (flow timing)
     - +10.0
     - 0.0
     - +11.6 (FF)
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H10
     - 2026-12-22
     - both
     - ECO moves nets over the slew limit to M4 and up
     - sign-off slack and electrical
     - +14.2 bank, +3.9 top
     - 0.0
     - +10.8 bank, +13.0 top
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H11
     - 2026-12-22
     - both
     - the top keeps its layers, logic drivers step up
     - sign-off slack and electrical
     - +14.2 bank, +4.0 top
     - 0.0
     - +10.8 bank, +12.9 top
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - H12
     - 2026-12-22
     - top
     - hold buffers off the top's setup paths, on H11's second round
     - ECO (flow timing)
     - +13.3
     - 0.0
     - +11.4 (FF)
     -
     - 0
     -
     -
     - ``h1_h12_local_branches.rst``
   * - W1
     - 2026-12-22
     - both
     - commit 0dfed24 (H12) from an empty build on a new machine, eight threads
     - sign-off with --record (top stopped after ir)
     - +14.2 bank, +9.8 top (views)
     - 0.0
     - +10.8 bank, +14.1 top (FF)
     -
     - 0
     - 21,566 bank
     -
     - ``w1_x9_repair_margins.rst``
   * - X4
     - 2026-12-22
     - both
     - setup repaired to 40 ps (bank) and 20 ps (top)
     - ECO (flow timing); top stopped in the second round on a wiring fault
     - +44.5 bank; top +16.7 after round 1
     - 0.0
     - +10.7 bank; top +9.2
     -
     - 0
     - 21,813 bank
     -
     - ``w1_x9_repair_margins.rst``
   * - X4c
     - 2026-12-22
     - top
     - X4 with the wiring-fault reroute
     - final (flow timing)
     - +26.8 (views), +26.63 flat
     - 0.0
     - +10.6 (views), +4.80 flat
     -
     - 0
     - 57,345
     -
     - ``w1_x9_repair_margins.rst``
   * - X6
     - 2026-12-22
     - bank
     - X4 with ECO hold repaired to 12 ps
     - ECO (flow timing)
     - +45.5
     - 0.0
     - +15.9
     -
     - 0
     - 22,064
     -
     - ``w1_x9_repair_margins.rst``
   * - X7
     - 2026-12-22
     - bank
     - X4 with ECO hold repaired to 7 ps
     - ECO (flow timing)
     - +43.3
     - 0.0
     - +14.0
     -
     - 0
     - 21,894
     -
     - ``w1_x9_repair_margins.rst``
   * - X8
     - 2026-12-22
     - bank
     - X4 with ECO hold repaired to 9 ps
     - ECO (flow timing)
     - +46.3
     - 0.0
     - +15.0
     -
     - 0
     - 21,949
     -
     - ``w1_x9_repair_margins.rst``
   * - X9
     - 2026-12-22
     - bank
     - X8 with setup repaired to 30 ps
     - ECO (flow timing)
     - +29.3
     - 0.0
     - +14.6
     -
     - 0
     - 22,092
     -
     - ``w1_x9_repair_margins.rst``
   * - X10
     - 2026-12-22
     - top
     - top setup repaired to 10 ps
     - stopped in the first ECO round, once W2 came in under the cell target
     -
     -
     -
     -
     -
     -
     -
     - ``w1_x9_repair_margins.rst``
   * - W2
     - 2026-12-22
     - both
     - commits 63f5aff and 7534d1e from an empty build, eight threads
     - sign-off with --record, own checks
     - +48.7 bank, +33.9 top
     - 0.0
     - +14.6 bank, +10.5 top
     -
     - 0
     - 21,946 bank, 57,079 top
     -
     - ``w1_x9_repair_margins.rst``
   * - R3
     - 2026-12-22
     - both
     - release run of commit 5877095
     - sign-off with --release, own checks, hand-off
     - +48.7 bank, +33.9 top
     - 0.0
     - +14.6 bank, +10.5 top
     -
     - 0
     - 144,863 in all
     -
     - ``r3_release.rst``
   * - CI5
     - 2026-12-22
     - both
     - ``.ci/run`` on commit 5877095
     - CI
     -
     -
     -
     -
     -
     -
     -
     - ``r3_release.rst``
   * - K3
     - 2026-12-22
     - both
     - census of the W2 layouts
     - census
     -
     -
     -
     -
     -
     - 144,863 in all
     -
     - ``census_1v2.rst``
   * - Q1
     - 2026-12-22
     - both
     - release 1.2 (513ad93) rebuilt on this machine, eight threads
     - GDS and abstracts
     -
     -
     -
     -
     -
     - 21,946 bank, 57,079 top
     -
     - ``w3_w6_spares.rst``
   * - W3
     - 2026-12-22
     - both
     - spares after global placement (9836b1c)
     - bank sign-off, top sign-off stopped partway
     - +29.9 bank
     - 0.0
     - +14.1 bank
     -
     - 0
     - 22,334 bank without spares
     -
     - ``w3_w6_spares.rst``
   * - W3b
     - 2026-12-22
     - bank
     - clusters clear of clock ports and register files, four bank ECO rounds (9c71bad, 242f534)
     - ECO, stopped
     - -16.6 (ECO round 2)
     - -84.9
     -
     -
     - 0
     -
     -
     - ``w3_w6_spares.rst``
   * - X11
     - 2026-12-22
     - both
     - scratch: cluster grid, reach and clearances at placement
     - placement
     -
     -
     -
     -
     -
     -
     -
     - ``w3_w6_spares.rst``
   * - X12
     - 2026-12-22
     - both
     - scratch: spares put in at the end of Q1's tree stage
     - clock tree
     - +45.8 bank, -0.2 top
     -
     - +10.1 bank, +8.2 top
     -
     -
     -
     -
     - ``w3_w6_spares.rst``
   * - X13
     - 2026-12-22
     - bank
     - scratch: tree slew targets of 34 and 30 ps on W3b's placement
     - route
     - +31.7, +64.9 at the tree
     -
     -
     -
     -
     - 558 and 646 clock buffers
     -
     - ``w3_w6_spares.rst``
   * - X14
     - 2026-12-22
     - top
     - scratch: W4's top tree stage with a 5 ps hold margin
     - route
     - +2.9 at the tree
     -
     - +8.1 at the tree
     -
     -
     -
     -
     - ``w3_w6_spares.rst``
   * - W4
     - 2026-12-22
     - both
     - spares at the end of the tree stage (0e5ed9c)
     - sign-off
     - +55.3 bank, +32.0 top
     - 0.0
     - +14.7 bank, +1.3 top
     -
     - 0
     - 21,898 bank, 58,226 top without spares
     -
     - ``w3_w6_spares.rst``
   * - W5
     - 2026-12-22
     - both
     - port buffers and clock cells held (e080268)
     - GDS, own spare check
     -
     -
     -
     -
     - 0
     - 21,980 bank, 57,612 top without spares
     -
     - ``w3_w6_spares.rst``
   * - W6
     - 2026-12-22
     - both
     - cells near clusters free to move aside (c1d6efa)
     - sign-off with --record, own checks
     - +49.9 bank, +24.2 top
     - 0.0
     - +15.4 bank, +12.4 top
     -
     - 0
     - 144,642 in all without spares, 2,910 spares
     -
     - ``w6_release_1v3.rst``
   * - K4
     - 2026-12-22
     - both
     - census of the W6 layouts
     - census
     -
     -
     -
     -
     -
     - 144,642 in all without spares
     -
     - ``w6_release_1v3.rst``
   * - CI6
     - 2026-12-22
     - both
     - ``.ci/run`` on commit af11edb
     - CI
     -
     -
     -
     -
     -
     -
     -
     - ``w6_release_1v3.rst``
   * - R4
     - 2026-12-22
     - both
     - release run of commit af11edb
     - sign-off with --release, own checks, hand-off
     - +49.9 bank, +24.2 top
     - 0.0
     - +15.4 bank, +12.4 top
     -
     - 0
     - 144,642 in all without spares, 2,910 spares
     -
     - ``w6_release_1v3.rst``
   * - P1
     - 2026-12-22
     - bank
     - metal-only ECO trial on the W6 base
     - ECO sign-off
     - +50.3
     - 0.0
     - +15.2
     -
     - 0
     - no cell changed, 10 nets rerouted
     -
     - ``w6_release_1v3.rst``
   * - P2
     - 2026-12-22
     - top
     - metal-only ECO trial on the W6 base
     - ECO sign-off
     - +23.6
     - 0.0
     - +11.8
     -
     - 0
     - no cell changed, 35 nets rerouted
     -
     - ``w6_release_1v3.rst``
   * - X15
     - 2026-12-22
     - top
     - banks' clock pins on chains from the root, on R4's bank
     - flat checks, flow parasitics
     - +28.1 views
     -
     - +15.5 flat FF
     -
     -
     - insertion 515.0, skew 63.5
     -
     - ``x15_x18_bank_clock.rst``
   * - X15b
     - 2026-12-22
     - top
     - chains as committed in 0a3b326, sized in each ECO round
     - flat checks, flow parasitics
     - +21.5 views
     -
     - +4.00 flat FF
     -
     -
     - insertion 483.2, skew 59.8
     -
     - ``x15_x18_bank_clock.rst``
   * - X16
     - 2026-12-22
     - both
     - X15b on the bank with derived input delays in its ECO rounds
     - flat checks, flow parasitics
     - +24.4 views
     -
     - +8.78 flat FF
     -
     -
     - insertion 485.8, skew 48.4
     -
     - ``x15_x18_bank_clock.rst``
   * - X16b
     - 2026-12-22
     - both
     - X16 with the chains sized against SS and FF
     - flat checks, flow parasitics
     - +26.2 views
     -
     - +7.75 flat FF
     -
     -
     - insertion 480.8, skew 44.8
     -
     - ``x15_x18_bank_clock.rst``
   * - X17
     - 2026-12-22
     - top
     - X15b with the tree's slew aimed at 30 ps, four threads
     - flat checks, flow parasitics
     - +24.1 views
     -
     - +7.43 flat FF
     -
     -
     - insertion 508.4, skew 49.5
     -
     - ``x15_x18_bank_clock.rst``
   * - X18
     - 2026-12-23
     - both
     - X16 with the tree's slew aimed at 30 ps, four threads
     - flat checks, flow parasitics
     - +24.8 views
     -
     - +2.74 flat FF
     -
     -
     - insertion 543.1, skew 80.8
     -
     - ``x15_x18_bank_clock.rst``
   * - W7
     - 2026-12-23
     - both
     - X16b at commit a214109
     - sign-off with --record, own checks
     - +51.2 bank, +33.8 top
     - 0.0
     - +15.4 bank, +4.9 top
     -
     - 0
     - bank FAIL sdc, top FAIL levels
     -
     - ``w7_r6_release_1v4.rst``
   * - X19
     - 2026-12-23
     - top
     - W7's top rebuilt against the bank of the P3 ECO
     - flat checks, flow parasitics
     - +22.0 views
     -
     - +15.10 flat FF
     -
     -
     - insertion 465.2, skew 42.6
     -
     - ``x15_x18_bank_clock.rst``
   * - W8
     - 2026-12-23
     - both
     - derived input delays in every bank stage (fe1a987)
     - third top ECO round
     - +41.1 bank (flow)
     -
     - +13.0 bank (flow)
     -
     -
     - 1,007 bank hold buffers
     -
     - ``w7_r6_release_1v4.rst``
   * - W9
     - 2026-12-23
     - both
     - bank inputs back at 0 (b051b28)
     - sign-off with --record
     - +49.9 bank, top FAIL electrical
     - 0.0
     - +15.4 bank
     -
     - 0
     - bank equal to R4's
     -
     - ``w7_r6_release_1v4.rst``
   * - W10
     - 2026-12-23
     - both
     - port buffers at the pin in the top's ECO (51253e8)
     - sign-off with --record, own checks, census
     - +49.9 bank, +27.5 top
     - 0.0
     - +15.4 bank, +7.8 top
     -
     - 0
     - 144,392 in all without spares, 2,912 spares
     -
     - ``w7_r6_release_1v4.rst``
   * - CI7
     - 2026-12-23
     - both
     - ``.ci/run`` on commit b4da84e
     - CI
     -
     -
     -
     -
     -
     - PASS in 7 min
     -
     - ``w7_r6_release_1v4.rst``
   * - R6
     - 2026-12-23
     - both
     - release run of commit b4da84e
     - sign-off with --release, own checks, hand-off
     - +27.5 (top), +49.9 (bank)
     - 0.0
     - +7.8 (top), +15.4 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels, CHECKS PASS, 37 hand-off files
     -
     - ``w7_r6_release_1v4.rst``
   * - P3
     - 2026-12-23
     - bank
     - metal-only ECO trial on the W9 base
     - ECO sign-off
     - +50.3
     - 0.0
     - +15.2
     -
     - 0
     - no cell changed, 10 nets rerouted
     -
     - ``w7_r6_release_1v4.rst``
   * - P4
     - 2026-12-23
     - top
     - metal-only ECO trial on the W9 and W10 bases, then on W11
     - ECO sign-off (on W11)
     - +29.9
     - 0.0
     - +7.8
     -
     - 0
     - 32 nets rerouted on M2 to M4, no cell changed; every sign-off item it ran passed
     -
     - ``w7_r6_release_1v4.rst``, ``w11_x22_last_round.rst``
   * - W11
     - 2026-12-23
     - both
     - W9 and W10 built again from 8d39147 on a new machine
     - final, abstract
     - +21.2 (top, the flow's)
     - 0.0
     -
     -
     - 0
     - the base of X21, X22 and P4; not signed off as a whole
     -
     - ``w11_x22_last_round.rst``
   * - X21
     - 2026-12-23
     - both
     - W11 with the bank's input minimum delays from the tree on
     - bank sign-off; top stopped in its second ECO round
     - +46.4 (bank)
     - 0.0
     - +14.7 (bank)
     -
     - 25,261 (top, second ECO round)
     - bank SIGNOFF PASS, 630 hold buffers, 185 on input ports; top 5,031 shorts
     -
     - ``w11_x22_last_round.rst``
   * - X22
     - 2026-12-23
     - top
     - W11 with the last ECO round keeping the banks' chains
     - sign-off, own checks
     - +26.9
     - 0.0
     - +7.8
     -
     - 0
     - top SIGNOFF PASS after its bank's run (the first, before it, FAIL on ``levels`` only); flat +27.91 / +7.83, skew 50.6; CHECKS PASS
     -
     - ``w11_x22_last_round.rst``
   * - CI8
     - 2026-12-23
     - both
     - ``.ci/run`` on commit 707c324
     - CI
     -
     -
     -
     -
     -
     - PASS in 18 min
     -
     - ``w11_x22_last_round.rst``
   * - R7
     - 2026-12-23
     - both
     - release bars on commit 6661120 (the head's flow, X22), not a release
     - sign-off with --release, own checks
     - +26.9 (top), +49.9 (bank)
     - 0.0
     - +7.8 (top), +15.4 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels, CHECKS PASS, DEFs equal X22's
     -
     - ``w11_x22_last_round.rst``
   * - W12
     - 2026-12-23
     - both
     - the mended RTL (APB side in core reset, filter write buffer), commit 3ff1608
     - sign-off ``--only slack,electrical,crossings,structure``
     - +34.1 (top), +64.6 (bank)
     - 0.0
     - +1.6 (top), +15.3 (bank)
     -
     - 0
     - top ``electrical`` FAIL, one clock pin at 72.65 ps; bank passed
     -
     - ``w12_r8_release_1v5.rst``
   * - W13
     - 2026-12-23
     - both
     - W12 with stepped-up clock drivers kept in place by the top's ECO, commit 7bb2e45
     - sign-off with --record, own checks, census
     - +37.2 (top), +64.6 (bank)
     - 0.0
     - +6.2 (top), +15.3 (bank)
     -
     - 0
     - bank SIGNOFF PASS; top FAIL on ``rebuilt`` and ``ir`` only (bump table of the new outline), both passed with it; placed 22,109 (bank) and 57,118 (top) without spares
     - 6,194.55 (bank die), 40,862 (top die)
     - ``w12_r8_release_1v5.rst``
   * - R8
     - 2026-12-23
     - both
     - release 1.5, commit 6d8bcc5, clean clone beside the lock, empty build folder
     - sign-off with --release, own checks, hand-off
     - +37.2 (top), +64.6 (bank)
     - 0.0
     - +6.2 (top), +15.3 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels (29 and 31 passed), CHECKS PASS, hand-off of 37 files; DEFs equal W13's
     -
     - ``w12_r8_release_1v5.rst``
   * - CI9
     - 2026-12-23
     - both
     - ``.ci/run`` on commit c292745
     - CI
     -
     -
     -
     -
     -
     - PASS in 7 min
     -
     - ``w12_r8_release_1v5.rst``
   * - W14
     - 2026-12-24
     - both
     - the mended APB handshake, commit aa1dab8; the bank's stages not redone
     - sign-off with --record, own checks, census
     - +27.07 (top), +64.6 (bank)
     - 0.0
     - +9.28 (top), +15.3 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels (28 and 30 passed), CHECKS PASS; placed 22,109 (bank) and 56,558 (top) without spares
     - 6,194.55 (bank die), 40,862 (top die)
     - ``w14_r9_release_1v6.rst``
   * - W15
     - 2026-12-24
     - top
     - W14 with the last ECO round taking off, at once, hold buffers with slack to spare on setup paths within 30 ps
     - ECO, flow timing
     - +26.2
     - 0.0
     - +2.7
     -
     - 0
     - hold lost; dropped
     -
     - ``w14_r9_release_1v6.rst``
   * - W16
     - 2026-12-24
     - top
     - W15 taking the buffers off one at a time, in ``func``, 15 ps kept in hand
     - ECO, flow timing
     - +20.2
     - 0.0
     - +11.0
     -
     - 0
     - flat setup +3.01 at a clock gate's clock pin, not traced; dropped
     -
     - ``w14_r9_release_1v6.rst``
   * - R9
     - 2026-12-24
     - both
     - release 1.6, commit d551066, clean clone beside the lock, empty build folder
     - sign-off with --release, own checks, hand-off
     - +27.07 (top), +64.6 (bank)
     - 0.0
     - +9.28 (top), +15.3 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels (29 and 31 passed), CHECKS PASS, hand-off of 37 files; DEFs equal W14's
     -
     - ``w14_r9_release_1v6.rst``
   * - CI10
     - 2026-12-24
     - both
     - ``.ci/run`` on commit d551066
     - CI
     -
     -
     -
     -
     -
     - PASS in 465 s
     -
     - ``w14_r9_release_1v6.rst``
   * - W17
     - 2026-12-24
     - top
     - one more cell of each bank clock chain beside the bank's clock pin, added during clock tree synthesis
     - ECO, sign-off ``--only slack,electrical``
     -
     -
     -
     -
     - 0
     - bank pins 15.0 to 16.6 ps in the flow, 21 slew misses after the last ECO round, ``electrical`` failed on data slew; dropped
     -
     - ``w17_w18_bank_clock_slew.rst``
   * - W18
     - 2026-12-24
     - both
     - a slew stage after the top's ECO rounds that splits each bank clock chain's last span, commit 005629f; the bank's stages not redone
     - sign-off with --record, own checks, census
     - +24.13 (top), +64.6 (bank)
     - 0.0
     - +8.40 (top), +15.3 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels (28 and 30 passed), CHECKS PASS; bank clock pins at most 29.21 ps on sign-off's parasitics; placed 22,109 (bank) and 56,562 (top) without spares
     - 6,194.55 (bank die), 40,862 (top die)
     - ``w17_w18_bank_clock_slew.rst``
   * - R10
     - 2026-12-24
     - both
     - release 1.7, commit 3042d23, clean clone beside the lock, empty build folder
     - sign-off with --release, own checks, hand-off
     - +24.13 (top), +64.6 (bank)
     - 0.0
     - +8.40 (top), +15.3 (bank)
     -
     - 0
     - SIGNOFF PASS at both levels (29 and 31 passed), CHECKS PASS, hand-off of 37 files; DEFs equal W18's
     -
     - ``w17_w18_bank_clock_slew.rst``
   * - CI11
     - 2026-12-24
     - both
     - ``.ci/run`` on commit 3042d23
     - CI
     -
     -
     -
     -
     -
     - PASS in 366 s
     -
     - ``w17_w18_bank_clock_slew.rst``
