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

**Status of release 1.5 (commit 6d8bcc5): both levels at SIGNOFF PASS in
the release run R8, from a clean clone beside the lock folder with an empty
build folder, with `--release` (`lock` and `record` judged), and every own
check passes (`CHECKS PASS`).** R8 built the layouts byte for byte as run
W13 (same DEFs), and its `make handoff` wrote 37 files and their README (581
MB), whose manifest names 6d8bcc5 with a clean work tree. Release 1.5 mends two faults
of 1.4's RTL. An APB access to a core register while the core was held in
reset before `clk` ran hung the bus or returned power-up data; the APB side
now samples the core reset itself and answers such an access with PSLVERR
and data 0. A check whose filter read met a drain to another index of the
same filter row answered `rex` 1; the bank now holds such a filter write in a
one-row buffer, so every check answers from its own filter entry, as the
requirements ask. The testbench has a run for each (`apb_core_held`,
`drain_check_row`), which fails on 1.4's RTL. The interface documents were
corrected in nine places. The buffer enlarges the bank, so the block's
outline is now 285.552 x 143.100 um (1.4: 282.528 x 141.480 um), and the top's
last ECO round keeps a clock driver that it steps up in place. The record is
"W12, W13 and R8" ([runs/w12_r8_release_1v5.rst](runs/w12_r8_release_1v5.rst)).
The repository holds no tags: release 1.4 is commit b4da84e, 1.3 commit
af11edb, 1.2 commit 5877095, 1.1 commit 8af669e and 1.0 commit 12c6d5d
("Release notes", [doc/release.rst](doc/release.rst), which gives the commands
that build each). The run table is in "Runs" ([runs/](runs/runs.rst)); the
rows below are the runs of releases 1.4 and 1.5.

| run | what ran | commit | verdict |
|---|---|---|---|
| X15 to X18 | the top's tree with the banks' pins on chains, on 1.3's bank and on a bank with derived input delays | scratch folders | insertion 545.8 to 480.8 ps, skew 83.4 to 44.8 ps (the flow's parasitics) |
| W7 | whole flow and sign-off with `--record` | a214109 | bank FAIL on `sdc` (its port entries), top FAIL on `levels` only; CHECKS PASS; its bank took the derived input delays in its ECO rounds only, which a clean build does not reproduce |
| W8 | whole flow with the bank's input delays in every stage | fe1a987 | the bank's own tree moved (setup +41.1 ps in the flow), the top's third ECO round stopped on 4,610 shorts |
| W9 | whole flow, bank inputs back at 0 | b051b28 | bank SIGNOFF PASS (equal to R4's bank), top FAIL on one port net at 71.05 ps |
| W10 | W9 with port buffers at the pin in the top's ECO | 51253e8 | top SIGNOFF PASS, CHECKS PASS |
| X19 | the top rebuilt against the bank of the P3 trial ECO | scratch | insertion 465.2 ps, skew 42.6 ps |
| CI7 | `.ci/run` in a clean clone with an empty HOME | b4da84e | PASS in 7 min |
| R6 | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, from a clean clone beside the lock | b4da84e | SIGNOFF PASS (bank, 29 passed), SIGNOFF PASS (top, 31 passed), CHECKS PASS, in 42 min; `make handoff` wrote 37 files (its first call was stopped with the session; a second call in the same build folder finished it in 2 min) |
| P3, P4 | metal-only ECO trial, bank on W9, top on W9, W10 and W11 | 682fdd2 (top map) | P3 passed its items; P4 passed all 15 checks it ran on W11 (setup +29.9, hold +7.8 ps) |
| W11 | W9 and W10 built again from 8d39147 (the flow of b4da84e) on a new machine | 8d39147 | bank sign-off +49.9 / +15.4 ps, 15.24 mW, as W9; top slack +27.5 / +7.8 ps and wire length as W10 (`--only slack,routing`); the base of P4, X21 and X22 |
| X21 | W11 with the bank's input minimum delays from the tree on | scratch (the delays), 894ed3d (the reading) | bank SIGNOFF PASS +46.4 / +14.7 ps, 185 hold buffers on input ports; the top's second ECO round stopped on 5,031 shorts |
| X22 | W11 with the last ECO round keeping the banks' chains | 5841703 | top SIGNOFF PASS (30 passed, run after its bank's) +26.9 / +7.8 ps, 96.46 mW; flat +27.91 / +7.83 ps, insertion 481.8 ps and skew 50.6 ps, CHECKS PASS |
| CI8 | `.ci/run` in a clean clone with an empty HOME | 707c324 | PASS in 18 min |
| R7 | `make signoff SIGNOFF_FLAGS=--release` from a clean clone of the head beside the lock, empty build folder; not a release, no hand-off | 6661120 | SIGNOFF PASS (bank, 29 passed), SIGNOFF PASS (top, 31 passed), `lock` and `record` judged, CHECKS PASS, in 93 min; DEFs equal X22's |
| W12 | whole flow of the mended RTL | 3ff1608 | bank slack, electrical, crossings, structure pass (+64.6 / +15.3 ps); top slack passes at +34.1 / +1.6 ps, `electrical` fails on one clock pin at 72.65 ps |
| W13 | W12 with the top's stepped-up clock drivers kept in place, sign-off with `--record` | 7bb2e45 | bank SIGNOFF PASS (28 passed); top 28 passed, FAIL on `rebuilt` and `ir` (the bump table of the new outline), both passed with the built table (6d8bcc5) |
| R8 | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, from a clean clone beside the lock | 6d8bcc5 | SIGNOFF PASS (bank, 29 passed), SIGNOFF PASS (top, 31 passed), `lock`, `record` and `levels` judged, CHECKS PASS; flow 20 min, sign-off and own checks 33 min, `make handoff` 14 min (37 files); DEFs equal W13's |
| CI9 | `.ci/run` in a clean clone with an empty HOME | c292745 | PASS in 7 min |

