# RELEASE 1.3: INPUT HOLD BUDGETS
# The partition is built again as the variant hold_budget, which adds minimum input delays
# measured on the routed top of release 1.2. That top is used unchanged, streamed with the new
# partition's layout and timed with its views. The 1.0 partition and the earlier tops stay
# as they were.
BUDGET_VARIANT := hold_budget
BUDGET_PART := build/dpd_partition_$(BUDGET_VARIANT)
BUDGET_VIEWS := $(BUDGET_PART)/views
BUDGET_PART_SIGNOFF := build/signoff/dpd_partition_$(BUDGET_VARIANT)
BUDGET_SDC := constraints/dpd_partition.$(BUDGET_VARIANT).sdc
BUDGET_ECO := eco/hold_budget
BUDGET_BUILD := build/eco/hold_budget
BUDGET_SIGNOFF := build/signoff/dpd_top_hold_budget
BUDGET_CHECKS := build/checks/hold_budget
BUDGET_MAKE := $(MAKE) PARTITION_VARIANT=$(BUDGET_VARIANT)

# Hold buffers behind the partition's input pins, as predicted before the first layout.
BUDGET_HOLD_GOAL := 22

.PHONY: partition-hold-budget signoff-partition-hold-budget measure-hold-budget predict-hold-budget \
        gds-hold-budget signoff-hold-budget

# PARTITION
partition-hold-budget:
	$(BUDGET_MAKE) backend-partition

signoff-partition-hold-budget:
	$(BUDGET_MAKE) signoff-partition

ifeq ($(PARTITION_VARIANT),)
$(BUDGET_PART)/final.gds $(BUDGET_PART)/final.def: FORCE
	$(BUDGET_MAKE) --no-print-directory $(BUDGET_PART)/final.gds views-partition
endif

# MEASURE ON RELEASE 1.2
# The partition's mean register clock arrival at each corner, from its view's own session, and
# the earliest arrival that the routed 1.2 top delivers at every partition input, on its
# sign-off netlist and parasitics, with the port skew. Then the released partition's hold
# buffers by place, with their power in its sign-off workload.
BUDGET_MEASURE := $(BUDGET_BUILD)/measure
BUDGET_CORNERS := FF TT SS
BUDGET_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_MEASURE)/arrival_$(mode)_$(corner).tsv))

measure-hold-budget: $(BUDGET_ARRIVALS) $(BUDGET_MEASURE)/hold_buffers_1.2.txt
	@$(PYTHON) scripts/arrival_table.py $(BUDGET_ARRIVALS)
	@cat $(BUDGET_MEASURE)/hold_buffers_1.2.txt

$(BUDGET_MEASURE)/partition_clock_%.txt: $(VIEWS)/views.hash scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=$* MEAN_PARTITION=$(PART) MEAN_SDC=$(VIEW_SDC) MEAN_OUT=$@ \
	  $(call place_and_route,scripts/partition_clock_mean.tcl),$(BUDGET_MEASURE)/logs/partition_clock_$*.log)

budget_arrival_part = $(word $(1),$(subst _, ,$*))

