# RELEASE 2.2: SRAM CLOCK GATES
# The function of release 2.1 with each weight SRAM clocked only in the cycles that access it.
# The RTL change is a patch applied after those of release 2.1 to a copy of the released
# sources. The partition is laid out again as the variant low_power in the outline, pins and
# spare plan of release 2.0, and the routed top of release 2.1 is taken unchanged, streamed with
# it and timed with its views. rtl/, tb/, the released cases and patches stay as they are.
LOWP_VARIANT := low_power
LOWP_ECO := eco/$(LOWP_VARIANT)
LOWP_BUILD := build/eco/$(LOWP_VARIANT)
LOWP_SRC := $(LOWP_BUILD)/src
LOWP_PATCHES := $(SAT_PATCHES) $(LOWP_ECO)/rtl.patch $(LOWP_ECO)/tb.patch
LOWP_FROZEN := $(RESET_FROZEN) designs/dpd_partition.json
LOWP_DESIGN := $(LOWP_BUILD)/design.json
LOWP_PART_DESIGN := $(LOWP_BUILD)/dpd_partition.json

.PHONY: eco-source-low-power

eco-source-low-power: $(LOWP_DESIGN) $(LOWP_PART_DESIGN)

$(LOWP_BUILD)/source.hash: FORCE
	$(call input_hash,$(LOWP_PATCHES) $(LOWP_FROZEN) scripts/eco_apply scripts/eco_design.py)

$(LOWP_DESIGN): $(LOWP_BUILD)/source.hash
	scripts/eco_apply $(LOWP_SRC) $(LOWP_PATCHES) -- $(LOWP_FROZEN)
	$(PYTHON) scripts/eco_design.py --design $(LOWP_SRC)/design.json --source $(LOWP_SRC) --out $@

$(LOWP_PART_DESIGN): $(LOWP_DESIGN)
	$(PYTHON) scripts/eco_design.py --design $(LOWP_SRC)/designs/dpd_partition.json --source $(LOWP_SRC) --out $@

# FUNCTION
# The bench of release 2.1 on the patched RTL, at both levels, with coverage and mutants at the
# partition, which holds the whole change. The top's mutants and coverage run in make signoff.
.PHONY: function-low-power
function-low-power: eco-source-low-power
	signoff run signoff/dpd_partition_$(LOWP_VARIANT).toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_partition_$(LOWP_VARIANT) -j $(THREADS)
	signoff run signoff/dpd_top_$(LOWP_VARIANT).toml --only lock,design,bench \
	  --out build/ci/function_top_$(LOWP_VARIANT) -j $(THREADS)

# PARTITION
# Laid out from the patched RTL at 1.0 GHz in the outline, pins and spare plan of release 2.0,
# with the grade's tree and routing stages.
LOWP_PART := build/dpd_partition_$(LOWP_VARIANT)
LOWP_VIEWS := $(LOWP_PART)/views
LOWP_PART_SIGNOFF := build/signoff/dpd_partition_$(LOWP_VARIANT)
LOWP_MAKE := $(MAKE) PARTITION_VARIANT=$(LOWP_VARIANT)

.PHONY: partition-low-power signoff-partition-low-power
partition-low-power: eco-source-low-power
	$(LOWP_MAKE) backend-partition $(LOWP_PART)/reports/final_count.rpt

signoff-partition-low-power:
	signoff run signoff/dpd_partition_$(LOWP_VARIANT).toml -j $(THREADS) --out $(LOWP_PART_SIGNOFF)

# TOP
# The routed top of release 2.1 must carry the hash recorded for it. Its database, netlist,
# parasitics and list of spares in use are copied unchanged, streamed with the new partition's
# layout and timed with its views.
LOWP_DIR := build/$(LOWP_VARIANT)
LOWP_TOP := $(LOWP_DIR)/top
LOWP_SIGNOFF := build/signoff/dpd_top_$(LOWP_VARIANT)
LOWP_CHECKS := build/checks/$(LOWP_VARIANT)
LOWP_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef \
                 $(LOWP_VIEWS)/dpd_partition.lef

.PHONY: top-low-power signoff-low-power