## Targets and results

Every figure below is from W13 (commit 7bb2e45, the layouts that R8 built
again byte for byte), the census rows from the census of the same layouts.
Release 1.4's figure (W9 and W10, b4da84e) follows in brackets where it moved.

| target | limit | bank | top |
|---|---|---|---|
| spare cells, clusters with the whole mix | as 1.3, about 2% of placed cells | 488 in 23 clusters, 2.16% (442 in 21) | 1,142 in 54 clusters, 1.96% (1,144) |
| farthest logic cell from a complete cluster (own check) | 20 um | 14.53 um (15.80) | 15.68 um (16.16) |
| block power on the workload, spares in | at most 100 mW | 15.23 mW (15.24) | 96.33 mW for the block (96.46) |
| placed cells without spares, four banks and the top | at most 145,000 | 22,109 (22,016) | 57,118 (56,328); **145,554 in all (144,392): missed** |
| setup at SS, OCV and 4% aging (`func`) | no more than 5 ps below the better of 1.2 and 1.3 | +64.6 ps (+49.9), at least +44.9 | +37.2 ps (+27.5), at least +28.9 |
| hold at SS and FF, fresh and aged (worst, FF) | the same rule | +15.3 ps (+15.4), at least +10.4 | **+6.2 ps (+7.8): missed**, at least +7.4 |
| flat timing through the banks (own check) | setup at least +36.81, hold at least +5.98 | | **setup +33.85 ps (+23.03): missed**, hold +6.20 ps (+7.79) |
| insertion and skew through the hierarchy (own check, SS) | 500 ps and 50 ps (specification 595 and 100) | | insertion 448.0 ps (484.3), skew 45.7 ps (53.9) |
| mean clock arrival over the top's registers against all (own check) | within 5 ps at SS and FF | | +1.4 ps at SS, +3.0 ps at FF (+4.4 and +1.6) |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | pass, 0.38 um longest below M5 | pass, 0.35 um longest below M5 (0.32) |
| hold buffers on input ports (census) | at most 300 a bank; fewer at the top | **375 (596): missed** | 1,424 (1,643) of 2,709 (3,609) |
| outline | as 1.3 | **6,194.55 um² (6,011.98): missed** | **40,862 um² (39,972.1): missed**; the locked ceiling of 44,230 um² holds |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| gate-level runs, equivalence, crossings, LVS, DRC, electrical | pass | pass | pass |

