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

**Status of release 1.4 (commit b4da84e): both levels at SIGNOFF PASS with
`--record` in runs W9 (bank) and W10 (top), and every own check passes
(`CHECKS PASS`). The release run R6, from a clean clone of b4da84e beside
the lock folder, built the same layouts and gave SIGNOFF PASS at both levels
with `--release` (`lock` and `record` judged) and CHECKS PASS, and its
`make handoff` wrote 37 files and their README (579 MB), whose manifest names
b4da84e with a clean work tree. CI7 passed on the same commit.** After the
release, on a new machine, run W11 built the same flow again (the bank's
sign-off figures equal W9's), the top's metal-only ECO trial P4 signed off
on it, and two changes were tried on it: the bank's input delays from the
clock tree on (X21) and a last ECO round that keeps the banks' chains (X22).
The head of this repository carries X22's flow change and the bank SDC's new
reading of its input delay table (empty, as in 1.4), and `runs/signoff.csv`
holds X22's figures. Run R7 built the head from a clean clone beside the
lock folder and gave SIGNOFF PASS at both levels with `--release` and CHECKS
PASS, with the same DEFs as X22; no release has been made with them, and every figure
in "Targets and results" is release 1.4's. The record is "W11, X21, X22 and P4"
([runs/w11_x22_last_round.rst](runs/w11_x22_last_round.rst)). Release 1.4 keeps 1.3's RTL, function, spares, ports and outline and
its bank exactly, and rebuilds the top's clock tree: the banks' clock pins now
join it by chains of their own, sized from the routed bank ("Lavatera-LSQ
plan", section "Clock tree"). Four of its own targets are missed (below). The
records are "X15 to X18: the top's tree against the banks, and bank inputs"
([runs/x15_x18_bank_clock.rst](runs/x15_x18_bank_clock.rst)) and "W7 to W10
and R6: the layouts of release 1.4"
([runs/w7_r6_release_1v4.rst](runs/w7_r6_release_1v4.rst)). The repository
holds no tags: release 1.3 is commit af11edb, 1.2 commit 5877095, 1.1 commit
8af669e and 1.0 commit 12c6d5d ("Release notes", [doc/release.rst](doc/release.rst),
which gives the commands that build each). The run table is in "Runs"
([runs/](runs/runs.rst)).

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

## Targets and results

Every figure below is from W9 (bank) and W10 (top) at commit b4da84e, the
census rows from the census of the same layouts. Release 1.3's figure (R4,
af11edb) follows in brackets where it moved.

| target | limit | bank | top |
|---|---|---|---|
| spare cells, clusters with the whole mix | as 1.3, about 2% of placed cells | 442 in 21 clusters, 1.97% | 1,144 in 54 clusters, 1.99% (1,142) |
| farthest logic cell from a complete cluster (own check) | 20 um | 15.80 um | 16.16 um (15.78) |
| block power on the workload, spares in | at most 100 mW | 15.24 mW | 96.46 mW for the block (96.42) |
| placed cells without spares, four banks and the top | at most 145,000 | 22,016 | 56,328 (56,578); 144,392 in all (144,642) |
| setup at SS, OCV and 4% aging (`func`) | no more than 5 ps below the better of 1.2 and 1.3 | +49.9 ps, at least +44.9 | **+27.5 ps (+24.2): missed**, at least +28.9 |
| hold at SS and FF, fresh and aged (worst, FF) | the same rule | +15.4 ps, at least +10.4 | +7.8 ps (+12.4), at least +7.4 |
| flat timing through the banks (own check) | setup at least +36.81, hold at least +5.98 | | **setup +23.03 ps (+41.81): missed**, hold +7.79 ps (+0.20) |
| insertion and skew through the hierarchy (own check, SS) | 500 ps and 50 ps (specification 595 and 100) | | insertion 484.3 ps (545.8), **skew 53.9 ps (83.4): missed** |
| mean clock arrival over the top's registers against all (own check) | within 5 ps at SS and FF | | +4.4 ps at SS, +1.6 ps at FF (-24.0 and -11.6 in R4's layouts) |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | pass, 0.38 um longest below M5 | pass, 0.32 um longest below M5 |
| hold buffers on input ports (census) | at most 300 a bank; fewer at the top | **596: missed** | 1,643 (1,796) of 3,609 (3,348) |
| outline | as 1.3 | 6,011.98 um² | 39,972.1 um² |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| gate-level runs, equivalence, crossings, LVS, DRC, electrical | pass | pass | pass |

