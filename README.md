# Lavatera-LSQ

Lavatera-LSQ is the store-to-load disambiguation unit of an access-execute vector
engine, built for automotive grade on ASAP7 at 850 MHz (1.176 ns). The access unit
issues loads ahead of older stores whose data the execute unit delivers later. For
each load the unit finds one candidate store through a last-store table and forwards
its data, holds the load until the data arrives, or lets it take the data cache's
value. A filter of store sequence numbers then tells the commit unit which loads
must be re-executed. The block is four identical bank partitions (`lsq_bank`) and a
top (`lsq_top`) that holds sequence-number allocation, routing, the store data
queue, the forward muxes, the replay queue, the commit and check logic and the APB
registers.

![The routed top with its four banks](runs/lsq_top_final.png)

**Status of release 1.3 (commit af11edb): both levels at SIGNOFF PASS with the
release bars in the release run R4, from a clean checkout of af11edb beside
the lock folder with an empty build folder (`lock` and `record` judged), and
every own check passes (`CHECKS PASS`). R4 repeats run W6's figures exactly.
Four targets of the top's clock tree and timing are missed (below). Both
metal-only ECO trials pass their sign-off items (P1, P2).** The record is "W6
and R4: the layouts of release 1.3"
([runs/w6_release_1v3.rst](runs/w6_release_1v3.rst)). Release 1.3 keeps 1.2's
function, RTL, clock, modes, ports and outline, and adds clusters of spare
cells to the base layers of both levels (21 clusters a bank, 54 at the top,
2,910 spare cells in the block) and a metal-only ECO stage for them, tried
on a scratch change at each level ("Lavatera-LSQ plan", section "Spare
cells"; "Metal-only ECO" in [eco/](eco/README.rst)). The repository holds no
tags: release 1.2 is commit 5877095, 1.1 commit 8af669e and 1.0 commit
12c6d5d ("Release notes", [doc/release.rst](doc/release.rst), which gives the
commands that build each). The run table and the run records are in "Runs"
([runs/](runs/runs.rst)).

| run | what ran | commit | verdict |
|---|---|---|---|
| Q1 | release 1.2 rebuilt on this machine, the reference | 513ad93 | the same layouts as R3 |
| W3, W3b | spares put in after global placement | 9836b1c, 9c71bad | bank SIGNOFF FAIL on one slew pin, setup +29.9 ps; the bank's routed tree over the clock slew limit ([runs/w3_w6_spares.rst](runs/w3_w6_spares.rst)) |
| X11 to X14 | spare placement, insertion after the tree, tree slew targets, top hold margin, in scratch folders | | [runs/w3_w6_spares.rst](runs/w3_w6_spares.rst) |
| W4, W5 | spares put in at the end of the tree stage | 0e5ed9c, e080268 | W4: bank SIGNOFF PASS, top FAIL on one port net at 71.1 ps; W5: clusters spread, own spare check failed |
| W6 | whole flow, sign-off with `--record`, own checks | c1d6efa (record in 35864e9) | SIGNOFF PASS, SIGNOFF PASS, CHECKS PASS |
| K4 | census of the W6 layouts | 35864e9 | totals equal sign-off's |
| CI6 | `.ci/run` in a clean clone with an empty HOME | af11edb | PASS in 7 min (its one `FLOORPLAN CHECK FAIL` line is the check's own self-test) |
| R4 | `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean clone beside the lock | af11edb | SIGNOFF PASS, SIGNOFF PASS, CHECKS PASS; hand-off of 37 files |
| P1, P2 | `make eco-trial` on the W6 base, bank and top | c8ab3fb | every item of equiv, rtl, frozen, structure, timing, routing, drc, lvs, electrical passed; only M1 to M4 and V1 to V3 changed |

## Targets and results

Every figure below is from the release run R4 at commit af11edb, which
equals run W6's, the census rows from K4 on the same layouts. Release 1.2's
figure (R3, 5877095) follows in brackets where it moved.

| target | limit | bank | top |
|---|---|---|---|
| spare cells, clusters with the whole mix | about 2% of placed cells | 442 in 21 clusters, 1.97% | 1,142 in 54 clusters, 1.98% |
| farthest logic cell from a complete cluster (own check) | 20 um | 15.80 um | 15.78 um |
| block power on the workload, spares in | at most 100 mW | 15.24 mW | 96.42 mW for the block (96.33) |
| placed cells without spares, four banks and the top | at most 145,000 | 22,016 (21,946) | 56,578 (57,079); 144,642 in all (144,863) |
| setup at SS, OCV and 4% aging (`func`) | at least 1.0's and no more than 5 ps below 1.2's | +49.9 ps (+48.7) | **+24.2 ps (+33.9): missed**, 1.0's +14.0 kept |
| setup without aging (`func_fresh`), SS | 1.176 ns | +81.7 ps (+80.6) | +56.9 ps (+64.5) |
| hold at SS and FF, fresh and aged (worst, FF) | the same rule | +15.4 ps (+14.6) | +12.4 ps (+10.5) |
| flat timing through the banks (own check) | the same rule | | setup +41.81 ps (+31.40), **hold +0.20 ps (+10.98): missed**, below 1.0's +3.42 |
| insertion and skew through the hierarchy (own check) | 500 ps and 50 ps (specification 595 and 100) | | **545.8 ps and 83.4 ps (486.8, 34.0): missed**, the specification's met |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | pass, 0.38 um longest below M5 | pass, 0.35 um longest below M5 (0.29) |
| static drop per rail, 3 mW added per SRAM (estimate) | shares 0.3% bank, 1.7% top | 0.247% | 1.439% |
| bank starting utilization (floorplan rule) | 52% | 52.3% | |
| outline | die area as 1.2's | 134.136 x 44.820 um, 6,011.98 um² | 282.528 x 141.480 um, 39,972.1 um² |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 99.7% |
| mutants caught, all and control, locked bench alone | 85%, 70% | 93.3%, 95% | 96.7%, 70% |
| gate-level runs, equivalence, crossings, LVS, DRC, electrical | pass | pass | pass |

The spares go in at the end of the clock tree stage, into free sites near
their places with only nearby logic cells free to move, so that placement
and tree stay as the flow built them. Put in after global placement, they
moved the bank's clock root and cost 19 ps of setup (runs W3 and W3b). The
top's four misses come from its own tree: the bank's timing views moved with
its spares, and the top placed and treed against them built 963 tree
buffers where 1.2 built 856, with its commit and replay registers last
([runs/w6_release_1v3.rst](runs/w6_release_1v3.rst), "Targets missed").

Hold buffers are 1,036 a bank (1.2: 985) and 3,348 at the top (3,344). About
half of them sit on input ports at both levels (596 a bank and 1,796 at the
top, K4). The port budgets give every input a minimum delay of zero from the
mean clock arrival, so in hold an input may change with the edge, and a
register clocked later than the mean needs the difference in delay cells.

Surviving mutants on the locked bench: at the bank, the `rsp_ssn_out` reset,
a response gate held open (power only) and `rst_n` stuck at 0 in the enable
of the third stage-4 gate copy of lane 0. At the top, survivors of 1.1's
kind remain (sign-off's `mutants` item lists them in W6's log). They have no
better test yet.

## What sign-off covered

| check | what it covered |
|---|---|
| DRC | the kit's deck on a sample of windows only: in W6, 36 of the bank's 70 and 87 of the top's 435. Markers in rules that stock blocks also break are not judged: 21,546 in 14 rules at the bank, 124,009 in 17 rules at the top. |
| LVS | the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The register files, and at the top the banks, are taken as their LEF pins. |
| equivalence | with `scan_en` at 0, and without the `scan_out` bits. |
| rtl | every compare point proved at both levels in W6. |
| antenna | not judged: the kit has no antenna rules. |
| top timing | the banks by their timing views, so the top's own slack rests on them. Flat timing through the banks' netlists is the project's own check. |

The register files have a typical timing view only. Every slack on a path
through a register file, every power figure and every drop figure are estimates,
as the integration notes explain ("Lavatera-LSQ integration", section
"Estimates").

## What is open

* Four targets of release 1.3 are missed at the top in W6: setup +24.2 ps
  (no more than 5 ps below 1.2's +33.9 was the target), flat hold +0.20 ps
  (1.0's +3.42), insertion 545.8 ps and skew 83.4 ps through the hierarchy
  (500 and 50; the specification's 595 and 100 are met). The top's tree,
  built against the bank views that moved with the bank's spares, clocks the
  commit and replay registers late. Two whole builds with the spares in (W4,
  W6) did not bring back 1.2's tree; a tree balanced for the new views was not
  tried. Every sign-off item and own check passes.
* About half of all hold buffers still sit on input ports (596 a bank and
  1,796 at the top, K4), because the port budgets give inputs a minimum delay
  of zero from the mean clock arrival. No fix was made in this release.
* The bank's three and the top's mutant survivors have no better test yet; the
  top's control score sits at its bar of 70% on the locked bench.
* A register added by a metal-only ECO joins no scan chain, so its scan
  coverage is lost; the trial's new registers are listed in "Metal-only ECO"
  in `eco/`.
* The `scan_en` tree (1,172 cells at the top, 528 a bank) and the 1,262
  bank-output repeaters were left as the flow builds them, since the block is
  within its cell target and `scan_en` is constant in every functional mode; a
  pipelined `scan_en` and a copy per bank side were not tried (K4).
* The hand-off's flat timing report (R4) reads setup +39.04 ps and hold 0.00 ps
  at SS in `func`, 2.77 and 0.20 ps below the own flat check; the two differ
  only by extraction (hand-off SPEF against sign-off's). It lists 2,651 drivers
  without parasitics, each an open spare output or an input port without a
  load.
* The top's router does not use the reserved M6 tracks yet: it crosses the
  banks on M7. The tracks are open and on its grid.
* Sign-off's `lef` item does not run on ASAP7. The top's abstract is checked
  instead by `make check-abstract-lsq_top` (part of `make checks`), which
  passed in W6.
* The pipeline model's bounds follow the model's own timing, which differs from
  the specification in three places ("Protocol models", section "What the
  models leave out"), and loads that get RETRY carry no age.

## Building

The project needs the installed tools listed in "Tools" ([tools/](tools/README.rst))
for synthesis, place and route, simulation and equivalence, and OpenROAD, Verilator,
KLayout, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Builds go to `build/`, which in a working copy is a link to a
cache folder outside the checkout (`ln -s /var/cache/lavatera/build build`); CI and
a release start with an empty one. A stage is redone when the content of its inputs
changes.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on both levels, the bank through global placement with its checks, equivalence of that netlist, the early constraint check of both levels, the floorplan and scan targets, and the own checks' self-test |
| `make place` | both levels through placement |
| `make final` | both levels to routed databases and GDS, the top on the routed bank's abstract |
| `make handoff` | the hand-off views under `build/handoff/`: for each level GDS, LEF abstract, Liberty by corner, netlist, SPEF, SDC by mode and the routed database, with the technology script and a manifest |
| `make signoff` | every level from the checkout to GDS and both abstracts, the sign-off command on each level, then the project's own checks (`make checks`); `SIGNOFF_FLAGS=--release` or `--record` is passed to both runs |
| `make reports` | aged timing, transition and clock-net layer reports of the final layouts under `build/handoff/reports/` |
| `make census` | placed cells by function and workload power by unit of each level's final layout, checked against sign-off's `placed_cells` and `power_mw`, in `build/reports/` |
| `make eco-trial` | the metal-only ECO trial: patches a copy of the RTL with `eco/trial/LEVEL.patch`, synthesizes it, wires the spares of the routed base by `eco/trial/LEVEL_map.tcl` and signs each level off with `signoff/LEVEL_eco.toml` (outside `make signoff` and CI) |
| `make model` | the two Murphi protocol models and a planted stall that must be caught (needs the `rumur` package; outside CI) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/models/` | behavioural models of the register-file macros |
| `tb/` | the self-checking top-level testbench, its reference model and core model |
| `model/` | protocol models |
| `constraints/` | the SDC of each level, by mode |
| `flow/` | technology setup and the layout stages of each level |
| `tools/` | everything that names the four tools, their versions and hooks |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `eco/` | the metal-only ECO trial: RTL patches, spare maps and notes |
| `doc/` | "Lavatera-LSQ interface", "Lavatera-LSQ bank interface", "Lavatera-LSQ plan", "Lavatera-LSQ integration" and "Lavatera-LSQ design review" |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | test inputs written here (`cases/`) and the wrapper that checks the top's abstract (`abstract/`); nothing is taken from elsewhere |
