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

**Status of release 1.2: both levels at SIGNOFF PASS with the release bars in
the release run R3, from a clean checkout of commit 5877095 beside the lock
folder with an empty build folder (`lock` and `record` judged), and every own
check passes (`CHECKS PASS`). Every target of release 1.2 is met.** Commit
5877095 is tagged `v1.2`. Release 1.2 gives every bank clock gate one copy per
column region of the bit-sliced bank, so that no gated branch crosses the bank,
sizes the bank by the floorplan rule at the specification's 52% starting
utilization again, re-derives the top's outline around the smaller banks, and
repairs timing to margins kept in hand ("Lavatera-LSQ plan", sections "Clock
gating", "Bank area" and "Repair margins"). Release 1.1 is commit 8af669e,
tagged `v1.1`, and release 1.0 is commit 12c6d5d, tagged `v1.0` ("Release
notes", [doc/release.rst](doc/release.rst)). The run table and the run records
are in "Runs" ([runs/](runs/runs.rst)).

| run | what ran | commit | verdict |
|---|---|---|---|
| W1 | the whole flow and sign-off of the H12 layouts on a new machine | 0dfed24 | bank SIGNOFF FAIL on `rtl` (reader error), top `rebuilt` and `ir` on stale bump points; both mended |
| X4 to X10 | repair margins in scratch builds | | [runs/w1_x9_repair_margins.rst](runs/w1_x9_repair_margins.rst) |
| W2 | whole flow with `--record`, then the fourth top ECO round | 63f5aff, 7534d1e | SIGNOFF PASS, SIGNOFF PASS, CHECKS PASS; figures recorded |
| R3 | `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout beside the lock | 5877095 | SIGNOFF PASS, SIGNOFF PASS, CHECKS PASS; hand-off of 35 files |
| CI5 | `.ci/run` in a clean clone with an empty HOME | 5877095 | PASS in 12 min 2 s (its one `FLOORPLAN CHECK FAIL` line is the check's own self-test on a wrong layout) |
| K3 | census of the W2 layouts (the same as R3's) | 5877095 | [runs/census_1v2.rst](runs/census_1v2.rst) |

## Targets and results

Every figure below is from the release run R3 at commit 5877095 (the census
rows from K3 on the same layouts). Release 1.0's figure (R1, 12c6d5d) and
release 1.1's (R2, 8af669e) follow in brackets as (1.0; 1.1) where they moved.

| target | limit | bank | top |
|---|---|---|---|
| block power on the workload, banks at their own run | at most 100 mW | 15.24 mW (18.38; 14.91) | 96.33 mW for the block (114.67; 95.19) |
| placed cells, four banks and the top | at most 145,000 | 21,946 (26,322; 21,673) | 57,079 (64,261; 57,194); 144,863 in all (169,549; 143,886) |
| setup at SS, OCV and 4% aging (`func`) | at least 1.0's | +48.7 ps (+34.9; +7.9) | +33.9 ps (+14.0; +11.9) |
| setup without aging (`func_fresh`), SS | 1.176 ns | +80.6 ps | +64.5 ps |
| hold at SS and FF, fresh and aged (worst, FF) | at least 1.0's | +14.6 ps (+13.7; +7.5) | +10.5 ps (+4.4; +12.3) |
| flat timing through the banks (own check) | at least 1.0's | | setup +31.40 ps (+16.10; +7.38), hold +10.98 ps (+3.42; +7.44) |
| insertion and skew through the hierarchy (own check) | 500 ps and 50 ps (specification 595 and 100) | | 486.8 ps (415.5; 562.5), 34.0 ps (23.1; 77.4) |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | pass, 0.38 um longest below M5 | pass, 0.29 um longest below M5 |
| static drop per rail, 3 mW added per SRAM (estimate) | shares 0.3% bank, 1.7% top | 0.247% | 1.439% |
| bank starting utilization (floorplan rule) | 52% | 52.3% (52%; 45.5%) | |
| outline | die area below 1.0's | 134.136 x 44.820 um, 6,011.98 um² (6,621.4) | 282.528 x 141.480 um, 39,972.1 um² (43,784.3) |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 99.7% |
| mutants caught, all and control, locked bench alone | 85%, 70% | 93.3%, 95% | 96.7%, 70% |
| gate-level runs, equivalence, crossings, LVS, DRC, electrical | pass | pass | pass |

The margins came back from the repairs themselves: every setup repair had
stopped at zero slack. The bank now repairs setup to 40 ps and hold to 9 ps,
the top setup to 20 ps, and the top's ECO runs four rounds (runs X4 to X9 and
W2). The gate copies per region took the bank's tree from 649 to 430 cells and
its clock wire from 18,556 to about 11,000 um (runs H1 to H10). Hold buffers are
985 a bank (1.1: 1,015) and 3,344 at the top (3,535), about half of them on
input ports at both levels (K3).

Surviving mutants on the locked bench: at the bank, the `rsp_ssn_out` reset (as
in 1.0), a response gate held open (power only) and, new with the gate copies,
`rst_n` stuck at 0 in the enable of the third stage-4 gate copy of lane 0. At
the top, survivors of 1.1's kind remain (sign-off's `mutants` item lists them
in R3's log). They have no better test yet.

## What sign-off covered

| check | what it covered |
|---|---|
| DRC | the kit's deck on a sample of windows only: 36 of the bank's 75 and 90 of the top's 450. Markers in rules that stock blocks also break are not judged: 22,754 in 11 rules at the bank, 132,994 in 16 rules at the top (R2; R3: 21,616 markers in 11 rules at the bank on 36 of 70 windows, 125,201 in 18 rules at the top on 87 of 435). |
| LVS | the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The register files, and at the top the banks, are taken as their LEF pins. |
| equivalence | with `scan_en` at 0, and without the `scan_out` bits. |
| rtl | every compare point proved at both levels in R3; the point `u_apb.read_data_core[4]`, which rested on 20,000 random cycles in 1.1, is proved since the replay occupancy is counted in carry-save stages. |
| antenna | not judged: the kit has no antenna rules. |
| top timing | the banks by their timing views, so the top's own slack rests on them. Flat timing through the banks' netlists is the project's own check. |

The register files have a typical timing view only. Every slack on a path
through a register file, every power figure and every drop figure are estimates,
as the integration notes explain ("Lavatera-LSQ integration", section
"Estimates").

## What is open

* The bank's three and the top's mutant survivors have no better test yet; the
  top's control score sits at its bar of 70% on the locked bench.
* The `scan_en` tree (1,138 cells at the top, 533 a bank) and the 1,256
  bank-output repeaters were left as the flow builds them, since the block is
  within its cell target and `scan_en` is constant in every functional mode; a
  pipelined `scan_en` and a copy per bank side were not tried (K3).
* The hand-off's flat timing report reads 29 nets without parasitics, each named
  with its reason in the report, and 4.68 ps less setup than the own flat check
  at SS in `func`; the two differ only by extraction (hand-off SPEF against
  sign-off's).
* The top's router does not use the reserved M6 tracks yet: it crosses the
  banks on M7. The tracks are open and on its grid.
* Sign-off's `lef` item does not run on ASAP7. The top's abstract is checked
  instead by `make check-abstract-lsq_top` (part of `make checks`), which
  passed in R3.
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
| `doc/` | "Lavatera-LSQ interface", "Lavatera-LSQ bank interface", "Lavatera-LSQ plan", "Lavatera-LSQ integration" and "Lavatera-LSQ design review" |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | test inputs written here (`cases/`) and the wrapper that checks the top's abstract (`abstract/`); nothing is taken from elsewhere |
