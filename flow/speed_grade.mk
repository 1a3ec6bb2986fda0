# RELEASE 3.0: 1.1 GHZ SPEED GRADE
# The function of release 2.1 at a 909 ps core clock, with axi_clk at 1,818 ps, still half of
# clk. The partition is laid out again as the variant speed_grade in the outline and pins of
# release 2.0. The routed top of release 2.1 is taken unchanged, streamed with the new
# partition's layout and timed with its views. Every released level stays as it was.
GRADE_VARIANT := speed_grade
GRADE_PERIOD_NS := 0.909
GRADE_PART := build/dpd_partition_$(GRADE_VARIANT)
GRADE_VIEWS := $(GRADE_PART)/views
GRADE_PART_SIGNOFF := build/signoff/dpd_partition_$(GRADE_VARIANT)
GRADE_DIR := build/speed_grade
GRADE_MAKE := $(MAKE) PARTITION_VARIANT=$(GRADE_VARIANT)
GRADE_PART_SDC := constraints/dpd_partition.speed_grade.func.sdc
GRADE_TOP_SDC := constraints/dpd_top.speed_grade.func.sdc

.PHONY: grade-descriptions partition-speed-grade signoff-partition-speed-grade

# DESIGN DESCRIPTIONS
# The sign-off hands the bench the period of the description's first clock, and times power
# and IR at it, so each level of the grade gets a description at the grade's clocks.
grade-descriptions: $(GRADE_DIR)/dpd_partition.json $(GRADE_DIR)/design.json

$(GRADE_DIR)/descriptions.hash: $(SAT_BUILD)/design.json FORCE
	$(call input_hash,designs/dpd_partition.json $(SAT_BUILD)/design.json scripts/grade_design.py \
	  $(GRADE_PART_SDC) $(GRADE_TOP_SDC),$(GRADE_PERIOD_NS))

$(GRADE_DIR)/dpd_partition.json: $(GRADE_DIR)/descriptions.hash
	$(PYTHON) scripts/grade_design.py --design designs/dpd_partition.json --period $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_PART_SDC) --out $@

$(GRADE_DIR)/design.json: $(GRADE_DIR)/descriptions.hash
	$(PYTHON) scripts/grade_design.py --design $(SAT_BUILD)/design.json --period $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_TOP_SDC) --out $@

# PARTITION
partition-speed-grade:
	$(GRADE_MAKE) backend-partition

signoff-partition-speed-grade: $(GRADE_DIR)/dpd_partition.json
	$(GRADE_MAKE) signoff-partition

# TOP
# The routed top of release 2.1 must carry the hash recorded for it. Its database, netlist,
# parasitics and list of spares in use are copied unchanged into the grade's folder, streamed
# with the new partition's layout and timed with its views.
GRADE_ECO := eco/speed_grade
GRADE_TOP := $(GRADE_DIR)/top
GRADE_TOP_FILES := final.def final.odb final.v final.spef spares_used.txt
GRADE_SIGNOFF := build/signoff/dpd_top_$(GRADE_VARIANT)
GRADE_CHECKS := build/checks/$(GRADE_VARIANT)
GRADE_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef \
                  $(GRADE_VIEWS)/dpd_partition.lef

.PHONY: top-speed-grade gds-speed-grade signoff-speed-grade

top-speed-grade: $(GRADE_TOP)/final.gds $(GRADE_TOP)/reports/final_count.rpt

$(GRADE_TOP)/final.hash: $(SAT_BUILD)/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(GRADE_ECO)/top.sha256 || \
	  { echo "speed_grade: $(SAT_BUILD)/final.def is not the routed top of release 2.1"; exit 1; }
	$(call input_hash,$(GRADE_ECO)/top.sha256 $(addprefix $(SAT_BUILD)/,$(GRADE_TOP_FILES)))

$(GRADE_TOP)/final.odb: $(GRADE_TOP)/final.hash
	cp $(addprefix $(SAT_BUILD)/,$(GRADE_TOP_FILES)) $(@D)/
	@cmp -s $(GRADE_TOP)/final.def $(SAT_BUILD)/final.def

