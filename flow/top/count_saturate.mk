# RELEASE 2.1: SATURATING IGNORED-STROBE COUNT
# A metal-only ECO of the routed 2.0 top. Its patches are applied to a copy after those of
# release 1.1, and the stage rewires spare cells of the 2.0 top with no cell added, moved or
# resized.
.PHONY: eco-source-count-saturate

SAT_ECO := eco/count_saturate
SAT_BUILD := build/eco/count_saturate
SAT_SRC := $(SAT_BUILD)/src
SAT_PATCHES := $(RESET_PATCHES) $(SAT_ECO)/rtl.patch $(wildcard $(SAT_ECO)/tb.patch)

eco-source-count-saturate: $(SAT_BUILD)/design.json

$(SAT_BUILD)/source.hash: FORCE
	$(call input_hash,$(SAT_PATCHES) $(RESET_FROZEN) scripts/eco_apply scripts/eco_design.py)

$(SAT_BUILD)/design.json: $(SAT_BUILD)/source.hash
	scripts/eco_apply $(SAT_SRC) $(SAT_PATCHES) -- $(RESET_FROZEN)
	$(PYTHON) scripts/eco_design.py --design $(SAT_SRC)/design.json --source $(SAT_SRC) --out $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the ECO netlist with a synthesis of the patched RTL, on the 2.0 partition's
# views. This netlist is never placed.
SAT_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SAT_BUILD)/design.json"))["files"]))')
SAT_LIB := $(SPARE_VIEWS)/dpd_partition_SS.lib

.PHONY: synth-count-saturate
synth-count-saturate: $(SAT_BUILD)/synth.v

