# Lavatera-LSQ build
#
# build/ is a link to a cache folder outside the checkout (see README). Each stage is
# redone when the content of its inputs changes: scripts/stamp rewrites a stage's
# .stamp file only when the digest of its inputs differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

B ?= build
THREADS ?= 8
LEVELS := lsq_bank lsq_top

include tools/tools.mk

RTL_WRAPPERS := rtl/lsq_sram_128x64.sv rtl/lsq_sram_64x64.sv rtl/lsq_clock_gate.sv rtl/lsq_sync.sv rtl/lsq_reset_sync.sv
RTL_BANK := $(RTL_WRAPPERS) rtl/lsq_bank.sv
RTL_TOP := $(sort $(wildcard rtl/lsq_*.sv))

include scripts/checks.mk

FLOW_COMMON := flow/common/setup.tcl
SPARES := flow/common/spares.tcl flow/common/spare_mix.txt
SDC_lsq_bank := constraints/lsq_bank.sdc
SDC_lsq_top := constraints/lsq_top.sdc

.PHONY: all FORCE kit synth floorplan pdn gplace place cts route eco final abstract \
        model ci ci-flow ci-signoff signoff clean lint bench-sim

all: final

FORCE:

# ---------------------------------------------------------------- technology setup
KIT := $(B)/kit
$(KIT)/kit.done: $(KIT)/kit.stamp
	mkdir -p $(KIT)
	KIT_DIR=$(KIT) tclsh flow/technology.tcl > $(KIT)/technology.log
	touch $@

$(KIT)/kit.stamp: FORCE
	@scripts/stamp $@ flow/technology.tcl

kit: $(KIT)/kit.done

# ---------------------------------------------------------------- per-level stages
# $(call pnr_stage,LEVEL,STAGE,OUTPUT,SCRIPT,INPUTS)
define pnr_stage
$(B)/$1/$3: $(B)/$1/$2.stamp
	mkdir -p $(B)/$1/logs
	LEVEL=$1 BUILD_DIR=$(B)/$1 KIT_DIR=$(KIT) THREADS=$(THREADS) BANK_DIR=$(B)/lsq_bank \
	  ABSTRACT_SOURCE=$(BANK_ABSTRACT_SOURCE) \
	  $$(call PNR_RUN,$4,$(B)/$1/logs/$2.log)

$(B)/$1/$2.stamp: $5 FORCE
	@scripts/stamp $$@ $4 $5 $(FLOW_COMMON) THREADS=$(THREADS)

$2-$1: $(B)/$1/$3
.PHONY: $2-$1
endef

# synthesis
define synth_stage
$(B)/$1/1_synth.v: $(B)/$1/1_synth.stamp
	mkdir -p $(B)/$1/logs
	LEVEL=$1 BUILD_DIR=$(B)/$1 KIT_DIR=$(KIT) THREADS=$(THREADS) \
	  $$(call SYNTH_RUN,$1,$(B)/$1/logs/synth.log)

$(B)/$1/1_synth.stamp: $(KIT)/kit.done $(SDC_$1) $2 FORCE
	@scripts/stamp $$@ $(SYNTH_SCRIPT) $(SDC_$1) $2 $(KIT)/kit.done THREADS=$(THREADS)

synth-$1: $(B)/$1/1_synth.v
.PHONY: synth-$1
endef

$(eval $(call synth_stage,lsq_bank,$(RTL_BANK)))
$(eval $(call synth_stage,lsq_top,$(RTL_TOP)))

# layout stages; the top also reads the bank's abstract
# Every stage reads its level's SDC, so each is redone when it changes.
# The top is placed and routed against the routed bank's abstract, and every top
# stage times the banks through its views, so they are inputs to each.
BANK_ABSTRACT_SOURCE ?= 8_final.odb
BANK_VIEWS := $(B)/lsq_bank/abstract/lsq_bank.lef $(B)/lsq_bank/abstract/lsq_bank_SS.lib $(B)/lsq_bank/abstract/lsq_bank_FF.lib $(B)/lsq_bank/abstract/lsq_bank_TT.lib
# The routed bank's clock pin to register delays, which the top's tree balances against
BANK_CLOCK := $(B)/lsq_bank/abstract/lsq_bank_clock_SS.txt $(B)/lsq_bank/abstract/lsq_bank_clock_FF.txt

