# ECO PORT_SKEW
# Release 1.2 times the top with up to 25 ps of skew between the clk and axi_clk ports, and
# closes hold on the routed top of release 1.1 by delay buffers. The function, the RTL and the
# bench are those of 1.1, and no earlier file changes.
PORT_ECO := eco/port_skew
PORT_BUILD := build/eco/port_skew
PORT_SDC := constraints/dpd_top.port_skew.sdc
PORT_SIGNOFF := build/signoff/dpd_top_port_skew
PORT_CHECKS := build/checks/port_skew
RESET_SIGNOFF ?= build/signoff/dpd_top_result_reset

# START
# The stage starts only from the routed top that the release 1.1 sign-off read: its final DEF
# must carry the hash recorded with this ECO, and the 1.1 sign-off run, whose parasitics pick
# the endpoints, must have read that DEF.
.PHONY: eco-port-skew
eco-port-skew: $(PORT_BUILD)/final.odb

$(RESET_SIGNOFF)/report.json:
	$(MAKE) signoff-result-reset

$(PORT_BUILD)/start.checked: $(RESET_BUILD)/final.odb $(RESET_SIGNOFF)/report.json FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(PORT_ECO)/start.sha256 || \
	  { echo "eco: $(RESET_BUILD)/final.def is not the routed top of release 1.1"; exit 1; }
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); sys.exit(d["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  $(RESET_SIGNOFF)/report.json $(RESET_BUILD)/final.def $$(cut -d' ' -f1 $(PORT_ECO)/start.sha256) || \
	  { echo "eco: $(RESET_SIGNOFF) did not read the routed top of release 1.1"; exit 1; }
	$(call input_hash,$(RESET_BUILD)/final.def $(RESET_BUILD)/final.odb $(PORT_ECO)/start.sha256 \
	  $(RESET_SIGNOFF)/layout/final.v $(RESET_SIGNOFF)/parasitics/FF.spef $(RESET_SIGNOFF)/parasitics/TT.spef)

# MEASURE
# The 1.1 top with the skew, one corner a session, on the sign-off's netlist and parasitics.
# The ECO takes its endpoints from these lists.
PORT_START_CORNERS := FF TT SS
PORT_START_TIMING := $(foreach corner,$(PORT_START_CORNERS),$(PORT_BUILD)/start/func_$(corner).endpoints)

$(PORT_BUILD)/start/func_%.endpoints: $(PORT_BUILD)/start.checked $(PORT_SDC) flow/top/port_skew_timing.tcl
	$(call logged,TIMING_CORNER=$* TIMING_MODE=func TIMING_NETLIST=$(RESET_SIGNOFF)/layout/final.v \
	  TIMING_SPEF=$(RESET_SIGNOFF)/parasitics/$*.spef TIMING_OUT=$(PORT_BUILD)/start/func_$* \
	  $(call place_and_route,flow/top/port_skew_timing.tcl),$(PORT_BUILD)/logs/start_timing_$*.log)
	@cat $(PORT_BUILD)/start/func_$*.txt

# ECO STAGE
$(PORT_BUILD)/final.hash: $(PORT_START_TIMING) FORCE
	$(call input_hash,$(PORT_BUILD)/start.checked $(PORT_START_TIMING) flow/top/port_skew.tcl \
	  flow/top/port_skew_finish.tcl flow/top/port_skew_timing.tcl scripts/def_splice.py \
	  $(TOP_BACK) $(PORT_SDC) $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(PORT_BUILD)/final.odb: export ECO_DIR := $(PORT_BUILD)
$(PORT_BUILD)/final.odb: export START_DIR := $(RESET_BUILD)
$(PORT_BUILD)/final.odb: export ENDPOINTS_FF := $(PORT_BUILD)/start/func_FF.endpoints
$(PORT_BUILD)/final.odb: export ENDPOINTS_TT := $(PORT_BUILD)/start/func_TT.endpoints
$(PORT_BUILD)/final.odb: export PNR_SETTINGS := $(PNR_SETTINGS)
$(PORT_BUILD)/final.odb: $(PORT_BUILD)/final.hash
	$(call logged,$(call place_and_route,flow/top/port_skew.tcl),$(PORT_BUILD)/logs/eco.log)
	@grep -h '^eco' $(PORT_BUILD)/logs/eco.log
	$(call logged,$(PYTHON) scripts/def_splice.py --start $(RESET_BUILD)/final.def --routed $(PORT_BUILD)/routed.def \
	  --keep $(PORT_BUILD)/rerouted_nets.txt --out $(PORT_BUILD)/spliced.def,$(PORT_BUILD)/logs/splice.log)
	@cat $(PORT_BUILD)/logs/splice.log
	$(call logged,$(call place_and_route,flow/top/port_skew_finish.tcl),$(PORT_BUILD)/logs/finish.log)
	@grep -h '^eco' $(PORT_BUILD)/logs/finish.log
	@for corner in SS TT FF; do \
	  TIMING_CORNER=$$corner TIMING_MODE=func TIMING_NETLIST=$(PORT_BUILD)/final.v TIMING_SPEF=$(PORT_BUILD)/final.spef \
	    TIMING_OUT=$(PORT_BUILD)/final/func_$$corner $(call place_and_route,flow/top/port_skew_timing.tcl) \
	    > $(PORT_BUILD)/logs/final_timing_$$corner.log 2>&1 || { tail -n 20 $(PORT_BUILD)/logs/final_timing_$$corner.log; exit 1; }; \
	  cat $(PORT_BUILD)/final/func_$$corner.txt; done

# GDS OF THE ECO TOP
.PHONY: gds-port-skew
gds-port-skew: $(PORT_BUILD)/final.gds

$(PORT_BUILD)/gds.hash: $(PORT_BUILD)/final.odb $(TOP)/final.gds FORCE
	$(call input_hash,$(PORT_BUILD)/final.def $(TOP)/cells.gds scripts/gds_merge.py $(TOP_GDS_LEFS) \
	  $(KIT)/KLayout/asap7.lyt)

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/gds.hash
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(PORT_BUILD)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) --gds $(TOP)/cells.gds --top dpd_top --out $@,$(PORT_BUILD)/logs/gds.log)
	@grep -h '^gds_' $(PORT_BUILD)/logs/gds.log

# MEASUREMENT OF RELEASE 1.1 WITH THE SKEW
# Sign-off timing of the 1.1 top under the 1.2 configuration, which must fail on hold, and the
# worst crossing hold path at FF with the skew and then without it. These are the "before" of
# the run record.
.PHONY: measure-port-skew
measure-port-skew: $(PORT_BUILD)/start/func_FF.endpoints
	-signoff run signoff/dpd_top_port_skew.toml -D top_dir=$(RESET_BUILD) --only timing -j $(THREADS) \
	  --out $(PORT_SIGNOFF)_start
	@pin=$$(sed -n 's/^port_skew_timing crossing_hold \([^ ]*\) .*/\1/p' $(PORT_BUILD)/logs/start_timing_FF.log); \
	  test -n "$$pin" || { echo "measure: no crossing hold path in $(PORT_BUILD)/logs/start_timing_FF.log"; exit 1; }; \
	  TIMING_SKEW=0 TIMING_PATH_TO="$$pin" TIMING_CORNER=FF TIMING_MODE=func TIMING_NETLIST=$(RESET_SIGNOFF)/layout/final.v \
	  TIMING_SPEF=$(RESET_SIGNOFF)/parasitics/FF.spef TIMING_OUT=$(PORT_BUILD)/start/func_FF_without_skew \
	  $(call place_and_route,flow/top/port_skew_timing.tcl) > $(PORT_BUILD)/logs/start_timing_FF_without_skew.log 2>&1 || \
	  { tail -n 20 $(PORT_BUILD)/logs/start_timing_FF_without_skew.log; exit 1; }
	@grep -h '^port_skew_timing crossing_hold' $(PORT_BUILD)/logs/start_timing_FF.log \
	  $(PORT_BUILD)/logs/start_timing_FF_without_skew.log

# SIGN-OFF OF THE ECO TOP
PORT_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-port-skew-$(mode)-$(corner)))
PORT_SKEW_RUNS := clock-skew-port-skew-SS clock-skew-port-skew-FF

