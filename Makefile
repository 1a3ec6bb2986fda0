THREADS := 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE celllist check-celllist synth-partition floorplan-partition place-partition \
        check-timing-partition check-layout-partition early-partition ci-flow ci

# KIT
KIT := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT)/lib/NLDM
STD_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
              $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# The 32-set derivative takes the 256-word SRAM.
SRAM_MASTER_sets32 := fakeram7_256x256
SRAM_MASTER := $(or $(SRAM_MASTER_$(PARTITION_VARIANT)),fakeram7_64x256)
SRAM_LIBS := $(LIB_DIR)/$(SRAM_MASTER).lib
CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_COUNT = $(PYTHON) scripts/cell_count.py $(addprefix --lib ,$(STD_LIBS) $(SRAM_LIBS)) \
             $(addprefix --lef ,$(CELL_LEFS))

# A stage reruns when the hash of its inputs changes, not when a date does. The hash file is
# rewritten only if its content differs, so make sees a new date only then.
define input_hash
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step into its log, and show the end of the log if it fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)): log in $(2)"
	@start=$$(date +%s); $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; \
	  echo "$(notdir $(2:.log=)): $$(( $$(date +%s) - start )) s"
endef

# CELL LIST
CELLLIST := build/celllist

celllist: $(CELLLIST)/dont_use.txt

$(CELLLIST)/inputs.hash: FORCE
	$(call input_hash,scripts/cell_list.py $(STD_LIBS))

$(CELLLIST)/dont_use.txt: $(CELLLIST)/inputs.hash
	$(PYTHON) scripts/cell_list.py --out $(CELLLIST) $(STD_LIBS)

check-celllist: $(CELLLIST)/dont_use.txt
	@for cell in NAND2x1p5_ASAP7_75t_R HAxp5_ASAP7_75t_R ICGx2p67DC_ASAP7_75t_R CKINVDCx5p33_ASAP7_75t_L \
	    AO333x2_ASAP7_75t_R OAI322xp33_ASAP7_75t_R DLLx1_ASAP7_75t_R DHLx2_ASAP7_75t_L \
	    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL; do \
	  grep -qx $$cell $< || { echo "check-celllist: $$cell is not banned"; exit 1; }; done
	@for cell in ICGx1_ASAP7_75t_R ICGx4DC_ASAP7_75t_L AO222x2_ASAP7_75t_R OA33x2_ASAP7_75t_SL \
	    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R BUFx12f_ASAP7_75t_R NAND2x1_ASAP7_75t_SL; do \
	  ! grep -qx $$cell $< || { echo "check-celllist: $$cell is banned"; exit 1; }; done
	@! grep -q '^\(FILLER\|TAPCELL\|DECAP\)' $< || { echo "check-celllist: a physical cell is banned"; exit 1; }
	@$(CELL_COUNT) tests/cases/celllist_bad.v > $(CELLLIST)/celllist_bad.rpt 2>&1; \
	  status=$$?; cat $(CELLLIST)/celllist_bad.rpt; \
	  test $$status -eq 1 || { echo "check-celllist: the bad netlist gave status $$status, not 1"; exit 1; }
	@grep -q 'HAxp5_ASAP7_75t_R' $(CELLLIST)/celllist_bad.rpt && grep -q 'NAND2x1p5_ASAP7_75t_R' $(CELLLIST)/celllist_bad.rpt
	@echo "check-celllist: passed"

