# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = env TOP=$(1) OUT=$(2) RTL_FILES="$(3)" SDC=$(4) BLACKBOXES="$(5)" \
	LIB_FILES="$(SYNTH_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" SDC_HELPERS=$(SIGNOFF_HOME) THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1

# LAYOUT
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(1) $(2) > /dev/null

include tools/equivalence.mk
include tools/simulation.mk
