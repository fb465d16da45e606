# Metal-only ECO trial on the spare cells, outside make signoff and CI

ECO_TRIAL := $(B)/eco_trial
ECO_LEVELS := lsq_bank lsq_top
ECO_THREADS ?= 4
SIGNOFF_LOCK ?= $(B)/signoff.lock
ECO_SIGNOFF_CHECKS := equiv,rtl,frozen,structure,timing,routing,drc,lvs,electrical

.PHONY: eco-trial $(addprefix eco-trial-,$(ECO_LEVELS))

# The bank goes first. Each level ends with its sign-off, whose exit status is
# kept, so that a failing level does not stop the other, and the target fails
# at the end if either did.
eco-trial: $(foreach level,$(ECO_LEVELS),$(ECO_TRIAL)/$(level)/signoff.status)
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	  [ "$$(cat $(ECO_TRIAL)/$$level/signoff.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO TRIAL FAIL: sign-off failed for$$failed"; exit 1; fi; \
	echo "ECO TRIAL PASS"

# Base
# The trial starts from the release's routed layouts as they stand in $(B). They are
# built through the normal targets only when missing: a stale stamp must not rebuild
# the base under the spares that the map names.
eco_missing = $(foreach file,$1,$(if $(wildcard $(file)),,$(file)))
ECO_BASE_lsq_bank := $(addprefix $(B)/lsq_bank/,8_final.odb 8_final.def 8_final.spef)
ECO_BASE_lsq_top := $(addprefix $(B)/lsq_top/,8_final.odb 8_final.def 8_final.spef) $(BANK_VIEWS) $(B)/lsq_bank/8_final.gds

# Patched RTL
# $(call eco_rtl,LEVEL)
define eco_rtl
$(ECO_TRIAL)/$1/rtl.done: $(ECO_TRIAL)/$1/rtl.stamp
	rm -rf $(ECO_TRIAL)/$1/rtl
	mkdir -p $(ECO_TRIAL)/$1/rtl
	cp $(RTL_TOP) $(ECO_TRIAL)/$1/rtl/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_TRIAL)/$1 < eco/trial/$1.patch
	touch $$@

$(ECO_TRIAL)/$1/rtl.stamp: FORCE
	@scripts/stamp $$@ $(RTL_TOP) eco/trial/$1.patch
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rtl,$(level))))

# Synthesis of the patched RTL
# The level's own script and constraints, on the patched copies of its sources.
ECO_RTL_lsq_bank := $(patsubst rtl/%,$(ECO_TRIAL)/lsq_bank/rtl/%,$(RTL_BANK))
ECO_RTL_lsq_top := $(patsubst rtl/%,$(ECO_TRIAL)/lsq_top/rtl/%,$(RTL_TOP))

$(ECO_TRIAL)/lsq_bank/1_synth.v: RTL_BANK := $(ECO_RTL_lsq_bank)
$(ECO_TRIAL)/lsq_top/1_synth.v: RTL_TOP := $(ECO_RTL_lsq_top)

# $(call eco_synth,LEVEL)
define eco_synth
$(ECO_TRIAL)/$1/1_synth.v: $(ECO_TRIAL)/$1/1_synth.stamp
	mkdir -p $(ECO_TRIAL)/$1/logs
	LEVEL=$1 BUILD_DIR=$(ECO_TRIAL)/$1 KIT_DIR=$(KIT) THREADS=$(ECO_THREADS) \
	  $$(call SYNTH_RUN,$1,$(ECO_TRIAL)/$1/logs/synth.log)

$(ECO_TRIAL)/$1/1_synth.stamp: $(ECO_TRIAL)/$1/rtl.done $(KIT)/kit.done FORCE
	@scripts/stamp $$@ $(SYNTH_SCRIPT) $(SDC_$1) $(ECO_RTL_$1) $(KIT)/kit.done THREADS=$(ECO_THREADS)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synth,$(level))))

# ECO stage
# $(call eco_stage,LEVEL)
define eco_stage
$(ECO_TRIAL)/$1/8_final.odb: $(ECO_TRIAL)/$1/eco_metal.stamp
	mkdir -p $(ECO_TRIAL)/$1/logs
	LEVEL=$1 BUILD_DIR=$(ECO_TRIAL)/$1 KIT_DIR=$(KIT) THREADS=$(ECO_THREADS) BANK_DIR=$(B)/lsq_bank \
	  ECO_BASE=$(B)/$1 ECO_MAP=eco/trial/$1_map.tcl ECO_NETLIST=$(ECO_TRIAL)/$1/1_synth.v \
	  $$(call PNR_RUN,flow/$1/eco_metal.tcl,$(ECO_TRIAL)/$1/logs/eco_metal.log)

