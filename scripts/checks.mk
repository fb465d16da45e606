# The project's own checks of the final layouts, beside the sign-off command.
# Each target prints one CHECK line and fails on a miss or when it cannot run.

PYTHON ?= python3
STA ?= sta
CHECK_DIR := $(B)/checks
CHECK_SIGNOFF ?= $(B)/signoff
CHECK_KIT := $(B)/kit/kit.tcl
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_ICG_MODEL := $(wildcard $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)
CHECK_BANK_LEF := $(B)/lsq_bank/abstract/lsq_bank.lef
CHECK_MACRO_LEFS := $(B)/kit/fakeregfile_128x64.lef $(B)/kit/fakeregfile_64x64.lef
CHECK_CELL_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CHECK_SPARE_MIX := flow/common/spare_mix.txt

CHECK_TARGETS := \
  check-flat-timing-lsq_top \
  check-clock-tree-lsq_top \
  check-clock-tree-ff-lsq_top \
  check-clock-layers-lsq_bank \
  check-clock-layers-lsq_top \
  check-slvt-lsq_bank \
  check-slvt-lsq_top \
  check-channels-lsq_top \
  check-m6-tracks-lsq_bank \
  check-m6-tracks-lsq_top \
  check-ir-lsq_top \
  check-scan-lsq_bank \
  check-scan-lsq_top \
  check-xprop-lsq_top \
  check-abstract-lsq_top \
  check-spares-lsq_bank \
  check-spares-lsq_top

.PHONY: checks check-selftest $(CHECK_TARGETS)

# Every check runs even after one fails, so a sign-off run lists all misses.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# Flat timing and clock tree, from the sign-off run's netlists and parasitics
FLAT_INPUTS := --kit $(CHECK_KIT) --sta "$(STA)" --sdc constraints/lsq_top.sdc \
  --top lsq_top --top-netlist $(CHECK_SIGNOFF)/lsq_top/layout/final.v \
  --top-spef $(CHECK_SIGNOFF)/lsq_top/parasitics/CORNER.spef \
  --block lsq_bank --block-netlist $(CHECK_SIGNOFF)/lsq_bank/layout/final.v \
  --block-spef $(CHECK_SIGNOFF)/lsq_bank/parasitics/CORNER.spef

check-flat-timing-lsq_top:
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_INPUTS) --modes func,func_fresh,shift --corners SS,FF \
	  --jobs 3 --work $(CHECK_DIR)/flat_timing --name $@

# The port budgets' reference, the mean clock arrival at the registers, must be
# the same over the top's own registers, which the top's sessions see, as over
# all of them, which flat timing and the chip see: at SS and at FF.
check-clock-tree-lsq_top:
	$(PYTHON) scripts/check_clock_tree.py $(FLAT_INPUTS) --mode func --corner SS --clock clk \
	  --max-skew-ps 100 --max-insertion-ps 595 --max-reference-gap-ps 5 \
	  --work $(CHECK_DIR)/clock_tree --name $@

check-clock-tree-ff-lsq_top:
	$(PYTHON) scripts/check_clock_tree.py $(FLAT_INPUTS) --mode func --corner FF --clock clk \
	  --max-skew-ps 100 --max-insertion-ps 595 --max-reference-gap-ps 5 \
	  --work $(CHECK_DIR)/clock_tree_ff --name $@

# Clock nets above the leaf buffers
check-clock-layers-lsq_bank:
	$(PYTHON) scripts/check_clock_layers.py --def $(B)/lsq_bank/8_final.def --layers M5-M6 --name $@

check-clock-layers-lsq_top:
	$(PYTHON) scripts/check_clock_layers.py --def $(B)/lsq_top/8_final.def --layers M5-M7 --name $@

# SLVT share
check-slvt-lsq_bank:
	$(PYTHON) scripts/check_slvt.py --netlist $(B)/lsq_bank/8_final.v --module lsq_bank --max-pct 28 --name $@

check-slvt-lsq_top:
	$(PYTHON) scripts/check_slvt.py --netlist $(B)/lsq_top/8_final.v --module lsq_top --max-pct 28 --name $@

# Channels and outline of the top
check-channels-lsq_top:
	$(PYTHON) scripts/check_channels.py --def $(B)/lsq_top/8_final.def --lef $(CHECK_BANK_LEF) \
	  $(addprefix --lef ,$(CHECK_MACRO_LEFS)) --max-channel-um 12 --ratio 2.0 --name $@

# M6 tracks the bank leaves to the top
check-m6-tracks-lsq_bank:
	$(PYTHON) scripts/check_m6_tracks.py --def $(B)/lsq_bank/8_final.def --tech-lef $(CHECK_TECH_LEF) \
	  --abstract $(CHECK_BANK_LEF) --layer M6 --name $@

# The same tracks of each placed bank must fall on the top's M6 tracks.
check-m6-tracks-lsq_top:
	$(PYTHON) scripts/check_m6_tracks.py --def $(B)/lsq_bank/8_final.def --tech-lef $(CHECK_TECH_LEF) \
	  --abstract $(CHECK_BANK_LEF) --layer M6 --top-def $(B)/lsq_top/8_final.def --name $@

