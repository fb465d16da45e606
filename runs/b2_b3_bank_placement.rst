=========================
B2 and B3: bank placement
=========================

Timing-driven global placement adds a quarter of the bank's cell area, and
the question was whether to let it repair inside placement or leave the
repair to the later stages. Almost all of the added cells are buffers and
inverters for the 70 ps slew limit at SS. Every ``ck_``, ``st_`` and ``lk_``
input bit fans out to all the entries, and ``scan_en`` reaches 2,583 scan
enable pins and gets its tree here. From global placement::

    +628 um2, +25.3% cell area during timing-driven global placement

B2 ran the same floorplan and netlist with and without the repair
inside global placement (``-keep_resize_below_overflow 0`` for the second),
followed by the same detailed placement script.

=========================  ===================  ===================
after placement            repair in global     repair later only
                           placement (kept)
=========================  ===================  ===================
cell area                  4,107 um² (66%)      4,104 um² (66%)
cells                      25,301               23,664
WNS                        +60.2 ps             +56.0 ps
die area over 100% demand  6%                   11%
tracks over 115%           10                   71
=========================  ===================  ===================

The area ends the same either way, because the later repair adds 5,634
buffers instead. Placing them during global placement halves the congestion,
so it was kept.

B3 is the CI flow through placement (``make place-lsq_bank`` in the build
folder, four threads, 32 s in all) with that choice. From its reports::

    floorplan 52.1%, scan swap 2,583 flops, 4 chains of 645/646/646/646
    global placement: macro, supply and constraint checks passed, WNS after stitch (estimate) -64.7 ps
    place: WNS +54.2 ps, TNS 0, 24,380 cells (LVT 13.7%, RVT 77.6%, SLVT 8.6%), area 4,056 um2
    routability: will route, tightest 117% at (70.7, 13.7), 6% of the die over 100%

The tightest spot is the pin column of the lane 1 table copy. The worst path
runs from the ``ck_ssn`` inputs through the check's SSN range compare over
every entry to ``c2_entry_hit``, about 20 gates, and the next from
``flush_ssn`` to the ``st_room`` count. In this run the bank's SDC still gave
the inputs 350 ps outside, before the budgets of the plan (412 ps in, 706 ps
out) were set, so the margin of these input paths is smaller now.

The global placement stage was also run on broken copies (a constraint on a
missing port, an output without a delay, overlapping and misplaced register
files), and each stopped the stage with the expected reasons.

Not checked
===========

Hold was reported only with ideal clocks at this stage. B3 has not been
repeated with the 412 ps input budget, nor in the 141 x 47 um shape.
