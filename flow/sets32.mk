# RELEASE 4.0: 32-SET DERIVATIVE
# The derivative's RTL and bench changes are patches applied after those of release 2.1 to a
# copy of the released sources. rtl/, tb/ and the released cases stay as they are.
.PHONY: derivative-source-sets32

SETS_VARIANT := sets32
SETS_DIR := derivative/$(SETS_VARIANT)
SETS_BUILD := build/derivative/$(SETS_VARIANT)
SETS_SRC := $(SETS_BUILD)/src
SETS_PATCHES := $(SAT_PATCHES) $(sort $(wildcard $(SETS_DIR)/*.patch))
SETS_FROZEN := $(RESET_FROZEN) designs/dpd_partition.json
SETS_DESIGN := $(SETS_BUILD)/design.json
SETS_PART_DESIGN := $(SETS_BUILD)/dpd_partition.json

derivative-source-sets32: $(SETS_DESIGN) $(SETS_PART_DESIGN)

$(SETS_BUILD)/source.hash: FORCE
	$(call input_hash,$(SETS_PATCHES) $(SETS_FROZEN) scripts/eco_apply scripts/eco_design.py)

$(SETS_DESIGN): $(SETS_BUILD)/source.hash
	scripts/eco_apply $(SETS_SRC) $(SETS_PATCHES) -- $(SETS_FROZEN)
	$(PYTHON) scripts/eco_design.py --design $(SETS_SRC)/design.json --source $(SETS_SRC) --out $@

$(SETS_PART_DESIGN): $(SETS_DESIGN)
	$(PYTHON) scripts/eco_design.py --design $(SETS_SRC)/designs/dpd_partition.json --source $(SETS_SRC) --out $@

# FUNCTION
# The bench of the derivative on its patched RTL, at both levels.
.PHONY: function-sets32
function-sets32: derivative-source-sets32
	signoff run signoff/dpd_partition_$(SETS_VARIANT).toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_partition_$(SETS_VARIANT) -j $(THREADS)
	signoff run signoff/dpd_top_$(SETS_VARIANT).toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_top_$(SETS_VARIANT) -j $(THREADS)

# LAYOUTS
# The partition is laid out from the patched RTL, and the top on the partition's final views.
SETS_PART := build/dpd_partition_$(SETS_VARIANT)
SETS_VIEWS := $(SETS_PART)/views
SETS_TOP := build/dpd_top_$(SETS_VARIANT)
SETS_CHECKS := build/checks/$(SETS_VARIANT)
SETS_MAKE := $(MAKE) PARTITION_VARIANT=$(SETS_VARIANT)
SETS_TOP_MAKE := $(MAKE) PARTITION_VARIANT=$(SETS_VARIANT) TOP_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS)

.PHONY: partition-sets32 top-sets32 place-top-sets32
partition-sets32: derivative-source-sets32
	$(SETS_MAKE) backend-partition $(SETS_PART)/reports/final_count.rpt

# The top's ECO holds the partition inputs to their budgets, counted from the partition's mean
# register latency at FF in a session of its FF view.
$(SETS_VIEWS)/partition_clock_FF.txt: $(SETS_VIEWS)/views.hash scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=FF MEAN_PARTITION=$(SETS_PART) MEAN_SDC=$(SETS_VIEWS)/dpd_partition.views.sdc \
	  MEAN_OUT=$@ $(call place_and_route,scripts/partition_clock_mean.tcl),$(SETS_PART)/logs/partition_clock_FF.log)

top-sets32: derivative-source-sets32
	$(SETS_MAKE) $(SETS_VIEWS)/partition_clock_FF.txt
	$(SETS_TOP_MAKE) backend-top $(SETS_TOP)/reports/final_count.rpt

# BUMPS
# The derivative's top has a bump list of its own, the released array on its own grid.
SETS_BUMPS := signoff/dpd_top_$(SETS_VARIANT).bumps.toml

.PHONY: bump-sources-sets32 check-bump-sources-sets32
bump-sources-sets32: $(SETS_TOP)/final.odb
	$(PYTHON) scripts/bump_sources.py --def $(SETS_TOP)/final.def $(BUMP_ARGS) --out $(SETS_BUMPS)

check-bump-sources-sets32:
	@mkdir -p $(SETS_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(SETS_TOP)/final.def $(BUMP_ARGS) --out $(SETS_CHECKS)/bumps.toml
	@cmp -s $(SETS_CHECKS)/bumps.toml $(SETS_BUMPS) || \
	  { echo "bump-sources: $(SETS_BUMPS) does not match the grid of the derivative's top"; exit 1; }
	@echo "bump-sources: $(SETS_BUMPS) matches the grid of the derivative's top"

# SIGN-OFF OF THE DERIVATIVE
SETS_PART_SIGNOFF := build/signoff/dpd_partition_$(SETS_VARIANT)
SETS_SIGNOFF := build/signoff/dpd_top_$(SETS_VARIANT)
sets32_mode_sdc = constraints/dpd_top.$(SETS_VARIANT).$(1).sdc

.PHONY: signoff-partition-sets32 signoff-top-sets32
signoff-partition-sets32:
	signoff run signoff/dpd_partition_$(SETS_VARIANT).toml -j $(THREADS) --out $(SETS_PART_SIGNOFF)

signoff-top-sets32:
	signoff run signoff/dpd_top_$(SETS_VARIANT).toml -j $(THREADS) --out $(SETS_SIGNOFF)

# OWN CHECKS OF THE DERIVATIVE
# The checks of the 2.1 top, on the derivative's sign-off netlists and parasitics, with its mode
# constraints, SRAM model and limits.
SETS_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-sets32-$(mode)-$(corner)))
SETS_SKEW_RUNS := clock-skew-sets32-SS clock-skew-sets32-FF
SETS_FIGURE_RUNS := $(foreach corner,SS TT FF,port-skew-figures-sets32-$(corner))
SETS_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(SETS_CHECKS)/arrival/arrival_$(mode)_$(corner).tsv))
SETS_SRAM_MODEL := sim/fakeram7_256x256.v

.PHONY: own-checks-sets32 flat-timing-sets32 $(SETS_FLAT_RUNS) budget-check-sets32 partition-clock-sets32 \
        scan-shift-sets32 xprop-sets32 clock-skew-sets32 $(SETS_SKEW_RUNS) final-counts-sets32 \
        check-layout-sets32 spare-check-sets32 port-skew-figures-sets32 $(SETS_FIGURE_RUNS) check-sets32-checks

own-checks-sets32: flat-timing-sets32 budget-check-sets32 scan-shift-sets32 xprop-sets32 clock-skew-sets32 \
                   final-counts-sets32 check-layout-sets32 check-bump-sources-sets32 spare-check-sets32 \
                   port-skew-figures-sets32

flat-timing-sets32: $(SETS_FLAT_RUNS)

$(SETS_FLAT_RUNS): flat-timing-sets32-%:
	$(call logged,PARTITION_VARIANT=$(SETS_VARIANT) FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) \
	  FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_SDC=$(call sets32_mode_sdc,$(word 1,$(subst -, ,$*))) \
	  FLAT_NETLISTS="$(SETS_SIGNOFF)/layout/final.v $(SETS_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(SETS_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(SETS_PART_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(SETS_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(SETS_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(SETS_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(SETS_CHECKS)/logs/flat_$(subst -,_,$*).log

# Every partition input must arrive no earlier than the 1.3 budgets, counted at each corner from
# the derivative partition's mean register clock arrival at that corner, in both modes.
budget-check-sets32: $(SETS_ARRIVALS)
	@$(PYTHON) scripts/arrival_table.py --budget-sdc $(BUDGET_SDC) $^

$(SETS_CHECKS)/arrival/partition_clock_%.txt: $(SETS_PART)/final.def scripts/partition_clock_mean.tcl
	$(call logged,PARTITION_VARIANT=$(SETS_VARIANT) MEAN_CORNER=$* MEAN_PARTITION=$(SETS_PART) \
	  MEAN_SDC=$(SETS_VIEWS)/dpd_partition.views.sdc MEAN_OUT=$@ \
	  $(call place_and_route,scripts/partition_clock_mean.tcl),$(SETS_CHECKS)/logs/partition_clock_$*.log)

$(SETS_CHECKS)/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(SETS_CHECKS)/arrival/partition_clock_$(corner).txt) \
                                    $(SETS_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	@mkdir -p $(@D)
	$(call logged,TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_SDC=$(call sets32_mode_sdc,$(call budget_arrival_part,1)) \
	  ARRIVAL_NETLIST=$(SETS_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(SETS_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(SETS_CHECKS)/arrival/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(SETS_CHECKS)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(SETS_CHECKS)/logs/arrival_$*.log

# The partition's clock insertion that the release record states, the mean register clock
# arrival of its final layout at each corner.
partition-clock-sets32: $(foreach corner,$(BUDGET_CORNERS),$(SETS_CHECKS)/arrival/partition_clock_$(corner).txt)
	@cat $^

scan-shift-sets32:
	$(call logged,scripts/scan_shift --design $(SETS_DESIGN) --netlist $(SETS_TOP)/final.v \
	  --netlist $(SETS_PART)/final.v --model $(SETS_SRAM_MODEL) --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(SETS_CHECKS)/scan_top,$(SETS_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(SETS_CHECKS)/logs/scan_top.log

# The released bench with resets of eight cycles, and the copy of release 2.1 with one-edge resets
xprop-sets32:
	$(call logged,scripts/xprop --design $(SETS_DESIGN) --model sim/ICGx1_ASAP7_75t_R.v \
	  --model $(SETS_SRAM_MODEL) --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(SETS_CHECKS)/xprop,$(SETS_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(SETS_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(SETS_DESIGN) --model sim/ICGx1_ASAP7_75t_R.v \
	  --model $(SETS_SRAM_MODEL) --bench $(SETS_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(SETS_CHECKS)/xprop_short,$(SETS_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(SETS_CHECKS)/logs/xprop_short.log

clock-skew-sets32: $(SETS_SKEW_RUNS)

$(SETS_SKEW_RUNS): clock-skew-sets32-%:
	$(call logged,TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  SKEW_CORNER=$* SKEW_SDC=$(call sets32_mode_sdc,func) \
	  SKEW_DB=$(SETS_SIGNOFF)/layout/final.v SKEW_SPEF=$(SETS_SIGNOFF)/parasitics/$*.spef \
	  SKEW_REPORTS=$(SETS_CHECKS)/timing $(call place_and_route,scripts/clock_skew.tcl),$(SETS_CHECKS)/logs/skew_$*.log)
	@cat $(SETS_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(SETS_CHECKS)/logs/skew_$*.log

# Cell counts, cell list and SLVT share of both final netlists
final-counts-sets32: $(SETS_TOP)/reports/final_count.rpt $(SETS_PART)/reports/final_count.rpt
	@cat $^

# Outline, keep-out, pin sides, macros, chains, layers and the scan enable tree of both final
# databases
check-layout-sets32:
	$(call logged,PARTITION_VARIANT=$(SETS_VARIANT) CHECK_STAGE=final \
	  $(call place_and_route,scripts/check_layout.tcl),$(SETS_CHECKS)/logs/check_layout_partition.log)
	@grep '^check_layout' $(SETS_CHECKS)/logs/check_layout_partition.log
	$(call logged,PARTITION_VARIANT=$(SETS_VARIANT) TOP_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  CHECK_DESIGN=top CHECK_STAGE=final CHECK_DB=$(SETS_TOP)/final.odb \
	  $(call place_and_route,scripts/check_layout.tcl),$(SETS_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(SETS_CHECKS)/logs/check_layout.log

# Spares of both levels, with the mix and reach limits of release 2.0 and the flop counts of the
# derivative's groups
SETS_PART_SPARE_LIMITS := SPARE_MIN_FLOPS=19 SPARE_LOGIC_REACH_UM=32 SPARE_FLOP_REACH_UM=20
SETS_TOP_SPARE_LIMITS := SPARE_MIN_FLOPS=9 SPARE_LOGIC_REACH_UM=55 SPARE_FLOP_REACH_UM=45

spare-check-sets32:
	$(call logged,PARTITION_VARIANT=$(SETS_VARIANT) SPARE_SETUP=flow/partition/setup.tcl SPARE_DB=$(SETS_PART)/final.odb \
	  SPARE_REPORT=$(SETS_CHECKS)/spares_partition.rpt $(SETS_PART_SPARE_LIMITS) \
	  $(call place_and_route,scripts/spare_check.tcl),$(SETS_CHECKS)/logs/spares_partition.log)
	@grep -h '^spare_check' $(SETS_CHECKS)/logs/spares_partition.log
	$(call logged,TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  SPARE_SETUP=flow/top/setup.tcl SPARE_DB=$(SETS_TOP)/final.odb SPARE_REPORT=$(SETS_CHECKS)/spares_top.rpt \
	  $(SETS_TOP_SPARE_LIMITS) $(call place_and_route,scripts/spare_check.tcl),$(SETS_CHECKS)/logs/spares_top.log)
	@grep -h '^spare_check' $(SETS_CHECKS)/logs/spares_top.log

# Crossing slack with axi_clk 25 ps early, on time and 25 ps late at its port, one corner a
# session
port-skew-figures-sets32: $(SETS_FIGURE_RUNS)
	@cat $(foreach corner,SS TT FF,$(SETS_CHECKS)/figures/skew_$(corner).txt)

$(SETS_FIGURE_RUNS): port-skew-figures-sets32-%:
	$(call logged,TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  SKEW_CORNER=$* SKEW_SDC=$(call sets32_mode_sdc,func) SKEW_NETLIST=$(SETS_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(SETS_SIGNOFF)/parasitics/$*.spef SKEW_VALUES="-25 0 25" SKEW_OUT=$(SETS_CHECKS)/figures/skew_$*.txt \
	  $(call place_and_route,scripts/port_skew_slack.tcl),$(SETS_CHECKS)/logs/figures_$*.log)
	@grep -h '^port_skew_slack' $(SETS_CHECKS)/logs/figures_$*.log

# BAD INPUTS
# The layout check must fail on the 2.0 partition's final database, whose scan enable tree
# reads 53 loads, and the spare check on the derivative's partition with the 16 groups' reach.
check-sets32-checks:
	$(call expect_failure,PARTITION_VARIANT=$(SPARE_VARIANT) CHECK_STAGE=final \
	  $(call place_and_route,scripts/check_layout.tcl),check_layout_spares_final,^check_layout FAIL scan_enable_tree,1)
	@echo "check-sets32-checks: the layout check failed on the 2.0 partition's scan enable tree"

# CONTINUOUS INTEGRATION
# The derivative's partition through global placement, its equivalence with the patched RTL and
# the early sign-off of its placement.
.PHONY: ci-flow-sets32
ci-flow-sets32: derivative-source-sets32
	$(SETS_MAKE) ci-flow equivalence-partition early-partition

# PICTURES
# The placed partition of the kept floorplan (SRAMs in the north corners), the trial with the
# SRAMs in the south corners above a 10 um pin channel, placed from the same synthesis, and the
# placed top. make runs-pictures-sets32 copies them to runs/pictures.
SETS_TRIAL := build/dpd_partition_sets32_south
SETS_PICTURES := build/h_pictures/sets32
SETS_PICTURE_FILES := $(addprefix $(SETS_PICTURES)/,sets32_partition_place.png sets32_partition_place_south.png \
                        sets32_top_place.png)

.PHONY: pictures-sets32 runs-pictures-sets32 place-trial-sets32
pictures-sets32: $(SETS_PICTURE_FILES)

place-trial-sets32: $(SETS_TRIAL)/place.def

$(SETS_TRIAL)/place.def: $(SETS_PART)/synth.v flow/partition/floorplan.tcl flow/partition/place.tcl flow/partition/sets32.tcl
	@mkdir -p $(SETS_TRIAL)/logs $(SETS_TRIAL)/reports
	cp $(SETS_PART)/synth.v $(SETS_TRIAL)/synth.v
	$(call logged,SRAM_PIN_CHANNEL=10.0 PARTITION_VARIANT=$(SETS_VARIANT) \
	  $(call place_and_route,flow/partition/floorplan.tcl),$(SETS_TRIAL)/logs/floorplan.log)
	$(call logged,SRAM_PIN_CHANNEL=10.0 PARTITION_VARIANT=$(SETS_VARIANT) \
	  $(call place_and_route,flow/partition/place.tcl),$(SETS_TRIAL)/logs/place.log)
	@cat $(SETS_TRIAL)/reports/place_summary.txt

sets32_picture = QT_QPA_PLATFORM=offscreen $(1) PICTURE_DEF=$(2) PICTURE_WIDTH=$(3) PICTURE_PNG=$(4) timeout 900 \
                 openroad -exit -no_init -no_splash -threads 4 scripts/unit_picture.tcl

define sets32_picture_rule
	@mkdir -p $(SETS_PICTURES)/logs
	$(call logged,$(call sets32_picture,$(1),$(2),$(3),$@),$(SETS_PICTURES)/logs/$(notdir $(@:.png=.log)))
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }
endef

$(SETS_PICTURES)/sets32_partition_place.png: $(SETS_PART)/place.def scripts/unit_picture.tcl
	$(call sets32_picture_rule,PARTITION_VARIANT=$(SETS_VARIANT) PICTURE_SETUP=flow/partition/setup.tcl,$<,480)

$(SETS_PICTURES)/sets32_partition_place_south.png: $(SETS_TRIAL)/place.def scripts/unit_picture.tcl
	$(call sets32_picture_rule,PARTITION_VARIANT=$(SETS_VARIANT) PICTURE_SETUP=flow/partition/setup.tcl,$<,480)

$(SETS_PICTURES)/sets32_top_place.png: $(SETS_TOP)/place.def scripts/unit_picture.tcl
	$(call sets32_picture_rule,TOP_VARIANT=$(SETS_VARIANT) PARTITION_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS) \
	  PICTURE_SETUP=flow/top/setup.tcl,$<,560)

runs-pictures-sets32: $(SETS_PICTURE_FILES)
	@mkdir -p runs/pictures
	cp $^ runs/pictures/

# SRAM PATHS AT PLACEMENT
# Worst setup slack at placement overall and through the SRAM's read, weight, address and write
# paths, for the kept floorplan and the trial.
.PHONY: sram-paths-sets32
sram-paths-sets32: $(SETS_PART)/place.odb $(SETS_TRIAL)/place.def
	$(call logged,PARTITION_VARIANT=$(SETS_VARIANT) $(call place_and_route,scripts/sram_paths.tcl),$(SETS_CHECKS)/logs/sram_paths_north.log)
	@grep -h '^sram_paths' $(SETS_CHECKS)/logs/sram_paths_north.log
	$(call logged,SRAM_PIN_CHANNEL=10.0 PARTITION_VARIANT=$(SETS_VARIANT) \
	  $(call place_and_route,scripts/sram_paths.tcl),$(SETS_CHECKS)/logs/sram_paths_south.log)
	@grep -h '^sram_paths' $(SETS_CHECKS)/logs/sram_paths_south.log
