# AXI RESET RESPONSES
# BVALID and RVALID are held low from the edge after the AXI reset port is first sampled low
# until the synchronized reset has cleared them. One RTL patch serves every top that carries the
# AXI slave. It is applied after the patches of release 2.2 for the 1.0 GHz part, after those of
# release 2.1 for the speed grade, whose partition has the 2.1 function, and after those of
# release 4.0 for the derivative. rtl/, tb/, the released cases and patches stay as they are.
AXR_ECO := eco/axi_reset
AXR_VARIANTS := low_power speed_grade sets32

# The derivative's bench differs, so it takes a bench patch of its own.
axr_patches_low_power := $(LOWP_PATCHES) $(AXR_ECO)/rtl.patch $(AXR_ECO)/tb.patch
axr_patches_speed_grade := $(SAT_PATCHES) $(AXR_ECO)/rtl.patch $(AXR_ECO)/tb.patch
axr_patches_sets32 := $(SETS_PATCHES) $(AXR_ECO)/rtl.patch $(AXR_ECO)/tb_sets32.patch
axr_build = build/eco/axi_reset_$(1)

.PHONY: eco-source-axi-reset $(addprefix eco-source-axi-reset-,$(AXR_VARIANTS))
eco-source-axi-reset: $(addprefix eco-source-axi-reset-,$(AXR_VARIANTS))

define axr_source
eco-source-axi-reset-$(1): $(call axr_build,$(1))/design.json $(call axr_build,$(1))/dpd_partition.json

$(call axr_build,$(1))/source.hash: FORCE
	$$(call input_hash,$(axr_patches_$(1)) $(LOWP_FROZEN) scripts/eco_apply scripts/eco_design.py)

$(call axr_build,$(1))/design.json: $(call axr_build,$(1))/source.hash
	scripts/eco_apply $(call axr_build,$(1))/src $(axr_patches_$(1)) -- $(LOWP_FROZEN)
	$$(PYTHON) scripts/eco_design.py --design $(call axr_build,$(1))/src/design.json \
	  --source $(call axr_build,$(1))/src --out $$@

$(call axr_build,$(1))/dpd_partition.json: $(call axr_build,$(1))/design.json
	$$(PYTHON) scripts/eco_design.py --design $(call axr_build,$(1))/src/designs/dpd_partition.json \
	  --source $(call axr_build,$(1))/src --out $$@
endef
$(foreach variant,$(AXR_VARIANTS),$(eval $(call axr_source,$(variant))))

# ECO OF THE ROUTED 2.1 TOP
# A metal-only change from spare cells, on the routed top that the 1.0 GHz part and the speed
# grade share. It starts only from the routed 2.1 top, by the hash of its DEF, rewires spares in a
# session of the routed database, puts back the start wiring of every net that it did not change,
# and checks and times the result on the 2.0 partition's views, whose abstract those of 2.2 and
# 3.0 equal.
AXR_TOP := build/eco/axi_reset/top
AXR_TOP_ENV := TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS) ECO_DIR=$(AXR_TOP) ECO_START=$(SAT_BUILD)

.PHONY: eco-axi-reset
eco-axi-reset: eco-count-saturate
	$(MAKE) $(AXR_TOP)/final.odb

$(AXR_TOP)/start.checked: FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(GRADE_ECO)/top.sha256 || \
	  { echo "eco: $(SAT_BUILD)/final.def is not the routed top of release 2.1"; exit 1; }
	$(call input_hash,$(SAT_BUILD)/final.def $(SAT_BUILD)/final.odb $(GRADE_ECO)/top.sha256)

