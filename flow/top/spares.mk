# RELEASE 2.0: SPARE CELLS
# Both levels are laid out again with spare cell groups, the partition as the variant spares
# (the 1.3 hold budgets and the spares) and the top as the variant spares from a synthesis of
# the release 1.1 RTL, with the port skew of release 1.2 in its constraints. The released
# folders and configurations stay as they were.
SPARE_VARIANT := spares
SPARE_PART := build/dpd_partition_$(SPARE_VARIANT)
SPARE_VIEWS := $(SPARE_PART)/views
SPARE_PART_SIGNOFF := build/signoff/dpd_partition_$(SPARE_VARIANT)
SPARE_BUILD := build/dpd_top_$(SPARE_VARIANT)
SPARE_SIGNOFF := build/signoff/dpd_top_$(SPARE_VARIANT)
SPARE_CHECKS := build/checks/$(SPARE_VARIANT)
SPARE_MAKE := $(MAKE) PARTITION_VARIANT=$(SPARE_VARIANT)
SPARE_TOP_MAKE := $(MAKE) PARTITION_VARIANT=$(SPARE_VARIANT) TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS)

# Hold buffers behind the partition's input pins, the goal of release 1.3 kept.
SPARE_HOLD_GOAL := 22

# Spare counts and reach as planned, for each level
SPARE_PART_LIMITS := SPARE_MIN_FLOPS=15 SPARE_LOGIC_REACH_UM=32 SPARE_FLOP_REACH_UM=20
SPARE_TOP_LIMITS := SPARE_MIN_FLOPS=8 SPARE_LOGIC_REACH_UM=55 SPARE_FLOP_REACH_UM=45

.PHONY: partition-spares signoff-partition-spares top-spares signoff-spares

# LAYOUTS
partition-spares:
	$(SPARE_MAKE) backend-partition

signoff-partition-spares:
	$(SPARE_MAKE) signoff-partition

# The top takes its pins from the released top, so that one must be built first.
top-spares: eco-source-result-reset
	@test -f $(TOP)/final.def || { echo "spares: $(TOP)/final.def, the released top, is not built"; exit 1; }
	$(SPARE_MAKE) $(SPARE_VIEWS)/partition_clock_FF.txt
	$(SPARE_TOP_MAKE) backend-top $(SPARE_BUILD)/reports/final_count.rpt

signoff-spares:
	signoff run signoff/dpd_top_$(SPARE_VARIANT).toml -j $(THREADS) --out $(SPARE_SIGNOFF)

# The ECO of the top holds the partition inputs to their budgets, counted from the partition's
# mean register latency at FF in a session of its FF view.
$(SPARE_VIEWS)/partition_clock_FF.txt: $(SPARE_VIEWS)/views.hash scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=FF MEAN_PARTITION=$(SPARE_PART) MEAN_SDC=$(SPARE_VIEWS)/dpd_partition.views.sdc \
	  MEAN_OUT=$@ $(call place_and_route,scripts/partition_clock_mean.tcl),$(SPARE_PART)/logs/partition_clock_FF.log)

# OWN CHECKS OF THE 2.0 TOP
SPARE_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-spares-$(mode)-$(corner)))
SPARE_SKEW_RUNS := clock-skew-spares-SS clock-skew-spares-FF
SPARE_TOP_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(SPARE_CHECKS)/arrival/arrival_$(mode)_$(corner).tsv))

.PHONY: own-checks-spares flat-timing-spares $(SPARE_FLAT_RUNS) budget-check-spares scan-shift-spares xprop-spares \
        clock-skew-spares $(SPARE_SKEW_RUNS) final-counts-spares check-layout-spares \
        check-bump-sources-spares hold-buffers-spares spare-check-partition spare-check-top crossing-buffers-spares \
        check-spares-checks

own-checks-spares: flat-timing-spares budget-check-spares scan-shift-spares xprop-spares clock-skew-spares \
                   final-counts-spares check-layout-spares check-bump-sources-spares \
                   hold-buffers-spares spare-check-partition spare-check-top crossing-buffers-spares

flat-timing-spares: $(SPARE_FLAT_RUNS)

$(SPARE_FLAT_RUNS): flat-timing-spares-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_NETLISTS="$(SPARE_SIGNOFF)/layout/final.v $(SPARE_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(SPARE_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(SPARE_PART_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(SPARE_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(SPARE_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(SPARE_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(SPARE_CHECKS)/logs/flat_$(subst -,_,$*).log