$(BUDGET_MEASURE)/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_MEASURE)/partition_clock_$(corner).txt) \
                                 $(PORT_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	$(call logged,ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_NETLIST=$(PORT_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(PORT_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(BUDGET_MEASURE)/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  PARTITION_VIEWS=$(VIEWS) \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(BUDGET_MEASURE)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(BUDGET_MEASURE)/logs/arrival_$*.log

$(BUDGET_MEASURE)/hold_buffers_1.2.txt: $(PART)/final.odb build/signoff/dpd_partition/report.json scripts/hold_buffers.tcl
	$(call logged,HOLD_DEF=$(PART)/final.def HOLD_OUT=$@ HOLD_POWER=build/signoff/dpd_partition/power/instances.tsv \
	  $(call place_and_route,scripts/hold_buffers.tcl),$(BUDGET_MEASURE)/logs/hold_buffers_1.2.log)

# The estimate that the goals of the new partition rest on.
predict-hold-budget: $(BUDGET_MEASURE)/hold_buffers_1.2.txt
	$(call logged,PREDICT_LIST=$<.list PREDICT_BUDGET=$(BUDGET_SDC) PREDICT_OUT=$(BUDGET_MEASURE)/predict.txt \
	  $(call place_and_route,scripts/hold_budget_predict.tcl),$(BUDGET_MEASURE)/logs/predict.log)
	@cat $(BUDGET_MEASURE)/predict.txt

# TOP
# The routed top of release 1.2 must carry the hash recorded for this release. Its database,
# netlist and parasitics are copied unchanged beside the new layout, so that the 1.3 top
# stands in one folder.
BUDGET_TOP_FILES := final.def final.odb final.v final.spef

$(BUDGET_BUILD)/final.hash: $(PORT_BUILD)/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(BUDGET_ECO)/top.sha256 || \
	  { echo "hold_budget: $(PORT_BUILD)/final.def is not the routed top of release 1.2"; exit 1; }
	$(call input_hash,$(BUDGET_ECO)/top.sha256 $(addprefix $(PORT_BUILD)/,$(BUDGET_TOP_FILES)))

$(BUDGET_BUILD)/final.odb: $(BUDGET_BUILD)/final.hash
	cp $(addprefix $(PORT_BUILD)/,$(BUDGET_TOP_FILES)) $(@D)/
	@cmp -s $(BUDGET_BUILD)/final.def $(PORT_BUILD)/final.def

$(BUDGET_BUILD)/reports/final_count.rpt: $(BUDGET_BUILD)/final.odb $(BUDGET_PART)/final.def
	@mkdir -p $(@D)
	@$(CELL_COUNT) --lib $(BUDGET_VIEWS)/dpd_partition_SS.lib --top dpd_top $(BUDGET_BUILD)/final.v > $@.new || \
	  { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

gds-hold-budget: $(BUDGET_BUILD)/final.gds

$(BUDGET_BUILD)/gds.hash: $(BUDGET_BUILD)/final.odb $(BUDGET_PART)/final.gds FORCE
	$(call input_hash,$(BUDGET_BUILD)/final.def $(BUDGET_PART)/final.gds scripts/gds_cells.py scripts/gds_merge.py \
	  $(KIT_GDS) $(TOP_GDS_LEFS) $(KIT)/KLayout/asap7.lyt)

$(BUDGET_BUILD)/final.gds: $(BUDGET_BUILD)/gds.hash
	@cmp -s $(BUDGET_VIEWS)/dpd_partition.lef $(PARTITION_LEF) || \
	  { echo "hold_budget: the new partition's abstract differs from the one the top was routed with"; exit 1; }
	$(call logged,$(PYTHON) scripts/gds_cells.py --require dpd_partition --out $(BUDGET_BUILD)/cells.gds \
	  $(BUDGET_PART)/final.gds $(KIT_GDS),$(BUDGET_BUILD)/logs/gds_cells.log)
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(BUDGET_BUILD)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) --gds $(BUDGET_BUILD)/cells.gds --top dpd_top --out $@,$(BUDGET_BUILD)/logs/gds.log)
	@grep -h '^gds_' $(BUDGET_BUILD)/logs/gds_cells.log $(BUDGET_BUILD)/logs/gds.log

signoff-hold-budget: $(BUDGET_BUILD)/final.gds
	signoff run signoff/dpd_top_hold_budget.toml -j $(THREADS) --out $(BUDGET_SIGNOFF)

# OWN CHECKS OF THE 1.3 TOP
BUDGET_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-hold-budget-$(mode)-$(corner)))
BUDGET_SKEW_RUNS := clock-skew-hold-budget-SS clock-skew-hold-budget-FF

.PHONY: own-checks-hold-budget flat-timing-hold-budget $(BUDGET_FLAT_RUNS) scan-shift-hold-budget \
        xprop-hold-budget clock-skew-hold-budget $(BUDGET_SKEW_RUNS) final-counts-hold-budget \
        check-layout-hold-budget check-bump-sources-hold-budget hold-buffers-hold-budget check-hold-budget-checks

own-checks-hold-budget: flat-timing-hold-budget scan-shift-hold-budget xprop-hold-budget clock-skew-hold-budget \
                        final-counts-hold-budget check-layout-hold-budget check-bump-sources-hold-budget \
                        hold-buffers-hold-budget budget-check-hold-budget

# The top must deliver every partition input no earlier than its interface's budget, counted
# from the new partition's mean register clock arrival, in both modes at every corner.
BUDGET_TOP_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_CHECKS)/arrival/arrival_$(mode)_$(corner).tsv))

