# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
synthesize = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
place_and_route = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1)

# Settings of the place-and-route tool's own, sourced by the routing stages.
export PNR_SETTINGS := tools/pnr_settings.tcl

# SIMULATION
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)
simulate = $(SIM_TOOL) sim --threads $(THREADS) --seed $(2) -f $(1)

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
check_equivalence = $(EQUIV_TOOL) --config $(1)

.PHONY: tool-versions
tool-versions:
	@printf '%s\n' '$(SYNTH_VERSION)' '$(PNR_VERSION)' '$(SIM_VERSION)' '$(EQUIV_VERSION)'