$(SAT_BUILD)/synth.hash: $(SAT_BUILD)/design.json $(CELLLIST)/dont_use.txt FORCE
	$(call input_hash,$(SAT_BUILD)/design.json $(SAT_SRC)/rtl/*.v $(TOP_SDC) $(CELLLIST)/dont_use.patterns \
	  tools/synth.tcl $(SAT_LIB),'$(SYNTH_VERSION)' $(THREADS) $(STD_LIBS) $(SRAM_LIBS))

$(SAT_BUILD)/synth.v: export DESIGN_TOP := dpd_top
$(SAT_BUILD)/synth.v: export SDC_FILE := $(TOP_SDC)
$(SAT_BUILD)/synth.v: export SDC_DIR := /opt/signoff
$(SAT_BUILD)/synth.v: export LIB_FILES := $(STD_LIBS)
$(SAT_BUILD)/synth.v: export MACRO_LIB_FILES := $(SRAM_LIBS) $(SAT_LIB)
$(SAT_BUILD)/synth.v: export DONT_USE_FILE := $(CELLLIST)/dont_use.patterns
$(SAT_BUILD)/synth.v: export RESULTS_DIR := $(SAT_BUILD)
$(SAT_BUILD)/synth.v: export REPORTS_DIR := $(SAT_BUILD)/reports
$(SAT_BUILD)/synth.v: export THREADS := $(THREADS)
$(SAT_BUILD)/synth.v: $(SAT_BUILD)/synth.hash
	$(call logged,RTL_FILES="$(SAT_RTL)" $(synthesize),$(SAT_BUILD)/logs/synth.log)

# ECO STAGE
# The stage starts only from the routed 2.0 top, whose DEF hash stands in start.sha256. It
# rewires spares in a session of the routed database, puts back the start wiring of every net
# that it did not change, and checks and times the result.
SAT_TOP_ENV := TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS) ECO_DIR=$(SAT_BUILD)

.PHONY: eco-count-saturate gds-count-saturate
eco-count-saturate: top-spares
	$(MAKE) $(SAT_BUILD)/final.gds

$(SAT_BUILD)/start.checked: FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(SAT_ECO)/start.sha256 || \
	  { echo "eco: $(SPARE_BUILD)/final.def is not the routed top of release 2.0"; exit 1; }
	$(call input_hash,$(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.odb $(SAT_ECO)/start.sha256)

$(SAT_BUILD)/final.hash: $(SAT_BUILD)/start.checked $(SAT_BUILD)/design.json FORCE
	$(call input_hash,$(SAT_BUILD)/start.checked $(SAT_ECO)/rtl.patch flow/top/count_saturate.tcl \
	  flow/top/count_saturate_finish.tcl flow/top/eco_lib.tcl scripts/def_splice.py flow/top/setup.tcl \
	  flow/top/$(SPARE_VARIANT).tcl flow/lib/stage.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(PORT_SDC) \
	  $(SPARE_VIEWS)/dpd_partition.lef $(SPARE_VIEWS)/dpd_partition_SS.lib $(SPARE_VIEWS)/dpd_partition_FF.lib \
	  $(CELLLIST)/dont_use.patterns $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(SAT_BUILD)/final.odb: export PNR_SETTINGS := $(PNR_SETTINGS)
$(SAT_BUILD)/final.odb: $(SAT_BUILD)/final.hash
	$(call logged,$(SAT_TOP_ENV) $(call place_and_route,flow/top/count_saturate.tcl),$(SAT_BUILD)/logs/eco.log)
	@grep -h '^eco' $(SAT_BUILD)/logs/eco.log
	$(call logged,$(PYTHON) scripts/def_splice.py --start $(SPARE_BUILD)/final.def --routed $(SAT_BUILD)/routed.def \
	  --keep $(SAT_BUILD)/rerouted_nets.txt --out $(SAT_BUILD)/spliced.def,$(SAT_BUILD)/logs/splice.log)
	@cat $(SAT_BUILD)/logs/splice.log
	$(call logged,$(SAT_TOP_ENV) $(call place_and_route,flow/top/count_saturate_finish.tcl),$(SAT_BUILD)/logs/finish.log)
	@grep -h '^eco' $(SAT_BUILD)/logs/finish.log
	@cat $(SAT_BUILD)/reports/final_summary.txt

# GDS OF THE ECO TOP
# The cells and the partition are those of the 2.0 top.
SAT_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef \
                $(SPARE_VIEWS)/dpd_partition.lef

gds-count-saturate: $(SAT_BUILD)/final.gds

$(SAT_BUILD)/gds.hash: $(SAT_BUILD)/final.odb FORCE
	$(call input_hash,$(SAT_BUILD)/final.def $(SPARE_BUILD)/cells.gds scripts/gds_merge.py $(SAT_GDS_LEFS) \
	  $(KIT)/KLayout/asap7.lyt)

$(SAT_BUILD)/final.gds: $(SAT_BUILD)/gds.hash
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(SAT_BUILD)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(SAT_GDS_LEFS)) --gds $(SPARE_BUILD)/cells.gds --top dpd_top --out $@,$(SAT_BUILD)/logs/gds.log)
	@grep -h '^gds_' $(SAT_BUILD)/logs/gds.log

# SIGN-OFF OF THE 2.1 TOP
# The command judges it under its own configuration, and the own checks of the 2.0 top run on
# it, with the spare check taking the spares in use from the ECO.
SAT_SIGNOFF := build/signoff/dpd_top_count_saturate
SAT_CHECKS := build/checks/count_saturate
SAT_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-count-saturate-$(mode)-$(corner)))
SAT_SKEW_RUNS := clock-skew-count-saturate-SS clock-skew-count-saturate-FF
SAT_FIGURE_RUNS := $(foreach corner,SS TT FF,port-skew-figures-count-saturate-$(corner))
SAT_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(SAT_CHECKS)/arrival/arrival_$(mode)_$(corner).tsv))

.PHONY: signoff-count-saturate own-checks-count-saturate flat-timing-count-saturate $(SAT_FLAT_RUNS) \
        budget-check-count-saturate scan-shift-count-saturate xprop-count-saturate clock-skew-count-saturate \
        $(SAT_SKEW_RUNS) final-counts-count-saturate check-layout-count-saturate check-bump-sources-count-saturate \
        spare-check-count-saturate port-skew-figures-count-saturate $(SAT_FIGURE_RUNS) check-count-saturate-checks

signoff-count-saturate: $(SAT_BUILD)/final.gds
	signoff run signoff/dpd_top_count_saturate.toml -j $(THREADS) --out $(SAT_SIGNOFF)

own-checks-count-saturate: flat-timing-count-saturate budget-check-count-saturate scan-shift-count-saturate \
                           xprop-count-saturate clock-skew-count-saturate final-counts-count-saturate \
                           check-layout-count-saturate check-bump-sources-count-saturate \
                           spare-check-count-saturate port-skew-figures-count-saturate

flat-timing-count-saturate: $(SAT_FLAT_RUNS)

$(SAT_FLAT_RUNS): flat-timing-count-saturate-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_NETLISTS="$(SAT_SIGNOFF)/layout/final.v $(SPARE_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(SAT_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(SPARE_PART_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(SAT_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(SAT_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(SAT_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(SAT_CHECKS)/logs/flat_$(subst -,_,$*).log

# The partition is that of 2.0, so its mean register clock arrival serves again.
budget-check-count-saturate: $(SAT_ARRIVALS)
	@$(PYTHON) scripts/arrival_table.py --budget-sdc $(BUDGET_SDC) $^

$(SAT_CHECKS)/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(SPARE_CHECKS)/arrival/partition_clock_$(corner).txt) \
                                   $(SAT_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	@mkdir -p $(@D)
	$(call logged,ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_NETLIST=$(SAT_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(SAT_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(SPARE_CHECKS)/arrival/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  PARTITION_VIEWS=$(SPARE_VIEWS) \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(SAT_CHECKS)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(SAT_CHECKS)/logs/arrival_$*.log

scan-shift-count-saturate:
	$(call logged,scripts/scan_shift --design $(SAT_BUILD)/design.json --netlist $(SAT_BUILD)/final.v \
	  --netlist $(SPARE_PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(SAT_CHECKS)/scan_top,$(SAT_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(SAT_CHECKS)/logs/scan_top.log

xprop-count-saturate:
	$(call logged,scripts/xprop --design $(SAT_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(SAT_CHECKS)/xprop,$(SAT_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(SAT_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(SAT_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench $(SAT_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(SAT_CHECKS)/xprop_short,$(SAT_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(SAT_CHECKS)/logs/xprop_short.log

clock-skew-count-saturate: $(SAT_SKEW_RUNS)

$(SAT_SKEW_RUNS): clock-skew-count-saturate-%:
	$(call logged,PARTITION_VIEWS=$(SPARE_VIEWS) SKEW_CORNER=$* SKEW_DB=$(SAT_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(SAT_SIGNOFF)/parasitics/$*.spef SKEW_REPORTS=$(SAT_CHECKS)/timing \
	  $(call place_and_route,scripts/clock_skew.tcl),$(SAT_CHECKS)/logs/skew_$*.log)
	@cat $(SAT_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(SAT_CHECKS)/logs/skew_$*.log

final-counts-count-saturate: $(SAT_BUILD)/reports/final_count.rpt

$(SAT_BUILD)/reports/final_count.rpt: $(SAT_BUILD)/final.odb
	@$(CELL_COUNT) --lib $(SPARE_VIEWS)/dpd_partition_SS.lib --top dpd_top $(SAT_BUILD)/final.v > $@.new || \
	  { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

check-layout-count-saturate: export CHECK_DESIGN := top
check-layout-count-saturate: export CHECK_STAGE := final
check-layout-count-saturate: export CHECK_DB := $(SAT_BUILD)/final.odb
check-layout-count-saturate: export PARTITION_VIEWS := $(SPARE_VIEWS)
check-layout-count-saturate: export TOP_VARIANT := $(SPARE_VARIANT)
check-layout-count-saturate:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(SAT_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(SAT_CHECKS)/logs/check_layout.log

check-bump-sources-count-saturate:
	@mkdir -p $(SAT_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(SAT_BUILD)/final.def $(BUMP_ARGS) --out $(SAT_CHECKS)/bumps.toml
	@cmp -s $(SAT_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the 2.1 top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the 2.1 top"

spare_check_top = TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS) SPARE_SETUP=flow/top/setup.tcl \
                  SPARE_DB=$(1) SPARE_USED=$(SAT_BUILD)/spares_used.txt SPARE_REPORT=$(2) $(SPARE_TOP_LIMITS) \
                  $(call place_and_route,scripts/spare_check.tcl)

spare-check-count-saturate:
	$(call logged,$(call spare_check_top,$(SAT_BUILD)/final.odb,$(SAT_CHECKS)/spares_top.rpt),$(SAT_CHECKS)/logs/spares_top.log)
	@grep -h '^spare_check' $(SAT_CHECKS)/logs/spares_top.log

# Crossing slack with axi_clk 25 ps early, on time and 25 ps late at its port, as release 1.2
# measured it, one corner a session.
port-skew-figures-count-saturate: $(SAT_FIGURE_RUNS)
	@cat $(foreach corner,SS TT FF,$(SAT_CHECKS)/figures/skew_$(corner).txt)

$(SAT_FIGURE_RUNS): port-skew-figures-count-saturate-%:
	$(call logged,PARTITION_VIEWS=$(SPARE_VIEWS) SKEW_CORNER=$* SKEW_NETLIST=$(SAT_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(SAT_SIGNOFF)/parasitics/$*.spef SKEW_VALUES="-25 0 25" SKEW_OUT=$(SAT_CHECKS)/figures/skew_$*.txt \
	  $(call place_and_route,scripts/port_skew_slack.tcl),$(SAT_CHECKS)/logs/figures_$*.log)
	@grep -h '^port_skew_slack' $(SAT_CHECKS)/logs/figures_$*.log

# BAD INPUTS
# The spare check with the spares in use must fail on the 2.0 top, where they drive nothing,
# and the start check on a DEF of another hash.
check-count-saturate-checks:
	$(call expect_failure,$(call spare_check_top,$(SPARE_BUILD)/final.odb,$(CHECKS)/bad/spares_in_use.rpt),\
	  spare_check_in_use,^spare_check FAIL in_use: .*drives nothing,1)
	$(call expect_failure,sha256sum -c tests/cases/eco_spares_start_bad.sha256,eco_spares_start,FAILED,1)
	@echo "check-count-saturate-checks: the spare check and the start check failed on their bad inputs"

# PATHS THROUGH THE CHANGE
# Worst setup and hold through the rewired gates and the spares in use, on the sign-off
# netlists and parasitics of the 2.0 top (before) and the 2.1 top (after), at SS and FF.
SAT_PATH_RUNS := $(foreach when,before after,$(foreach corner,SS FF,eco-paths-count-saturate-$(when)-$(corner)))
sat_paths_signoff = $(if $(filter before,$(1)),$(SPARE_SIGNOFF),$(SAT_SIGNOFF))

.PHONY: eco-paths-count-saturate $(SAT_PATH_RUNS)
eco-paths-count-saturate: $(SAT_PATH_RUNS)

$(SAT_PATH_RUNS): eco-paths-count-saturate-%:
	$(call logged,PARTITION_VIEWS=$(SPARE_VIEWS) PATHS_CORNER=$(word 2,$(subst -, ,$*)) \
	  PATHS_BEFORE=$(if $(filter before,$(word 1,$(subst -, ,$*))),1,0) \
	  PATHS_NETLIST=$(call sat_paths_signoff,$(word 1,$(subst -, ,$*)))/layout/final.v \
	  PATHS_SPEF=$(call sat_paths_signoff,$(word 1,$(subst -, ,$*)))/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  PATHS_PINS=$(SAT_BUILD)/path_pins.txt PATHS_OUT=$(SAT_CHECKS)/paths/$(subst -,_,$*).txt \
	  $(call place_and_route,scripts/eco_paths.tcl),$(SAT_CHECKS)/logs/paths_$(subst -,_,$*).log)
	@grep -h '^eco_paths' $(SAT_CHECKS)/logs/paths_$(subst -,_,$*).log

# PICTURES
# The routed 2.1 top and a close-up of the spare group in use, with the spares in use and the
# rerouted nets highlighted. make runs-pictures-count-saturate copies them to runs/pictures.
SAT_PICTURES := build/h_pictures/count_saturate
SAT_WINDOWS := eco_spares {36 52 60 72} eco_top {0 0 491.292 211.68}

.PHONY: pictures-count-saturate runs-pictures-count-saturate
pictures-count-saturate: $(SAT_PICTURES)/eco_spares.png

$(SAT_PICTURES)/eco_spares.png: $(SAT_BUILD)/final.def scripts/eco_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(SPARE_VIEWS) PICTURE_DEF=$< \
	  PICTURE_CELLS=$(SAT_BUILD)/spares_used.txt PICTURE_NETS=$(SAT_BUILD)/rerouted_nets.txt \
	  PICTURE_WIDTH=420 PICTURE_DIR=$(@D) PICTURE_WINDOWS="$(SAT_WINDOWS)" timeout 900 \
	  openroad -exit -no_init -no_splash -threads 4 scripts/eco_picture.tcl,$(@D)/eco_picture.log)
	@grep -h '^eco_picture' $(@D)/eco_picture.log
	@for picture in $(@D)/eco_spares.png $(@D)/eco_top.png; do size=$$(stat -c %s $$picture); \
	  test $$size -lt 200000 || { echo "picture: $$picture has $$size bytes"; rm $$picture; exit 1; }; done

runs-pictures-count-saturate: pictures-count-saturate
	@mkdir -p runs/pictures
	cp $(SAT_PICTURES)/eco_spares.png $(SAT_PICTURES)/eco_top.png runs/pictures/

# CONTINUOUS INTEGRATION
# The patches must apply to the frozen files, and the 2.1 bench, with its new case, must pass
# on the 2.1 patched RTL.
.PHONY: function-count-saturate
function-count-saturate: eco-source-count-saturate
	signoff run signoff/dpd_top_count_saturate.toml --only lock,design,bench \
	  --out build/ci/function_count_saturate -j $(THREADS)

# MASK LAYERS
# The layers whose shapes differ between the streamed 2.0 and 2.1 tops, compared cell by cell.
# No base layer may differ and no cell may be placed, removed or moved.
MASK_LAYERS := $(PYTHON) scripts/mask_layers.py --layers $(KIT)/KLayout/asap7.lyp --top dpd_top

.PHONY: mask-layers-count-saturate check-mask-layers-checks
mask-layers-count-saturate:
	$(call logged,$(MASK_LAYERS) --out $(SAT_CHECKS)/mask_layers.txt $(SPARE_BUILD)/final.gds $(SAT_BUILD)/final.gds,\
	  $(SAT_CHECKS)/logs/mask_layers.log)
	@grep -h '^mask_layers' $(SAT_CHECKS)/logs/mask_layers.log

# The 1.3 top was laid out anew, so against the 2.0 top its base layers differ.
check-mask-layers-checks:
	$(call expect_failure,$(MASK_LAYERS) $(SPARE_BUILD)/final.gds $(BUDGET_BUILD)/final.gds,\
	  mask_layers,^mask_layers FAIL .*base or unmapped: 1/0,1)
	@echo "check-mask-layers-checks: the mask layer check failed on the 1.3 top"
