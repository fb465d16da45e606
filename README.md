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

**Status of release 1.1: both levels at SIGNOFF PASS with the release bars in
the release run R2, from a clean checkout of commit 8af669e beside the lock
folder with an empty build folder (`lock` and `record` judged); the project's
own checks pass but one, `check-clock-layers-lsq_top`, on one clock net that
the pending list carries, so the own checks do not all pass.** Commit 8af669e
is tagged `v1.1`. Release 1.1 clock-gates every register array and data
pipeline stage of both levels, keeps resets only where the function needs them
and reads no register file for a request that a flush cancels ("Lavatera-LSQ
plan", section "Clocks, resets and modes"). Release 1.0 is commit 12c6d5d,
tagged `v1.0` ("Release notes", [doc/release.rst](doc/release.rst)). The run
table and the run records are in "Runs" ([runs/](runs/runs.rst)).

| run | what ran | commit | verdict |
|---|---|---|---|
| F21, F22 | the whole sign-off command with `--record` on the layouts of F20 | 20b2f13 | SIGNOFF PASS, SIGNOFF PASS |
| C4 | the project's own checks (`make checks`) on F20 | 20b2f13 | CHECKS FAIL: `check-clock-layers-lsq_top` (two clock nets that the ECO split, 3.70 and 2.02 um on M4) |
| F23 | the top rebuilt from its ECO with the clock nets kept on the clock layers | 89b31e1, 8af669e | one clock net still 2.16 um on M2 (pending) |
| R2 | `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout beside the lock | 8af669e | SIGNOFF PASS, SIGNOFF PASS, CHECKS FAIL on `check-clock-layers-lsq_top` (pending); hand-off of 35 files |
| CI2 | `.ci/run` in a clean clone with an empty HOME | 8af669e | FAIL: the bank's floorplan target of 52% utilization (45.5%) |
| CI3 | the same, with the target at 46% and the plan's reason | 1cdbebd | PASS in 12 min 44 s, beside R2 |
| K1, K2 | census of the 1.0 layouts and of F20 | | [runs/census_1v0.rst](runs/census_1v0.rst), [runs/census_1v1.rst](runs/census_1v1.rst) |

## Targets and results

Every figure below is from the release run R2 at commit 8af669e unless the row
says otherwise; release 1.0's figure (R1, 12c6d5d) is in brackets where it
moved. F21, F22 and C4 (commit 20b2f13) gave the same figures but for the top's
cell count (57,174), power (95.18 mW), flat setup (+7.20 ps), skew (76.0 ps) and
insertion (561.1 ps).

| target | limit | bank | top |
|---|---|---|---|
| block power on the workload, banks at their own run | at most 100 mW (1.0: 114.67 mW) | 14.91 mW (18.38) | 95.19 mW for the block |
| placed cells, four banks and the top | at most 145,000 (1.0: 169,549) | 21,673 (26,322) | 57,194 (64,261); 143,886 in all |
| flops behind a clock gate (K2, on F20) | | 2,538 of 2,583 | 6,570 of 7,704 |
| setup at SS, OCV and 4% aging (`func`) | 1.176 ns | +7.9 ps (+34.9) | +11.9 ps (+14.0) |
| setup without aging (`func_fresh`), SS | 1.176 ns | +42.8 ps (+67.1) | +37.4 ps (+43.0) |
| hold at SS and FF, fresh and aged (worst, FF) | 0 ps | +7.5 ps (+13.7) | +12.3 ps (+4.4) |
| flat timing through the banks (own check) | 0 ps | | setup +7.38 ps (+16.10), hold +7.44 ps (+3.42) |
| skew and insertion through the hierarchy (own check) | 100 ps, 595 ps | | 77.4 ps (23.1), 562.5 ps (415.5) |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | pass | fail: one net of 2.16 um on M2 (pending) |
| static drop per rail, 3 mW added per SRAM (estimate) | 2%, shared 0.3% bank and 1.7% top | 0.244% | VDD 1.337%; with the bank 1.581% VDD, 1.435% VSS |
| outline | 140.94 x 46.98 um bank, 295.92 x 147.96 um top | 6,621.4 um² | 43,784.3 um² |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 99.7% |
| mutants caught, all and control, locked bench alone | 85%, 70% | 96.7%, 95% | 93.3%, 70% |
| gate-level runs, equivalence, crossings, LVS, DRC, electrical | pass | pass | pass |

Margins that fell below release 1.0's, and why:

* Bank setup (+7.9 ps against +34.9 ps) and flat setup (+7.38 ps against
  +16.10 ps). Each entry's gated branch spans the whole bank, so the bank's
  insertion delay rose from about 235 to 330 to 360 ps and the top balances
  its registers to it. The port budgets count from the mean clock arrival, and
  the 5% OCV derate on the longer insertion widens the hold window of every
  port's first register. The hold buffers there sit on setup paths from the
  same ports ("B19 and the clock tree behind the bank's entry gates",
  "F12 to F20: the gated block to the end").
* Bank hold (+7.5 ps against +13.7 ps), for the same reason. Top hold and flat
  hold rose.
* Top setup (+11.9 ps against +14.0 ps).

Surviving mutants on the locked bench: at the bank, the `rsp_ssn_out` reset
(as in 1.0) and a response gate held open (power only). At the top, eight:
an inverted clock into one entry gate of a bank, one bit of replay insert data
for entry 5, the reset of `u_commit.cmt_idle` from the APB reset synchronizer,
the replay port gate's reset term, one bit of the APB address compare, one term
of a check queue bank gate, and two flush terms of the bank's lookup (`s4_valid`
and the table read enable) that the top repeats. They have no better test yet,
and the top's control score sits at its bar of 70%. An extra bench of six more
random runs of the top's bench (CI3) caught none of them.

## What sign-off covered

| check | what it covered |
|---|---|
| DRC | the kit's deck on a sample of windows only: 36 of the bank's 75 and 90 of the top's 450. Markers in rules that stock blocks also break are not judged: 22,754 in 11 rules at the bank, 132,994 in 16 rules at the top (F21, F22). |
| LVS | the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The register files, and at the top the banks, are taken as their LEF pins. |
| equivalence | with `scan_en` at 0, and without the `scan_out` bits. |
| antenna | not judged: the kit has no antenna rules. |
| top timing | the banks by their timing views, so the top's own slack rests on them. Flat timing through the banks' netlists is the project's own check. |

The register files have a typical timing view only. Every slack on a path
through a register file, every power figure and every drop figure are estimates,
as the integration notes explain ("Lavatera-LSQ integration", section
"Estimates").

## What is open

* The own clock-layer check fails at the top on one clock net above the leaves
  (2.16 um on M2 beside a pin, 1.5 um allowed), after three attempts in the
  ECO; it stands in `signoff/pending` with the attempts.
* The own checks do not all pass: see the clock-layer item above.
* Setup margins of the bank and of flat timing are below release 1.0's (see
  above). Three attempts at the cause (tree settings, the drain buffer back on
  enable flops, clock nets split by the ECO) are recorded; a gated branch per
  region of the bank, which would make the entries' branches local, was not
  tried.
* The eight top and two bank mutant survivors have no better test yet.
* The `scan_en` tree and the buffers on the bank outputs were left as they are
  (census K2); a pipelined `scan_en` was not tried.
* The top's router does not use the reserved M6 tracks yet: it crosses the banks
  on M7. The tracks are open and on its grid.
* Sign-off's `lef` item, which compares a LEF with its layout, does not run on
  ASAP7. The top's abstract is checked instead by `make check-abstract-lsq_top`
  (part of `make checks`), which runs the sign-off `macros` item on a wrapper
  that places the top as a macro and compares the LEF's pins with the GDS. It
  passed on the views of R2.
* The pipeline model's bounds follow the model's own timing, which differs from
  the specification in three places (`model/README.rst`), and loads that get
  RETRY carry no age.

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
