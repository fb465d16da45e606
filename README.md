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

**Status of release 1.7 (commit 3042d23): both levels at SIGNOFF PASS in
the release run R10, from a clean clone beside the lock folder with an empty
build folder, with `--release` (`lock`, `record` and `levels` judged), and
every own check passes (`CHECKS PASS`).** R10 built the layouts of run W18
(same DEFs), and its `make handoff` wrote 37 files and their README
(582 MB), whose manifest names 3042d23 with a clean work tree. CI passed on
the same commit (CI11). Release 1.7 lays the top out again from its ECO rounds with a
new slew stage, which splits the last span of each bank's clock chain with
one more cell. In release 1.6 the bank clock pins `u_bank0/clk` and
`u_bank2/clk` reached 40.77 and 40.37 ps at SS on sign-off's parasitics, in
`func`, `func_fresh` and `shift`, over the SDC's 40 ps limit on clock paths
(`lsq_top:electrical:slew/func/SS`, `lsq_top:electrical:slew/func_fresh/SS`
and `lsq_top:electrical:slew/shift/SS`); sign-off's `electrical` check
did not apply that limit, and passed. In W18 the four bank clock pins read
21.56 to 29.21 ps on the parasitics of its sign-off in all three modes, and
the worst clock pin of the top 37.53 ps (`func`, `scan_en` left free): all
three items are met. The cost is 2.9 ps of top setup (+24.13 ps). The record is "W17 and
W18: the slew at the banks' clock pins"
([runs/w17_w18_bank_clock_slew.rst](runs/w17_w18_bank_clock_slew.rst)).
Release 1.6 mended one fault of 1.5's APB block, an APB read that a fall of
`rst_n` cut completing with PSLVERR 0; its record is "W14 to W16 and R9"
([runs/w14_r9_release_1v6.rst](runs/w14_r9_release_1v6.rst)). The
repository holds no tags: release 1.7 is commit 3042d23, 1.6 commit d551066, 1.5 commit
6d8bcc5, 1.4 commit b4da84e, 1.3 commit af11edb, 1.2 commit 5877095, 1.1
commit 8af669e and 1.0 commit 12c6d5d ("Release notes",
[doc/release.rst](doc/release.rst), which gives the commands that build
each). The run table is in "Runs" ([runs/](runs/runs.rst)); the rows below
are the runs of release 1.6 and after.