.PHONY: signoff-port-skew own-checks-port-skew flat-timing-port-skew $(PORT_FLAT_RUNS) \
        scan-shift-port-skew xprop-port-skew clock-skew-port-skew $(PORT_SKEW_RUNS) \
        final-counts-port-skew check-layout-port-skew check-bump-sources-port-skew check-port-skew-checks

signoff-port-skew: $(PORT_BUILD)/final.gds
	signoff run signoff/dpd_top_port_skew.toml -j $(THREADS) --out $(PORT_SIGNOFF)

own-checks-port-skew: flat-timing-port-skew scan-shift-port-skew xprop-port-skew clock-skew-port-skew \
                      final-counts-port-skew check-layout-port-skew check-bump-sources-port-skew \
                      equivalence-port-skew

# Flat timing reads the skew after each mode's constraints.
flat-timing-port-skew: $(PORT_FLAT_RUNS)

$(PORT_FLAT_RUNS): flat-timing-port-skew-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_NETLISTS="$(PORT_SIGNOFF)/layout/final.v build/signoff/dpd_partition/layout/final.v" \
	  FLAT_SPEF=$(PORT_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition build/signoff/dpd_partition/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(PORT_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(PORT_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(PORT_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(PORT_CHECKS)/logs/flat_$(subst -,_,$*).log

scan-shift-port-skew:
	$(call logged,scripts/scan_shift --design $(RESET_BUILD)/design.json --netlist $(PORT_BUILD)/final.v \
	  --netlist $(PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(PORT_CHECKS)/scan_top,$(PORT_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(PORT_CHECKS)/logs/scan_top.log

# The function is that of 1.1, so the four-state check runs on the patched RTL with the long
# and the one-edge resets.
xprop-port-skew:
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(PORT_CHECKS)/xprop,$(PORT_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(PORT_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench $(RESET_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(PORT_CHECKS)/xprop_short,$(PORT_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(PORT_CHECKS)/logs/xprop_short.log

# The crossing skew is that of the block's own trees, measured from the ports without the
# port skew, against the plan's 30 ps.
clock-skew-port-skew: $(PORT_SKEW_RUNS)

$(PORT_SKEW_RUNS): clock-skew-port-skew-%:
	$(call logged,PARTITION_VIEWS=$(VIEWS) SKEW_CORNER=$* SKEW_DB=$(PORT_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(PORT_SIGNOFF)/parasitics/$*.spef SKEW_REPORTS=$(PORT_CHECKS)/timing \
	  $(call place_and_route,scripts/clock_skew.tcl),$(PORT_CHECKS)/logs/skew_$*.log)
	@cat $(PORT_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(PORT_CHECKS)/logs/skew_$*.log

final-counts-port-skew:
	$(CELL_COUNT) --lib $(VIEWS)/dpd_partition_SS.lib --top dpd_top $(PORT_BUILD)/final.v

check-layout-port-skew: export CHECK_DESIGN := top
check-layout-port-skew: export CHECK_STAGE := final
check-layout-port-skew: export CHECK_DB := $(PORT_BUILD)/final.odb
check-layout-port-skew: export PARTITION_VIEWS := $(VIEWS)
check-layout-port-skew:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(PORT_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(PORT_CHECKS)/logs/check_layout.log

check-bump-sources-port-skew:
	@mkdir -p $(PORT_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(PORT_BUILD)/final.def $(BUMP_ARGS) --out $(PORT_CHECKS)/bumps.toml
	@cmp -s $(PORT_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the port skew top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the port skew top"

# BAD INPUTS
# Flat timing with the skew must fail on the 1.1 top, whose paths from axi_clk into clk miss
# hold at FF, and the start check on a DEF of another hash.
check-port-skew-checks:
	$(call expect_failure,FLAT_TOP=dpd_top FLAT_MODE=func FLAT_CORNER=FF \
	  FLAT_NETLISTS="$(RESET_SIGNOFF)/layout/final.v build/signoff/dpd_partition/layout/final.v" \
	  FLAT_SPEF=$(RESET_SIGNOFF)/parasitics/FF.spef \
	  FLAT_BLOCK_SPEFS="dpd_partition build/signoff/dpd_partition/parasitics/FF.spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(CHECKS)/bad/port_skew \
	  $(call place_and_route,scripts/flat_timing.tcl),flat_timing_port_skew,^flat_timing FAIL .*hold of clk,1)
	$(call expect_failure,sha256sum -c tests/cases/eco_port_skew_start_bad.sha256,eco_port_skew_start,FAILED,1)
	@echo "check-port-skew-checks: every check failed on its bad input"

# CONTINUOUS INTEGRATION
# The function is that of release 1.1, which CI already checks, so CI runs only the lock and
# design checks of this configuration.
.PHONY: function-port-skew
function-port-skew: check-eco-patches
	signoff run signoff/dpd_top_port_skew.toml --only lock,design --out build/ci/function_port_skew -j $(THREADS)

# FIGURES FOR INTEGRATION
# Crossing slack of the routed top with axi_clk 25 ps early, on time and 25 ps late at its
# port, on the sign-off's netlist and parasitics, one corner a session, and the largest skew
# in each direction that leaves every crossing path at zero slack or better.
PORT_FIGURE_RUNS := $(foreach corner,SS TT FF,port-skew-figures-$(corner))

.PHONY: port-skew-figures $(PORT_FIGURE_RUNS)
port-skew-figures: $(PORT_FIGURE_RUNS)
	@cat $(foreach corner,SS TT FF,$(PORT_CHECKS)/figures/skew_$(corner).txt)

$(PORT_FIGURE_RUNS): port-skew-figures-%:
	$(call logged,SKEW_CORNER=$* SKEW_NETLIST=$(PORT_SIGNOFF)/layout/final.v SKEW_SPEF=$(PORT_SIGNOFF)/parasitics/$*.spef \
	  SKEW_VALUES="-25 0 25" SKEW_OUT=$(PORT_CHECKS)/figures/skew_$*.txt \
	  $(call place_and_route,scripts/port_skew_slack.tcl),$(PORT_CHECKS)/logs/figures_$*.log)
	@grep -h '^port_skew_slack' $(PORT_CHECKS)/logs/figures_$*.log

# PICTURES OF THE ECO
# The loader and AXI slave with the delay buffers highlighted, and the routed top.
PORT_PICTURES := build/h_pictures/port_skew
PORT_WINDOWS := eco_port_skew {34 52 64 102}

.PHONY: pictures-port-skew runs-pictures-port-skew
pictures-port-skew: $(PORT_PICTURES)/eco_port_skew.png $(PORT_PICTURES)/top_route_port_skew.png

$(PORT_PICTURES)/eco_port_skew.png: $(PORT_BUILD)/final.def scripts/eco_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_DEF=$< PICTURE_START=$(RESET_BUILD)/final.def \
	  PICTURE_WIDTH=240 PICTURE_DIR=$(@D) PICTURE_WINDOWS="$(PORT_WINDOWS)" timeout 900 \
	  openroad -exit -no_init -no_splash -threads 4 scripts/eco_picture.tcl,$(@D)/eco_picture.log)
	@grep -h '^eco_picture' $(@D)/eco_picture.log
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

$(PORT_PICTURES)/top_route_port_skew.png: $(PORT_BUILD)/final.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_SETUP=flow/top/setup.tcl PICTURE_DEF=$< \
	  PICTURE_WIDTH=560 PICTURE_PNG=$@ openroad -exit -no_init -no_splash -threads 1 scripts/layout_picture.tcl,$(@D)/route_picture.log)
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

runs-pictures-port-skew: pictures-port-skew
	@mkdir -p runs/pictures
	cp $(PORT_PICTURES)/eco_port_skew.png $(PORT_PICTURES)/top_route_port_skew.png runs/pictures/