The four misses, each with its best figure and what limits it (the records
give the attempts):

* Top setup +27.5 ps in W10 (+33.8 ps in W7, whose bank a clean build does
  not reproduce). The worst paths come from inputs with the largest budgets
  (`drn_ready`, 640 ps) and are launched at the late clock arrival of the
  reference register and captured at the early arrival of their own, down
  separate branches of a 460 ps tree, and they carry hold buffers for the same
  ports. Six builds of the new tree (X15b to W10) stayed between +21 and +34 ps.
* Flat setup +23.03 ps. The target came from 1.3's +41.81 ps, which flat
  timing measured against a reference 24 ps earlier than the top's own (the
  two references, now one); with one reference the port paths read alike in
  both, and 1.2 had +31.40 ps.
* Skew 53.9 ps through the hierarchy at SS (W7: 43.7 ps), from a check
  register at 430.4 ps to a register of bank 2 at 484.3 ps. Bank 2 came out
  18 ps after the top's mean at SS, with no delay cell left in its chain for
  the ECO rounds to take out, and the top's own registers spread over 51 ps,
  its gated replay, commit and forward branches last.
* Hold buffers on a bank's input ports, 596. Three builds took the derived
  minimum input delays ("Bank ports"): in the bank's ECO rounds only (W7,
  910 hold buffers, not reproducible), in every stage (W8, 1,007; the bank's
  own tree moved) and from the tree on (X21 after the release: 630, 185 on
  input ports, bank SIGNOFF PASS at +46.4 / +14.7 ps). The best figure is
  X21's, and what limits it is the top: built against the changed bank views,
  its placement and tree came out otherwise, and its ECO rounds could not
  route it in W8 or X21. In X21's first round the clock nets above the
  replay unit's gates took other parasitics in the timer during a slew
  repair that changed none of them, the replay branches came 30 to 68 ps
  later, and the repairs that followed broke setup (the record traces it).
  Keeping the clock nets' extracted parasitics through the repairs is the
  next attempt, not built. Release 1.4 keeps 0 on every bank input.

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

* The four targets above are missed.
* Release 1.4's ECO rounds size the banks' chains again in the last round
  too, with no round after it to repair what that costs. The head's flow
  keeps them in the last round (X22): flat setup +27.91 ps against W10's
  +23.03, top setup +26.9 against +27.5 ps, skew 50.6 against 53.9 ps
  (target 50). Its top signed off (SIGNOFF PASS, 30 passed) and its figures
  are in runs/signoff.csv; R7 built the head with the release bars and
  passed, but no release or hand-off has been made from it.
* Hold buffers sit on input ports: 596 a bank and 1,643 at the top. The
  bank alone meets its target with the derived delays (X21), the top built
  on it does not route.
* The trial ECO registers join no scan chain, and the trials' sign-off leaves
  out benches, coverage, mutants, crossings, power and IR.
* The bank's and the top's mutant survivors have no better test yet; the
  top's control score sits at its bar of 70% on the locked bench.
* The `scan_en` tree and the bank-output repeaters are left as the flow builds
  them.
* The top's router does not use the reserved M6 tracks yet.
* Sign-off judges no block's LEF abstract against its layout: its `lef` check
  belongs to the drawn kinds (cell libraries, analog and memory blocks), and
  run on this kit it stops at "asap7 has no deck for drawn layouts". The
  top's abstract is compared with its GDS instead by `make check-abstract-lsq_top` (part of `make checks`), which
  passed in W10. The bank's LEF is compared with its Liberty views and RTL by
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
