# ECO RESULT_RESET
# Release 1.1 changes the released top by a functional ECO. The frozen RTL and bench stay as
# they are, the ECO's patches are applied to a copy, and the stage edits the routed top
# database that the 1.0 sign-off read.
.PHONY: eco-source-result-reset

RESET_ECO := eco/result_reset
RESET_BUILD := build/eco/result_reset
RESET_SRC := $(RESET_BUILD)/src
RESET_PATCHES := $(RESET_ECO)/rtl.patch $(wildcard $(RESET_ECO)/tb.patch $(RESET_ECO)/xprop.patch)
RESET_FROZEN := $(RELEASED_TOP_RTL) tb/dpd_tb.sv tests/xprop_tb.sv design.json

eco-source-result-reset: $(RESET_BUILD)/design.json

$(RESET_BUILD)/source.hash: FORCE
	$(call input_hash,$(RESET_PATCHES) $(RESET_FROZEN) scripts/eco_apply scripts/eco_design.py)

$(RESET_BUILD)/design.json: $(RESET_BUILD)/source.hash
	scripts/eco_apply $(RESET_SRC) $(RESET_PATCHES) -- $(RESET_FROZEN)
	$(PYTHON) scripts/eco_design.py --design $(RESET_SRC)/design.json --source $(RESET_SRC) --out $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the ECO netlist with a synthesis of the patched RTL, and the equivalence
# proof takes its inner stages as hints. This netlist is never placed.
RESET_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RESET_BUILD)/design.json"))["files"]))')
RESET_LIB := $(VIEWS)/dpd_partition_SS.lib

.PHONY: synth-result-reset
synth-result-reset: $(RESET_BUILD)/synth.v