| run | what ran | commit | verdict |
|---|---|---|---|
| W14 | the mended APB block with 1.5's flow, sign-off with `--record`, own checks, census | aa1dab8 | bank SIGNOFF PASS (28 passed, its layout W13's); top SIGNOFF PASS (30 passed) +27.07 / +9.28 ps, 96.57 mW; CHECKS PASS |
| W15, W16 | W14 with the last ECO round taking idle hold buffers off setup paths | scratch | W15: hold at FF +2.7 ps in the flow; W16: flat setup +3.01 ps; both dropped |
| R9 | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, from a clean clone beside the lock | d551066 | SIGNOFF PASS (bank, 29 passed), SIGNOFF PASS (top, 31 passed), `lock`, `record` and `levels` judged, CHECKS PASS; sign-off and own checks 36 min, `make handoff` 15 min (37 files); DEFs equal W14's |
| CI10 | `.ci/run` in a clean clone with an empty HOME | d551066 | PASS in 465 s |
| W17 | one more cell of each bank clock chain beside the pin, added during clock tree synthesis | scratch | bank pins 15.0 to 16.6 ps in the flow, but 21 slew misses after the last ECO round and `electrical` failed on data slew; dropped |
| W18 | a slew stage after the top's ECO rounds that splits each bank clock chain's last span, sign-off with `--record`, own checks, census | 005629f | bank SIGNOFF PASS (28 passed, its layout W13's); top SIGNOFF PASS (30 passed) +24.13 / +8.40 ps, 96.60 mW; bank clock pins at most 29.21 ps on sign-off's parasitics; CHECKS PASS |
| R10 | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, from a clean clone beside the lock | 3042d23 | SIGNOFF PASS (bank, 29 passed), SIGNOFF PASS (top, 31 passed), `lock`, `record` and `levels` judged, CHECKS PASS; flow, sign-off and own checks 48 min, `make handoff` 14 min (37 files); DEFs equal W18's |
| CI11 | `.ci/run` in a clean clone with an empty HOME | 3042d23 | PASS in 366 s |

## Targets and results

Every figure below is from W18 (commit 005629f, the layouts that R10 built
again), the census rows from the census of the same layouts. The bank's layout is W13's. Release 1.6's figure
(W14, aa1dab8) follows in brackets where it moved.

| target | limit | bank | top |
|---|---|---|---|
| spare cells, clusters with the whole mix | as 1.3, about 2% of placed cells | 488 in 23 clusters, 2.16% | 1,143 in 54 clusters, 1.98% |
| farthest logic cell from a complete cluster (own check) | 20 um | 14.53 um | 15.53 um |
| block power on the workload, spares in | at most 100 mW | 15.23 mW | 96.60 mW for the block (96.57) |
| placed cells without spares, four banks and the top | at most 145,000 | 22,109 | 56,562 (56,558); 144,998 in all (144,994) |
| setup at SS, OCV and 4% aging (`func`) | no more than 5 ps below the better of 1.2 and 1.3 | +64.6 ps, at least +44.9 | **+24.13 ps (+27.07): missed**, at least +28.9 |
| hold at SS and FF, fresh and aged (worst, FF) | the same rule | +15.3 ps, at least +10.4 | +8.40 ps (+9.28), at least +7.4 |
| flat timing through the banks (own check) | setup at least +36.81, hold at least +5.98 | | **setup +24.94 ps (+28.98): missed**, hold +10.95 ps (+11.11) |
| insertion and skew through the hierarchy (own check, SS) | 500 ps and 50 ps (specification 595 and 100) | | insertion 494.9 ps (488.3), skew 39.9 ps (39.4) |
| mean clock arrival over the top's registers against all (own check) | within 5 ps at SS and FF | | -0.2 ps at SS, +3.5 ps at FF (-2.6 and +1.8) |
| clock nets above the leaf buffers (own check) | M5 and up, pin access aside | pass, 0.38 um longest below M5 | pass, 0.43 um longest below M5 |
| hold buffers on input ports (census) | at most 300 a bank; fewer at the top | **375: missed** | **1,797 of 2,937: more than 1.5's 1,424, missed** |
| outline | as 1.3 | **6,194.55 um² (1.3: 6,011.98): missed** | **40,862 um² (1.3: 39,972.1): missed**; the locked ceiling of 44,230 um² holds |
| clock pin slew at SS on sign-off's parasitics (the SDC's clock-path limit; read for the record, not by sign-off) | 40 ps | | 37.53 ps worst clock pin, bank clock pins at most 29.21 ps (`u_bank0/clk` 40.77, `u_bank2/clk` 40.37) |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3, 2, 1 |
| load request to result | 7 cycles | | held by the testbench in every run |
| gate-level runs, equivalence, crossings, LVS, DRC, electrical | pass | pass | pass |

The misses, each with what limits it:

* Top setup +24.13 ps against at least +28.9. The worst paths run from the
  late `drn_ready` input into `u_commit.hold_addr`, and the worst carries a
  48 ps hold buffer on the input's stem that no hold path needs any more
  (54 ps of hold slack through it in W14). The ECO takes hold buffers off
  setup paths only within 20 ps of failing in the flow's own timing, which
  read +21.7 ps. Two changes to the last ECO round that took such buffers off
  (W15, W16) lost hold or flat setup and were dropped. W18's slew stage
  moved the banks' registers 2.4 ps later against the top's, and the port
  budgets count from the mean over all registers, so the input path lost
  2.9 ps against W14.
* Flat setup +24.94 ps against at least +36.81. The target came from 1.3's
  +41.81 ps, which flat timing measured against a reference 24 ps earlier
  than the top's own; with one reference 1.2 had +31.40 ps.