$(GRADE_TOP)/reports/final_count.rpt: $(GRADE_TOP)/final.odb $(GRADE_PART)/final.def
	@mkdir -p $(@D)
	@$(CELL_COUNT) --lib $(GRADE_VIEWS)/dpd_partition_SS.lib --top dpd_top $(GRADE_TOP)/final.v > $@.new || \
	  { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The top was routed against the 2.0 partition's abstract, so the grade's must be the same.
gds-speed-grade: $(GRADE_TOP)/final.gds

$(GRADE_TOP)/gds.hash: $(GRADE_TOP)/final.odb $(GRADE_PART)/final.gds FORCE
	$(call input_hash,$(GRADE_TOP)/final.def $(GRADE_PART)/final.gds scripts/gds_cells.py scripts/gds_merge.py \
	  $(KIT_GDS) $(GRADE_GDS_LEFS) $(SPARE_VIEWS)/dpd_partition.lef $(KIT)/KLayout/asap7.lyt)

$(GRADE_TOP)/final.gds: $(GRADE_TOP)/gds.hash
	@cmp -s $(GRADE_VIEWS)/dpd_partition.lef $(SPARE_VIEWS)/dpd_partition.lef || \
	  { echo "speed_grade: the new partition's abstract differs from the one the top was routed with"; exit 1; }
	$(call logged,$(PYTHON) scripts/gds_cells.py --require dpd_partition --out $(GRADE_TOP)/cells.gds \
	  $(GRADE_PART)/final.gds $(KIT_GDS),$(GRADE_TOP)/logs/gds_cells.log)
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(GRADE_TOP)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GRADE_GDS_LEFS)) --gds $(GRADE_TOP)/cells.gds --top dpd_top --out $@,$(GRADE_TOP)/logs/gds.log)
	@grep -h '^gds_' $(GRADE_TOP)/logs/gds_cells.log $(GRADE_TOP)/logs/gds.log

signoff-speed-grade: $(GRADE_TOP)/final.gds $(GRADE_DIR)/design.json
	signoff run signoff/dpd_top_$(GRADE_VARIANT).toml -j $(THREADS) --out $(GRADE_SIGNOFF)

# OWN CHECKS OF THE GRADE
# Every own check of the 2.1 top, with the grade's mission mode wherever a check times paths.
GRADE_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-speed-grade-$(mode)-$(corner)))
GRADE_SKEW_RUNS := clock-skew-speed-grade-SS clock-skew-speed-grade-FF
GRADE_FIGURE_RUNS := $(foreach corner,SS TT FF,port-skew-figures-speed-grade-$(corner))
GRADE_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(GRADE_CHECKS)/arrival/arrival_$(mode)_$(corner).tsv))
grade_mode_sdc = $(if $(filter func,$(1)),$(GRADE_TOP_SDC),$(TOP_SHIFT_SDC))
grade_run_part = $(word $(1),$(subst -, ,$*))

.PHONY: own-checks-speed-grade flat-timing-speed-grade $(GRADE_FLAT_RUNS) budget-check-speed-grade \
        partition-clock-speed-grade scan-shift-speed-grade xprop-speed-grade clock-skew-speed-grade \
        $(GRADE_SKEW_RUNS) final-counts-speed-grade check-layout-speed-grade check-layout-partition-speed-grade \
        check-bump-sources-speed-grade spare-check-speed-grade hold-buffers-speed-grade \
        port-skew-figures-speed-grade $(GRADE_FIGURE_RUNS) check-speed-grade-checks

own-checks-speed-grade: flat-timing-speed-grade budget-check-speed-grade partition-clock-speed-grade \
                        scan-shift-speed-grade xprop-speed-grade clock-skew-speed-grade final-counts-speed-grade \
                        check-layout-speed-grade check-layout-partition-speed-grade check-bump-sources-speed-grade \
                        spare-check-speed-grade hold-buffers-speed-grade port-skew-figures-speed-grade

flat-timing-speed-grade: $(GRADE_FLAT_RUNS)

$(GRADE_FLAT_RUNS): flat-timing-speed-grade-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(call grade_run_part,1) FLAT_CORNER=$(call grade_run_part,2) \
	  FLAT_SDC=$(call grade_mode_sdc,$(call grade_run_part,1)) \
	  FLAT_NETLISTS="$(GRADE_SIGNOFF)/layout/final.v $(GRADE_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(GRADE_SIGNOFF)/parasitics/$(call grade_run_part,2).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(GRADE_PART_SIGNOFF)/parasitics/$(call grade_run_part,2).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(GRADE_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(GRADE_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(GRADE_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(GRADE_CHECKS)/logs/flat_$(subst -,_,$*).log