$(RESET_BUILD)/synth.hash: $(RESET_BUILD)/design.json $(CELLLIST)/dont_use.txt FORCE
	$(call input_hash,$(RESET_BUILD)/design.json $(RESET_SRC)/rtl/*.v $(TOP_SDC) $(CELLLIST)/dont_use.patterns \
	  tools/synth.tcl $(RESET_LIB),'$(SYNTH_VERSION)' $(THREADS) $(STD_LIBS) $(SRAM_LIBS))

$(RESET_BUILD)/synth.v: export DESIGN_TOP := dpd_top
$(RESET_BUILD)/synth.v: export SDC_FILE := $(TOP_SDC)
$(RESET_BUILD)/synth.v: export SDC_DIR := /opt/signoff
$(RESET_BUILD)/synth.v: export LIB_FILES := $(STD_LIBS)
$(RESET_BUILD)/synth.v: export MACRO_LIB_FILES := $(SRAM_LIBS) $(RESET_LIB)
$(RESET_BUILD)/synth.v: export DONT_USE_FILE := $(CELLLIST)/dont_use.patterns
$(RESET_BUILD)/synth.v: export RESULTS_DIR := $(RESET_BUILD)
$(RESET_BUILD)/synth.v: export REPORTS_DIR := $(RESET_BUILD)/reports
$(RESET_BUILD)/synth.v: export THREADS := $(THREADS)
$(RESET_BUILD)/synth.v: $(RESET_BUILD)/synth.hash
	$(call logged,RTL_FILES="$(RESET_RTL)" $(synthesize),$(RESET_BUILD)/logs/synth.log)

# ECO STAGE
# The stage starts only from the routed top that the 1.0 sign-off read, whose DEF hash was
# recorded with that release.
.PHONY: eco-result-reset
eco-result-reset: $(RESET_BUILD)/final.odb

$(RESET_BUILD)/start.checked: $(TOP)/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(RESET_ECO)/start.sha256 || \
	  { echo "eco: $(TOP)/final.def is not the routed top of release 1.0"; exit 1; }
	$(call input_hash,$(TOP)/final.def $(TOP)/final.odb $(RESET_ECO)/start.sha256)

$(RESET_BUILD)/final.hash: $(RESET_BUILD)/start.checked $(RESET_BUILD)/design.json FORCE
	$(call input_hash,$(RESET_BUILD)/start.checked $(RESET_ECO)/rtl.patch flow/top/result_reset.tcl \
	  flow/top/result_reset_finish.tcl scripts/def_splice.py \
	  $(TOP_BACK) $(TOP_SHIFT_SDC) $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(RESET_BUILD)/final.odb: export ECO_DIR := $(RESET_BUILD)
$(RESET_BUILD)/final.odb: export PNR_SETTINGS := $(PNR_SETTINGS)
$(RESET_BUILD)/final.odb: $(RESET_BUILD)/final.hash
	$(call logged,$(call place_and_route,flow/top/result_reset.tcl),$(RESET_BUILD)/logs/eco.log)
	@grep -h '^eco' $(RESET_BUILD)/logs/eco.log
	$(call logged,$(PYTHON) scripts/def_splice.py --start $(TOP)/final.def --routed $(RESET_BUILD)/routed.def \
	  --keep $(RESET_BUILD)/rerouted_nets.txt --out $(RESET_BUILD)/spliced.def,$(RESET_BUILD)/logs/splice.log)
	@cat $(RESET_BUILD)/logs/splice.log
	$(call logged,$(call place_and_route,flow/top/result_reset_finish.tcl),$(RESET_BUILD)/logs/finish.log)
	@grep -h '^eco' $(RESET_BUILD)/logs/finish.log
	@cat $(RESET_BUILD)/reports/final_summary.txt

# GDS OF THE ECO TOP
# The ECO's cells are the kit's, so the merge takes the same library as the 1.0 top.
.PHONY: gds-result-reset
gds-result-reset: $(RESET_BUILD)/final.gds

$(RESET_BUILD)/gds.hash: $(RESET_BUILD)/final.odb $(TOP)/final.gds FORCE
	$(call input_hash,$(RESET_BUILD)/final.def $(TOP)/cells.gds scripts/gds_merge.py $(TOP_GDS_LEFS) \
	  $(KIT)/KLayout/asap7.lyt)

$(RESET_BUILD)/final.gds: $(RESET_BUILD)/gds.hash
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(RESET_BUILD)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) --gds $(TOP)/cells.gds --top dpd_top --out $@,$(RESET_BUILD)/logs/gds.log)
	@grep -h '^gds_' $(RESET_BUILD)/logs/gds.log

# SIGN-OFF OF THE ECO TOP
# The sign-off command judges the ECO top under its own configuration, and the project's own
# checks run on it as on the 1.0 top: flat timing in both modes at SS and FF, scan shift
# through every chain, the four-state reset check with the long and the one-cycle resets,
# clock skew at the port and crossing registers, cell counts and the layout checks.
RESET_SIGNOFF := build/signoff/dpd_top_result_reset
RESET_CHECKS := build/checks/result_reset
RESET_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-result-reset-$(mode)-$(corner)))
RESET_SKEW_RUNS := clock-skew-result-reset-SS clock-skew-result-reset-FF

.PHONY: signoff-result-reset own-checks-result-reset flat-timing-result-reset $(RESET_FLAT_RUNS) \
        scan-shift-result-reset xprop-result-reset clock-skew-result-reset $(RESET_SKEW_RUNS) \
        final-counts-result-reset check-layout-result-reset check-bump-sources-result-reset

signoff-result-reset: $(RESET_BUILD)/final.gds
	signoff run signoff/dpd_top_result_reset.toml -j $(THREADS) --out $(RESET_SIGNOFF)

own-checks-result-reset: flat-timing-result-reset scan-shift-result-reset xprop-result-reset \
                         clock-skew-result-reset final-counts-result-reset check-layout-result-reset \
                         check-bump-sources-result-reset

flat-timing-result-reset: $(RESET_FLAT_RUNS)

$(RESET_FLAT_RUNS): flat-timing-result-reset-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_NETLISTS="$(RESET_SIGNOFF)/layout/final.v build/signoff/dpd_partition/layout/final.v" \
	  FLAT_SPEF=$(RESET_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition build/signoff/dpd_partition/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_REPORTS=$(RESET_CHECKS)/timing $(call place_and_route,scripts/flat_timing.tcl),$(RESET_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(RESET_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(RESET_CHECKS)/logs/flat_$(subst -,_,$*).log

scan-shift-result-reset:
	$(call logged,scripts/scan_shift --design $(RESET_BUILD)/design.json --netlist $(RESET_BUILD)/final.v \
	  --netlist $(PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(RESET_CHECKS)/scan_top,$(RESET_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(RESET_CHECKS)/logs/scan_top.log

# The frozen bench holds both resets low for eight cycles, the patched one for one edge of
# each clock.
xprop-result-reset:
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(RESET_CHECKS)/xprop,$(RESET_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(RESET_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench $(RESET_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(RESET_CHECKS)/xprop_short,$(RESET_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(RESET_CHECKS)/logs/xprop_short.log

clock-skew-result-reset: $(RESET_SKEW_RUNS)

$(RESET_SKEW_RUNS): clock-skew-result-reset-%:
	$(call logged,PARTITION_VIEWS=$(VIEWS) SKEW_CORNER=$* SKEW_DB=$(RESET_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(RESET_SIGNOFF)/parasitics/$*.spef SKEW_REPORTS=$(RESET_CHECKS)/timing \
	  $(call place_and_route,scripts/clock_skew.tcl),$(RESET_CHECKS)/logs/skew_$*.log)
	@cat $(RESET_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(RESET_CHECKS)/logs/skew_$*.log

final-counts-result-reset:
	$(CELL_COUNT) --lib $(VIEWS)/dpd_partition_SS.lib --top dpd_top $(RESET_BUILD)/final.v

check-layout-result-reset: export CHECK_DESIGN := top
check-layout-result-reset: export CHECK_STAGE := final
check-layout-result-reset: export CHECK_DB := $(RESET_BUILD)/final.odb
check-layout-result-reset: export PARTITION_VIEWS := $(VIEWS)
check-layout-result-reset:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(RESET_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(RESET_CHECKS)/logs/check_layout.log

# The ECO leaves the grid alone, so the committed bumps must still match its final DEF.
check-bump-sources-result-reset:
	@mkdir -p $(RESET_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(RESET_BUILD)/final.def $(BUMP_ARGS) --out $(RESET_CHECKS)/bumps.toml
	@cmp -s $(RESET_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the ECO top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the ECO top"

# BAD INPUTS OF THE ECO'S OWN CHECKS
# The patch check must refuse a patch that applies only with an offset, the start check a
# database of another hash, and the splice a routed DEF whose rerouted nets are not all listed.
# The four-state check with one-cycle resets must fail on the 1.0 RTL, whose dout_valid is
# unknown for two cycles after such a reset.
.PHONY: check-eco-checks
check-eco-checks:
	$(call expect_failure,scripts/eco_apply $(CHECKS)/bad/eco_src tests/cases/eco_offset_bad.patch \
	  -- $(RESET_FROZEN),eco_apply,^eco_apply FAIL .*offset,1)
	$(call expect_failure,sha256sum -c tests/cases/eco_start_bad.sha256,eco_start,FAILED,1)
	@grep -v '^eco_result_reset_n$$' $(RESET_BUILD)/rerouted_nets.txt > $(CHECKS)/bad/eco_keep.txt
	$(call expect_failure,$(PYTHON) scripts/def_splice.py --start $(TOP)/final.def --routed $(RESET_BUILD)/routed.def \
	  --keep $(CHECKS)/bad/eco_keep.txt --out $(CHECKS)/bad/eco_spliced.def,def_splice,^def_splice: new net eco_result_reset_n,1)
	$(call expect_failure,scripts/xprop --design design.json $(addprefix --model ,$(SIM_MODELS)) \
	  --bench $(RESET_SRC)/tests/xprop_tb.sv --simulator $(CHECK_SIMULATOR) --out $(CHECKS)/bad/xprop_short,xprop_short,^XPROP FAIL,1)
	@echo "check-eco-checks: every ECO check failed on its bad input"

# CONTINUOUS INTEGRATION
# The patches must apply to the frozen files, and the patched copy is held to the function
# checks as the 1.0 top is.
.PHONY: check-eco-patches function-result-reset
check-eco-patches: $(RESET_BUILD)/design.json

function-result-reset: check-eco-patches
	signoff run signoff/dpd_top_result_reset.toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_result_reset -j $(THREADS)

# PICTURES OF THE ECO
# Close-ups of the two places that the ECO changed, with its cells and nets highlighted, and
# the routed ECO top. make runs-pictures-result-reset copies them to runs/pictures.
RESET_PICTURES := build/h_pictures/result_reset
RESET_WINDOWS := eco_result {278 98 326 118} eco_loader {38 48 56 60}

.PHONY: pictures-result-reset runs-pictures-result-reset
pictures-result-reset: $(RESET_PICTURES)/eco_result.png $(RESET_PICTURES)/top_route_eco.png

$(RESET_PICTURES)/eco_result.png: $(RESET_BUILD)/final.def scripts/eco_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_DEF=$< PICTURE_START=$(TOP)/final.def \
	  PICTURE_WIDTH=420 PICTURE_DIR=$(@D) PICTURE_WINDOWS="$(RESET_WINDOWS)" timeout 900 \
	  openroad -exit -no_init -no_splash -threads 4 scripts/eco_picture.tcl,$(@D)/eco_picture.log)
	@grep -h '^eco_picture' $(@D)/eco_picture.log
	@for picture in $(@D)/eco_result.png $(@D)/eco_loader.png; do size=$$(stat -c %s $$picture); \
	  test $$size -lt 200000 || { echo "picture: $$picture has $$size bytes"; rm $$picture; exit 1; }; done

$(RESET_PICTURES)/top_route_eco.png: $(RESET_BUILD)/final.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_SETUP=flow/top/setup.tcl PICTURE_DEF=$< \
	  PICTURE_WIDTH=560 PICTURE_PNG=$@ openroad -exit -no_init -no_splash -threads 1 scripts/layout_picture.tcl,$(@D)/route_picture.log)
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

runs-pictures-result-reset: pictures-result-reset
	@mkdir -p runs/pictures
	cp $(RESET_PICTURES)/eco_result.png $(RESET_PICTURES)/eco_loader.png $(RESET_PICTURES)/top_route_eco.png runs/pictures/