* Hold buffers on input ports: 375 a bank against at most 300, and 1,797 at
  the top, more than 1.5's 1,424. The bank keeps a minimum input delay of 0
  on every input, as in 1.4. Three earlier builds took the derived delays
  (W7, W8, X21); the best, X21's 185 for the bank alone, gave a top that its
  ECO rounds could not route. The top's count follows its new layout; its
  hold repair now leaves +8.40 ps where 1.5 left +6.2.
* The outline is 1.5's: the bank's floorplan sizes its die from the
  synthesized cell area at 52% utilization, and 1.5's write buffer added 478
  synthesized cells. Holding 1.3's outline would need a fixed die in the
  bank's floorplan and another layout of both levels, which was not made.

## What sign-off covered

| check | what it covered |
|---|---|
| DRC | the kit's deck on a sample of windows only: in W6, 36 of the bank's 70 and 87 of the top's 435. Markers in rules that stock blocks also break are not judged: 21,546 in 14 rules at the bank, 124,009 in 17 rules at the top. |
| LVS | the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The register files, and at the top the banks, are taken as their LEF pins. |
| equivalence | with `scan_en` at 0, and without the `scan_out` bits. |
| rtl | every compare point proved at both levels in W6. |
| antenna | not judged: the kit has no antenna rules. |
| electrical | slew against the 70 ps data limit. The SDC's 40 ps limit on clock paths was not applied: in release 1.6 two bank clock pins were at 40.77 and 40.37 ps and the check passed. The project's transition report (`make reports`) lists the worst clock pins against 40 ps and does not fail. |
| top timing | the banks by their timing views, so the top's own slack rests on them. Flat timing through the banks' netlists is the project's own check. |

The register files have a typical timing view only. Every slack on a path
through a register file, every power figure and every drop figure are estimates,
as the integration notes explain ("Lavatera-LSQ integration", section
"Estimates").

## What is open

* The four targets above are missed.
* No check of the project fails on a clock pin over the SDC's 40 ps
  clock-path limit, and sign-off's `electrical` check does not apply it
  (above). W18's clock slews on sign-off's parasitics were read for its
  record by `runs/clock_pin_slew.tcl` and the transition report.
* The metal-only ECO trial (`make eco-trial`, `eco/`) was made for release
  1.4's layouts: its spare maps name cells and nets of that netlist, such as
  `u_apb.core_in_reset`, which releases 1.5 and 1.6 no longer have. It runs
  at commit 8d39147, which has release 1.4's flow and the trial maps, where
  run P4 ran it on W11. It was not carried over to 1.5 or 1.6.
* The trial ECO registers join no scan chain, and the trials' sign-off leaves
  out benches, coverage, mutants, crossings, power and IR.
* Mutant survivors have no better test: at the top 16, 90 and 97, at the bank
  9, 28 and 101 (W14's draw, the same as W13's; control scores 80% and 85%
  against a bar of 70%). Two more, the write buffer's clear term and a state
  constant of the APB machine, change no behaviour that the interfaces allow
  (the 1.5 record argues both; neither is proven).
* The run `apb_reset_edge` sweeps falls of `rst_n` over reads only. Writes,
  and accesses that start within three `apb_pclk` cycles after a rise of
  `rst_n`, are not swept. It takes 50,910 of the bench's 60,000 cycles.
* When the APB side sees a core reset and ends an access with PSLVERR, it
  drops a request that the core may still take up after the reset, with an
  acknowledge that lasts about three `clk` cycles. The next access waits
  for the acknowledge to fall, so this holds only while `apb_pclk` is slower
  than three `clk` cycles, as at the rated clocks. The interface lets an
  access within three `apb_pclk` cycles of such an edge end either way. No
  run sweeps it.
* The `scan_en` tree and the bank-output repeaters are left as the flow builds
  them.
* The top's router does not use the reserved M6 tracks yet.
* Sign-off judges no block's LEF abstract against its layout: its `lef` check
  belongs to the drawn kinds (cell libraries, analog and memory blocks), and
  run on this kit it stops at "asap7 has no deck for drawn layouts". The
  top's abstract is compared with its GDS instead by `make check-abstract-lsq_top` (part of `make checks`), which
  passed in W14. The bank's LEF is compared with its Liberty views and RTL by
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