# Static drop of both levels
check-ir-lsq_top:
	$(PYTHON) scripts/check_ir_levels.py --block $(CHECK_SIGNOFF)/lsq_bank/report.json \
	  --top $(CHECK_SIGNOFF)/lsq_top/report.json --block-pct 0.3 --top-pct 1.7 --total-pct 2.0 --name $@

# Scan shift through every chain
check-scan-lsq_bank:
	$(PYTHON) scripts/check_scan_shift.py --netlist $(B)/lsq_bank/8_final.v --module lsq_bank \
	  --chains $(B)/lsq_bank/scan_chains.txt --cells $(CHECK_CELL_MODELS) \
	  --model sim/models/fakeregfile_128x64.v --clock clk --sim "$(SIM)" --work $(CHECK_DIR)/scan_lsq_bank --name $@

# The bank chains reach the top's scan_in[4k+3:4k] through u_bank<k>.
check-scan-lsq_top:
	$(PYTHON) scripts/check_scan_shift.py --netlist $(B)/lsq_top/8_final.v --netlist $(B)/lsq_bank/8_final.v \
	  --module lsq_top --chains $(B)/lsq_top/scan_chains.txt \
	  $(foreach first,0 4 8 12,--block-chains $(first)=$(B)/lsq_bank/scan_chains.txt) \
	  --cells $(CHECK_CELL_MODELS) --model sim/models/fakeregfile_128x64.v --model sim/models/fakeregfile_64x64.v \
	  --clock clk --clock apb_pclk --sim "$(SIM)" --work $(CHECK_DIR)/scan_lsq_top --name $@

# Spare cell clusters
SPARE_LIMITS := --min-share-pct 1.5 --max-share-pct 3 --max-distance-um 20

check-spares-lsq_bank:
	$(PYTHON) scripts/check_spares.py --def $(B)/lsq_bank/8_final.def --mix $(CHECK_SPARE_MIX) $(SPARE_LIMITS) \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)) --name $@

check-spares-lsq_top:
	$(PYTHON) scripts/check_spares.py --def $(B)/lsq_top/8_final.def --mix $(CHECK_SPARE_MIX) $(SPARE_LIMITS) \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF)) --name $@