The misses, each with what limits it:

* Placed cells, 145,554 against 145,000. The filter write buffer adds 93
  placed cells a bank, and the top, laid out anew around the larger banks,
  came out 790 cells larger, although its synthesized netlist is 83 cells
  smaller than 1.4's. The cause was not traced.
* Top hold +6.2 ps at FF against at least +7.4. The worst end is a scan
  input, from `u_forward.stage6_data[1]` to the SI pin of
  `u_replay.g_entry[7].data[16]`, the register with the latest clock arrival
  (448.0 ps at SS), which the ECO's hold repair takes to just above zero.
  Release 1.4 reached +7.8 ps on another layout. No attempt was made to add
  hold margin.
* Flat setup +33.85 ps against at least +36.81. The target came from 1.3's
  +41.81 ps, which flat timing measured against a reference 24 ps earlier
  than the top's own; with one reference 1.2 had +31.40 ps.
* Hold buffers on a bank's input ports, 375 against at most 300. The bank
  keeps a minimum input delay of 0 on every input, as in 1.4. Three earlier
  builds took the derived delays (W7, W8, X21); the best, X21's 185 for the
  bank alone, gave a top that its ECO rounds could not route.
* The outline grew with the bank: the bank's floorplan sizes its die from the
  synthesized cell area at 52% utilization, and the buffer adds 478
  synthesized cells. Holding 1.4's outline would need a fixed die in the
  bank's floorplan and another layout of both levels, which was not made.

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

* The five targets above are missed.
* Hold buffers sit on input ports: 375 a bank and 1,424 at the top. The
  bank alone meets its target with the derived delays (X21), the top built
  on it does not route.
* The metal-only ECO trial (`make eco-trial`, `eco/`) was made for release
  1.4's layouts: its spare maps name cells and nets of that netlist, such as
  `u_apb.core_in_reset`, which release 1.5 no longer has. It runs at commit
  8d39147, which has release 1.4's flow and the trial maps, where run P4 ran
  it on W11. It was not carried over to 1.5.
* The trial ECO registers join no scan chain, and the trials' sign-off leaves
  out benches, coverage, mutants, crossings, power and IR.
* Mutant survivors have no better test: at the top 16, 90 and 97, at the bank
  9, 28 and 101 (W13's draw; control scores 80% and 85% against a bar of 70%).
  Two more, the write buffer's clear term and a state constant of the APB
  machine, change no behaviour that the interfaces allow (the record argues
  both).
* The `scan_en` tree and the bank-output repeaters are left as the flow builds
  them.
* The top's router does not use the reserved M6 tracks yet.
* Sign-off judges no block's LEF abstract against its layout: its `lef` check
  belongs to the drawn kinds (cell libraries, analog and memory blocks), and
  run on this kit it stops at "asap7 has no deck for drawn layouts". The
  top's abstract is compared with its GDS instead by `make check-abstract-lsq_top` (part of `make checks`), which
  passed in W13. The bank's LEF is compared with its Liberty views and RTL by
  sign-off's `macros` item at the top, not with its GDS.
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
| `make eco-trial` | the metal-only ECO trial: patches a copy of the RTL with `eco/trial/LEVEL.patch`, synthesizes it, wires the spares of the routed base by `eco/trial/LEVEL_map.tcl` and signs each level off with `signoff/LEVEL_eco.toml` (outside `make signoff` and CI; made for release 1.4's layouts, run it at commit 8d39147) |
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