top-low-power: $(LOWP_TOP)/final.gds $(LOWP_TOP)/reports/final_count.rpt

$(LOWP_TOP)/final.hash: $(SAT_BUILD)/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum --quiet -c $(GRADE_ECO)/top.sha256 || \
	  { echo "low_power: $(SAT_BUILD)/final.def is not the routed top of release 2.1"; exit 1; }
	$(call input_hash,$(GRADE_ECO)/top.sha256 $(addprefix $(SAT_BUILD)/,$(GRADE_TOP_FILES)))

$(LOWP_TOP)/final.odb: $(LOWP_TOP)/final.hash
	cp $(addprefix $(SAT_BUILD)/,$(GRADE_TOP_FILES)) $(@D)/
	@cmp -s $(LOWP_TOP)/final.def $(SAT_BUILD)/final.def

$(LOWP_TOP)/reports/final_count.rpt: $(LOWP_TOP)/final.odb $(LOWP_PART)/final.def
	@mkdir -p $(@D)
	@$(CELL_COUNT) --lib $(LOWP_VIEWS)/dpd_partition_SS.lib --top dpd_top $(LOWP_TOP)/final.v > $@.new || \
	  { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The top was routed against the 2.0 partition's abstract, so the new one must be the same.
$(LOWP_TOP)/gds.hash: $(LOWP_TOP)/final.odb $(LOWP_PART)/final.gds FORCE
	$(call input_hash,$(LOWP_TOP)/final.def $(LOWP_PART)/final.gds scripts/gds_cells.py scripts/gds_merge.py \
	  $(KIT_GDS) $(LOWP_GDS_LEFS) $(SPARE_VIEWS)/dpd_partition.lef $(KIT)/KLayout/asap7.lyt)

$(LOWP_TOP)/final.gds: $(LOWP_TOP)/gds.hash
	@cmp -s $(LOWP_VIEWS)/dpd_partition.lef $(SPARE_VIEWS)/dpd_partition.lef || \
	  { echo "low_power: the new partition's abstract differs from the one the top was routed with"; exit 1; }
	$(call logged,$(PYTHON) scripts/gds_cells.py --require dpd_partition --out $(LOWP_TOP)/cells.gds \
	  $(LOWP_PART)/final.gds $(KIT_GDS),$(LOWP_TOP)/logs/gds_cells.log)
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(LOWP_TOP)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LOWP_GDS_LEFS)) --gds $(LOWP_TOP)/cells.gds --top dpd_top --out $@,$(LOWP_TOP)/logs/gds.log)
	@grep -h '^gds_' $(LOWP_TOP)/logs/gds_cells.log $(LOWP_TOP)/logs/gds.log

signoff-low-power: $(LOWP_TOP)/final.gds
	signoff run signoff/dpd_top_$(LOWP_VARIANT).toml -j $(THREADS) --out $(LOWP_SIGNOFF)

# OWN CHECKS OF RELEASE 2.2
# Every own check of the 2.1 top, on the sign-off netlists and parasitics of 2.2, and the gate
# activity check on both final netlists.
LOWP_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-low-power-$(mode)-$(corner)))
LOWP_SKEW_RUNS := clock-skew-low-power-SS clock-skew-low-power-FF
LOWP_FIGURE_RUNS := $(foreach corner,SS TT FF,port-skew-figures-low-power-$(corner))
LOWP_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),$(LOWP_CHECKS)/arrival/arrival_$(mode)_$(corner).tsv))
lowp_mode_sdc = $(if $(filter func,$(1)),$(TOP_SDC),$(TOP_SHIFT_SDC))
lowp_run_part = $(word $(1),$(subst -, ,$*))

.PHONY: own-checks-low-power flat-timing-low-power $(LOWP_FLAT_RUNS) budget-check-low-power \
        partition-clock-low-power scan-shift-low-power xprop-low-power clock-skew-low-power \
        $(LOWP_SKEW_RUNS) final-counts-low-power check-layout-low-power check-layout-partition-low-power \
        check-bump-sources-low-power spare-check-low-power hold-buffers-low-power \
        port-skew-figures-low-power $(LOWP_FIGURE_RUNS)