$(eval $(call pnr_stage,lsq_bank,floorplan,2_floorplan.odb,flow/lsq_bank/floorplan.tcl,$(B)/lsq_bank/1_synth.v $(SDC_lsq_bank) flow/common/scan_swap.tcl))
$(eval $(call pnr_stage,lsq_bank,pdn,3_pdn.odb,flow/lsq_bank/pdn.tcl,$(B)/lsq_bank/2_floorplan.odb $(SDC_lsq_bank)))
$(eval $(call pnr_stage,lsq_bank,gplace,4_gplace.odb,flow/lsq_bank/gplace.tcl,$(B)/lsq_bank/3_pdn.odb flow/common/scan_stitch.tcl $(SDC_lsq_bank)))
$(eval $(call pnr_stage,lsq_bank,place,5_place.odb,flow/lsq_bank/place.tcl,$(B)/lsq_bank/4_gplace.odb $(SDC_lsq_bank)))
$(eval $(call pnr_stage,lsq_bank,cts,6_cts.odb,flow/lsq_bank/cts.tcl,$(B)/lsq_bank/5_place.odb $(SPARES) $(SDC_lsq_bank)))
$(eval $(call pnr_stage,lsq_bank,route,7_route.odb,flow/lsq_bank/route.tcl,$(B)/lsq_bank/6_cts.odb $(SDC_lsq_bank)))
$(eval $(call pnr_stage,lsq_bank,eco1,7_eco1.odb,flow/lsq_bank/eco1.tcl,$(B)/lsq_bank/7_route.odb flow/lsq_bank/eco.tcl $(SDC_lsq_bank) $(wildcard tools/hooks/*.tcl)))
$(eval $(call pnr_stage,lsq_bank,eco2,7_eco2.odb,flow/lsq_bank/eco2.tcl,$(B)/lsq_bank/7_eco1.odb flow/lsq_bank/eco.tcl $(SDC_lsq_bank) $(wildcard tools/hooks/*.tcl)))
$(eval $(call pnr_stage,lsq_bank,eco3,7_eco3.odb,flow/lsq_bank/eco3.tcl,$(B)/lsq_bank/7_eco2.odb flow/lsq_bank/eco.tcl $(SDC_lsq_bank) $(wildcard tools/hooks/*.tcl)))
$(eval $(call pnr_stage,lsq_bank,eco,7_eco.odb,flow/lsq_bank/eco.tcl,$(B)/lsq_bank/7_eco3.odb $(SDC_lsq_bank) $(wildcard tools/hooks/*.tcl)))
$(eval $(call pnr_stage,lsq_bank,final,8_final.odb,flow/lsq_bank/final.tcl,$(B)/lsq_bank/7_eco.odb flow/common/gds_merge.py $(SDC_lsq_bank)))
$(eval $(call pnr_stage,lsq_bank,abstract,abstract/lsq_bank.lef,flow/lsq_bank/abstract.tcl,$(B)/lsq_bank/$(BANK_ABSTRACT_SOURCE) $(SDC_lsq_bank)))

$(eval $(call pnr_stage,lsq_top,floorplan,2_floorplan.odb,flow/lsq_top/floorplan.tcl,$(B)/lsq_top/1_synth.v $(SDC_lsq_top) $(BANK_VIEWS) flow/common/scan_swap.tcl))
$(eval $(call pnr_stage,lsq_top,pdn,3_pdn.odb,flow/lsq_top/pdn.tcl,$(B)/lsq_top/2_floorplan.odb $(BANK_VIEWS) $(SDC_lsq_top)))
$(eval $(call pnr_stage,lsq_top,gplace,4_gplace.odb,flow/lsq_top/gplace.tcl,$(B)/lsq_top/3_pdn.odb flow/common/scan_stitch.tcl $(BANK_VIEWS) $(SDC_lsq_top)))
$(eval $(call pnr_stage,lsq_top,place,5_place.odb,flow/lsq_top/place.tcl,$(B)/lsq_top/4_gplace.odb $(BANK_VIEWS) $(SDC_lsq_top)))
$(eval $(call pnr_stage,lsq_top,cts,6_cts.odb,flow/lsq_top/cts.tcl,$(B)/lsq_top/5_place.odb $(SPARES) $(BANK_VIEWS) $(BANK_CLOCK) flow/lsq_top/bank_clock.tcl $(SDC_lsq_top)))
$(eval $(call pnr_stage,lsq_top,route,7_route.odb,flow/lsq_top/route.tcl,$(B)/lsq_top/6_cts.odb $(BANK_VIEWS) $(SDC_lsq_top)))
$(eval $(call pnr_stage,lsq_top,eco1,7_eco1.odb,flow/lsq_top/eco1.tcl,$(B)/lsq_top/7_route.odb flow/lsq_top/eco.tcl flow/lsq_top/bank_clock.tcl $(SDC_lsq_top) $(B)/lsq_bank/8_final.odb $(wildcard tools/hooks/*.tcl) $(BANK_VIEWS)))
$(eval $(call pnr_stage,lsq_top,eco2,7_eco2.odb,flow/lsq_top/eco2.tcl,$(B)/lsq_top/7_eco1.odb flow/lsq_top/eco.tcl flow/lsq_top/bank_clock.tcl $(SDC_lsq_top) $(B)/lsq_bank/8_final.odb $(wildcard tools/hooks/*.tcl) $(BANK_VIEWS)))
$(eval $(call pnr_stage,lsq_top,eco3,7_eco3.odb,flow/lsq_top/eco3.tcl,$(B)/lsq_top/7_eco2.odb flow/lsq_top/eco.tcl flow/lsq_top/bank_clock.tcl $(SDC_lsq_top) $(B)/lsq_bank/8_final.odb $(wildcard tools/hooks/*.tcl) $(BANK_VIEWS)))
$(eval $(call pnr_stage,lsq_top,eco,7_eco.odb,flow/lsq_top/eco.tcl,$(B)/lsq_top/7_eco3.odb flow/lsq_top/bank_clock.tcl $(SDC_lsq_top) $(B)/lsq_bank/8_final.odb $(wildcard tools/hooks/*.tcl) $(BANK_VIEWS)))
$(eval $(call pnr_stage,lsq_top,slew,7_slew.odb,flow/lsq_top/slew.tcl,$(B)/lsq_top/7_eco.odb $(SDC_lsq_top) $(wildcard tools/hooks/*.tcl) $(BANK_VIEWS)))
$(eval $(call pnr_stage,lsq_top,final,8_final.odb,flow/lsq_top/final.tcl,$(B)/lsq_top/7_slew.odb $(B)/lsq_bank/8_final.odb flow/common/gds_merge.py $(BANK_VIEWS) $(SDC_lsq_top)))

# The top's abstract is taken from the routed top with its extracted parasitics.
TOP_VIEW_NAMES := SS_func SS_func_fresh FF_func TT_func
TOP_VIEWS := $(B)/lsq_top/abstract/lsq_top.lef $(foreach view,$(TOP_VIEW_NAMES),$(B)/lsq_top/abstract/lsq_top_$(view).lib)
$(eval $(call pnr_stage,lsq_top,abstract,abstract/lsq_top.lef,flow/lsq_top/abstract.tcl,$(B)/lsq_top/8_final.odb $(B)/lsq_top/8_final.spef $(SDC_lsq_top) $(BANK_VIEWS)))

# the abstracts' timing views are written by the same stage as the LEF,
# and the GDS, DEF, netlists and parasitics by the final stage
$(B)/lsq_bank/8_final.gds: $(B)/lsq_bank/8_final.odb
$(filter-out %.lef,$(BANK_VIEWS)): $(B)/lsq_bank/abstract/lsq_bank.lef
$(BANK_CLOCK): $(B)/lsq_bank/abstract/lsq_bank.lef
$(filter-out %.lef,$(TOP_VIEWS)): $(B)/lsq_top/abstract/lsq_top.lef
$(foreach level,$(LEVELS),$(eval $(addprefix $(B)/$(level)/,8_final.def 8_final.gds 8_final.v 8_final_pg.v 8_final.spef): $(B)/$(level)/8_final.odb))

synth: synth-lsq_bank synth-lsq_top
floorplan: floorplan-lsq_bank floorplan-lsq_top
pdn: pdn-lsq_bank pdn-lsq_top
gplace: gplace-lsq_bank gplace-lsq_top
place: place-lsq_bank place-lsq_top
cts: cts-lsq_bank cts-lsq_top
route: route-lsq_bank route-lsq_top
eco: eco-lsq_bank eco-lsq_top
final: final-lsq_bank final-lsq_top
abstract: abstract-lsq_bank abstract-lsq_top

# ---------------------------------------------------------------- protocol models
model:
	model/run_models.sh

# ---------------------------------------------------------------- clean
clean:
	rm -rf $(B)/*

# ---------------------------------------------------------------- continuous integration
# CI: the bench, coverage and mutants on both levels, the bank's flow through global placement
# with its checks, equivalence of that netlist, the early constraint check of both levels
# and the floorplan and scan targets.
SIGNOFF_OUT := $(B)/signoff

ci: ci-signoff ci-flow check-selftest check-xprop-lsq_top

ci-signoff:
	signoff run signoff/lsq_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lsq_bank
	signoff run signoff/lsq_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lsq_top

ci-flow: gplace-lsq_bank synth-lsq_top equiv-lsq_bank floorplan-check
	signoff run signoff/lsq_bank.toml --early $(B)/lsq_bank/4_gplace.def --out $(SIGNOFF_OUT)/early_lsq_bank
	signoff run signoff/lsq_top.toml --early $(B)/lsq_top/1_synth.v --out $(SIGNOFF_OUT)/early_lsq_top

# The check must also be seen to fail: the same layout against rules with the pin
# edges turned round has to be rejected.
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS := --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeregfile_64x64.lef

floorplan-check: gplace-lsq_bank
	python3 scripts/check_floorplan.py --def $(B)/lsq_bank/4_gplace.def --floorplan-def $(B)/lsq_bank/2_floorplan.def \
	  $(FLOORPLAN_LEFS) --rules scripts/targets/lsq_bank.rules --chains $(B)/lsq_bank/scan_chains.txt
	if python3 scripts/check_floorplan.py --def $(B)/lsq_bank/4_gplace.def $(FLOORPLAN_LEFS) \
	  --rules tests/cases/floorplan_wrong_edges.rules --chains $(B)/lsq_bank/scan_chains.txt | tail -n 2; then \
	  echo "floorplan check passed a layout it must reject"; exit 1; fi

# ---------------------------------------------------------------- sign-off
# Every level from the checkout to GDS, then the sign-off command on the bank and
# the top (one at a time: a whole run can take most of the machine's memory), then
# the project's own checks. A failing level does not stop the others. The top's
# abstract is built too, because one of the own checks reads it.
# SIGNOFF_FLAGS passes --record or --release to both runs.
signoff: final abstract
	status=0; \
	signoff run signoff/lsq_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- hand-off views
# The views chip integration takes, gathered under build/handoff/ with a folder for
# each level, the technology setup in kit/ and the reports in reports/. README.rst
# lists every file with its level, corner and mode, and the commit it was built from.
HANDOFF := $(B)/handoff
HANDOFF_MODES := func func_fresh shift
REPORTS := $(HANDOFF)/reports
REPORT_WORK := $(B)/reports
REPORT_JOBS ?= 3

# Constraints by mode
# The constraint files need the sign-off helpers for their port budgets, so each
# mode is resolved against the level's final netlist and written as plain SDC.
# $(call mode_sdc,LEVEL,MODE,BLOCK_VIEWS,BLOCK_VIEW_PATTERN)
define mode_sdc
$(B)/$1/sdc/$1_$2.sdc: $(B)/$1/8_final.v $(B)/$1/8_final.spef $(SDC_$1) scripts/write_mode_sdc.tcl $(KIT)/kit.done $3
	mkdir -p $(B)/$1/sdc
	SDC_MODE=$2 SDC_TOP=$1 SDC_KIT=$(KIT)/kit.tcl SDC_NETLIST=$(B)/$1/8_final.v SDC_SPEF=$(B)/$1/8_final.spef \
	  SDC_SOURCE=$(SDC_$1) SDC_BLOCK_VIEWS=$4 SDC_OUT=$$@ \
	  $(STA) -no_splash -exit scripts/write_mode_sdc.tcl >$(B)/$1/sdc/$1_$2.log 2>&1 \
	  && grep -q '^SDC DONE' $(B)/$1/sdc/$1_$2.log || { tail -n 20 $(B)/$1/sdc/$1_$2.log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,lsq_bank,$(mode),,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,lsq_top,$(mode),$(BANK_VIEWS),$(B)/lsq_bank/abstract/lsq_bank_CORNER.lib)))
MODE_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(B)/$(level)/sdc/$(level)_$(mode).sdc))

# Reports on the final layouts
# Each fails when an input is missing or cannot be read. Misses are listed, not
# failed on, since the checks judge them.
FINAL_TIMING_INPUTS = $(B)/$1/8_final.v $(B)/$1/8_final.spef

reports: $(REPORTS)/timing.txt $(REPORTS)/transition.txt $(REPORTS)/clock_layers.txt

# Once the sign-off run has written its parasitics of both levels, they are timed
# beside the hand-off's on the same netlists, so the report gives its slack against
# the project's flat check. Sign-off extracts the layouts again, and its extraction
# differs from the final stage's.
SIGNOFF_SPEFS := $(wildcard $(foreach level,$(LEVELS),$(foreach corner,SS FF,$(CHECK_SIGNOFF)/$(level)/parasitics/$(corner).spef)))
SIGNOFF_SPEF_ARGS := $(if $(word 4,$(SIGNOFF_SPEFS)),--signoff-top-spef $(CHECK_SIGNOFF)/lsq_top/parasitics/CORNER.spef \
  --signoff-block-spef $(CHECK_SIGNOFF)/lsq_bank/parasitics/CORNER.spef)

$(REPORTS)/timing.txt: $(call FINAL_TIMING_INPUTS,lsq_top) $(call FINAL_TIMING_INPUTS,lsq_bank) $(SDC_lsq_top) \
  $(if $(SIGNOFF_SPEF_ARGS),$(SIGNOFF_SPEFS)) \
  $(KIT)/kit.done scripts/flat_timing.tcl scripts/report_timing.py scripts/check_flat_timing.py scripts/checklib.py
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/report_timing.py --kit $(KIT)/kit.tcl --sta "$(STA)" --sdc $(SDC_lsq_top) \
	  --top lsq_top --top-netlist $(B)/lsq_top/8_final.v --top-spef $(B)/lsq_top/8_final.spef \
	  --block lsq_bank --block-netlist $(B)/lsq_bank/8_final.v --block-spef $(B)/lsq_bank/8_final.spef \
	  $(SIGNOFF_SPEF_ARGS) --modes func,func_fresh,shift --corners SS,FF --jobs $(REPORT_JOBS) \
	  --work $(REPORT_WORK)/timing --out $@ --name timing

$(REPORTS)/transition.txt: $(call FINAL_TIMING_INPUTS,lsq_top) $(call FINAL_TIMING_INPUTS,lsq_bank) $(SDC_lsq_top) \
  $(SDC_lsq_bank) $(BANK_VIEWS) $(KIT)/kit.done scripts/transition.tcl scripts/report_transition.py scripts/checklib.py
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/report_transition.py --kit $(KIT)/kit.tcl --sta "$(STA)" --corners SS,FF,TT \
	  --level lsq_bank $(call FINAL_TIMING_INPUTS,lsq_bank) $(SDC_lsq_bank) \
	  --level lsq_top $(call FINAL_TIMING_INPUTS,lsq_top) $(SDC_lsq_top) $(B)/lsq_bank/abstract/lsq_bank_CORNER.lib \
	  --jobs $(REPORT_JOBS) --work $(REPORT_WORK)/transition --out $@ --name transition

$(REPORTS)/clock_layers.txt: $(B)/lsq_bank/8_final.def $(B)/lsq_top/8_final.def \
  scripts/report_clock_layers.py scripts/check_clock_layers.py scripts/checklib.py
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/report_clock_layers.py --level $(B)/lsq_bank/8_final.def M5-M6 \
	  --level $(B)/lsq_top/8_final.def M5-M7 --out $@ --name clock_layers

# Cells by function and power by unit
# Each level's placed cells must add up to sign-off's placed_cells, and the power of
# its instances with the locked macro_mw additions (and the banks' own sign-off power
# at the top) to sign-off's power_mw within 0.5%. Spare cells are a class of their own
# and are listed by kind.
CENSUS_LEFS := $(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(CHECK_MACRO_LEFS)
CENSUS_INPUTS = $(B)/$1/8_final.def $(SIGNOFF_OUT)/$1/report.json $(SIGNOFF_OUT)/$1/power/instances.tsv \
  signoff/$1.limits.toml scripts/census.py scripts/check_spares.py scripts/checklib.py
CENSUS_ARGS = --level $1 --def $(B)/$1/8_final.def $(addprefix --lef ,$(CENSUS_LEFS)) \
  --power $(SIGNOFF_OUT)/$1/power/instances.tsv --report $(SIGNOFF_OUT)/$1/report.json \
  --limits signoff/$1.limits.toml --clock clk --reset-port rst_n --scan-enable scan_en

census: $(REPORT_WORK)/census_lsq_bank.txt $(REPORT_WORK)/census_lsq_top.txt

$(REPORT_WORK)/census_lsq_bank.txt: $(call CENSUS_INPUTS,lsq_bank)
	mkdir -p $(REPORT_WORK)
	$(PYTHON) scripts/census.py $(call CENSUS_ARGS,lsq_bank) --out $@

$(REPORT_WORK)/census_lsq_top.txt: $(call CENSUS_INPUTS,lsq_top) $(CHECK_BANK_LEF) $(SIGNOFF_OUT)/lsq_bank/report.json
	mkdir -p $(REPORT_WORK)
	$(PYTHON) scripts/census.py $(call CENSUS_ARGS,lsq_top) --lef $(CHECK_BANK_LEF) \
	  --block lsq_bank=$(SIGNOFF_OUT)/lsq_bank/report.json --clock apb_pclk --reset-port apb_presetn \
	  --reset-sync u_core_reset --reset-sync u_ready_reset --reset-sync u_apb_reset --by-instance --out $@

# Hand-off
# The manifest is written from the list below, and the target fails on a listed
# file that is missing or empty and on a file in the hand-off that is not listed.
HANDOFF_KIT := flow/technology.tcl $(KIT)/kit.tcl $(KIT)/rc.tcl $(KIT)/fakeregfile_128x64.lef $(KIT)/fakeregfile_64x64.lef

handoff: final abstract reports $(MODE_SDC)
	rm -rf $(addprefix $(HANDOFF)/,$(LEVELS) kit README.rst)
	mkdir -p $(addprefix $(HANDOFF)/,$(LEVELS) kit)
	for level in $(LEVELS); do \
	  for kind in gds odb def v spef; do \
	    cp $(B)/$$level/8_final.$$kind $(HANDOFF)/$$level/$$level.$$kind; \
	  done; \
	  cp $(B)/$$level/8_final_pg.v $(HANDOFF)/$$level/$${level}_pg.v; \
	done
	cp $(BANK_VIEWS) $(filter $(B)/lsq_bank/%,$(MODE_SDC)) $(HANDOFF)/lsq_bank/
	cp $(TOP_VIEWS) $(filter $(B)/lsq_top/%,$(MODE_SDC)) $(HANDOFF)/lsq_top/
	cp $(HANDOFF_KIT) $(HANDOFF)/kit/
	for level in $(LEVELS); do \
	  $(PYTHON) scripts/list_spares.py --def $(B)/$$level/8_final.def --out $(HANDOFF)/$$level/$${level}_spares.csv; \
	done
	manifest=$(HANDOFF)/README.rst; listed=""; \
	row() { \
	  test -s "$(HANDOFF)/$$1" || { echo "handoff: $$1 is missing or empty"; exit 1; }; \
	  listed="$$listed $$1"; \
	  printf '   "%s", "%s", "%s", "%s", "%s"\n' "$$@" >> $$manifest.rows; \
	}; \
	rm -f $$manifest.rows; \
	for level in $(LEVELS); do \
	  if [ $$level = lsq_top ]; then merged=" with the four banks merged"; banks=" with the banks as lsq_bank instances"; \
	  else merged=""; banks=""; fi; \
	  row $$level/$$level.gds $$level all all "layout$$merged; the register files are empty cells"; \
	  row $$level/$$level.lef $$level all all "LEF abstract"; \
	  row $$level/$$level.v $$level all all "gate-level netlist$$banks"; \
	  row $$level/$${level}_pg.v $$level all all "gate-level netlist with supply pins"; \
	  row $$level/$$level.spef $$level all all "extracted parasitics; one extraction serves every corner"; \
	  row $$level/$$level.odb $$level all all "routed database (8_final.odb)"; \
	  row $$level/$$level.def $$level all all "routed DEF (8_final.def)"; \
	  row $$level/$${level}_spares.csv $$level all all "spare cells with kind, cluster, lower-left corner in um, orientation and tie nets"; \
	  for mode in $(HANDOFF_MODES); do \
	    row $$level/$${level}_$$mode.sdc $$level all $$mode "constraints resolved against the final netlist"; \
	  done; \
	done; \
	for corner in SS FF TT; do \
	  row lsq_bank/lsq_bank_$$corner.lib lsq_bank $$corner "none" "timing model with extracted wires; no derates"; \
	done; \
	for view in $(TOP_VIEW_NAMES); do \
	  corner=$${view%%_*}; mode=$${view#*_}; \
	  if [ $$mode = func_fresh ]; then holds="no aging"; else holds="late cell delays aged 4%"; fi; \
	  row lsq_top/lsq_top_$$view.lib lsq_top $$corner $$mode "timing model with extracted wires; $$holds; register files 10% each way; no OCV"; \
	done; \
	row kit/technology.tcl both all all "technology setup script"; \
	row kit/kit.tcl both all all "technology setup as built; paths are those of the build machine"; \
	row kit/rc.tcl both all all "wire values for estimates"; \
	row kit/fakeregfile_128x64.lef both all all "register file LEF with its M4 supply bars pulled back; every stage used it"; \
	row kit/fakeregfile_64x64.lef both all all "register file LEF with its M4 supply bars pulled back; every stage used it"; \
	row reports/timing.txt both "SS FF" "func func_fresh shift" "worst setup and hold paths timed flat through the banks"; \
	row reports/transition.txt both "SS FF TT" func "worst data and clock slews against 70 and 40 ps"; \
	row reports/clock_layers.txt both all all "clock nets above the leaf buffers by layer with their pin-access wires"; \
	for file in $$(cd $(HANDOFF) && find . -type f ! -name 'README.rst*' | sed 's|^\./||' | sort); do \
	  case " $$listed " in *" $$file "*) ;; *) echo "handoff: $$file is not in the manifest"; exit 1;; esac; \
	done; \
	commit=$$(git rev-parse HEAD); \
	changes=$$(git status --porcelain); \
	{ \
	  echo "Lavatera-LSQ hand-off"; \
	  echo "====================="; \
	  echo; \
	  echo "These files were gathered by \`\`make handoff\`\` from commit $$commit."; \
	  if [ -z "$$changes" ]; then \
	    echo "The work tree was clean."; \
	  else \
	    echo "The work tree differed from that commit in $$(echo "$$changes" | wc -l) paths:"; \
	    echo; echo "::"; echo; echo "$$changes" | sed 's/^/   /'; \
	  fi; \
	  echo; \
	  echo "Each level has a folder of its own. The kit folder holds the technology setup that"; \
	  echo "both levels were built with, and the reports folder the reports on the final layouts."; \
	  echo "Times are in ps and loads in fF."; \
	  echo; \
	  echo ".. csv-table::"; \
	  echo '   :header: "file", "level", "corner", "mode", "contents"'; \
	  echo; \
	  cat $$manifest.rows; \
	} > $$manifest; \
	echo "handoff: $$manifest lists $$(wc -l < $$manifest.rows) files"; \
	rm $$manifest.rows
.PHONY: handoff reports census

# ---------------------------------------------------------------- metal-only ECO trial
include eco/eco.mk
