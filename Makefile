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
# The top is placed and routed against the routed bank's abstract.
BANK_ABSTRACT_SOURCE ?= 8_final.odb
BANK_VIEWS := $(B)/lsq_bank/abstract/lsq_bank.lef $(B)/lsq_bank/abstract/lsq_bank_SS.lib $(B)/lsq_bank/abstract/lsq_bank_FF.lib $(B)/lsq_bank/abstract/lsq_bank_TT.lib

$(eval $(call pnr_stage,lsq_bank,floorplan,2_floorplan.odb,flow/lsq_bank/floorplan.tcl,$(B)/lsq_bank/1_synth.v $(SDC_lsq_bank) flow/common/scan_swap.tcl))
$(eval $(call pnr_stage,lsq_bank,pdn,3_pdn.odb,flow/lsq_bank/pdn.tcl,$(B)/lsq_bank/2_floorplan.odb))
$(eval $(call pnr_stage,lsq_bank,gplace,4_gplace.odb,flow/lsq_bank/gplace.tcl,$(B)/lsq_bank/3_pdn.odb flow/common/scan_stitch.tcl))
$(eval $(call pnr_stage,lsq_bank,place,5_place.odb,flow/lsq_bank/place.tcl,$(B)/lsq_bank/4_gplace.odb))
$(eval $(call pnr_stage,lsq_bank,cts,6_cts.odb,flow/lsq_bank/cts.tcl,$(B)/lsq_bank/5_place.odb))
$(eval $(call pnr_stage,lsq_bank,route,7_route.odb,flow/lsq_bank/route.tcl,$(B)/lsq_bank/6_cts.odb))
$(eval $(call pnr_stage,lsq_bank,eco,7_eco.odb,flow/lsq_bank/eco.tcl,$(B)/lsq_bank/7_route.odb $(SDC_lsq_bank) $(wildcard tools/hooks/*.tcl)))
$(eval $(call pnr_stage,lsq_bank,final,8_final.odb,flow/lsq_bank/final.tcl,$(B)/lsq_bank/7_eco.odb flow/common/gds_merge.py))
$(eval $(call pnr_stage,lsq_bank,abstract,abstract/lsq_bank.lef,flow/lsq_bank/abstract.tcl,$(B)/lsq_bank/$(BANK_ABSTRACT_SOURCE)))

$(eval $(call pnr_stage,lsq_top,floorplan,2_floorplan.odb,flow/lsq_top/floorplan.tcl,$(B)/lsq_top/1_synth.v $(SDC_lsq_top) $(BANK_VIEWS) flow/common/scan_swap.tcl))
$(eval $(call pnr_stage,lsq_top,pdn,3_pdn.odb,flow/lsq_top/pdn.tcl,$(B)/lsq_top/2_floorplan.odb))
$(eval $(call pnr_stage,lsq_top,gplace,4_gplace.odb,flow/lsq_top/gplace.tcl,$(B)/lsq_top/3_pdn.odb flow/common/scan_stitch.tcl))
$(eval $(call pnr_stage,lsq_top,place,5_place.odb,flow/lsq_top/place.tcl,$(B)/lsq_top/4_gplace.odb))
$(eval $(call pnr_stage,lsq_top,cts,6_cts.odb,flow/lsq_top/cts.tcl,$(B)/lsq_top/5_place.odb))
$(eval $(call pnr_stage,lsq_top,route,7_route.odb,flow/lsq_top/route.tcl,$(B)/lsq_top/6_cts.odb))
$(eval $(call pnr_stage,lsq_top,eco,7_eco.odb,flow/lsq_top/eco.tcl,$(B)/lsq_top/7_route.odb $(SDC_lsq_top) $(B)/lsq_bank/8_final.odb $(wildcard tools/hooks/*.tcl)))
$(eval $(call pnr_stage,lsq_top,final,8_final.odb,flow/lsq_top/final.tcl,$(B)/lsq_top/7_eco.odb $(B)/lsq_bank/8_final.odb flow/common/gds_merge.py))

# the abstract's timing views are written by the same stage as the LEF
# and the bank's GDS by the final stage
$(B)/lsq_bank/8_final.gds: $(B)/lsq_bank/8_final.odb
$(filter-out %.lef,$(BANK_VIEWS)): $(B)/lsq_bank/abstract/lsq_bank.lef

synth: synth-lsq_bank synth-lsq_top
floorplan: floorplan-lsq_bank floorplan-lsq_top
pdn: pdn-lsq_bank pdn-lsq_top
gplace: gplace-lsq_bank gplace-lsq_top
place: place-lsq_bank place-lsq_top
cts: cts-lsq_bank cts-lsq_top
route: route-lsq_bank route-lsq_top
eco: eco-lsq_bank eco-lsq_top
final: final-lsq_bank final-lsq_top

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
# the project's own checks. A failing level does not stop the others.
signoff: final abstract-lsq_bank
	status=0; \
	signoff run signoff/lsq_bank.toml -j $(THREADS) || status=1; \
	signoff run signoff/lsq_top.toml -j $(THREADS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- hand-off views
# The views chip integration takes, gathered under build/handoff/: each level's GDS,
# netlist, parasitics and SDC, and the bank's abstract (LEF and Liberty per corner).
HANDOFF := $(B)/handoff
handoff: final abstract-lsq_bank
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  for kind in gds v spef sdc; do \
	    cp $(B)/$$level/8_final.$$kind $(HANDOFF)/$$level.$$kind; \
	  done; \
	done
	cp $(B)/lsq_bank/abstract/lsq_bank.lef $(B)/lsq_bank/abstract/lsq_bank_*.lib $(HANDOFF)/
.PHONY: handoff
