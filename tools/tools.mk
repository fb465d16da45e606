# Tool commands for the Makefile: synthesis, place and route, simulation, equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy

SYNTH_SCRIPT := tools/synth.tcl

# $(call SYNTH_RUN,LEVEL,LOG): LEVEL into $(BUILD_DIR)/1_synth.v, with LEVEL, BUILD_DIR,
# KIT_DIR and THREADS from the environment
synth_sources = $(if $(filter lsq_bank,$1),$(RTL_BANK),$(RTL_TOP))
SYNTH_RUN = SYNTH_SOURCES="$(call synth_sources,$1)" \
	$(GATESYN) --run-record $(dir $2)synth.run.json $(SYNTH_SCRIPT) >$2 2>&1 \
	|| { tail -n 40 $2; exit 1; }

# $(call PNR_RUN,SCRIPT,LOG)
PNR_RUN = $(LAYPNR) -exit -no_init $1 >$2 2>&1 \
	|| { tail -n 40 $2; exit 1; }

SIM := $(POPPY) sim

# $(call EQUIV,LEVEL,NETLIST,LOG): exit 0 only when NETLIST is proved equal to the RTL
EQUIV = KIT_DIR=$(KIT) THREADS=$(THREADS) \
	tclsh tools/eqcheck.tcl $1 $2 $(call synth_sources,$1) >$3 2>&1 \
	|| { tail -n 40 $3; exit 1; }

include tools/equiv.mk
