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

**Status: both levels at SIGNOFF PASS, and the project's own checks pass**, in
the release run R1: a clean checkout of commit 12c6d5d with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release`, which builds both levels to GDS
and runs the sign-off command on each with the release bars, then the own checks,
and `make handoff`. The RTL is that of commit f5337bb (frozen). Release 1.0 is
commit 12c6d5d, tagged `v1.0` ("Release 1.0", [doc/release.rst](doc/release.rst)). The run table and
the run records are in "Runs" ([runs/](runs/runs.rst)).

| run | what ran | commit | verdict |
|---|---|---|---|
| R1 | release run of both levels and the own checks, clean checkout | 12c6d5d | SIGNOFF PASS, SIGNOFF PASS, CHECKS PASS |
| F10, F11 | the whole sign-off command with `--record` on the same layouts | 12c6d5d | SIGNOFF PASS, SIGNOFF PASS |
| C3 | the project's own checks (`make checks`) on F10 and F11 | 12c6d5d | CHECKS PASS |

## Targets and results

Every figure below is from R1 at commit 12c6d5d unless the row says otherwise.

| target (the specification's) | limit | bank | top |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, OCV and 4% aging (`func`) | 1.176 ns | +34.9 ps | +14.0 ps |
| setup without aging (`func_fresh`), SS | 1.176 ns | +67.1 ps | +43.0 ps |
| hold at SS and FF, fresh and aged (worst, FF) | 0 ps | +13.7 ps | +4.4 ps |
| flat timing through the banks (own check) | 0 ps | | setup +16.10 ps (`func` SS), hold +3.42 ps (`shift` FF) |
| APB and scan shift clocks, setup in `shift` at SS | 100 MHz | +4270.5 ps | +242.6 ps |
| uncertainty, port budgets, derates | 35 / 8 ps; 470, 640, 590, 530 ps; 5% OCV, 4% aging | pass | pass |
| skew and insertion through the hierarchy (own check) | 100 ps, 595 ps | | 23.1 ps, 415.5 ps |
| maximum transition, data and clock | 70 ps, 40 ps | 63.4 ps data | 63.2 ps data |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | 0.29 um below M5 at a pin | 0.18 um below M5 at a pin |
| SLVT share (own check) | at most 28% | 11.2% | 5.7% |
| partition layers, M6 tracks left to the top (own check) | M1 to M6, a third | 253 of 733 open (34.5%), all on the top's grid in every copy | |
| top layers, channel width (own check) | M7, at most 12 um | | M7, 10.07 um |
| outline | 2:1; die area 6,555 to 6,690 um² (bank), 43,340 to 44,230 um² (top) | 140.94 x 46.98 um, 6,621.4 um² | 295.92 x 147.96 um, 43,784.3 um² |
| static drop per rail, 3 mW added per SRAM (estimate) | 2%, shared 0.3% bank and 1.7% top | 0.244% | VDD 1.647%, VSS 1.242%; with the bank 1.891% and 1.477% |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| planned size: synthesized cells within 1.5 times the `cells` ceiling | 48,000 a bank, 32,000 top | 16,485 synthesized, 26,322 placed | 36,125 synthesized, 64,261 placed; 169,549 placed in all (112,000 estimated) |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 99.7% |
| mutants caught, all and control (bank: its own bench alone) | 85%, 70% | 28 of 30, 20 of 20 | 29 of 30, 18 of 20 |
| gate-level runs, equivalence, crossings, LVS, DRC | pass | pass | pass |
| protocol models (`make model` at 96b0501, outside CI) | under five minutes | | 217 s and 154 s, planted stall caught |

The surviving mutants change no output that the specification constrains: a
clock gate's SE pin at both levels (the register file behind every gate ignores
clock edges while its enable is low), the bank's `rsp_ssn_out` reset (a free
output), and at the top an extra lookup on an unused bank lane and a bank
stage-3 cancel that the top repeats itself, which the bank's own bench catches.
The arguments are in "Mutant survivors at both levels"
([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).

## What sign-off covered

| check | what it covered |
|---|---|
| DRC | the kit's deck on a sample of windows only: 36 of the bank's 75 and 90 of the top's 450. Markers in rules that stock blocks also break are not judged: 20,113 in 12 rules at the bank, 121,140 in 18 rules at the top. |
| LVS | the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The register files, and at the top the banks, are taken as their LEF pins. |
| equivalence | with `scan_en` at 0, and without the `scan_out` bits. |
| antenna | not judged: the kit has no antenna rules. |
| top timing | the banks by their timing views, so the top's own slack rests on them. Flat timing through the banks' netlists is the project's own check. |

The register files have a typical timing view only. Every slack on a path
through a register file, every power figure and every drop figure are estimates,
as the integration notes explain ("Lavatera-LSQ integration", section
"Estimates").

## What is open

* Flat hold at FF is the thinnest margin of the block (+3.42 ps in `shift`,
  +3.66 ps in `func`). It passes, but leaves little for a chip-level tree.
* The top's router does not use the reserved M6 tracks yet: it crosses the banks
  on M7. The tracks are open and on its grid.
* Sign-off's `lef` item, which compares a LEF with its layout, does not run on
  ASAP7. The top's abstract is checked instead by `make check-abstract-lsq_top`
  (part of `make checks`), which runs the sign-off `macros` item on a wrapper
  that places the top as a macro and compares the LEF's pins with the GDS.
* The pipeline model's bounds follow the model's own timing, which differs from
  the specification in three places (`model/README.rst`), and loads that get
  RETRY carry no age.
* The placed total of 169,549 cells is half as much again as the 112,000
  estimated. The plan gives where the layout adds cells ("Lavatera-LSQ plan",
  section "Sizes and margins").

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