$(ECO_TRIAL)/$1/eco_metal.stamp: $(call eco_missing,$(ECO_BASE_$1)) $(ECO_TRIAL)/$1/1_synth.v FORCE
	@scripts/stamp $$@ flow/$1/eco_metal.tcl flow/common/eco_metal.tcl eco/trial/$1_map.tcl \
	  $(ECO_BASE_$1) $(ECO_TRIAL)/$1/1_synth.v $(SDC_$1) $(FLOW_COMMON) flow/common/gds_merge.py \
	  $(wildcard tools/hooks/*.tcl) THREADS=$(ECO_THREADS)

$(addprefix $(ECO_TRIAL)/$1/,8_final.def 8_final.gds 8_final.v 8_final_pg.v 8_final.spef): $(ECO_TRIAL)/$1/8_final.odb
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage,$(level))))

# Self-test
# The stage must refuse a map that ties a spare's output to a net of the base.
.PHONY: eco-trial-selftest
eco-trial-selftest: $(call eco_missing,$(ECO_BASE_lsq_bank)) $(ECO_TRIAL)/lsq_bank/1_synth.v
	rm -rf $(ECO_TRIAL)/selftest
	mkdir -p $(ECO_TRIAL)/selftest/logs
	if ( LEVEL=lsq_bank BUILD_DIR=$(ECO_TRIAL)/selftest KIT_DIR=$(KIT) THREADS=$(ECO_THREADS) \
	  ECO_BASE=$(B)/lsq_bank ECO_MAP=tests/cases/eco_two_drivers_map.tcl ECO_NETLIST=$(ECO_TRIAL)/lsq_bank/1_synth.v \
	  $(call PNR_RUN,flow/lsq_bank/eco_metal.tcl,$(ECO_TRIAL)/selftest/logs/eco_metal.log) ) > /dev/null; then \
	  echo "ECO SELFTEST FAIL: the stage took a map with two drivers on one net"; exit 1; fi
	grep -q "net net1728 has 2 drivers after the edit" $(ECO_TRIAL)/selftest/logs/eco_metal.log \
	  || { echo "ECO SELFTEST FAIL: the stage stopped for another reason"; tail -n 5 $(ECO_TRIAL)/selftest/logs/eco_metal.log; exit 1; }
	echo "ECO SELFTEST PASS: a map with two drivers on one net was refused"

# Bank views of the patched bank, by the bank's own abstract stage
$(ECO_TRIAL)/lsq_bank/abstract/lsq_bank.lef: $(ECO_TRIAL)/lsq_bank/abstract.stamp
	LEVEL=lsq_bank BUILD_DIR=$(ECO_TRIAL)/lsq_bank KIT_DIR=$(KIT) THREADS=$(ECO_THREADS) \
	  ABSTRACT_SOURCE=8_final.odb \
	  $(call PNR_RUN,flow/lsq_bank/abstract.tcl,$(ECO_TRIAL)/lsq_bank/logs/abstract.log)

$(ECO_TRIAL)/lsq_bank/abstract.stamp: $(ECO_TRIAL)/lsq_bank/8_final.odb FORCE
	@scripts/stamp $@ flow/lsq_bank/abstract.tcl $(ECO_TRIAL)/lsq_bank/8_final.odb $(FLOW_COMMON) THREADS=$(ECO_THREADS)

# Design description of the patched RTL
# The level's own, with its RTL files taken from the patched copy.
$(ECO_TRIAL)/%/design.json: designs/%.json $(ECO_TRIAL)/%/rtl.done
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [path.replace("rtl/", sys.argv[2] + "/", 1) if path.startswith("rtl/") else path \
	                     for path in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO_TRIAL)/$*/rtl $@

# Sign-off of the trial
# One run at a time on the machine, hence the lock. The configuration finds the
# trial's files through its variable build.
# $(call eco_signoff,LEVEL,EXTRA_INPUTS)
define eco_signoff
$(ECO_TRIAL)/$1/signoff.status: $(ECO_TRIAL)/$1/signoff.stamp
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run signoff/$1_eco.toml -D build=$(B) --only $(ECO_SIGNOFF_CHECKS) \
	  --out $(ECO_TRIAL)/$1/signoff -j $(ECO_THREADS) || status=$$$$?; \
	echo $$$$status > $$@

$(ECO_TRIAL)/$1/signoff.stamp: $(ECO_TRIAL)/$1/8_final.odb $(ECO_TRIAL)/$1/design.json $2 FORCE
	@scripts/stamp $$@ signoff/$1_eco.toml signoff/$1.limits.toml $(ECO_TRIAL)/$1/design.json \
	  $(ECO_TRIAL)/$1/8_final.def $(ECO_TRIAL)/$1/8_final.gds $(ECO_TRIAL)/$1/1_synth.v \
	  $(ECO_BASE_$1) $(ECO_RTL_$1) $2

eco-trial-$1: $(ECO_TRIAL)/$1/signoff.status
	@[ "$$$$(cat $$<)" = 0 ] || { echo "ECO TRIAL FAIL: sign-off failed for $1"; exit 1; }
endef

$(eval $(call eco_signoff,lsq_bank,$(ECO_TRIAL)/lsq_bank/abstract/lsq_bank.lef))
$(eval $(call eco_signoff,lsq_top,))