$(AXR_TOP)/final.hash: $(AXR_TOP)/start.checked FORCE
	$(call input_hash,$(AXR_TOP)/start.checked $(AXR_ECO)/rtl.patch flow/top/axi_reset.tcl \
	  flow/top/axi_reset_finish.tcl flow/top/eco_lib.tcl flow/top/spare_lib.tcl scripts/def_splice.py \
	  flow/top/setup.tcl flow/top/$(SPARE_VARIANT).tcl flow/lib/stage.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(PORT_SDC) \
	  $(SPARE_VIEWS)/dpd_partition.lef $(SPARE_VIEWS)/dpd_partition_SS.lib $(SPARE_VIEWS)/dpd_partition_FF.lib \
	  $(CELLLIST)/dont_use.patterns $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(AXR_TOP)/final.odb: export PNR_SETTINGS := $(PNR_SETTINGS)
$(AXR_TOP)/final.odb: $(AXR_TOP)/final.hash
	$(call logged,$(AXR_TOP_ENV) $(call place_and_route,flow/top/axi_reset.tcl),$(AXR_TOP)/logs/eco.log)
	@grep -h '^eco' $(AXR_TOP)/logs/eco.log
	$(call logged,$(PYTHON) scripts/def_splice.py --start $(SAT_BUILD)/final.def --routed $(AXR_TOP)/routed.def \
	  --keep $(AXR_TOP)/rerouted_nets.txt --out $(AXR_TOP)/spliced.def,$(AXR_TOP)/logs/splice.log)
	@cat $(AXR_TOP)/logs/splice.log
	$(call logged,$(AXR_TOP_ENV) $(call place_and_route,flow/top/axi_reset_finish.tcl),$(AXR_TOP)/logs/finish.log)
	@grep -h '^eco' $(AXR_TOP)/logs/finish.log
	@cat $(AXR_TOP)/reports/final_summary.txt

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares each ECO netlist with a synthesis of its patched RTL, on the partition's
# views. These netlists are never placed. The 1.0 GHz part and the speed grade have the same
# top RTL, so the netlist of the first serves both.
axr_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
axr_synth_lib_low_power := $(LOWP_VIEWS)/dpd_partition_SS.lib
axr_synth_lib_sets32 := $(SETS_VIEWS)/dpd_partition_SS.lib
axr_synth_sram_low_power := $(LIB_DIR)/fakeram7_64x256.lib
axr_synth_sram_sets32 := $(LIB_DIR)/fakeram7_256x256.lib
axr_synth_sdc_low_power := constraints/dpd_top.func.sdc
axr_synth_sdc_sets32 := constraints/dpd_top.sets32.func.sdc

.PHONY: synth-axi-reset
synth-axi-reset: $(call axr_build,low_power)/synth.v $(call axr_build,sets32)/synth.v

define axr_synth
$(call axr_build,$(1))/synth.hash: $(call axr_build,$(1))/design.json $(CELLLIST)/dont_use.txt FORCE
	$$(call input_hash,$(call axr_build,$(1))/design.json $(call axr_build,$(1))/src/rtl/*.v $(axr_synth_sdc_$(1)) \
	  $(CELLLIST)/dont_use.patterns tools/synth.tcl $(axr_synth_lib_$(1)),'$$(SYNTH_VERSION)' $$(THREADS) \
	  $$(STD_LIBS) $(axr_synth_sram_$(1)))

$(call axr_build,$(1))/synth.v: export DESIGN_TOP := dpd_top
$(call axr_build,$(1))/synth.v: export SDC_FILE := $(axr_synth_sdc_$(1))
$(call axr_build,$(1))/synth.v: export SDC_DIR := /opt/signoff
$(call axr_build,$(1))/synth.v: export LIB_FILES := $$(STD_LIBS)
$(call axr_build,$(1))/synth.v: export MACRO_LIB_FILES := $(axr_synth_sram_$(1)) $(axr_synth_lib_$(1))
$(call axr_build,$(1))/synth.v: export DONT_USE_FILE := $(CELLLIST)/dont_use.patterns
$(call axr_build,$(1))/synth.v: export RESULTS_DIR := $(call axr_build,$(1))
$(call axr_build,$(1))/synth.v: export REPORTS_DIR := $(call axr_build,$(1))/reports
$(call axr_build,$(1))/synth.v: export THREADS := $$(THREADS)
$(call axr_build,$(1))/synth.v: $(call axr_build,$(1))/synth.hash
	$$(call logged,RTL_FILES="$$(call axr_rtl,$(call axr_build,$(1))/design.json)" $$(synthesize),$(call axr_build,$(1))/logs/synth.log)
endef
$(foreach variant,low_power sets32,$(eval $(call axr_synth,$(variant))))

# ECO OF THE ROUTED 4.0 TOP
# The same change on the derivative's routed top, started from it by the hash of its DEF.
AXR_SETS_TOP := build/eco/axi_reset/top_sets32
AXR_SETS_ENV := TOP_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) ECO_DIR=$(AXR_SETS_TOP) ECO_START=$(SETS_TOP)

.PHONY: eco-axi-reset-sets32
eco-axi-reset-sets32: top-sets32
	$(MAKE) $(AXR_SETS_TOP)/final.odb

$(AXR_SETS_TOP)/start.checked: FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(AXR_ECO)/start_sets32.sha256 || \
	  { echo "eco: $(SETS_TOP)/final.def is not the routed top of release 4.0"; exit 1; }
	$(call input_hash,$(SETS_TOP)/final.def $(SETS_TOP)/final.odb $(AXR_ECO)/start_sets32.sha256)

$(AXR_SETS_TOP)/final.hash: $(AXR_SETS_TOP)/start.checked FORCE
	$(call input_hash,$(AXR_SETS_TOP)/start.checked $(AXR_ECO)/rtl.patch flow/top/axi_reset.tcl \
	  flow/top/axi_reset_finish.tcl flow/top/eco_lib.tcl flow/top/spare_lib.tcl scripts/def_splice.py \
	  flow/top/setup.tcl flow/top/spares.tcl flow/top/$(SETS_VARIANT).tcl flow/lib/stage.tcl \
	  constraints/dpd_top.sets32.func.sdc constraints/dpd_top.sets32.shift.sdc $(PORT_SDC) \
	  $(SETS_VIEWS)/dpd_partition.lef $(SETS_VIEWS)/dpd_partition_SS.lib $(SETS_VIEWS)/dpd_partition_FF.lib \
	  $(CELLLIST)/dont_use.patterns $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(AXR_SETS_TOP)/final.odb: export PNR_SETTINGS := $(PNR_SETTINGS)
$(AXR_SETS_TOP)/final.odb: $(AXR_SETS_TOP)/final.hash
	$(call logged,$(AXR_SETS_ENV) $(call place_and_route,flow/top/axi_reset.tcl),$(AXR_SETS_TOP)/logs/eco.log)
	@grep -h '^eco' $(AXR_SETS_TOP)/logs/eco.log
	$(call logged,$(PYTHON) scripts/def_splice.py --start $(SETS_TOP)/final.def --routed $(AXR_SETS_TOP)/routed.def \
	  --keep $(AXR_SETS_TOP)/rerouted_nets.txt --out $(AXR_SETS_TOP)/spliced.def,$(AXR_SETS_TOP)/logs/splice.log)
	@cat $(AXR_SETS_TOP)/logs/splice.log
	$(call logged,$(AXR_SETS_ENV) $(call place_and_route,flow/top/axi_reset_finish.tcl),$(AXR_SETS_TOP)/logs/finish.log)
	@grep -h '^eco' $(AXR_SETS_TOP)/logs/finish.log
	@cat $(AXR_SETS_TOP)/reports/final_summary.txt

# TOPS OF RELEASES 2.3, 3.1 AND 4.1
# Each configuration takes the ECO top's database, netlist, parasitics and spares in use, and
# streams them with its own partition's layout. The 2.1 top was routed against the 2.0
# partition's abstract, which those of 2.2 and 3.0 equal.
AXR_TOP_FILES := final.def final.odb final.v final.spef spares_used.txt
axr_top_dir = $(call axr_build,$(1))/top
axr_eco_low_power := $(AXR_TOP)
axr_eco_speed_grade := $(AXR_TOP)
axr_eco_sets32 := $(AXR_SETS_TOP)
axr_part_low_power := $(LOWP_PART)
axr_part_speed_grade := $(GRADE_PART)
axr_part_sets32 := $(SETS_PART)
axr_routed_lef_low_power := $(SPARE_VIEWS)/dpd_partition.lef
axr_routed_lef_speed_grade := $(SPARE_VIEWS)/dpd_partition.lef
axr_routed_lef_sets32 := $(SETS_VIEWS)/dpd_partition.lef
axr_sram_lef_low_power := $(KIT)/lef/fakeram7_64x256.lef
axr_sram_lef_speed_grade := $(KIT)/lef/fakeram7_64x256.lef
axr_sram_lef_sets32 := $(KIT)/lef/fakeram7_256x256.lef

.PHONY: $(addprefix top-axi-reset-,$(AXR_VARIANTS))

define axr_top
top-axi-reset-$(1): $(call axr_top_dir,$(1))/final.gds

$(call axr_top_dir,$(1))/final.hash: $(axr_eco_$(1))/final.odb FORCE
	$$(call input_hash,$(addprefix $(axr_eco_$(1))/,$(AXR_TOP_FILES)))

$(call axr_top_dir,$(1))/final.odb: $(call axr_top_dir,$(1))/final.hash
	cp $(addprefix $(axr_eco_$(1))/,$(AXR_TOP_FILES)) $$(@D)/

$(call axr_top_dir,$(1))/gds.hash: $(call axr_top_dir,$(1))/final.odb $(axr_part_$(1))/final.gds FORCE
	$$(call input_hash,$(call axr_top_dir,$(1))/final.def $(axr_part_$(1))/final.gds scripts/gds_cells.py \
	  scripts/gds_merge.py $$(KIT_GDS) $$(KIT)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) $(axr_sram_lef_$(1)) \
	  $(axr_part_$(1))/views/dpd_partition.lef $(axr_routed_lef_$(1)) $$(KIT)/KLayout/asap7.lyt)

$(call axr_top_dir,$(1))/final.gds: $(call axr_top_dir,$(1))/gds.hash
	@cmp -s $(axr_part_$(1))/views/dpd_partition.lef $(axr_routed_lef_$(1)) || \
	  { echo "axi_reset: the partition's abstract differs from the one the top was routed with"; exit 1; }
	$$(call logged,$$(PYTHON) scripts/gds_cells.py --require dpd_partition --out $(call axr_top_dir,$(1))/cells.gds \
	  $(axr_part_$(1))/final.gds $$(KIT_GDS),$(call axr_top_dir,$(1))/logs/gds_cells.log)
	$$(call logged,$$(PYTHON) scripts/gds_merge.py --def $(call axr_top_dir,$(1))/final.def \
	  --tech $$(KIT)/KLayout/asap7.lyt $$(addprefix --lef ,$$(KIT)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) \
	  $(axr_sram_lef_$(1)) $(axr_part_$(1))/views/dpd_partition.lef) --gds $(call axr_top_dir,$(1))/cells.gds \
	  --top dpd_top --out $$@,$(call axr_top_dir,$(1))/logs/gds.log)
	@grep -h '^gds_' $(call axr_top_dir,$(1))/logs/gds_cells.log $(call axr_top_dir,$(1))/logs/gds.log
endef
$(foreach variant,$(AXR_VARIANTS),$(eval $(call axr_top,$(variant))))

# The grade's description gives the bench and the power run its clocks.
$(call axr_build,speed_grade)/grade_design.json: $(call axr_build,speed_grade)/design.json scripts/grade_design.py \
                                                 $(GRADE_TOP_SDC)
	$(PYTHON) scripts/grade_design.py --design $< --period $(GRADE_PERIOD_NS) --sdc $(GRADE_TOP_SDC) --out $@

# SIGN-OFF
# The command judges each top under its own configuration.
axr_config_low_power := dpd_top_axi_reset
axr_config_speed_grade := dpd_top_axi_reset_speed_grade
axr_config_sets32 := dpd_top_axi_reset_sets32

.PHONY: $(addprefix signoff-axi-reset-,$(AXR_VARIANTS))
$(foreach variant,$(AXR_VARIANTS),$(eval signoff-axi-reset-$(variant): $(call axr_top_dir,$(variant))/final.gds ; \
  signoff run signoff/$(axr_config_$(variant)).toml -j $$(THREADS) --out build/signoff/$(axr_config_$(variant))))

# CONTINUOUS INTEGRATION
# The patches must apply to the released files, and the benches with the new test must pass on
# the patched RTL of the 1.0 GHz part and of the derivative. The grade has the part's RTL.
.PHONY: function-axi-reset
function-axi-reset: eco-source-axi-reset
	signoff run signoff/dpd_top_axi_reset.toml --only lock,design,bench --out build/ci/function_axi_reset -j $(THREADS)
	signoff run signoff/dpd_top_axi_reset_sets32.toml --only lock,design,bench \
	  --out build/ci/function_axi_reset_sets32 -j $(THREADS)

# OWN CHECKS OF RELEASES 2.3, 3.1 AND 4.1
# Flat timing across the hierarchy in both modes at SS and FF with the port skew, on the sign-off
# runs' netlists and parasitics; the four-state reset check on each patched RTL, with the
# released bench's eight-cycle resets and the one-edge resets of release 1.1; scan shift through
# every chain of the ECO tops; the cell counts and the spare check of the spares left.
axr_checks = build/checks/axi_reset_$(1)
axr_signoff = build/signoff/$(axr_config_$(1))
axr_part_signoff_low_power := $(LOWP_PART_SIGNOFF)
axr_part_signoff_speed_grade := $(GRADE_PART_SIGNOFF)
axr_part_signoff_sets32 := $(SETS_PART_SIGNOFF)
axr_mode_sdc_low_power = $(if $(filter func,$(1)),$(TOP_SDC),$(TOP_SHIFT_SDC))
axr_mode_sdc_speed_grade = $(if $(filter func,$(1)),$(GRADE_TOP_SDC),$(TOP_SHIFT_SDC))
axr_mode_sdc_sets32 = constraints/dpd_top.sets32.$(1).sdc
axr_part_variant_sets32 := PARTITION_VARIANT=sets32
axr_sram_model_low_power := sim/fakeram7_64x256.v
axr_sram_model_speed_grade := sim/fakeram7_64x256.v
axr_sram_model_sets32 := sim/fakeram7_256x256.v
axr_harness_low_power := --harness tests/xprop_gates_tb.sv
axr_count_lib_sets32 := --lib $(LIB_DIR)/fakeram7_256x256.lib
axr_flat_runs = $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-axi-reset-$(1)-$(mode)-$(corner)))

.PHONY: own-checks-axi-reset $(addprefix own-checks-axi-reset-,$(AXR_VARIANTS))
own-checks-axi-reset: $(addprefix own-checks-axi-reset-,$(AXR_VARIANTS))

define axr_own_checks
.PHONY: flat-timing-axi-reset-$(1) $(call axr_flat_runs,$(1)) xprop-axi-reset-$(1) scan-shift-axi-reset-$(1) \
        final-counts-axi-reset-$(1)
own-checks-axi-reset-$(1): flat-timing-axi-reset-$(1) xprop-axi-reset-$(1) scan-shift-axi-reset-$(1) \
                           final-counts-axi-reset-$(1)

flat-timing-axi-reset-$(1): $(call axr_flat_runs,$(1))

$(call axr_flat_runs,$(1)): flat-timing-axi-reset-$(1)-%:
	$$(call logged,$(axr_part_variant_$(1)) FLAT_TOP=dpd_top FLAT_MODE=$$(word 1,$$(subst -, ,$$*)) \
	  FLAT_CORNER=$$(word 2,$$(subst -, ,$$*)) FLAT_SDC=$$(call axr_mode_sdc_$(1),$$(word 1,$$(subst -, ,$$*))) \
	  FLAT_NETLISTS="$(call axr_signoff,$(1))/layout/final.v $(axr_part_signoff_$(1))/layout/final.v" \
	  FLAT_SPEF=$(call axr_signoff,$(1))/parasitics/$$(word 2,$$(subst -, ,$$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(axr_part_signoff_$(1))/parasitics/$$(word 2,$$(subst -, ,$$*)).spef" \
	  FLAT_EXTRA_SDC=$$(PORT_SDC) FLAT_REPORTS=$(call axr_checks,$(1))/timing \
	  $$(call place_and_route,scripts/flat_timing.tcl),$(call axr_checks,$(1))/logs/flat_$$(subst -,_,$$*).log)
	@cat $(call axr_checks,$(1))/timing/flat_$$(subst -,_,$$*).txt
	@grep -h '^flat_timing' $(call axr_checks,$(1))/logs/flat_$$(subst -,_,$$*).log

xprop-axi-reset-$(1): eco-source-axi-reset-$(1)
	$$(call logged,scripts/xprop --design $(call axr_build,$(1))/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model $(axr_sram_model_$(1)) $(axr_harness_$(1)) --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(call axr_checks,$(1))/xprop,$(call axr_checks,$(1))/logs/xprop.log)
	@grep -h '^XPROP' $(call axr_checks,$(1))/logs/xprop.log
	$$(call logged,scripts/xprop --design $(call axr_build,$(1))/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model $(axr_sram_model_$(1)) $(axr_harness_$(1)) --bench $(call axr_build,$(1))/src/tests/xprop_tb.sv \
	  --simulator tools/simulate.sh --out $(call axr_checks,$(1))/xprop_short,$(call axr_checks,$(1))/logs/xprop_short.log)
	@grep -h '^XPROP' $(call axr_checks,$(1))/logs/xprop_short.log

scan-shift-axi-reset-$(1):
	$$(call logged,scripts/scan_shift --design $(call axr_build,$(1))/design.json --netlist $(call axr_top_dir,$(1))/final.v \
	  --netlist $(axr_part_$(1))/final.v --model $(axr_sram_model_$(1)) --cells $$(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(call axr_checks,$(1))/scan_top,$(call axr_checks,$(1))/logs/scan_top.log)
	@grep -h '^scan_shift' $(call axr_checks,$(1))/logs/scan_top.log

final-counts-axi-reset-$(1):
	@mkdir -p $(call axr_checks,$(1))
	@$$(CELL_COUNT) $(axr_count_lib_$(1)) --lib $(axr_part_$(1))/views/dpd_partition_SS.lib --top dpd_top $(call axr_top_dir,$(1))/final.v \
	  > $(call axr_checks,$(1))/final_count.rpt || { cat $(call axr_checks,$(1))/final_count.rpt; exit 1; }
	@cat $(call axr_checks,$(1))/final_count.rpt
endef
$(foreach variant,$(AXR_VARIANTS),$(eval $(call axr_own_checks,$(variant))))

# The checks that each released top had, on the ECO tops: every partition input no earlier than
# the 1.3 budgets, counted from the release's partition mean register clock arrival, in both
# modes at every corner; clock skew at the port and crossing registers; the layout check of
# the top; the bump list against its grid; the crossing slack with axi_clk 25 ps early, on time
# and late at its port; and the layers whose shapes differ from the released top, cell by cell,
# where no base layer may differ and no cell may be placed, removed or moved.
axr_views_low_power := $(LOWP_VIEWS)
axr_views_speed_grade := $(GRADE_VIEWS)
axr_views_sets32 := $(SETS_VIEWS)
axr_env_sets32 := TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT)
axr_top_variant_low_power := $(SPARE_VARIANT)
axr_top_variant_speed_grade := $(SPARE_VARIANT)
axr_top_variant_sets32 := $(SETS_VARIANT)
axr_means_low_power := $(LOWP_CHECKS)/arrival
axr_means_speed_grade := $(GRADE_CHECKS)/arrival
axr_means_sets32 := $(SETS_CHECKS)/arrival
axr_released_low_power := $(LOWP_TOP)
axr_released_speed_grade := $(GRADE_TOP)
axr_released_sets32 := $(SETS_TOP)
axr_bumps_low_power := $(BUMP_SOURCES)
axr_bumps_speed_grade := $(BUMP_SOURCES)
axr_bumps_sets32 := $(SETS_BUMPS)
axr_arrivals = $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(call axr_checks,$(1))/arrival/arrival_$(mode)_$(corner).tsv))
axr_skew_runs = $(foreach corner,SS FF,clock-skew-axi-reset-$(1)-$(corner))
axr_figure_runs = $(foreach corner,SS TT FF,port-skew-figures-axi-reset-$(1)-$(corner))

define axr_more_checks
.PHONY: budget-check-axi-reset-$(1) clock-skew-axi-reset-$(1) $(call axr_skew_runs,$(1)) check-layout-axi-reset-$(1) \
        check-bump-sources-axi-reset-$(1) port-skew-figures-axi-reset-$(1) $(call axr_figure_runs,$(1)) \
        mask-layers-axi-reset-$(1)
own-checks-axi-reset-$(1): budget-check-axi-reset-$(1) clock-skew-axi-reset-$(1) check-layout-axi-reset-$(1) \
                           check-bump-sources-axi-reset-$(1) port-skew-figures-axi-reset-$(1) mask-layers-axi-reset-$(1)

budget-check-axi-reset-$(1): $(call axr_arrivals,$(1))
	@$$(PYTHON) scripts/arrival_table.py --budget-sdc $$(BUDGET_SDC) $$^

$(call axr_checks,$(1))/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(axr_means_$(1))/partition_clock_$(corner).txt) \
                                             $(call axr_signoff,$(1))/report.json scripts/partition_arrival.tcl $$(PORT_SDC)
	@mkdir -p $$(@D)
	$$(call logged,$(axr_env_$(1)) PARTITION_VIEWS=$(axr_views_$(1)) \
	  ARRIVAL_MODE=$$(call budget_arrival_part,1) ARRIVAL_CORNER=$$(call budget_arrival_part,2) \
	  ARRIVAL_SDC=$$(call axr_mode_sdc_$(1),$$(call budget_arrival_part,1)) \
	  ARRIVAL_NETLIST=$(call axr_signoff,$(1))/layout/final.v \
	  ARRIVAL_SPEF=$(call axr_signoff,$(1))/parasitics/$$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(axr_means_$(1))/partition_clock_$$(call budget_arrival_part,2).txt ARRIVAL_OUT=$$@ \
	  $$(call place_and_route,scripts/partition_arrival.tcl),$(call axr_checks,$(1))/logs/arrival_$$*.log)
	@grep -h '^partition_arrival' $(call axr_checks,$(1))/logs/arrival_$$*.log

clock-skew-axi-reset-$(1): $(call axr_skew_runs,$(1))

$(call axr_skew_runs,$(1)): clock-skew-axi-reset-$(1)-%:
	$$(call logged,$(axr_env_$(1)) PARTITION_VIEWS=$(axr_views_$(1)) SKEW_CORNER=$$* \
	  SKEW_SDC=$$(call axr_mode_sdc_$(1),func) SKEW_DB=$(call axr_signoff,$(1))/layout/final.v \
	  SKEW_SPEF=$(call axr_signoff,$(1))/parasitics/$$*.spef SKEW_REPORTS=$(call axr_checks,$(1))/timing \
	  $$(call place_and_route,scripts/clock_skew.tcl),$(call axr_checks,$(1))/logs/skew_$$*.log)
	@cat $(call axr_checks,$(1))/timing/skew_$$*.txt
	@grep -h '^clock_skew' $(call axr_checks,$(1))/logs/skew_$$*.log

check-layout-axi-reset-$(1):
	$$(call logged,$(axr_env_$(1)) TOP_VARIANT=$(axr_top_variant_$(1)) PARTITION_VIEWS=$(axr_views_$(1)) \
	  CHECK_DESIGN=top CHECK_STAGE=final CHECK_DB=$(call axr_top_dir,$(1))/final.odb \
	  $$(call place_and_route,scripts/check_layout.tcl),$(call axr_checks,$(1))/logs/check_layout.log)
	@grep '^check_layout' $(call axr_checks,$(1))/logs/check_layout.log

check-bump-sources-axi-reset-$(1):
	@mkdir -p $(call axr_checks,$(1))
	@$$(PYTHON) scripts/bump_sources.py --def $(call axr_top_dir,$(1))/final.def $$(BUMP_ARGS) \
	  --out $(call axr_checks,$(1))/bumps.toml
	@cmp -s $(call axr_checks,$(1))/bumps.toml $(axr_bumps_$(1)) || \
	  { echo "bump-sources: $(axr_bumps_$(1)) does not match the grid of $(call axr_top_dir,$(1))"; exit 1; }
	@echo "bump-sources: $(axr_bumps_$(1)) matches the grid of $(call axr_top_dir,$(1))"

port-skew-figures-axi-reset-$(1): $(call axr_figure_runs,$(1))
	@cat $(foreach corner,SS TT FF,$(call axr_checks,$(1))/figures/skew_$(corner).txt)

$(call axr_figure_runs,$(1)): port-skew-figures-axi-reset-$(1)-%:
	$$(call logged,$(axr_env_$(1)) PARTITION_VIEWS=$(axr_views_$(1)) SKEW_CORNER=$$* \
	  SKEW_SDC=$$(call axr_mode_sdc_$(1),func) SKEW_NETLIST=$(call axr_signoff,$(1))/layout/final.v \
	  SKEW_SPEF=$(call axr_signoff,$(1))/parasitics/$$*.spef SKEW_VALUES="-25 0 25" \
	  SKEW_OUT=$(call axr_checks,$(1))/figures/skew_$$*.txt \
	  $$(call place_and_route,scripts/port_skew_slack.tcl),$(call axr_checks,$(1))/logs/figures_$$*.log)
	@grep -h '^port_skew_slack' $(call axr_checks,$(1))/logs/figures_$$*.log

mask-layers-axi-reset-$(1):
	$$(call logged,$$(MASK_LAYERS) --out $(call axr_checks,$(1))/mask_layers.txt $(axr_released_$(1))/final.gds \
	  $(call axr_top_dir,$(1))/final.gds,$(call axr_checks,$(1))/logs/mask_layers.log)
	@grep -h '^mask_layers' $(call axr_checks,$(1))/logs/mask_layers.log
endef
$(foreach variant,$(AXR_VARIANTS),$(eval $(call axr_more_checks,$(variant))))

# Spares left on each ECO top, with those in use from the start and the ECO.
.PHONY: spare-check-axi-reset
own-checks-axi-reset: spare-check-axi-reset
spare-check-axi-reset:
	$(call logged,TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS) SPARE_SETUP=flow/top/setup.tcl \
	  SPARE_DB=$(AXR_TOP)/final.odb SPARE_USED=$(AXR_TOP)/spares_used.txt SPARE_REPORT=$(call axr_checks,top)/spares_top.rpt \
	  $(SPARE_TOP_LIMITS) $(call place_and_route,scripts/spare_check.tcl),$(call axr_checks,top)/logs/spares_top.log)
	@grep -h '^spare_check' $(call axr_checks,top)/logs/spares_top.log
	$(call logged,TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  SPARE_SETUP=flow/top/setup.tcl SPARE_DB=$(AXR_SETS_TOP)/final.odb SPARE_USED=$(AXR_SETS_TOP)/spares_used.txt \
	  SPARE_REPORT=$(call axr_checks,top_sets32)/spares_top.rpt $(SETS_TOP_SPARE_LIMITS) \
	  $(call place_and_route,scripts/spare_check.tcl),$(call axr_checks,top_sets32)/logs/spares_top.log)
	@grep -h '^spare_check' $(call axr_checks,top_sets32)/logs/spares_top.log

# PICTURES
# The routed 2.3 top and a close-up of the spares that the change takes, with those spares and the
# rerouted nets highlighted. make runs-pictures-axi-reset copies them to runs/pictures.
AXR_PICTURES := build/h_pictures/axi_reset
AXR_WINDOWS := axi_reset_spares {0 50 90 115} axi_reset_top {0 0 491.292 211.68}

.PHONY: pictures-axi-reset runs-pictures-axi-reset
pictures-axi-reset: $(AXR_PICTURES)/axi_reset_spares.png

$(AXR_PICTURES)/axi_reset_spares.png: $(AXR_TOP)/final.def scripts/eco_picture.tcl
	@mkdir -p $(@D)
	@grep -vxF -f $(SAT_BUILD)/spares_used.txt $(AXR_TOP)/spares_used.txt > $(@D)/spares_new.txt
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(SPARE_VIEWS) PICTURE_DEF=$< \
	  PICTURE_CELLS=$(@D)/spares_new.txt PICTURE_NETS=$(AXR_TOP)/rerouted_nets.txt \
	  PICTURE_WIDTH=420 PICTURE_DIR=$(@D) PICTURE_WINDOWS="$(AXR_WINDOWS)" timeout 900 \
	  openroad -exit -no_init -no_splash -threads 4 scripts/eco_picture.tcl,$(@D)/eco_picture.log)
	@grep -h '^eco_picture' $(@D)/eco_picture.log
	@for picture in $(@D)/axi_reset_spares.png $(@D)/axi_reset_top.png; do size=$$(stat -c %s $$picture); \
	  test $$size -lt 200000 || { echo "picture: $$picture has $$size bytes"; rm $$picture; exit 1; }; done

runs-pictures-axi-reset: pictures-axi-reset
	@mkdir -p runs/pictures
	cp $(AXR_PICTURES)/axi_reset_spares.png $(AXR_PICTURES)/axi_reset_top.png runs/pictures/

# HAND-OFF OF RELEASES 2.3, 3.1 AND 4.1
# Each is handed off as the release that it changes: 2.3 as 2.2, 3.1 as 3.0 and 4.1 as 4.0, with
# the ECO top, its sign-off run and its flat check in place of the released top's. The cell
# count is that of the ECO top's netlist.
.PHONY: handoff-2.3 handoff-3.1 handoff-4.1 check-handoff-3.1

define axr_top_count
$(call axr_top_dir,$(1))/reports/final_count.rpt: $(call axr_top_dir,$(1))/final.odb
	@mkdir -p $$(@D)
	@$$(CELL_COUNT) $(axr_count_lib_$(1)) --lib $(axr_part_$(1))/views/dpd_partition_SS.lib --top dpd_top \
	  $(call axr_top_dir,$(1))/final.v > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef
$(foreach variant,$(AXR_VARIANTS),$(eval $(call axr_top_count,$(variant))))

handoff-2.3 handoff-3.1 handoff-4.1: export HANDOFF_SIGNOFF_VIEWS := 1
handoff-2.3 handoff-3.1 handoff-4.1: export HANDOFF_SPEF_CORNERS := SS FF
handoff-2.3 handoff-3.1 handoff-4.1: export HANDOFF_TOP_EXTRA_SDC := $(PORT_SDC)
handoff-2.3 handoff-3.1 handoff-4.1: export HANDOFF_GAP_LIMIT := 1

handoff-2.3: export HANDOFF := build/handoff-2.3
handoff-2.3: export HANDOFF_WORK := build/h_handoff-2.3
handoff-2.3: export HANDOFF_TOP := $(call axr_top_dir,low_power)
handoff-2.3: export HANDOFF_TOP_SIGNOFF := $(call axr_signoff,low_power)
handoff-2.3: export HANDOFF_FLAT := $(call axr_checks,low_power)/timing
handoff-2.3: export HANDOFF_PART_SIGNOFF := $(LOWP_PART_SIGNOFF)
handoff-2.3:
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(LOWP_VARIANT) handoff-release

handoff-3.1: export HANDOFF := build/handoff-3.1
handoff-3.1: export HANDOFF_WORK := build/h_handoff-3.1
handoff-3.1: export HANDOFF_TOP := $(call axr_top_dir,speed_grade)
handoff-3.1: export HANDOFF_TOP_SIGNOFF := $(call axr_signoff,speed_grade)
handoff-3.1: export HANDOFF_FLAT := $(call axr_checks,speed_grade)/timing
handoff-3.1: export HANDOFF_PART_SIGNOFF := $(GRADE_PART_SIGNOFF)
handoff-3.1: export HANDOFF_TOP_FUNC_SDC := $(GRADE_TOP_SDC)
handoff-3.1:
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(GRADE_VARIANT) handoff-release

handoff-4.1: export HANDOFF := build/handoff-4.1
handoff-4.1: export HANDOFF_WORK := build/h_handoff-4.1
handoff-4.1: export HANDOFF_TOP := $(call axr_top_dir,sets32)
handoff-4.1: export HANDOFF_TOP_SIGNOFF := $(call axr_signoff,sets32)
handoff-4.1: export HANDOFF_FLAT := $(call axr_checks,sets32)/timing
handoff-4.1: export HANDOFF_PART_SIGNOFF := $(SETS_PART_SIGNOFF)
handoff-4.1: export HANDOFF_TOP_FUNC_SDC := constraints/dpd_top.$(SETS_VARIANT).func.sdc
handoff-4.1: export HANDOFF_MODE_VARIANT := $(SETS_VARIANT)
handoff-4.1:
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(SETS_VARIANT) TOP_VARIANT=$(SETS_VARIANT) handoff-release

# The 3.1 hand-off must ask for clk at 909 ps with axi_clk divided by two from it and keep the
# AXI port delays of the 2.3 hand-off, which resolves the same budgets on the same top; the 2.3
# hand-off, at 1.0 GHz, must fail. The top from the 3.1 hand-off with the partition's Liberty
# view of the corner must stand within 1 ps of the flat check, setup at SS and hold at FF.
axr_liberty_timing = LIBERTY_MODE=func LIBERTY_CORNER=$(1) LIBERTY_NETLIST=build/handoff-3.1/dpd_top/dpd_top.v \
                     LIBERTY_SPEF=build/handoff-3.1/dpd_top/dpd_top_$(1).spef \
                     LIBERTY_PARTITION=build/handoff-3.1/dpd_partition/dpd_partition_$(1).lib \
                     LIBERTY_SDC=build/handoff-3.1/dpd_top/dpd_top.func.sdc LIBERTY_FLAT=$(2) \
                     LIBERTY_GAP_LIMIT=1 $(call place_and_route,scripts/liberty_timing.tcl)

check-handoff-3.1:
	$(PYTHON) scripts/handoff_clock_check.py --sdc build/handoff-3.1/dpd_top/dpd_top.func.sdc --period 909 \
	  --axi-from build/handoff-2.3/dpd_top/dpd_top.func.sdc
	$(call expect_failure,$(PYTHON) scripts/handoff_clock_check.py --sdc build/handoff-2.3/dpd_top/dpd_top.func.sdc \
	  --period 909 --axi-from build/handoff-2.3/dpd_top/dpd_top.func.sdc,handoff_clock_check_3.1,^handoff_clock_check FAIL .*period 1000,1)
	$(foreach corner,SS FF,$(call axr_liberty_timing,$(corner),$(call axr_checks,speed_grade)/timing/flat_func_$(corner).txt) &&) true
	@echo "check-handoff-3.1: the 3.1 hand-off asks for the grade's clocks and its views agree with the flat check, and the 2.3 hand-off failed"