.PHONY: budget-check-hold-budget
budget-check-hold-budget: $(BUDGET_TOP_ARRIVALS)
	@$(PYTHON) scripts/arrival_table.py --budget-sdc $(BUDGET_SDC) $^

$(BUDGET_CHECKS)/arrival/partition_clock_%.txt: $(BUDGET_PART)/final.def scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=$* MEAN_PARTITION=$(BUDGET_PART) MEAN_SDC=$(BUDGET_VIEWS)/dpd_partition.views.sdc \
	  MEAN_OUT=$@ $(call place_and_route,scripts/partition_clock_mean.tcl),$(BUDGET_CHECKS)/logs/partition_clock_$*.log)

$(BUDGET_CHECKS)/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_CHECKS)/arrival/partition_clock_$(corner).txt) \
                                      $(BUDGET_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	$(call logged,ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_NETLIST=$(BUDGET_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(BUDGET_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(BUDGET_CHECKS)/arrival/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  PARTITION_VIEWS=$(BUDGET_VIEWS) \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(BUDGET_CHECKS)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(BUDGET_CHECKS)/logs/arrival_$*.log

# Flat timing is the check that the top honours the new budgets: both netlists and both
# parasitics, with the port skew after each mode's constraints.
flat-timing-hold-budget: $(BUDGET_FLAT_RUNS)

$(BUDGET_FLAT_RUNS): flat-timing-hold-budget-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_NETLISTS="$(BUDGET_SIGNOFF)/layout/final.v $(BUDGET_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(BUDGET_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(BUDGET_PART_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(BUDGET_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(BUDGET_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(BUDGET_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(BUDGET_CHECKS)/logs/flat_$(subst -,_,$*).log

scan-shift-hold-budget:
	$(call logged,scripts/scan_shift --design $(RESET_BUILD)/design.json --netlist $(BUDGET_BUILD)/final.v \
	  --netlist $(BUDGET_PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(BUDGET_CHECKS)/scan_top,$(BUDGET_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(BUDGET_CHECKS)/logs/scan_top.log

# The function is that of 1.1, so the four-state check runs on the patched RTL with the long
# and the one-edge resets.
xprop-hold-budget:
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(BUDGET_CHECKS)/xprop,$(BUDGET_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(BUDGET_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(RESET_BUILD)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench $(RESET_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(BUDGET_CHECKS)/xprop_short,$(BUDGET_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(BUDGET_CHECKS)/logs/xprop_short.log

clock-skew-hold-budget: $(BUDGET_SKEW_RUNS)

$(BUDGET_SKEW_RUNS): clock-skew-hold-budget-%:
	$(call logged,PARTITION_VIEWS=$(BUDGET_VIEWS) SKEW_CORNER=$* SKEW_DB=$(BUDGET_SIGNOFF)/layout/final.v \
	  SKEW_SPEF=$(BUDGET_SIGNOFF)/parasitics/$*.spef SKEW_REPORTS=$(BUDGET_CHECKS)/timing \
	  $(call place_and_route,scripts/clock_skew.tcl),$(BUDGET_CHECKS)/logs/skew_$*.log)
	@cat $(BUDGET_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(BUDGET_CHECKS)/logs/skew_$*.log

final-counts-hold-budget:
	$(CELL_COUNT) --top dpd_partition $(BUDGET_PART)/final.v
	$(CELL_COUNT) --lib $(BUDGET_VIEWS)/dpd_partition_SS.lib --top dpd_top $(BUDGET_BUILD)/final.v

check-layout-hold-budget: export CHECK_DESIGN := top
check-layout-hold-budget: export CHECK_STAGE := final
check-layout-hold-budget: export CHECK_DB := $(BUDGET_BUILD)/final.odb
check-layout-hold-budget: export PARTITION_VIEWS := $(BUDGET_VIEWS)
check-layout-hold-budget:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(BUDGET_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(BUDGET_CHECKS)/logs/check_layout.log

check-bump-sources-hold-budget:
	@mkdir -p $(BUDGET_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(BUDGET_BUILD)/final.def $(BUMP_ARGS) --out $(BUDGET_CHECKS)/bumps.toml
	@cmp -s $(BUDGET_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the 1.3 top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the 1.3 top"

# Hold buffers of the new partition by place, with their power in its sign-off workload, held
# to the predicted count behind the input pins.
hold-buffers-hold-budget:
	$(call logged,HOLD_DEF=$(BUDGET_PART)/final.def HOLD_OUT=$(BUDGET_CHECKS)/hold_buffers.txt \
	  HOLD_POWER=$(BUDGET_PART_SIGNOFF)/power/instances.tsv HOLD_INPUT_LIMIT=$(BUDGET_HOLD_GOAL) \
	  $(call place_and_route,scripts/hold_buffers.tcl),$(BUDGET_CHECKS)/logs/hold_buffers.log)
	@grep -h '^hold_buffers' $(BUDGET_CHECKS)/logs/hold_buffers.log

# BAD INPUTS
# The hold buffer count must fail on the released partition against the new goal, the budget
# check on a weight budget above what the top delivers at FF, and the start check on a DEF of
# another hash.
check-hold-budget-checks: $(BUDGET_TOP_ARRIVALS)
	$(call expect_failure,$(PYTHON) scripts/arrival_table.py --budget-sdc tests/cases/hold_budget_bad.sdc \
	  $(BUDGET_TOP_ARRIVALS),arrival_table,^arrival_table FAIL weight .* FF,2)
	$(call expect_failure,HOLD_DEF=$(PART)/final.def HOLD_OUT=$(CHECKS)/bad/hold_buffers.txt \
	  HOLD_INPUT_LIMIT=$(BUDGET_HOLD_GOAL) $(call place_and_route,scripts/hold_buffers.tcl),hold_buffers,^hold_buffers FAIL .*over the goal,1)
	$(call expect_failure,sha256sum -c tests/cases/eco_port_skew_start_bad.sha256,hold_budget_start,FAILED,1)
	@echo "check-hold-budget-checks: every check failed on its bad input"

# CONTINUOUS INTEGRATION
# The function is that of release 1.1, which CI already checks, so CI runs only the lock and
# design checks of the two new configurations.
.PHONY: function-hold-budget
function-hold-budget: check-eco-patches
	signoff run signoff/dpd_partition_$(BUDGET_VARIANT).toml --only lock,design --out build/ci/function_partition_hold_budget \
	  -j $(THREADS)
	signoff run signoff/dpd_top_hold_budget.toml --only lock,design --out build/ci/function_hold_budget -j $(THREADS)

# PICTURE
# The routed partition of release 1.3, beside the released one in runs/pictures.
.PHONY: runs-pictures-hold-budget
runs-pictures-hold-budget:
	$(BUDGET_MAKE) picture-partition
	@mkdir -p runs/pictures
	cp $(BUDGET_PART)/images/route.png runs/pictures/partition_route_hold_budget.png
