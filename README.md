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

**Status: not signed off.** The figures below come from these runs, all on the RTL
of commit f5337bb and the testbench of d9afc56. The run table and the run records
are in "Runs" ([runs/](runs/runs.rst)).

| run | what ran | layout built at | verdict |
|---|---|---|---|
| F4 | the whole sign-off command on the bank | 666404b | SIGNOFF PASS |
| F6 | the whole sign-off command on the top | 21d2fcf, on the bank of F4 | SIGNOFF OPEN (`ir`) |
| C2 | the project's own checks (`make checks`, scripts of c175838) on F4 and F6 | 666404b and 21d2fcf | all pass but the summed drop |

F4 and F6 were judged against the limits before RTL freeze. The locked limits,
with their new drop shares and die-area goals, and the bank's deeper pins have
not been through a sign-off run yet.

## Targets and results

| target (the specification's) | limit | bank | top | run, commit |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, OCV and 4% aging (`func`) | 1.176 ns | +28.9 ps | +26.8 ps | F4 666404b, F6 21d2fcf |
| setup without aging (`func_fresh`) | 1.176 ns | passes | passes | F4 666404b, F6 21d2fcf |
| hold at SS and FF, fresh and aged capture clock | 0 ps | +14.6 ps | +11.1 ps | F4 666404b, F6 21d2fcf |
| flat timing through the banks | 0 ps | | setup +2.45 ps (`func` SS), +31.33 ps (`func_fresh` SS); hold +13.34 ps (`func` FF) | C2 21d2fcf |
| APB and scan shift clocks | 100 MHz | passes | passes; flat shift setup +362.57 ps | F4 666404b, F6 and C2 21d2fcf |
| uncertainty, port budgets, derates | 35 / 8 ps; 470, 640, 590, 530 ps; 5% OCV | passes | passes | F4 666404b, F6 21d2fcf |
| skew and insertion through the hierarchy | 100 ps, 595 ps | | 62.8 ps, 399.4 ps | C2 21d2fcf |
| maximum transition, data and clock | 70 ps, 40 ps | passes | passes | F4 666404b, F6 21d2fcf |
| clock nets above the leaf buffers | M5 and up, pin access aside | 0.38 um below M5 at `clk` | 0.15 um below M5 at `apb_pclk` | C2 666404b, 21d2fcf |
| SLVT share | at most 28% | 10.6% | 5.2% | C2 666404b, 21d2fcf |
| starting utilization of a partition | 52% | held by the CI floorplan check, no run record | | CI |
| partition layers, M6 tracks left to the top | M1 to M6, a third | M6, 254 of 734 open (34.6%) | | F4, C2 666404b |
| top layers, channel width | M7, at most 12 um | | M7, 10.07 um | F6, C2 21d2fcf |
| outline | 2:1, die area 6,555 to 6,690 um² (bank), 43,340 to 44,230 um² (top) | 140.94 x 46.98 um, 6,621.36 um² | 295.92 x 147.96 um, 43,784.3 um², 2.0000:1 | F4 666404b, F6 and C2 21d2fcf |
| static drop per rail, 3 mW added per SRAM (estimate) | 2%, shared 0.3% bank and 1.7% top | 0.244% | VDD 1.645%, VSS within 1.5% | F4 666404b, F6 21d2fcf |
| load, store-address and store-data rates | 3, 2, 1 a cycle (goals 2.97, 1.97, 0.97) | | 3, 2, 1 | F6 21d2fcf |
| load request to result | 7 cycles | | held by the testbench in every run | F6 21d2fcf |
| planned size: `cells` ceiling, synthesized at most 1.5 times | 48,000 a bank, 32,000 top | 16,485 synthesized, 26,569 placed | 36,125 synthesized, 63,613 placed; 169,889 placed in all (about 112,000 estimated) | F4 666404b, F6 21d2fcf |
| coverage of lines and branches | 90% | 100.0%, 100.0% | passes | F4 666404b, F6 21d2fcf |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 26 of 30, 18 of 20 | F4 666404b, F6 21d2fcf |
| gate-level runs, equivalence, crossings, LVS, DRC | pass | pass | pass | F4 666404b, F6 21d2fcf |

The drop row of the top was judged against the earlier 1.5% share, which it missed.
No run has judged it against the 1.7% share. The die-area goals were added after
F4 and F6, so the outline row gives the recorded die areas, not a verdict.

## What sign-off covered

| check | what it covered |
|---|---|
| DRC | the kit's deck on a sample of windows only: 36 of the bank's 75 (F4) and 90 of the top's 450 (F6). Markers in rules that stock blocks also break are not judged: 20,493 in 12 rules at the bank, 122,782 in 18 rules at the top. |
| LVS | the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The register files, and at the top the banks, are taken as their LEF pins. |
| equivalence | with `scan_en` at 0, and without the `scan_out` bits. At the top 2 of 25,470 compare points rest on 20,000 random cycles. |
| antenna | not judged: the kit has no antenna rules. |
| top timing | the banks by their abstract timing views, so the top's own slack rests on them. Flat timing through the banks' netlists is the project's own check (C2). |

The register files have a typical timing view only. Every slack above on a path
through a register file, every power figure and every drop figure are estimates,
as the integration notes explain ("Lavatera-LSQ integration", section
"Estimates").

## What is open

* Both levels need a sign-off run on the locked limits and on the bank rebuilt
  with its moved M6 track grid. The pending list (`signoff/pending`) still holds the
  top's drop against the earlier share.
* The reserved M6 tracks of the banks and the top's M6 grid: fixed in the layout
  scripts, to be measured by the M6 reservation check on the placed top.
* The summed drop of both levels, which the project's check cannot read while the
  top's `ir` check is open.
* The mutants that survive at both levels (listed in the sign-off excerpts of F4
  and F6) need better tests.
* The protocol models are cut down to stay under five minutes, and the pipeline
  model's deadlock check cannot fail while its clock ticks ("Protocol models", in
  `model/`).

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
| `make signoff` | every level from the checkout to GDS, the sign-off command on each level, then the project's own checks (`make checks`) |
| `make model` | the two Murphi protocol models (needs the `rumur` package; outside CI) |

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
| `tests/` | test inputs written here (`cases/`); nothing is taken from elsewhere |