# PARTITION
# A variant (PARTITION_VARIANT=NAME) builds in build/dpd_partition_NAME from the same scripts
# with the settings of flow/partition/NAME.tcl, adds constraints/dpd_partition.NAME.sdc (or the
# file that VARIANT_SDC_NAME names) to the released constraints, and signs off under
# signoff/dpd_partition_NAME.toml.
PARTITION_VARIANT ?=
export PARTITION_VARIANT
PART_NAME := dpd_partition$(if $(PARTITION_VARIANT),_$(PARTITION_VARIANT))
PART := build/$(PART_NAME)
# The derivative's partition RTL is a patched copy, which make writes before the partition flow.
PART_DESIGN_sets32 := build/derivative/sets32/dpd_partition.json
PART_DESIGN_low_power := build/eco/low_power/dpd_partition.json
PART_DESIGN := $(or $(PART_DESIGN_$(PARTITION_VARIANT)),designs/dpd_partition.json)
PART_RTL := $(if $(wildcard $(PART_DESIGN)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))'))
# The speed grade replaces the mission-mode constraints and keeps the outline of release 2.0,
# and its own copies of the floorplan and final stages take both from its settings. Its clock
# tree stage adds a repair of the scan enable tree, moves tree buffers out of rail stubs and
# brings a spare group within reach of the SRAM clock buffers, and its routing stage makes
# further calls of the detailed router where the first leaves violations.
MODE_SDC_speed_grade := constraints/dpd_partition.speed_grade.func.sdc
MODE_SDC_sets32 := constraints/dpd_partition.sets32.func.sdc
PART_SDC := $(or $(MODE_SDC_$(PARTITION_VARIANT)),constraints/dpd_partition.func.sdc)
# Release 2.2 (low_power) takes the grade's floorplan in the outline and pins of release 2.0.
FLOORPLAN_STAGE_low_power := flow/partition/speed_grade_floorplan.tcl
PART_FLOORPLAN := $(or $(wildcard flow/partition/$(PARTITION_VARIANT)_floorplan.tcl),$(FLOORPLAN_STAGE_$(PARTITION_VARIANT)),flow/partition/floorplan.tcl)
# The 32-set derivative and release 2.2 take the grade's tree and routing stages.
CLOCK_STAGE_sets32 := flow/partition/speed_grade_clock.tcl
ROUTE_STAGE_sets32 := flow/partition/speed_grade_route.tcl
CLOCK_STAGE_low_power := flow/partition/speed_grade_clock.tcl
ROUTE_STAGE_low_power := flow/partition/speed_grade_route.tcl
PART_CLOCK := $(or $(wildcard flow/partition/$(PARTITION_VARIANT)_clock.tcl),$(CLOCK_STAGE_$(PARTITION_VARIANT)),flow/partition/clock.tcl)
PART_ROUTE := $(or $(wildcard flow/partition/$(PARTITION_VARIANT)_route.tcl),$(ROUTE_STAGE_$(PARTITION_VARIANT)),flow/partition/route.tcl)
PART_FINISH := $(or $(wildcard flow/partition/$(PARTITION_VARIANT)_finish.tcl),flow/partition/finish.tcl)
# The spares variant of release 2.0 and the speed grade keep the hold budgets of release 1.3.
VARIANT_SDC_spares := constraints/dpd_partition.hold_budget.sdc
VARIANT_SDC_speed_grade := constraints/dpd_partition.hold_budget.sdc
VARIANT_SDC_sets32 := constraints/dpd_partition.hold_budget.sdc
VARIANT_SDC_low_power := constraints/dpd_partition.hold_budget.sdc
PART_VARIANT_SDC := $(if $(PARTITION_VARIANT),$(or $(VARIANT_SDC_$(PARTITION_VARIANT)),constraints/dpd_partition.$(PARTITION_VARIANT).sdc))
PART_FLOW := flow/partition/setup.tcl $(wildcard flow/lib/*.tcl) $(PART_SDC) $(CELLLIST)/dont_use.patterns \
             $(if $(PARTITION_VARIANT),flow/partition/$(PARTITION_VARIANT).tcl $(PART_VARIANT_SDC)) \
             $(if $(filter speed_grade,$(PARTITION_VARIANT)),flow/partition/spares.tcl build/dpd_partition_spares/final.def) \
             $(if $(filter sets32,$(PARTITION_VARIANT)),flow/partition/spares.tcl) \
             $(if $(filter low_power,$(PARTITION_VARIANT)),flow/partition/spares.tcl build/dpd_partition_spares/final.def)

synth-partition: $(PART)/reports/synth_count.rpt
floorplan-partition: $(PART)/floorplan.odb
place-partition: $(PART)/place.odb

$(PART)/synth.hash: $(CELLLIST)/dont_use.txt $(PART_DESIGN) FORCE
	$(call input_hash,$(PART_RTL) $(PART_SDC) $(CELLLIST)/dont_use.patterns tools/synth.tcl,\
	  '$(SYNTH_VERSION)' $(THREADS) $(STD_LIBS) $(SRAM_LIBS))

$(PART)/synth.v: export DESIGN_TOP := dpd_partition
$(PART)/synth.v: export RTL_FILES := $(PART_RTL)
$(PART)/synth.v: export SDC_FILE := $(PART_SDC)
$(PART)/synth.v: export SDC_DIR := /opt/signoff
$(PART)/synth.v: export LIB_FILES := $(STD_LIBS)
$(PART)/synth.v: export MACRO_LIB_FILES := $(SRAM_LIBS)
$(PART)/synth.v: export DONT_USE_FILE := $(CELLLIST)/dont_use.patterns
$(PART)/synth.v: export RESULTS_DIR := $(PART)
$(PART)/synth.v: export REPORTS_DIR := $(PART)/reports
$(PART)/synth.v: export THREADS := $(THREADS)
$(PART)/synth.v: $(PART)/synth.hash
	$(call logged,$(synthesize),$(PART)/logs/synth.log)

$(PART)/reports/synth_count.rpt: $(PART)/synth.v
	@$(CELL_COUNT) --top dpd_partition $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(PART)/floorplan.hash: $(PART)/reports/synth_count.rpt FORCE
	$(call input_hash,$(PART)/synth.v $(PART_FLOORPLAN) $(PART_FLOW),'$(PNR_VERSION)' $(THREADS))

$(PART)/floorplan.odb: $(PART)/floorplan.hash
	$(call logged,$(call place_and_route,$(PART_FLOORPLAN)),$(PART)/logs/floorplan.log)

$(PART)/place.hash: $(PART)/floorplan.odb FORCE
	$(call input_hash,$(PART)/floorplan.def flow/partition/place.tcl $(PART_FLOW),'$(PNR_VERSION)' $(THREADS))

$(PART)/place.odb: $(PART)/place.hash
	$(call logged,$(call place_and_route,flow/partition/place.tcl),$(PART)/logs/place.log)

# CHECKS
check-timing-partition: $(PART)/place.odb
	@cat $(PART)/reports/place_summary.txt
	@awk '$$1 == "unconstrained" { found = 1; if ($$2 != 0) { print "check-timing: " $$2 " unconstrained endpoints"; bad = 1 } } \
	      END { if (!found) print "check-timing: no count of unconstrained endpoints"; exit bad || !found }' \
	  $(PART)/reports/place_summary.txt

check-layout-partition: export CHECK_STAGE := place
check-layout-partition: $(PART)/place.odb
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(PART)/logs/check_layout.log)
	@grep '^check_layout' $(PART)/logs/check_layout.log

early-partition: $(PART)/place.odb
	signoff run signoff/$(PART_NAME).toml --early $(PART)/place.def

ci-flow: check-celllist synth-partition floorplan-partition place-partition \
         check-timing-partition check-layout-partition

include flow/top/rules.mk
include flow/partition/backend.mk
include flow/top/result_reset.mk
include flow/top/port_skew.mk
include flow/top/hold_budget.mk
include flow/top/spares.mk
include flow/top/count_saturate.mk
include flow/speed_grade.mk
include flow/sets32.mk
include flow/sets32_function.mk
include flow/low_power.mk
include flow/gate_activity.mk
include flow/axi_reset.mk
include tools/equivalence_top.mk
include flow/power_measure.mk

# CONTINUOUS INTEGRATION
# The model and its self-checks run on the system Python, which carries NumPy and pytest.
SYSTEM_PYTHON ?= /usr/bin/python3
CI_OUT := build/ci

.PHONY: check-model check-cases function-partition function-top

check-model:
	$(SYSTEM_PYTHON) -m pytest -q -p no:cacheprovider model

# The committed cases must be exactly what the generator writes.
check-cases:
	@rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)/cases
	CASES_DIR=$(CI_OUT)/cases $(SYSTEM_PYTHON) model/gen_cases.py
	diff -r -q tests/cases $(CI_OUT)/cases -x '*_bad*'
	@echo "check-cases: committed cases match the generator"

function-partition:
	signoff run signoff/dpd_partition.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_partition -j $(THREADS)

function-top:
	signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_top -j $(THREADS)

# The flow through global placement takes the partition of the latest release, the speed grade.
# Its pins are those of the 2.0 partition, which is built to its final database first.
.PHONY: ci-flow-partition
ci-flow-partition: grade-descriptions
	$(SPARE_MAKE) $(SPARE_PART)/final.odb
	$(GRADE_MAKE) ci-flow equivalence-partition early-partition

# Of the partition variants, CI takes the latest, release 2.2, through global placement.
ci: check-model check-cases check-celllist function-partition function-top function-result-reset function-port-skew \
    function-hold-budget function-spares function-count-saturate function-speed-grade function-sets32 \
    check-sets32-wrap function-low-power gate-activity check-gate-activity-checks xprop-low-power \
    check-low-power-checks check-power-measure-checks check-handoff-hashes-checks function-axi-reset \
    ci-flow-low-power place-top \
    check-timing-top check-layout-top early-top
include flow/signoff.mk
include flow/handoff.mk
include flow/pictures.mk
