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

**Status: not signed off.** The bank's figures come from sign-off run F4 of the layout built at commit 666404b, the top's from run F6 of the layout built at commit 21d2fcf, with the RTL of commit f5337bb in both; run records are in [runs/](runs/runs.rst).

## Targets and results

| target (specification) | limit | bank | top | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV and 4% aging | 850 MHz (1.176 ns) | setup +28.9 ps | setup +26.8 ps | F4, F6 |
| the same without aging (`func_fresh`) | 1.176 ns | +60.2 ps | +55.9 ps | F4, F6 |
| hold at SS and FF, fresh and aged capture clock | 0 ps | +14.6 ps | +11.1 ps | F4, F6 |
| flat timing through the hierarchy, setup and hold at SS and FF | 0 ps | | setup +2.45 ps (func SS), hold +13.34 ps (FF) | C2 |
| APB and scan shift clocks | 100 MHz | shift passes | shift passes | F4, F6 |
| uncertainty, port budgets, derates | 35/8 ps, 470/640/590/530 ps | sdc passes | sdc passes | F4, F6 |
| skew and insertion through the hierarchy | 100 ps, 595 ps | | 62.8 ps, 399.4 ps | C2 |
| maximum transition, data and clock | 70 ps, 40 ps | passes | passes | F4, F6 |
| clock nets above the leaf buffers | M5 and up | passes | passes (0.15 um at a pin) | C2 |
| SLVT share | at most 28% | 10.6% | 5.2% | C2 |
| starting utilization of a partition | 52% | 52.1% | | CI floorplan check |
| partition layers, M6 tracks left to the top | M1 to M6, a third | M6, 34.6% open | | F4, C2 |
| top layers, channel width | M7, at most 12 um | | M7, 10.07 um | F6, C2 |
| outline | 2:1 | 140.94 x 46.98 um | 295.92 x 147.96 um | C2 |
| static IR drop per rail, SRAMs at +3 mW | 2% (0.5% bank, 1.5% top) | 0.244% | VDD 1.645%, VSS within 1.5% | F4, F6 |
| load, store-address and store-data rates | 3, 2, 1 a cycle | | 3.000, 2.000, 1.000 | F6 bench |
| load request to result | 7 cycles | | 7 cycles (bench) | F6 bench |
| cells | about 24,000 a bank, 16,000 top, 112,000 placed | 26,569 placed (16,485 synthesized) | 63,613 placed (36,125 synthesized); 169,889 placed in all | F4, F6 |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 99.7% | F4, F6 |
| mutants caught, all and control | 26/30, 14/20 | 28/30, 20/20 | passes both bars | F4, F6 |
| sign-off verdict | SIGNOFF PASS | **PASS** | OPEN: every check passes but `ir` | F4, F6 |

## What is closed and what is open

The RTL is frozen at commit f5337bb (ENTRIES = 32, 16,485 cells a bank and 36,125
of the top's own after synthesis). Since then an RTL change needs a reason from a
report, a review or a failing test; none has been made.

Closed:

* The bank is signed off: the whole run F4 gives SIGNOFF PASS on every check that
  applies, its bench included (the top's testbench where the banks stand, and the
  bank's own bench for the outputs the top does not show).
* The top passes every check of the sign-off command except the static drop (run F6, SIGNOFF OPEN):
  timing in every mode and corner, clocks, electrical, routing with no marker,
  DRC, LVS, equivalence, crossings, gate-level runs, coverage, mutants, power, the
  hardened bank (levels) and the throughput goals.
* The project's own checks pass the clock tree through the hierarchy, SLVT share,
  channels, clock-net layers, the M6 reservation, scan shift through all 25 chains and a four-state
  run with no unknown control output, and flat timing through the banks at SS
  and FF in every mode (run C2).
* CI runs the bench, coverage and mutants of both levels, the bank's flow through
  global placement with its checks, the equivalence proof of that netlist, the
  early constraint check of both levels, the floorplan and scan targets and the
  own checks' self-test.

Open (each stands in `signoff/pending` with its figure):

* The top's VDD drop is 1.645% against its 1.5% share (run F6). With the bank's
  0.244% the rail drops 1.889%, inside the specification's 2%, but the split of
  1.5% and 0.5% is not met. Sign-off feeds each bank's power in near its middle,
  18 um from the nearest VDD bump.
* The locked limits plan 48,000 cells for a bank and 32,000 for the top, twice the
  specification's estimates of 24,000 and 16,000. The top's own logic is 2.2 times
  its estimate, so the spine is 46 um and the whole block is 169,889 placed cells
  against the 112,000 expected.
* The protocol models are cut down to stay under five minutes, and the pipeline
  model's deadlock check cannot fail while its clock ticks (see model/README.rst).
* Mutants that survive without a better test yet: at the top, a replay queue free
  count (lsq_replay.sv:47 and :105), the flush release of a bank entry
  (lsq_bank.sv:168) and a clock gate's test enable; at the bank, a clock gate's
  test enable and the reset of one result register that the top reads only with a
  valid result. The bars pass with them.
* The outline change (DR-13) had one independent review after it was made; its
  findings are in doc/design_review.rst. One is still open there: the bank's
  reserved M6 tracks do not line up with the top's M6 grid, so the top cannot
  use them yet (it crosses the banks on M7 and does not need them today).
* The top's own LEF and Liberty are not written yet; `make handoff` gives the top's
  GDS, netlist, SPEF and SDC and the bank's abstract.
* The register files have a typical timing view only, so every path through them
  and the drop are estimates; the flow uses a copy of their abstract with the M4
  supply bars pulled back from the pins (doc/integration.rst).


## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), OpenROAD, Verilator,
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
| `make handoff` | the hand-off views under `build/handoff/`: GDS, netlist, SPEF and SDC of each level, the bank's LEF and Liberty |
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
| `doc/` | the specification (`interface.rst`), the plan, integration notes and the review table |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | test inputs written here (`cases/`); nothing is taken from elsewhere |