own-checks-low-power: flat-timing-low-power budget-check-low-power partition-clock-low-power \
                      scan-shift-low-power xprop-low-power clock-skew-low-power final-counts-low-power \
                      check-layout-low-power check-layout-partition-low-power check-bump-sources-low-power \
                      spare-check-low-power hold-buffers-low-power port-skew-figures-low-power sram-clock-low-power

flat-timing-low-power: $(LOWP_FLAT_RUNS)

$(LOWP_FLAT_RUNS): flat-timing-low-power-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(call lowp_run_part,1) FLAT_CORNER=$(call lowp_run_part,2) \
	  FLAT_SDC=$(call lowp_mode_sdc,$(call lowp_run_part,1)) \
	  FLAT_NETLISTS="$(LOWP_SIGNOFF)/layout/final.v $(LOWP_PART_SIGNOFF)/layout/final.v" \
	  FLAT_SPEF=$(LOWP_SIGNOFF)/parasitics/$(call lowp_run_part,2).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(LOWP_PART_SIGNOFF)/parasitics/$(call lowp_run_part,2).spef" \
	  FLAT_EXTRA_SDC=$(PORT_SDC) FLAT_REPORTS=$(LOWP_CHECKS)/timing \
	  $(call place_and_route,scripts/flat_timing.tcl),$(LOWP_CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(LOWP_CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(LOWP_CHECKS)/logs/flat_$(subst -,_,$*).log

# The unchanged top must deliver every partition input no earlier than the 1.3 budgets, counted
# from the new partition's mean register clock arrival, in both modes at every corner.
budget-check-low-power: $(LOWP_ARRIVALS)
	@$(PYTHON) scripts/arrival_table.py --budget-sdc $(BUDGET_SDC) $^

$(LOWP_CHECKS)/arrival/partition_clock_%.txt: $(LOWP_PART)/final.def scripts/partition_clock_mean.tcl
	$(call logged,PARTITION_VARIANT=$(LOWP_VARIANT) MEAN_CORNER=$* MEAN_PARTITION=$(LOWP_PART) \
	  MEAN_SDC=$(LOWP_VIEWS)/dpd_partition.views.sdc MEAN_OUT=$@ \
	  $(call place_and_route,scripts/partition_clock_mean.tcl),$(LOWP_CHECKS)/logs/partition_clock_$*.log)

$(LOWP_CHECKS)/arrival/arrival_%.tsv: $(foreach corner,$(BUDGET_CORNERS),$(LOWP_CHECKS)/arrival/partition_clock_$(corner).txt) \
                                    $(LOWP_SIGNOFF)/report.json scripts/partition_arrival.tcl $(PORT_SDC)
	$(call logged,ARRIVAL_MODE=$(call budget_arrival_part,1) ARRIVAL_CORNER=$(call budget_arrival_part,2) \
	  ARRIVAL_SDC=$(call lowp_mode_sdc,$(call budget_arrival_part,1)) \
	  ARRIVAL_NETLIST=$(LOWP_SIGNOFF)/layout/final.v ARRIVAL_SPEF=$(LOWP_SIGNOFF)/parasitics/$(call budget_arrival_part,2).spef \
	  ARRIVAL_PARTITION_MEAN=$(LOWP_CHECKS)/arrival/partition_clock_$(call budget_arrival_part,2).txt ARRIVAL_OUT=$@ \
	  PARTITION_VIEWS=$(LOWP_VIEWS) \
	  $(call place_and_route,scripts/partition_arrival.tcl),$(LOWP_CHECKS)/logs/arrival_$*.log)
	@grep -h '^partition_arrival' $(LOWP_CHECKS)/logs/arrival_$*.log

# The plan's clock insertion window: the new partition's mean register clock arrival against
# that of release 2.0, at FF, TT and SS.
LOWP_WINDOWS := --window FF:-12.7:1.1 --window TT:-36.9:16.3 --window SS:-79.0:22.2