# The new top must deliver every partition input no earlier than the 1.3 budgets, counted from
# the 2.0 partition's mean register clock arrival, in both modes at every corner.
budget-check-spares: $(SPARE_TOP_ARRIVALS)
	@$(PYTHON) scripts/arrival_table.py --budget-sdc $(BUDGET_SDC) $^

$(SPARE_CHECKS)/arrival/partition_clock_%.txt: $(SPARE_PART)/final.def scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=$* MEAN_PARTITION=$(SPARE_PART) MEAN_SDC=$(SPARE_VIEWS)/dpd_partition.views.sdc \
	  MEAN_OUT=$@ $(call place_and_route,scripts/partition_clock_mean.tcl),$(SPARE_CHECKS)/logs/partition_clock_$*.log)

$(SPARE_CHECKS)/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(SPARE_CHECKS)/arrival/partition_clock_$(corner).txt) \
                                     $(SPARE_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	$(call logged,ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_NETLIST=$(SPARE_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(SPARE_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(SPARE_CHECKS)/arrival/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  PARTITION_VIEWS=$(SPARE_VIEWS) \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(SPARE_CHECKS)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(SPARE_CHECKS)/logs/arrival_$*.log

scan-shift-spares:
	$(call logged,scripts/scan_shift --design $(RESET_BUILD)/design.json --netlist $(SPARE_BUILD)/final.v \
	  --netlist $(SPARE_PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(SPARE_CHECKS)/scan_top,$(SPARE_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(SPARE_CHECKS)/logs/scan_top.log

# The function is that of 1.1, so the four-state check runs on the patched RTL with the long
# and the one-edge resets.
xprop-spares:
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(SPARE_CHECKS)/xprop,$(SPARE_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(SPARE_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench $(RESET_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(SPARE_CHECKS)/xprop_short,$(SPARE_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(SPARE_CHECKS)/logs/xprop_short.log

clock-skew-spares: $(SPARE_SKEW_RUNS)

$(SPARE_SKEW_RUNS): clock-skew-spares-%:
	$(call logged,PARTITION_VIEWS=$(SPARE_VIEWS) SKEW_CORNER=$* SKEW_DB=$(SPARE_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(SPARE_SIGNOFF)/parasitics/$*.spef SKEW_REPORTS=$(SPARE_CHECKS)/timing \
	  $(call place_and_route,scripts/clock_skew.tcl),$(SPARE_CHECKS)/logs/skew_$*.log)
	@cat $(SPARE_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(SPARE_CHECKS)/logs/skew_$*.log

final-counts-spares:
	$(CELL_COUNT) --top dpd_partition $(SPARE_PART)/final.v
	$(CELL_COUNT) --lib $(SPARE_VIEWS)/dpd_partition_SS.lib --top dpd_top $(SPARE_BUILD)/final.v

check-layout-spares: export CHECK_DESIGN := top
check-layout-spares: export CHECK_STAGE := final
check-layout-spares: export CHECK_DB := $(SPARE_BUILD)/final.odb
check-layout-spares: export PARTITION_VIEWS := $(SPARE_VIEWS)
check-layout-spares: export TOP_VARIANT := $(SPARE_VARIANT)
check-layout-spares:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(SPARE_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(SPARE_CHECKS)/logs/check_layout.log

check-bump-sources-spares:
	@mkdir -p $(SPARE_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(SPARE_BUILD)/final.def $(BUMP_ARGS) --out $(SPARE_CHECKS)/bumps.toml
	@cmp -s $(SPARE_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the 2.0 top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the 2.0 top"

hold-buffers-spares:
	$(call logged,HOLD_DEF=$(SPARE_PART)/final.def HOLD_OUT=$(SPARE_CHECKS)/hold_buffers.txt \
	  HOLD_POWER=$(SPARE_PART_SIGNOFF)/power/instances.tsv HOLD_INPUT_LIMIT=$(SPARE_HOLD_GOAL) \
	  $(call place_and_route,scripts/hold_buffers.tcl),$(SPARE_CHECKS)/logs/hold_buffers.log)
	@grep -h '^hold_buffers' $(SPARE_CHECKS)/logs/hold_buffers.log

# SPARE CHECKS
spare_check_partition = PARTITION_VARIANT=$(SPARE_VARIANT) SPARE_SETUP=flow/partition/setup.tcl SPARE_DB=$(1) \
                        SPARE_REPORT=$(2) $(SPARE_PART_LIMITS) $(call place_and_route,scripts/spare_check.tcl)

spare-check-partition:
	$(call logged,$(call spare_check_partition,$(SPARE_PART)/final.odb,$(SPARE_CHECKS)/spares_partition.rpt),\
	  $(SPARE_CHECKS)/logs/spares_partition.log)
	@grep -h '^spare_check' $(SPARE_CHECKS)/logs/spares_partition.log

spare-check-top:
	$(call logged,TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS) SPARE_SETUP=flow/top/setup.tcl \
	  SPARE_DB=$(SPARE_BUILD)/final.odb SPARE_REPORT=$(SPARE_CHECKS)/spares_top.rpt $(SPARE_TOP_LIMITS) \
	  $(call place_and_route,scripts/spare_check.tcl),$(SPARE_CHECKS)/logs/spares_top.log)
	@grep -h '^spare_check' $(SPARE_CHECKS)/logs/spares_top.log

# Hold buffers at the top by the clocks of their paths, against release 1.2, whose port_skew
# ECO added 428 to the crossing beside the 142 of its flow.
crossing-buffers-spares:
	$(call logged,TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(SPARE_VIEWS) HOLD_DB=$(SPARE_BUILD)/final.odb \
	  HOLD_PATTERN='hold*' HOLD_OUT=$(SPARE_CHECKS)/crossing_buffers.txt \
	  $(call place_and_route,scripts/hold_crossing.tcl),$(SPARE_CHECKS)/logs/crossing_buffers.log)
	@grep -h '^hold_crossing' $(SPARE_CHECKS)/logs/crossing_buffers.log
	$(call logged,PARTITION_VIEWS=$(VIEWS) HOLD_DB=$(PORT_BUILD)/final.odb HOLD_PATTERN='*hold*' \
	  HOLD_OUT=$(SPARE_CHECKS)/crossing_buffers_1.2.txt \
	  $(call place_and_route,scripts/hold_crossing.tcl),$(SPARE_CHECKS)/logs/crossing_buffers_1.2.log)
	@grep -h '^hold_crossing' $(SPARE_CHECKS)/logs/crossing_buffers_1.2.log

# BAD INPUTS
# The spare check must fail on the 1.3 partition, which has none.
check-spares-checks:
	$(call expect_failure,$(call spare_check_partition,$(BUDGET_PART)/final.odb,$(CHECKS)/bad/spares.rpt),\
	  spare_check,^spare_check FAIL count: 0 groups,1)
	$(call expect_failure,PARTITION_VIEWS=$(VIEWS) HOLD_DB=$(TOP)/final.odb HOLD_PATTERN='spare_*' \
	  HOLD_OUT=$(CHECKS)/bad/crossing_buffers.txt $(call place_and_route,scripts/hold_crossing.tcl),\
	  hold_crossing,^hold_crossing FAIL no instance,1)
	@echo "check-spares-checks: the spare check and the buffer count failed on their bad inputs"

# CONTINUOUS INTEGRATION
# The function is that of release 1.1, which CI already checks, so CI runs only the lock and
# design checks of the two new configurations.
.PHONY: function-spares
function-spares: check-eco-patches
	signoff run signoff/dpd_partition_$(SPARE_VARIANT).toml --only lock,design \
	  --out build/ci/function_partition_spares -j $(THREADS)
	signoff run signoff/dpd_top_$(SPARE_VARIANT).toml --only lock,design --out build/ci/function_spares -j $(THREADS)

# PICTURES
# Placement of each level with the spare groups marked.
SPARE_PICTURE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef

.PHONY: runs-pictures-spares
runs-pictures-spares:
	@mkdir -p runs/pictures
	$(PYTHON) scripts/spare_picture.py --def $(SPARE_PART)/final.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) \
	  --out runs/pictures/partition_spares.png --width 360
	$(PYTHON) scripts/spare_picture.py --def $(SPARE_BUILD)/final.def \
	  $(addprefix --lef ,$(SPARE_PICTURE_LEFS) $(SPARE_VIEWS)/dpd_partition.lef) --out runs/pictures/top_spares.png --width 560