# The unchanged top must deliver every partition input no earlier than the 1.3 budgets, counted
# from the new partition's mean register clock arrival, in both modes at every corner.
budget-check-speed-grade: $(GRADE_ARRIVALS)
	@$(PYTHON) scripts/arrival_table.py --budget-sdc $(BUDGET_SDC) $^

$(GRADE_CHECKS)/arrival/partition_clock_%.txt: $(GRADE_PART)/final.def scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=$* MEAN_PARTITION=$(GRADE_PART) MEAN_SDC=$(GRADE_VIEWS)/dpd_partition.views.sdc \
	  MEAN_OUT=$@ $(call place_and_route,scripts/partition_clock_mean.tcl),$(GRADE_CHECKS)/logs/partition_clock_$*.log)

$(GRADE_CHECKS)/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(GRADE_CHECKS)/arrival/partition_clock_$(corner).txt) \
                                     $(GRADE_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	$(call logged,ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_SDC=$(call grade_mode_sdc,$(call budget_arrival_part,1)) \
	  ARRIVAL_NETLIST=$(GRADE_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(GRADE_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(GRADE_CHECKS)/arrival/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  PARTITION_VIEWS=$(GRADE_VIEWS) \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(GRADE_CHECKS)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(GRADE_CHECKS)/logs/arrival_$*.log

# The plan's insertion target: the new partition's mean register clock arrival against that of
# release 2.0, at FF and SS.
partition-clock-speed-grade: $(foreach corner,FF SS,$(GRADE_CHECKS)/arrival/partition_clock_$(corner).txt \
                                                    $(SPARE_CHECKS)/arrival/partition_clock_$(corner).txt)
	@$(PYTHON) scripts/insertion_check.py --target $(SPARE_CHECKS)/arrival --layout $(GRADE_CHECKS)/arrival \
	  --window FF:-25:1.1 --window SS:-120:150

scan-shift-speed-grade:
	$(call logged,scripts/scan_shift --design $(GRADE_DIR)/design.json --netlist $(GRADE_TOP)/final.v \
	  --netlist $(GRADE_PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(GRADE_CHECKS)/scan_top,$(GRADE_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(GRADE_CHECKS)/logs/scan_top.log

xprop-speed-grade:
	$(call logged,scripts/xprop --design $(GRADE_DIR)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(GRADE_CHECKS)/xprop,$(GRADE_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(GRADE_CHECKS)/logs/xprop.log
	$(call logged,scripts/xprop --design $(GRADE_DIR)/design.json --model sim/ICGx1_ASAP7_75t_R.v \
	  --model sim/fakeram7_64x256.v --bench $(SAT_SRC)/tests/xprop_tb.sv --simulator tools/simulate.sh \
	  --out $(GRADE_CHECKS)/xprop_short,$(GRADE_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(GRADE_CHECKS)/logs/xprop_short.log

clock-skew-speed-grade: $(GRADE_SKEW_RUNS)

$(GRADE_SKEW_RUNS): clock-skew-speed-grade-%:
	$(call logged,PARTITION_VIEWS=$(GRADE_VIEWS) SKEW_CORNER=$* SKEW_SDC=$(GRADE_TOP_SDC) \
	  SKEW_DB=$(GRADE_SIGNOFF)/layout/final.v SKEW_SPEF=$(GRADE_SIGNOFF)/parasitics/$*.spef \
	  SKEW_REPORTS=$(GRADE_CHECKS)/timing $(call place_and_route,scripts/clock_skew.tcl),$(GRADE_CHECKS)/logs/skew_$*.log)
	@cat $(GRADE_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(GRADE_CHECKS)/logs/skew_$*.log

final-counts-speed-grade: $(GRADE_TOP)/reports/final_count.rpt
	$(CELL_COUNT) --top dpd_partition $(GRADE_PART)/final.v

check-layout-speed-grade: export CHECK_DESIGN := top
check-layout-speed-grade: export CHECK_STAGE := final
check-layout-speed-grade: export CHECK_DB := $(GRADE_TOP)/final.odb
check-layout-speed-grade: export PARTITION_VIEWS := $(GRADE_VIEWS)
check-layout-speed-grade: export TOP_VARIANT := $(SPARE_VARIANT)
check-layout-speed-grade:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(GRADE_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(GRADE_CHECKS)/logs/check_layout.log

# The final partition too, for its outline, pins, chains and scan enable tree.
check-layout-partition-speed-grade: export CHECK_STAGE := final
check-layout-partition-speed-grade: export PARTITION_VARIANT := $(GRADE_VARIANT)
check-layout-partition-speed-grade:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(GRADE_CHECKS)/logs/check_layout_partition.log)
	@grep '^check_layout' $(GRADE_CHECKS)/logs/check_layout_partition.log

check-bump-sources-speed-grade:
	@mkdir -p $(GRADE_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(GRADE_TOP)/final.def $(BUMP_ARGS) --out $(GRADE_CHECKS)/bumps.toml
	@cmp -s $(GRADE_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the grade's top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the grade's top"

spare-check-speed-grade:
	$(call logged,PARTITION_VARIANT=$(GRADE_VARIANT) SPARE_SETUP=flow/partition/setup.tcl SPARE_DB=$(GRADE_PART)/final.odb \
	  SPARE_REPORT=$(GRADE_CHECKS)/spares_partition.rpt $(SPARE_PART_LIMITS) \
	  $(call place_and_route,scripts/spare_check.tcl),$(GRADE_CHECKS)/logs/spares_partition.log)
	@grep -h '^spare_check' $(GRADE_CHECKS)/logs/spares_partition.log
	$(call logged,TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(GRADE_VIEWS) SPARE_SETUP=flow/top/setup.tcl \
	  SPARE_DB=$(GRADE_TOP)/final.odb SPARE_USED=$(GRADE_TOP)/spares_used.txt SPARE_REPORT=$(GRADE_CHECKS)/spares_top.rpt \
	  $(SPARE_TOP_LIMITS) $(call place_and_route,scripts/spare_check.tcl),$(GRADE_CHECKS)/logs/spares_top.log)
	@grep -h '^spare_check' $(GRADE_CHECKS)/logs/spares_top.log

hold-buffers-speed-grade:
	$(call logged,HOLD_DEF=$(GRADE_PART)/final.def HOLD_OUT=$(GRADE_CHECKS)/hold_buffers.txt \
	  HOLD_POWER=$(GRADE_PART_SIGNOFF)/power/instances.tsv HOLD_INPUT_LIMIT=$(SPARE_HOLD_GOAL) \
	  $(call place_and_route,scripts/hold_buffers.tcl),$(GRADE_CHECKS)/logs/hold_buffers.log)
	@grep -h '^hold_buffers' $(GRADE_CHECKS)/logs/hold_buffers.log

# Crossing slack with axi_clk 25 ps early, on time and 25 ps late at its port, at 1,818 ps.
port-skew-figures-speed-grade: $(GRADE_FIGURE_RUNS)
	@cat $(foreach corner,SS TT FF,$(GRADE_CHECKS)/figures/skew_$(corner).txt)

$(GRADE_FIGURE_RUNS): port-skew-figures-speed-grade-%:
	$(call logged,PARTITION_VIEWS=$(GRADE_VIEWS) SKEW_CORNER=$* SKEW_SDC=$(GRADE_TOP_SDC) \
	  SKEW_NETLIST=$(GRADE_SIGNOFF)/layout/final.v SKEW_SPEF=$(GRADE_SIGNOFF)/parasitics/$*.spef \
	  SKEW_VALUES="-25 0 25" SKEW_OUT=$(GRADE_CHECKS)/figures/skew_$*.txt \
	  $(call place_and_route,scripts/port_skew_slack.tcl),$(GRADE_CHECKS)/logs/figures_$*.log)
	@grep -h '^port_skew_slack' $(GRADE_CHECKS)/logs/figures_$*.log

# BAD INPUTS
# At the grade's clocks, flat timing must fail on the 2.1 top with the 2.0 partitions, whose
# accumulate slot misses 909 ps, and the insertion check on a layout whose tree is 5 ps late.
check-speed-grade-checks:
	$(call expect_failure,FLAT_TOP=dpd_top FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(GRADE_TOP_SDC) \
	  FLAT_NETLISTS="$(SAT_SIGNOFF)/layout/final.v $(SPARE_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(SAT_SIGNOFF)/parasitics/SS.spef FLAT_BLOCK_SPEFS="dpd_partition $(SPARE_PART_SIGNOFF)/parasitics/SS.spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(CHECKS)/bad/speed_grade \
	  $(call place_and_route,scripts/flat_timing.tcl),flat_timing_speed_grade,^flat_timing FAIL .*setup of clk,1)
	$(call expect_failure,$(PYTHON) scripts/insertion_check.py --target $(SPARE_CHECKS)/arrival \
	  --layout tests/cases/insertion_bad --window FF:-25:1.1 --window SS:-120:150,insertion_check,^insertion_check FAIL,1)
	@echo "check-speed-grade-checks: flat timing and the insertion check failed on their bad inputs"

# PATHS BY CLASS
# Setup endpoints by class at the grade's clocks, with the worst path of each, on sign-off
# netlists and parasitics: before, the signed-off 2.0 partition (alone, and flat in the 2.1 top)
# under the released constraints with the period at 909 ps; after, the grade's levels under
# their own constraints. Endpoints within 150 ps of failing are listed.
GRADE_MEASURE := $(GRADE_DIR)/measure
GRADE_PATH_BOUND := 150
grade_paths = PATHS_TOP=$(strip $(1)) PATHS_CORNER=SS PATHS_NETLISTS="$(strip $(2))" PATHS_SPEF=$(strip $(3)) \
              PATHS_BLOCK_SPEFS="$(strip $(4))" PATHS_SDC="$(strip $(5))" PATHS_SLACK_MAX=$(GRADE_PATH_BOUND) \
              PATHS_OUT=$(strip $(6)) $(call place_and_route,scripts/path_classes.tcl)

.PHONY: measure-speed-grade paths-speed-grade

$(GRADE_MEASURE)/%.released_909.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed 's/-period 1000 /-period 909 /' $< > $@
	@grep -q -- '-period 909 ' $@ || { echo "measure: no period of 1000 ps in $<"; rm $@; exit 1; }

measure-speed-grade: $(GRADE_MEASURE)/dpd_partition.func.released_909.sdc $(GRADE_MEASURE)/dpd_top.func.released_909.sdc
	$(call logged,$(call grade_paths,dpd_partition,$(SPARE_PART_SIGNOFF)/layout/final.v,$(SPARE_PART_SIGNOFF)/parasitics/SS.spef,,\
	  $(GRADE_MEASURE)/dpd_partition.func.released_909.sdc $(BUDGET_SDC),$(GRADE_MEASURE)/partition_2.0.tsv),\
	  $(GRADE_MEASURE)/logs/partition_2.0.log)
	$(call logged,$(call grade_paths,dpd_top,$(SAT_SIGNOFF)/layout/final.v $(SPARE_PART_SIGNOFF)/layout/final.v,\
	  $(SAT_SIGNOFF)/parasitics/SS.spef,dpd_partition $(SPARE_PART_SIGNOFF)/parasitics/SS.spef,\
	  $(GRADE_MEASURE)/dpd_top.func.released_909.sdc $(PORT_SDC),$(GRADE_MEASURE)/flat_2.1.tsv),\
	  $(GRADE_MEASURE)/logs/flat_2.1.log)
	@$(PYTHON) scripts/path_table.py --level partition --title "2.0 partition at 909 ps, SS" $(GRADE_MEASURE)/partition_2.0.tsv
	@$(PYTHON) scripts/path_table.py --level top --title "2.1 top with 2.0 partitions, flat at 909 ps, SS" $(GRADE_MEASURE)/flat_2.1.tsv

paths-speed-grade:
	$(call logged,$(call grade_paths,dpd_partition,$(GRADE_PART_SIGNOFF)/layout/final.v,$(GRADE_PART_SIGNOFF)/parasitics/SS.spef,,\
	  $(GRADE_PART_SDC) $(BUDGET_SDC),$(GRADE_MEASURE)/partition_3.0.tsv),$(GRADE_MEASURE)/logs/partition_3.0.log)
	$(call logged,$(call grade_paths,dpd_top,$(GRADE_SIGNOFF)/layout/final.v $(GRADE_PART_SIGNOFF)/layout/final.v,\
	  $(GRADE_SIGNOFF)/parasitics/SS.spef,dpd_partition $(GRADE_PART_SIGNOFF)/parasitics/SS.spef,\
	  $(GRADE_TOP_SDC) $(PORT_SDC),$(GRADE_MEASURE)/flat_3.0.tsv),$(GRADE_MEASURE)/logs/flat_3.0.log)
	@$(PYTHON) scripts/path_table.py --level partition --title "3.0 partition at 909 ps, SS" $(GRADE_MEASURE)/partition_3.0.tsv
	@$(PYTHON) scripts/path_table.py --level top --title "3.0 top, flat at 909 ps, SS" $(GRADE_MEASURE)/flat_3.0.tsv

# CONTINUOUS INTEGRATION
# The function is that of release 2.1, whose bench and cases run here at the grade's period,
# so the throughput figure is that of 1.1 GHz.
.PHONY: function-speed-grade
function-speed-grade: grade-descriptions
	signoff run signoff/dpd_partition_$(GRADE_VARIANT).toml --only lock,design \
	  --out build/ci/function_partition_speed_grade -j $(THREADS)
	signoff run signoff/dpd_top_$(GRADE_VARIANT).toml --only lock,design,bench \
	  --out build/ci/function_speed_grade -j $(THREADS)

# The top from the 3.0 hand-off with the partition's Liberty view of the corner, against the
# flat check: setup at SS and hold at FF in mode func, at most 1 ps apart.
liberty_timing = LIBERTY_MODE=$(word 1,$(subst -, ,$(1))) LIBERTY_CORNER=$(word 2,$(subst -, ,$(1))) \
                 LIBERTY_NETLIST=build/handoff/dpd_top/dpd_top.v \
                 LIBERTY_SPEF=build/handoff/dpd_top/dpd_top_$(word 2,$(subst -, ,$(1))).spef \
                 LIBERTY_PARTITION=build/handoff/dpd_partition/dpd_partition_$(word 2,$(subst -, ,$(1))).lib \
                 LIBERTY_SDC=build/handoff/dpd_top/dpd_top.$(word 1,$(subst -, ,$(1))).sdc LIBERTY_FLAT=$(2) \
                 LIBERTY_GAP_LIMIT=1 $(call place_and_route,scripts/liberty_timing.tcl)

# HAND-OFF CONSTRAINTS OF THE GRADE
# The grade's hand-off must ask for clk at 909 ps with axi_clk divided by two from it, and keep
# the AXI port delays of the 2.1 hand-off, which resolves the same 1.0 ns budgets on the same
# top. The 2.1 hand-off, at 1.0 GHz, must fail.
.PHONY: check-handoff-speed-grade
check-handoff-speed-grade:
	$(PYTHON) scripts/handoff_clock_check.py --sdc build/handoff/dpd_top/dpd_top.func.sdc --period 909 \
	  --axi-from build/handoff-2.1/dpd_top/dpd_top.func.sdc
	$(call expect_failure,$(PYTHON) scripts/handoff_clock_check.py --sdc build/handoff-2.1/dpd_top/dpd_top.func.sdc \
	  --period 909 --axi-from build/handoff-2.1/dpd_top/dpd_top.func.sdc,handoff_clock_check,^handoff_clock_check FAIL .*period 1000,1)
	$(foreach run,func-SS func-FF,$(call liberty_timing,$(run),$(GRADE_CHECKS)/timing/flat_$(subst -,_,$(run)).txt) &&) true
	$(call expect_failure,$(call liberty_timing,func-SS,tests/cases/liberty_timing_bad/flat_func_SS.txt),\
	  liberty_timing,^liberty_timing FAIL .*gap,1)
	@echo "check-handoff-speed-grade: the 3.0 hand-off asks for the grade's clocks and its views agree with the flat check, and the bad inputs failed"

# PICTURE
# Placement of the grade's partition with its spare groups marked.
.PHONY: runs-pictures-speed-grade
runs-pictures-speed-grade:
	@mkdir -p runs/pictures
	$(PYTHON) scripts/spare_picture.py --def $(GRADE_PART)/final.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) \
	  --out runs/pictures/partition_speed_grade.png --width 360