partition-clock-low-power: $(foreach corner,FF TT SS,$(LOWP_CHECKS)/arrival/partition_clock_$(corner).txt \
                                                     $(SPARE_CHECKS)/arrival/partition_clock_$(corner).txt)
	@$(PYTHON) scripts/insertion_check.py --target $(SPARE_CHECKS)/arrival --layout $(LOWP_CHECKS)/arrival $(LOWP_WINDOWS)

scan-shift-low-power:
	$(call logged,scripts/scan_shift --design $(LOWP_DESIGN) --netlist $(LOWP_TOP)/final.v \
	  --netlist $(LOWP_PART)/final.v --model sim/fakeram7_64x256.v --cells $(KIT)/verilog/stdcell \
	  --simulator tools/simulate.sh --out $(LOWP_CHECKS)/scan_top,$(LOWP_CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(LOWP_CHECKS)/logs/scan_top.log

# The released bench with resets of eight cycles, and the copy of release 2.1 with one-edge
# resets, each wrapped by the harness that also holds every SRAM gate's enable and gated clock
# to 0 or 1 once its partition has taken the reset.
LOWP_XPROP = scripts/xprop --design $(LOWP_DESIGN) --model sim/ICGx1_ASAP7_75t_R.v --model sim/fakeram7_64x256.v \
             --harness tests/xprop_gates_tb.sv --simulator tools/simulate.sh

xprop-low-power: eco-source-low-power
	$(call logged,$(LOWP_XPROP) --bench tests/xprop_tb.sv --out $(LOWP_CHECKS)/xprop,$(LOWP_CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(LOWP_CHECKS)/logs/xprop.log
	$(call logged,$(LOWP_XPROP) --bench $(LOWP_SRC)/tests/xprop_tb.sv \
	  --out $(LOWP_CHECKS)/xprop_short,$(LOWP_CHECKS)/logs/xprop_short.log)
	@grep -h '^XPROP' $(LOWP_CHECKS)/logs/xprop_short.log

# BAD INPUTS
# The four-state harness must fail on a copy whose bank 0 gate is enabled by the read select
# alone, a register that reset leaves unknown, and the SRAM clock check on a bank 0 clock that
# stands 20 ps later against the registers than in release 2.0.
LOWP_XPROP_BAD := $(LOWP_CHECKS)/xprop_bad

.PHONY: check-low-power-checks
check-low-power-checks: eco-source-low-power
	@rm -rf $(LOWP_XPROP_BAD) && mkdir -p $(LOWP_XPROP_BAD)
	@sed 's/wire         bank0_access = bank0_write | bank0_read;/wire         bank0_access = bank0_write | ~read_bank;/' \
	  $(LOWP_SRC)/rtl/dpd_weight_bank.v > $(LOWP_XPROP_BAD)/dpd_weight_bank.v
	@! cmp -s $(LOWP_SRC)/rtl/dpd_weight_bank.v $(LOWP_XPROP_BAD)/dpd_weight_bank.v
	$(call expect_failure,$(LOWP_XPROP) --bench tests/xprop_tb.sv \
	  $(addprefix --rtl ,$(subst $(LOWP_SRC)/rtl/dpd_weight_bank.v,$(LOWP_XPROP_BAD)/dpd_weight_bank.v,$(call design_files,$(LOWP_DESIGN)))) \
	  --out $(LOWP_XPROP_BAD)/run,xprop_gates,^XPROP FAIL gates,1)
	$(call expect_failure,$(PYTHON) scripts/sram_clock_check.py --target tests/cases/sram_clock_bad/target \
	  --layout tests/cases/sram_clock_bad/layout --window FF:-200:12.7,sram_clock_check,^sram_clock_check FAIL FF bank0,1)
	@echo "check-low-power-checks: the four-state harness failed on an enable from an unreset register, and the"
	@echo "check-low-power-checks: SRAM clock check on an SRAM clocked 20 ps later against the registers"

clock-skew-low-power: $(LOWP_SKEW_RUNS)

$(LOWP_SKEW_RUNS): clock-skew-low-power-%:
	$(call logged,PARTITION_VIEWS=$(LOWP_VIEWS) SKEW_CORNER=$* SKEW_SDC=$(TOP_SDC) \
	  SKEW_DB=$(LOWP_SIGNOFF)/layout/final.v SKEW_SPEF=$(LOWP_SIGNOFF)/parasitics/$*.spef \
	  SKEW_REPORTS=$(LOWP_CHECKS)/timing $(call place_and_route,scripts/clock_skew.tcl),$(LOWP_CHECKS)/logs/skew_$*.log)
	@cat $(LOWP_CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(LOWP_CHECKS)/logs/skew_$*.log

final-counts-low-power: $(LOWP_TOP)/reports/final_count.rpt $(LOWP_PART)/reports/final_count.rpt
	@cat $^

check-layout-low-power: export CHECK_DESIGN := top
check-layout-low-power: export CHECK_STAGE := final
check-layout-low-power: export CHECK_DB := $(LOWP_TOP)/final.odb
check-layout-low-power: export PARTITION_VIEWS := $(LOWP_VIEWS)
check-layout-low-power: export TOP_VARIANT := $(SPARE_VARIANT)
check-layout-low-power:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(LOWP_CHECKS)/logs/check_layout.log)
	@grep '^check_layout' $(LOWP_CHECKS)/logs/check_layout.log

# The final partition too, for its outline, pins, chains and scan enable tree.
check-layout-partition-low-power: export CHECK_STAGE := final
check-layout-partition-low-power: export PARTITION_VARIANT := $(LOWP_VARIANT)
check-layout-partition-low-power:
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(LOWP_CHECKS)/logs/check_layout_partition.log)
	@grep '^check_layout' $(LOWP_CHECKS)/logs/check_layout_partition.log

check-bump-sources-low-power:
	@mkdir -p $(LOWP_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(LOWP_TOP)/final.def $(BUMP_ARGS) --out $(LOWP_CHECKS)/bumps.toml
	@cmp -s $(LOWP_CHECKS)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the grid of the 2.2 top"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the grid of the 2.2 top"

spare-check-low-power:
	$(call logged,PARTITION_VARIANT=$(LOWP_VARIANT) SPARE_SETUP=flow/partition/setup.tcl SPARE_DB=$(LOWP_PART)/final.odb \
	  SPARE_REPORT=$(LOWP_CHECKS)/spares_partition.rpt $(SPARE_PART_LIMITS) \
	  $(call place_and_route,scripts/spare_check.tcl),$(LOWP_CHECKS)/logs/spares_partition.log)
	@grep -h '^spare_check' $(LOWP_CHECKS)/logs/spares_partition.log
	$(call logged,TOP_VARIANT=$(SPARE_VARIANT) PARTITION_VIEWS=$(LOWP_VIEWS) SPARE_SETUP=flow/top/setup.tcl \
	  SPARE_DB=$(LOWP_TOP)/final.odb SPARE_USED=$(LOWP_TOP)/spares_used.txt SPARE_REPORT=$(LOWP_CHECKS)/spares_top.rpt \
	  $(SPARE_TOP_LIMITS) $(call place_and_route,scripts/spare_check.tcl),$(LOWP_CHECKS)/logs/spares_top.log)
	@grep -h '^spare_check' $(LOWP_CHECKS)/logs/spares_top.log

hold-buffers-low-power:
	$(call logged,HOLD_DEF=$(LOWP_PART)/final.def HOLD_OUT=$(LOWP_CHECKS)/hold_buffers.txt \
	  HOLD_POWER=$(LOWP_PART_SIGNOFF)/power/instances.tsv HOLD_INPUT_LIMIT=$(SPARE_HOLD_GOAL) \
	  $(call place_and_route,scripts/hold_buffers.tcl),$(LOWP_CHECKS)/logs/hold_buffers.log)
	@grep -h '^hold_buffers' $(LOWP_CHECKS)/logs/hold_buffers.log

# Crossing slack with axi_clk 25 ps early, on time and 25 ps late at its port, one corner a
# session
port-skew-figures-low-power: $(LOWP_FIGURE_RUNS)
	@cat $(foreach corner,SS TT FF,$(LOWP_CHECKS)/figures/skew_$(corner).txt)

$(LOWP_FIGURE_RUNS): port-skew-figures-low-power-%:
	$(call logged,PARTITION_VIEWS=$(LOWP_VIEWS) SKEW_CORNER=$* SKEW_SDC=$(TOP_SDC) \
	  SKEW_NETLIST=$(LOWP_SIGNOFF)/layout/final.v SKEW_SPEF=$(LOWP_SIGNOFF)/parasitics/$*.spef \
	  SKEW_VALUES="-25 0 25" SKEW_OUT=$(LOWP_CHECKS)/figures/skew_$*.txt \
	  $(call place_and_route,scripts/port_skew_slack.tcl),$(LOWP_CHECKS)/logs/figures_$*.log)
	@grep -h '^port_skew_slack' $(LOWP_CHECKS)/logs/figures_$*.log

# CONTINUOUS INTEGRATION
# The partition of 2.2 through global placement, its equivalence with the patched RTL and the
# early sign-off of its placement. Its pins are those of the 2.0 partition, built first.
.PHONY: ci-flow-low-power
ci-flow-low-power: eco-source-low-power
	$(SPARE_MAKE) $(SPARE_PART)/final.odb
	$(LOWP_MAKE) ci-flow equivalence-partition early-partition

# PICTURE
# Placement of the 2.2 partition with its spare groups marked.
.PHONY: runs-pictures-low-power
runs-pictures-low-power:
	@mkdir -p runs/pictures
	$(PYTHON) scripts/spare_picture.py --def $(LOWP_PART)/final.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) \
	  --out runs/pictures/partition_low_power.png --width 360

# PATHS BY CLASS
# Endpoints by class with the worst path of each, setup at SS and hold at FF, SS and TT, on sign-off
# netlists and parasitics at 1.0 GHz: before, the signed-off 2.0 partition alone and flat in the
# 2.1 top; after, the same for 2.2. Classes name the clock gate enables and the SRAM inputs.
LOWP_MEASURE := $(LOWP_DIR)/measure
LOWP_PATH_BOUND := 300
lowp_paths = PATHS_TOP=$(strip $(1)) PATHS_CORNER=$(strip $(2)) PATHS_DELAY=$(strip $(3)) \
             PATHS_NETLISTS="$(strip $(4))" PATHS_SPEF=$(strip $(5)) PATHS_BLOCK_SPEFS="$(strip $(6))" \
             PATHS_SDC="$(strip $(7))" PATHS_SLACK_MAX=$(LOWP_PATH_BOUND) PATHS_OUT=$(strip $(8)) \
             $(call place_and_route,scripts/path_classes.tcl)
LOWP_PATH_RUNS := $(foreach release,2.1 2.2,$(foreach check,SS-max FF-min SS-min TT-min,paths-low-power-$(release)-$(check)))
lowp_part_signoff = $(if $(filter 2.1,$(1)),$(SPARE_PART_SIGNOFF),$(LOWP_PART_SIGNOFF))
lowp_top_signoff = $(if $(filter 2.1,$(1)),$(SAT_SIGNOFF),$(LOWP_SIGNOFF))

.PHONY: paths-low-power $(LOWP_PATH_RUNS)
paths-low-power: $(LOWP_PATH_RUNS)

# One corner a session, partition alone and flat in the top.
$(LOWP_PATH_RUNS): paths-low-power-%:
	$(call logged,$(call lowp_paths,dpd_partition,$(call lowp_run_part,2),$(call lowp_run_part,3),\
	  $(call lowp_part_signoff,$(call lowp_run_part,1))/layout/final.v,\
	  $(call lowp_part_signoff,$(call lowp_run_part,1))/parasitics/$(call lowp_run_part,2).spef,,\
	  constraints/dpd_partition.func.sdc $(BUDGET_SDC),$(LOWP_MEASURE)/partition_$*.tsv),$(LOWP_MEASURE)/logs/partition_$*.log)
	$(call logged,$(call lowp_paths,dpd_top,$(call lowp_run_part,2),$(call lowp_run_part,3),\
	  $(call lowp_top_signoff,$(call lowp_run_part,1))/layout/final.v $(call lowp_part_signoff,$(call lowp_run_part,1))/layout/final.v,\
	  $(call lowp_top_signoff,$(call lowp_run_part,1))/parasitics/$(call lowp_run_part,2).spef,\
	  dpd_partition $(call lowp_part_signoff,$(call lowp_run_part,1))/parasitics/$(call lowp_run_part,2).spef,\
	  $(TOP_SDC) $(PORT_SDC),$(LOWP_MEASURE)/flat_$*.tsv),$(LOWP_MEASURE)/logs/flat_$*.log)
	@$(PYTHON) scripts/path_table.py --level partition --title "partition $*" $(LOWP_MEASURE)/partition_$*.tsv
	@$(PYTHON) scripts/path_table.py --level top --title "flat $*" $(LOWP_MEASURE)/flat_$*.tsv

# HAND-OFF
# Release 2.2 is the routed 2.1 top unchanged beside the 2.2 partition, with the released
# constraints, the port skew and timing models from the sign-off runs.
.PHONY: handoff-2.2
handoff-2.2: export HANDOFF := build/handoff-2.2
handoff-2.2: export HANDOFF_WORK := build/h_handoff-2.2
handoff-2.2: export HANDOFF_TOP := $(LOWP_TOP)
handoff-2.2: export HANDOFF_TOP_SIGNOFF := $(LOWP_SIGNOFF)
handoff-2.2: export HANDOFF_FLAT := $(LOWP_CHECKS)/timing
handoff-2.2: export HANDOFF_PART_SIGNOFF := $(LOWP_PART_SIGNOFF)
handoff-2.2: export HANDOFF_SIGNOFF_VIEWS := 1
handoff-2.2: export HANDOFF_SPEF_CORNERS := SS FF
handoff-2.2: export HANDOFF_TOP_EXTRA_SDC := $(PORT_SDC)
handoff-2.2: export HANDOFF_GAP_LIMIT := 1
handoff-2.2:
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(LOWP_VARIANT) handoff-release

# SRAM CLOCK ARRIVAL
# Each SRAM's clock comes from the trunk through its gate, beside the tree. Its arrival against
# the mean register clock arrival must stay that of release 2.0 within the hold slack of the
# SRAM inputs less the repair margin (later) and their setup slack at SS (earlier).
LOWP_SRAM_WINDOWS := --window FF:-200:12.7 --window TT:-200:36.9 --window SS:-200:79.0
sram_clock_file = $(1)/sram/sram_clock_$(2).txt

$(SPARE_CHECKS)/sram/sram_clock_%.txt: $(SPARE_PART)/final.def scripts/sram_clock_arrival.tcl
	$(call logged,PARTITION_VARIANT=$(SPARE_VARIANT) SRAM_CORNER=$* SRAM_PARTITION=$(SPARE_PART) \
	  SRAM_SDC=$(SPARE_VIEWS)/dpd_partition.views.sdc SRAM_OUT=$@ \
	  $(call place_and_route,scripts/sram_clock_arrival.tcl),$(SPARE_CHECKS)/logs/sram_clock_$*.log)

$(LOWP_CHECKS)/sram/sram_clock_%.txt: $(LOWP_PART)/final.def scripts/sram_clock_arrival.tcl
	$(call logged,PARTITION_VARIANT=$(LOWP_VARIANT) SRAM_CORNER=$* SRAM_PARTITION=$(LOWP_PART) \
	  SRAM_SDC=$(LOWP_VIEWS)/dpd_partition.views.sdc SRAM_OUT=$@ \
	  $(call place_and_route,scripts/sram_clock_arrival.tcl),$(LOWP_CHECKS)/logs/sram_clock_$*.log)

.PHONY: sram-clock-low-power
sram-clock-low-power: $(foreach corner,FF TT SS,$(call sram_clock_file,$(SPARE_CHECKS),$(corner)) \
                                                $(call sram_clock_file,$(LOWP_CHECKS),$(corner)))
	@cat $^
	@$(PYTHON) scripts/sram_clock_check.py --target $(SPARE_CHECKS)/sram --layout $(LOWP_CHECKS)/sram $(LOWP_SRAM_WINDOWS)