# Four-state run of the RTL top
XPROP_FILES = $(CHECK_ICG_MODEL) $(wildcard sim/models/*.v) $(RTL_TOP) tests/xcheck_tb.sv

check-xprop-lsq_top:
	$(PYTHON) scripts/check_xprop.py --sim "$(SIM)" --work $(CHECK_DIR)/xprop --name $@ $(XPROP_FILES)

# The top's abstract as an integrator reads it
# The wrapper layout is made from the LEF under test, and sign-off's macros item
# compares that LEF with the Liberty views and the RTL. The pins, labels and
# upper metal of the GDS are compared with the LEF by a script of the project, which also
# reads sign-off's report, so sign-off's exit status is not used and both
# results are listed. Other views can be checked by setting ABSTRACT_VIEWS and
# ABSTRACT_GDS.
ABSTRACT_VIEWS ?= $(B)/lsq_top/abstract
ABSTRACT_GDS ?= $(B)/lsq_top/8_final.gds
ABSTRACT_WORK ?= $(CHECK_DIR)/abstract_lsq_top
ABSTRACT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

check-abstract-lsq_top: $(B)/kit/kit.done
	rm -rf $(ABSTRACT_WORK)
	mkdir -p $(ABSTRACT_WORK)
	KIT_DIR=$(B)/kit ABSTRACT_LEF=$(ABSTRACT_VIEWS)/lsq_top.lef WRAPPER_NETLIST=tests/abstract/lsq_top_wrapper.v \
	  WRAPPER_DEF=$(ABSTRACT_WORK)/wrapper.def $(call PNR_RUN,tests/abstract/wrapper_layout.tcl,$(ABSTRACT_WORK)/wrapper.log)
	signoff run tests/abstract/lsq_top_wrapper.toml --only macros --out $(ABSTRACT_WORK)/signoff \
	  -D abstract=$(ABSTRACT_VIEWS) -D top_gds=$(ABSTRACT_GDS) -D wrapper_def=$(ABSTRACT_WORK)/wrapper.def \
	  > $(ABSTRACT_WORK)/signoff.log 2>&1 || true
	$(PYTHON) scripts/check_abstract_pins.py --lef $(ABSTRACT_VIEWS)/lsq_top.lef --gds $(ABSTRACT_GDS) \
	  --lyt $(ABSTRACT_LYT) --signoff-report $(ABSTRACT_WORK)/signoff/report.json --name $@

# Each check must reject its bad input in tests/cases or tests/abstract, for the
# reason given.
# $(call expect_failure,NAME,PATTERN,COMMAND)
define expect_failure
	@mkdir -p $(CHECK_DIR)/selftest
	@if $3 > $(CHECK_DIR)/selftest/$1.log 2>&1; then \
	  cat $(CHECK_DIR)/selftest/$1.log; echo "SELFTEST $1 FAIL: the check passed a bad input"; exit 1; \
	elif ! grep -q "$2" $(CHECK_DIR)/selftest/$1.log; then \
	  cat $(CHECK_DIR)/selftest/$1.log; echo "SELFTEST $1 FAIL: the check failed, but not on '$2'"; exit 1; \
	else \
	  echo "SELFTEST $1 PASS: bad input rejected"; \
	fi
endef

SMALL_FLAT := --kit $(CHECK_KIT) --sta "$(STA)" --sdc tests/cases/flat_small/constraints.sdc \
  --top lsq_top --top-netlist tests/cases/flat_small/lsq_top.v --top-spef tests/cases/flat_small/lsq_top.spef \
  --block lsq_bank --block-netlist tests/cases/flat_small/lsq_bank.v --block-spef tests/cases/flat_small/lsq_bank.spef

# The share limits are opened for the small spare layout, whose few cells are mostly spares.
SMALL_SPARES := $(PYTHON) scripts/check_spares.py --def tests/cases/spares_incomplete.def --mix tests/cases/spares_small.mix \
  $(addprefix --lef ,$(CHECK_CELL_LEFS)) --min-share-pct 0 --max-share-pct 100 --max-distance-um 20 --name selftest

check-selftest:
	$(call expect_failure,flat-timing,FAIL: hold in func_fresh at FF,\
	  $(PYTHON) scripts/check_flat_timing.py $(SMALL_FLAT) --work $(CHECK_DIR)/selftest/flat_timing --name selftest)
	$(call expect_failure,clock-tree,FAIL: skew,\
	  $(PYTHON) scripts/check_clock_tree.py $(SMALL_FLAT) --work $(CHECK_DIR)/selftest/clock_tree --name selftest)
	$(call expect_failure,clock-reference,from that over the top's own,\
	  $(PYTHON) scripts/check_clock_tree.py $(SMALL_FLAT) --max-reference-gap-ps 5 \
	  --work $(CHECK_DIR)/selftest/clock_reference --name selftest)
	$(call expect_failure,clock-layers,on M2 at,\
	  $(PYTHON) scripts/check_clock_layers.py --def tests/cases/clock_layers_low.def --layers M5-M6 --name selftest)
	$(call expect_failure,slvt,FAIL: SLVT is,\
	  $(PYTHON) scripts/check_slvt.py --netlist tests/cases/slvt_heavy.v --module slvt_heavy --name selftest)
	$(call expect_failure,channels,on its north side,\
	  $(PYTHON) scripts/check_channels.py --def tests/cases/channels_wide.def --lef tests/cases/channels_bank.lef --name selftest)
	$(call expect_failure,m6-tracks,free M6 tracks of,\
	  $(PYTHON) scripts/check_m6_tracks.py --def tests/cases/m6_crowded.def --tech-lef $(CHECK_TECH_LEF) --name selftest)
	$(call expect_failure,m6-tracks-placed,tracks of u_bank1 coincide,\
	  $(PYTHON) scripts/check_m6_tracks.py --def tests/cases/m6_bank_small.def \
	  --top-def tests/cases/m6_top_misaligned.def --tech-lef $(CHECK_TECH_LEF) --name selftest)
	$(call expect_failure,ir,FAIL: the partition drops,\
	  $(PYTHON) scripts/check_ir_levels.py --block tests/cases/ir_bank_report.json --top tests/cases/ir_top_report.json --name selftest)
	$(call expect_failure,scan,shifted bits wrong,\
	  $(PYTHON) scripts/check_scan_shift.py --netlist tests/cases/scan_broken.v --module scan_broken \
	  --chains tests/cases/scan_broken.chains --cells $(CHECK_CELL_MODELS) --clock clk --sim "$(SIM)" \
	  --work $(CHECK_DIR)/selftest/scan --name selftest)
	$(call expect_failure,spares-mix,cluster c02 has no nand2,$(SMALL_SPARES))
	$(call expect_failure,spares-ties,RESETN is on spare_c01_lo,$(SMALL_SPARES))
	$(call expect_failure,spares-reach,farther than 20.0 um from a complete cluster,$(SMALL_SPARES))
	$(call expect_failure,xprop,unknown control output values,\
	  $(PYTHON) scripts/check_xprop.py --sim "$(SIM)" --work $(CHECK_DIR)/selftest/xprop --name selftest \
	  $(filter-out rtl/lsq_reset_sync.sv,$(XPROP_FILES)) tests/cases/xcheck_reset_sync_stuck.sv)
	$(call expect_failure,abstract-pins,no GDS pin shape under them: b.1. on M7,\
	  $(PYTHON) scripts/check_abstract_pins.py --lef tests/abstract/abstract_small_moved_pin.lef \
	  --gds tests/abstract/abstract_small.gds.txt --lyt $(ABSTRACT_LYT) --name selftest)
	@echo "SELFTEST PASS"
