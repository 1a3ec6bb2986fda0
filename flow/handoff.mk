.PHONY: handoff handoff-sets32 handoff-2.1 handoff-2.0 handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0 handoff-views handoff-reports handoff-timing \
        handoff-files check-handoff-checks picture-top

# RELEASE 2.0
# The spares partition and the top laid out with it. flow/top/spares.mk sets these, and the
# values here only stand in while it is absent.
SPARE_VARIANT ?= spares
SPARE_PART ?= build/dpd_partition_$(SPARE_VARIANT)
SPARE_BUILD ?= build/dpd_top_$(SPARE_VARIANT)
SPARE_PART_SIGNOFF ?= build/signoff/dpd_partition_$(SPARE_VARIANT)
SPARE_SIGNOFF ?= build/signoff/dpd_top_$(SPARE_VARIANT)
SPARE_CHECKS ?= build/checks/$(SPARE_VARIANT)

# RELEASE 2.1
# The 2.0 top after the count_saturate ECO, beside the 2.0 partition. flow/top/count_saturate.mk
# sets these.
SAT_BUILD ?= build/eco/count_saturate
SAT_SIGNOFF ?= build/signoff/dpd_top_count_saturate
SAT_CHECKS ?= build/checks/count_saturate

# RELEASE 3.0
# The routed 2.1 top unchanged beside the speed grade's partition. flow/speed_grade.mk sets these.
GRADE_VARIANT ?= speed_grade
GRADE_PART ?= build/dpd_partition_$(GRADE_VARIANT)
GRADE_TOP ?= build/speed_grade/top
GRADE_PART_SIGNOFF ?= build/signoff/dpd_partition_$(GRADE_VARIANT)
GRADE_SIGNOFF ?= build/signoff/dpd_top_$(GRADE_VARIANT)
GRADE_CHECKS ?= build/checks/$(GRADE_VARIANT)
GRADE_TOP_SDC ?= constraints/dpd_top.speed_grade.func.sdc

# RELEASES
# The rules default to release 1.0 as a whole, folders included, so that a hand-off target run
# on its own never mixes the two tops in one folder. The release targets set these variables
# for their sub-makes through the environment, and a value given on the command line wins.
HANDOFF ?= build/handoff-1.0
HANDOFF_WORK ?= build/h_handoff-1.0
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/dpd_top
HANDOFF_FLAT ?= $(CHECKS)/timing
HANDOFF_TOP_ALLOW ?= record
HANDOFF_PART_SIGNOFF ?= $(SIGNOFF_OUT)/$(PART_NAME)

# From release 2.0 the SPEF of each level is the sign-off's own extraction at each corner named
# here (<level>_SS.spef, <level>_FF.spef), the top's constraints of each mode carry the file
# named in HANDOFF_TOP_EXTRA_SDC after the mode's own, as its sign-off reads them, and the
# fresh session must agree with the flat check within HANDOFF_GAP_LIMIT (ps). Left empty, the
# hand-off is built as up to release 1.3.
HANDOFF_SPEF_CORNERS ?=
HANDOFF_TOP_EXTRA_SDC ?=
HANDOFF_GAP_LIMIT ?=

# From release 3.0 the top's mission mode may be a file of its own (HANDOFF_TOP_FUNC_SDC), the
# partition's follows the variant (PART_SDC), and with HANDOFF_SIGNOFF_VIEWS set the timing
# models of both levels are written from the sign-off runs' layouts and parasitics, the top's
# with its extra file. Left empty, the hand-off is built as up to release 2.1.
HANDOFF_TOP_FUNC_SDC ?=
HANDOFF_SIGNOFF_VIEWS ?=

# From release 4.0 both levels' mode files may be copies of their own (constraints/<level>.
# <variant>.<mode>.sdc) for the variant named here. Left empty, the released files serve.
HANDOFF_MODE_VARIANT ?=
handoff_mode_sdc = $(if $(filter func,$(2)),$(if $(filter dpd_top,$(1)),$(or $(HANDOFF_TOP_FUNC_SDC),$(TOP_SDC)),$(PART_SDC)),\
                     constraints/$(1)$(if $(HANDOFF_MODE_VARIANT),.$(HANDOFF_MODE_VARIANT)).$(2).sdc)

HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LEVELS := dpd_top dpd_partition
HANDOFF_MODES := func shift

handoff_database = $(if $(filter dpd_top,$(1)),$(HANDOFF_TOP),$(PART))
handoff_signoff = $(if $(filter dpd_top,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_PART_SIGNOFF))

# A partition variant hands off its released constraints with its own file appended, in one
# file a mode, and the top's extra file is appended to its mode files the same way. Release 1.3
# keeps these in the partition's folder. With an extra file they go to the work folder instead,
# because a top file with the port skew must never take the place of release 1.3's there.
HANDOFF_SDC_DIR := $(if $(HANDOFF_TOP_EXTRA_SDC),$(HANDOFF_WORK)/constraints,$(if $(PARTITION_VARIANT),$(PART)/constraints,constraints))

ifneq ($(PARTITION_VARIANT)$(HANDOFF_TOP_EXTRA_SDC),)
$(HANDOFF_SDC_DIR)/dpd_partition.%.sdc: constraints/dpd_partition.%.sdc $(PART_VARIANT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_SDC_DIR)/dpd_top.%.sdc: constraints/dpd_top.%.sdc $(HANDOFF_TOP_EXTRA_SDC)
	@mkdir -p $(@D)
	awk 'FNR == 1 && NR > 1 { print "" } { print }' $^ > $@
endif

# A grade's own mission-mode files take the place of the released ones.
ifneq ($(PART_SDC),constraints/dpd_partition.func.sdc)
$(HANDOFF_SDC_DIR)/dpd_partition.func.sdc: $(PART_SDC) $(PART_VARIANT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@
endif

ifneq ($(HANDOFF_TOP_FUNC_SDC),)
$(HANDOFF_SDC_DIR)/dpd_top.func.sdc: $(HANDOFF_TOP_FUNC_SDC) $(HANDOFF_TOP_EXTRA_SDC)
	@mkdir -p $(@D)
	awk 'FNR == 1 && NR > 1 { print "" } { print }' $^ > $@
endif

ifneq ($(HANDOFF_MODE_VARIANT),)
$(HANDOFF_SDC_DIR)/dpd_partition.shift.sdc: $(call handoff_mode_sdc,dpd_partition,shift) $(PART_VARIANT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_SDC_DIR)/dpd_top.shift.sdc: $(call handoff_mode_sdc,dpd_top,shift) $(HANDOFF_TOP_EXTRA_SDC)
	@mkdir -p $(@D)
	awk 'FNR == 1 && NR > 1 { print "" } { print }' $^ > $@
endif

# The top's scripts read build/dpd_top unless FINAL_DIR names another folder. It is named only
# for another top, so that the 1.0 commands stay as they were.
HANDOFF_FINAL_DIR = $(if $(filter-out $(TOP),$(HANDOFF_TOP)),FINAL_DIR=$(HANDOFF_TOP))

# The hand-off takes the final databases as they stand. Its targets run in a make that holds
# them old (-o), so that no stage of the flow is started from here.
HANDOFF_FINAL = $(HANDOFF_TOP)/final.odb $(PART)/final.odb $(HANDOFF_TOP)/final.gds $(PART)/final.gds
HANDOFF_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_FINAL)) PARTITION_VIEWS=$(VIEWS)

define handoff_release
	$(HANDOFF_MAKE) handoff-views
	$(HANDOFF_MAKE) handoff-timing
	$(HANDOFF_MAKE) handoff-reports
	$(HANDOFF_MAKE) handoff-files
	@cd $(HANDOFF) && find . -type f -printf '%12s  %P\n' | sort -k2
endef

# Release 3.0 is the routed 2.1 top unchanged beside the speed grade's partition, with the
# grade's mission-mode constraints and timing models from the sign-off runs.
handoff: export HANDOFF := build/handoff
handoff: export HANDOFF_WORK := build/h_handoff
handoff: export HANDOFF_TOP := $(GRADE_TOP)
handoff: export HANDOFF_TOP_SIGNOFF := $(GRADE_SIGNOFF)
handoff: export HANDOFF_FLAT := $(GRADE_CHECKS)/timing
handoff: export HANDOFF_PART_SIGNOFF := $(GRADE_PART_SIGNOFF)
handoff: export HANDOFF_TOP_FUNC_SDC := $(GRADE_TOP_SDC)
handoff: export HANDOFF_SIGNOFF_VIEWS := 1
handoff: export HANDOFF_SPEF_CORNERS := SS FF
handoff: export HANDOFF_TOP_EXTRA_SDC := $(PORT_SDC)
handoff: export HANDOFF_GAP_LIMIT := 1
handoff:
	@test "$(GRADE_PART)" = build/dpd_partition_$(GRADE_VARIANT) || \
	  { echo "handoff: $(GRADE_PART) is not the folder of the partition variant $(GRADE_VARIANT)"; exit 1; }
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(GRADE_VARIANT) handoff-release

# Release 4.0, the 32-set derivative, is its own top and partition, with their own mode files,
# timing models from the sign-off runs and the port skew.
handoff-sets32: export HANDOFF := build/handoff-sets32
handoff-sets32: export HANDOFF_WORK := build/h_handoff-sets32
handoff-sets32: export HANDOFF_TOP := $(SETS_TOP)
handoff-sets32: export HANDOFF_TOP_SIGNOFF := $(SETS_SIGNOFF)
handoff-sets32: export HANDOFF_FLAT := $(SETS_CHECKS)/timing
handoff-sets32: export HANDOFF_PART_SIGNOFF := $(SETS_PART_SIGNOFF)
handoff-sets32: export HANDOFF_TOP_FUNC_SDC := constraints/dpd_top.$(SETS_VARIANT).func.sdc
handoff-sets32: export HANDOFF_MODE_VARIANT := $(SETS_VARIANT)
handoff-sets32: export HANDOFF_SIGNOFF_VIEWS := 1
handoff-sets32: export HANDOFF_SPEF_CORNERS := SS FF
handoff-sets32: export HANDOFF_TOP_EXTRA_SDC := $(PORT_SDC)
handoff-sets32: export HANDOFF_GAP_LIMIT := 1
handoff-sets32:
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(SETS_VARIANT) TOP_VARIANT=$(SETS_VARIANT) handoff-release

# Release 2.1 is the 2.0 top after its metal-only ECO, and release 2.0 the spares top, each
# beside the spares partition. That partition must be the one that the partition variant
# builds, since the hand-off rules take it from PART.
handoff-2.1: export HANDOFF := build/handoff-2.1
handoff-2.1: export HANDOFF_WORK := build/h_handoff-2.1
handoff-2.1: export HANDOFF_TOP := $(SAT_BUILD)
handoff-2.1: export HANDOFF_TOP_SIGNOFF := $(SAT_SIGNOFF)
handoff-2.1: export HANDOFF_FLAT := $(SAT_CHECKS)/timing
handoff-2.0: export HANDOFF := build/handoff-2.0
handoff-2.0: export HANDOFF_WORK := build/h_handoff-2.0
handoff-2.0: export HANDOFF_TOP := $(SPARE_BUILD)
handoff-2.0: export HANDOFF_TOP_SIGNOFF := $(SPARE_SIGNOFF)
handoff-2.0: export HANDOFF_FLAT := $(SPARE_CHECKS)/timing
handoff-2.1 handoff-2.0: export HANDOFF_PART_SIGNOFF := $(SPARE_PART_SIGNOFF)
handoff-2.1 handoff-2.0: export HANDOFF_SPEF_CORNERS := SS FF
handoff-2.1 handoff-2.0: export HANDOFF_TOP_EXTRA_SDC := $(PORT_SDC)
handoff-2.1 handoff-2.0: export HANDOFF_GAP_LIMIT := 1
handoff-2.1 handoff-2.0:
	@test "$(SPARE_PART)" = build/dpd_partition_$(SPARE_VARIANT) || \
	  { echo "handoff: $(SPARE_PART) is not the folder of the partition variant $(SPARE_VARIANT)"; exit 1; }
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(SPARE_VARIANT) handoff-release

# Release 1.3 is the routed 1.2 top beside the partition variant with the input hold budgets.
# Release 1.2 is the top after the port_skew ECO, and release 1.1 the top after the
# result_reset ECO, each beside the unchanged partition.
handoff-1.3: export HANDOFF := build/handoff-1.3
handoff-1.3: export HANDOFF_WORK := build/h_handoff-1.3
handoff-1.3: export HANDOFF_TOP := $(BUDGET_BUILD)
handoff-1.3: export HANDOFF_TOP_SIGNOFF := $(SIGNOFF_OUT)/dpd_top_hold_budget
handoff-1.3: export HANDOFF_FLAT := $(BUDGET_CHECKS)/timing
handoff-1.3:
	$(MAKE) --no-print-directory PARTITION_VARIANT=$(BUDGET_VARIANT) handoff-release

# The partition's folder, views and sign-off follow PARTITION_VARIANT, so a variant's release
# runs in a make of its own.
.PHONY: handoff-release
handoff-release:
	$(handoff_release)

handoff-1.2: export HANDOFF := build/handoff-1.2
handoff-1.2: export HANDOFF_WORK := build/h_handoff-1.2
handoff-1.2: export HANDOFF_TOP := $(PORT_BUILD)
handoff-1.2: export HANDOFF_TOP_SIGNOFF := $(SIGNOFF_OUT)/dpd_top_port_skew
handoff-1.2: export HANDOFF_FLAT := $(CHECKS)/port_skew/timing
handoff-1.2:
	$(handoff_release)

handoff-1.1: export HANDOFF := build/handoff-1.1
handoff-1.1: export HANDOFF_WORK := build/h_handoff-1.1
handoff-1.1: export HANDOFF_TOP := $(RESET_BUILD)
handoff-1.1: export HANDOFF_TOP_SIGNOFF := $(SIGNOFF_OUT)/dpd_top_result_reset
handoff-1.1: export HANDOFF_FLAT := $(CHECKS)/result_reset/timing
handoff-1.1:
	$(handoff_release)

handoff-1.0: export HANDOFF := build/handoff-1.0
handoff-1.0: export HANDOFF_WORK := build/h_handoff-1.0
handoff-1.0: export HANDOFF_TOP := $(TOP)
handoff-1.0: export HANDOFF_TOP_SIGNOFF := $(SIGNOFF_OUT)/dpd_top
handoff-1.0: export HANDOFF_FLAT := $(CHECKS)/timing
handoff-1.0:
	$(handoff_release)

# FILE LIST
PARTITION_VIEW_FILES := $(VIEWS)/dpd_partition.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dpd_partition_$(corner).lib)

HANDOFF_SPEF_NAMES := $(if $(HANDOFF_SPEF_CORNERS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef),.spef)

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(HANDOFF_SPEF_NAMES) \
                        $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level)))
HANDOFF_REPORT_FILES := $(foreach level,$(HANDOFF_LEVELS),\
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/$(level).$(mode).SS.setup.rpt $(HANDOFF_REPORTS)/$(level).$(mode).FF.hold.rpt) \
    $(HANDOFF_REPORTS)/$(level).ir.rpt $(HANDOFF_REPORTS)/$(level).drop.png $(HANDOFF_REPORTS)/$(level).cells.rpt)

handoff-views: $(HANDOFF_FILES)
handoff-reports: $(HANDOFF_REPORT_FILES)

# A file that another release left in the same folder (the single SPEF of release 1.3 under
# build/handoff) would travel with this release, so the folder must hold the list alone.
HANDOFF_ALL := $(HANDOFF_FILES) $(HANDOFF_REPORT_FILES) $(HANDOFF_REPORTS)/view_timing.txt

handoff-files:
	@strays=$$(find $(HANDOFF) -type f $(foreach file,$(HANDOFF_ALL),! -path '$(file)')); \
	  test -z "$$strays" || { echo "handoff: $(HANDOFF) holds files of no rule of this release, to be removed:" $$strays; exit 1; }

# SOURCES
# Each level's final database must be the one that its sign-off run read. The stamp is
# rewritten only when a hash changes, so the copies below are redone only then. The record
# check asks only that the run's figures stand in the committed run record, and a run made
# before its row was committed fails it alone, so it may be open here.
HANDOFF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).sources)

# With the port skew handed off, each level's constraint files must also be those that its
# sign-off run read.
HANDOFF_PARASITICS := $(addprefix --parasitics ,$(HANDOFF_SPEF_CORNERS))
handoff_constraints = $(if $(HANDOFF_TOP_EXTRA_SDC),$(addprefix --constraints ,$(2) \
                        $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(1),$(mode)))))

$(HANDOFF_WORK)/dpd_partition.sources: FORCE
	@$(PYTHON) scripts/handoff_reports.py sources --level dpd_partition --database $(PART) \
	  --signoff $(HANDOFF_PART_SIGNOFF) $(call handoff_constraints,dpd_partition,$(PART_VARIANT_SDC)) \
	  $(HANDOFF_PARASITICS) --allow record --out $@

$(HANDOFF_WORK)/dpd_top.sources: $(PARTITION_VIEW_FILES) FORCE
	@$(PYTHON) scripts/handoff_reports.py sources --level dpd_top --database $(HANDOFF_TOP) \
	  --signoff $(HANDOFF_TOP_SIGNOFF) $(addprefix --view ,$(PART)/final.gds $(PARTITION_VIEW_FILES)) \
	  $(call handoff_constraints,dpd_top,$(HANDOFF_TOP_EXTRA_SDC)) $(HANDOFF_PARASITICS) \
	  $(addprefix --allow ,$(HANDOFF_TOP_ALLOW)) --out $@

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
endef

# LAYOUT, NETLIST AND PARASITICS
$(HANDOFF)/%.gds: $(HANDOFF_SOURCES)
	$(call handoff_copy,$(call handoff_database,$(notdir $*))/final.gds)

$(HANDOFF)/%.v: $(HANDOFF_SOURCES)
	$(call handoff_copy,$(call handoff_database,$(notdir $*))/final.v)

ifeq ($(HANDOFF_SPEF_CORNERS),)
$(HANDOFF)/%.spef: $(HANDOFF_SOURCES)
	$(call handoff_copy,$(call handoff_database,$(notdir $*))/final.spef)
else
# The sign-off's extraction of each corner, named after the corner.
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))

$(HANDOFF_SPEFS): $(HANDOFF_SOURCES)
	$(call handoff_copy,$(call handoff_signoff,$(notdir $(@D)))/parasitics/$(lastword $(subst _, ,$(basename $(@F)))).spef)
endif

# ABSTRACTS AND TIMING MODELS
# The partition's come from its own views. The top's timing models are written one corner a
# session, from its mission-mode constraints without set_driving_cell.
$(HANDOFF)/dpd_partition/dpd_partition.lef: $(VIEWS)/dpd_partition.lef $(HANDOFF_SOURCES)
	$(call handoff_copy,$<)

HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/dpd_top.views.sdc

$(HANDOFF)/dpd_top/dpd_top.lef: $(HANDOFF_SOURCES) flow/top/views.tcl
	$(call logged,VIEW=lef HANDOFF_DIR=$(@D) $(HANDOFF_FINAL_DIR) $(call place_and_route,flow/top/views.tcl),$(HANDOFF_WORK)/logs/views_lef.log)

ifeq ($(HANDOFF_SIGNOFF_VIEWS),)
$(HANDOFF)/dpd_partition/dpd_partition_%.lib: $(VIEWS)/dpd_partition_%.lib $(HANDOFF_SOURCES)
	$(call handoff_copy,$<)

$(HANDOFF_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "handoff: set_driving_cell is still in $@"; rm $@; exit 1; }

$(HANDOFF)/dpd_top/dpd_top_%.lib: $(HANDOFF_VIEW_SDC) $(HANDOFF_SOURCES) flow/top/views.tcl
	$(call logged,VIEW=$* VIEW_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_DIR=$(@D) \
	  $(HANDOFF_FINAL_DIR) $(call place_and_route,flow/top/views.tcl),$(HANDOFF_WORK)/logs/views_$*.log)
else
# Each level's model is written in a session of one corner from the layout and the parasitics
# of its sign-off run, the top's with the partition's model of the same corner and with the
# mission mode and the extra file that its sign-off reads, without set_driving_cell.
$(HANDOFF)/dpd_partition/dpd_partition_%.lib: $(VIEW_SDC) $(HANDOFF_SOURCES) scripts/signoff_views.tcl
	$(call logged,VIEW_LEVEL=dpd_partition VIEW=$* VIEW_DEF=$(HANDOFF_PART_SIGNOFF)/layout/final.def \
	  VIEW_SPEF=$(HANDOFF_PART_SIGNOFF)/parasitics/$*.spef VIEW_SDC=$(VIEW_SDC) VIEW_OUT=$@ \
	  $(call place_and_route,scripts/signoff_views.tcl),$(HANDOFF_WORK)/logs/views_partition_$*.log)

$(HANDOFF_VIEW_SDC): $(call handoff_mode_sdc,dpd_top,func) $(HANDOFF_TOP_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ | sed '/^[[:space:]]*set_driving_cell/d' > $@
	@! grep -q set_driving_cell $@ || { echo "handoff: set_driving_cell is still in $@"; rm $@; exit 1; }

$(HANDOFF)/dpd_top/dpd_top_%.lib: $(HANDOFF_VIEW_SDC) $(HANDOFF)/dpd_partition/dpd_partition_%.lib $(HANDOFF_SOURCES) \
                                  scripts/signoff_views.tcl
	$(call logged,VIEW_LEVEL=dpd_top VIEW=$* VIEW_DEF=$(HANDOFF_TOP_SIGNOFF)/layout/final.def \
	  VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef VIEW_SDC=$(HANDOFF_VIEW_SDC) \
	  VIEW_BLOCK_LEF=$(VIEWS)/dpd_partition.lef VIEW_BLOCK_LIB=$(HANDOFF)/dpd_partition/dpd_partition_$*.lib VIEW_OUT=$@ \
	  $(call place_and_route,scripts/signoff_views.tcl),$(HANDOFF_WORK)/logs/views_top_$*.log)
endif

# CONSTRAINTS
# The port budgets are measured on each level's final layout under its committed constraints,
# at SS for the -max delays and at FF for the -min ones. The written constraints must then time
# every port as the committed ones did, in a session of their own.
HANDOFF_LEFTOVERS := '^[[:space:]]*source[[:space:]]|\[[[:space:]]*source[[:space:]]|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin'
standalone_sdc = ( grep -nE $(HANDOFF_LEFTOVERS) $(1); status=$$?; \
                   test $$status -eq 1 || { echo "handoff: $(1) is not self-contained (grep status $$status)"; exit 1; } )

handoff_part = $(word $(1),$(subst ., ,$*))

# With the sign-off's extraction handed off, the reference registers are measured on it too.
handoff_ports_spef = $(if $(HANDOFF_SPEF_CORNERS),PORTS_SPEF=$(call handoff_signoff,$(call handoff_part,1))/parasitics/$(1).spef)

# The budgets must be measured on the top that is handed off. The log names the database that
# was read, and a table measured on another one is removed.
handoff_ports_final_dir = $(if $(filter dpd_top,$(call handoff_part,1)),$(HANDOFF_FINAL_DIR))
define handoff_ports_read
	$(if $(handoff_ports_final_dir),@grep -q '^read $(HANDOFF_TOP)/final.odb ' $(1) || \
	  { echo "handoff: $(1) shows no read of $(HANDOFF_TOP)/final.odb"; rm -f $@; exit 1; })
endef

HANDOFF_MEASURES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(HANDOFF_WORK)/sdc/$(level).$(mode).sdc $(foreach corner,SS FF,$(foreach kind,tsv check,\
    $(HANDOFF_WORK)/ports/$(level).$(mode).$(corner).$(kind)))))
.SECONDARY: $(HANDOFF_MEASURES)

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(level).$(mode).sdc))

$(HANDOFF_WORK)/ports/%.tsv: scripts/handoff_ports.tcl $(wildcard constraints/*.sdc) $(HANDOFF_SOURCES) $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	$(call logged,PORTS_LEVEL=$(call handoff_part,1) PORTS_CORNER=$(call handoff_part,3) \
	  PORTS_SDC=$(HANDOFF_SDC_DIR)/$(call handoff_part,1).$(call handoff_part,2).sdc PORTS_OUT=$@ \
	  $(call handoff_ports_spef,$(call handoff_part,3)) $(handoff_ports_final_dir) \
	  $(call place_and_route,scripts/handoff_ports.tcl),$(HANDOFF_WORK)/logs/ports_$*.log)
	$(call handoff_ports_read,$(HANDOFF_WORK)/logs/ports_$*.log)

$(HANDOFF_WORK)/sdc/%.sdc: scripts/handoff_sdc.tcl $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_WORK)/ports/%.SS.tsv $(HANDOFF_WORK)/ports/%.FF.tsv
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl -sdc $(HANDOFF_SDC_DIR)/$*.sdc -setup $(word 3,$^) -hold $(word 4,$^) -out $@

define handoff_ports_check
	$(call logged,PORTS_LEVEL=$(call handoff_part,1) PORTS_CORNER=$(1) PORTS_SDC=$< PORTS_COMPARE=$(word 2,$^) \
	  PORTS_OUT=$@ $(call handoff_ports_spef,$(1)) $(handoff_ports_final_dir) \
	  $(call place_and_route,scripts/handoff_ports.tcl),$(HANDOFF_WORK)/logs/ports_$*.$(1).check.log)
	$(call handoff_ports_read,$(HANDOFF_WORK)/logs/ports_$*.$(1).check.log)
	@grep -h '^handoff_ports .*ports' $(HANDOFF_WORK)/logs/ports_$*.$(1).check.log
endef

$(HANDOFF_WORK)/ports/%.SS.check: $(HANDOFF_WORK)/sdc/%.sdc $(HANDOFF_WORK)/ports/%.SS.tsv scripts/handoff_ports.tcl
	$(call handoff_ports_check,SS)

$(HANDOFF_WORK)/ports/%.FF.check: $(HANDOFF_WORK)/sdc/%.sdc $(HANDOFF_WORK)/ports/%.FF.tsv scripts/handoff_ports.tcl
	$(call handoff_ports_check,FF)

define handoff_sdc_copy
	@$(call standalone_sdc,$<)
	$(call handoff_copy,$<)
endef

$(HANDOFF)/dpd_top/%.sdc: $(HANDOFF_WORK)/sdc/%.sdc $(HANDOFF_WORK)/ports/%.SS.check $(HANDOFF_WORK)/ports/%.FF.check
	$(handoff_sdc_copy)

$(HANDOFF)/dpd_partition/%.sdc: $(HANDOFF_WORK)/sdc/%.sdc $(HANDOFF_WORK)/ports/%.SS.check $(HANDOFF_WORK)/ports/%.FF.check
	$(handoff_sdc_copy)

# SIGN-OFF REPORTS
# Setup at SS and hold at FF, as the sign-off run wrote them. A report without a path fails.
define handoff_timing_report
	@test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@grep -q '^Startpoint' $(1) && grep -Eq 'slack \((MET|VIOLATED)\)' $(1) || { echo "handoff: $(1) holds no path"; exit 1; }
	$(call handoff_copy,$(1))
endef

$(HANDOFF_REPORTS)/%.SS.setup.rpt: $(HANDOFF_SOURCES)
	$(call handoff_timing_report,$(call handoff_signoff,$(call handoff_part,1))/timing/$(call handoff_part,2)/SS/setup.rpt)

$(HANDOFF_REPORTS)/%.FF.hold.rpt: $(HANDOFF_SOURCES)
	$(call handoff_timing_report,$(call handoff_signoff,$(call handoff_part,1))/timing/$(call handoff_part,2)/FF/hold.rpt)

$(HANDOFF_REPORTS)/%.ir.rpt: $(HANDOFF_SOURCES) scripts/handoff_reports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_reports.py ir --level $* --signoff $(call handoff_signoff,$*) --out $@

$(HANDOFF_REPORTS)/%.drop.png: $(HANDOFF_SOURCES) $(wildcard scripts/drop_map.py)
	@test -f scripts/drop_map.py || { echo "handoff: scripts/drop_map.py is missing, so $@ cannot be drawn"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_map.py --voltage $(call handoff_signoff,$*)/ir/VDD.voltage.csv --out $@
	@test -s $@ || { echo "handoff: $@ is empty"; rm -f $@; exit 1; }

# The cell count must be of the netlist that is handed off.
handoff_count = $(call handoff_database,$(1))/reports/final_count.rpt

define handoff_cells
	@test ! $(call handoff_database,$(1))/final.v -nt $< || { echo "handoff: $< is older than $(call handoff_database,$(1))/final.v"; exit 1; }
	@grep -q '^banned ' $< && grep -q '^slvt_share ' $< || { echo "handoff: $< lacks the banned count or the SLVT share"; exit 1; }
	$(call handoff_copy,$<)
endef

$(HANDOFF_REPORTS)/dpd_top.cells.rpt: $(call handoff_count,dpd_top) $(HANDOFF_SOURCES)
	$(call handoff_cells,dpd_top)

$(HANDOFF_REPORTS)/dpd_partition.cells.rpt: $(call handoff_count,dpd_partition) $(HANDOFF_SOURCES)
	$(call handoff_cells,dpd_partition)

$(PORT_BUILD)/reports/final_count.rpt: $(PORT_BUILD)/final.odb
	@$(CELL_COUNT) --lib $(PARTITION_LIB) --top dpd_top $(PORT_BUILD)/final.v > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(RESET_BUILD)/reports/final_count.rpt: $(RESET_BUILD)/final.odb
	@$(CELL_COUNT) --lib $(PARTITION_LIB) --top dpd_top $(RESET_BUILD)/final.v > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# FRESH-SESSION TIMING
# The top and its eight partitions, flat, from the hand-off files alone: netlists, parasitics,
# constraints and the kit's Liberty of the corner. Setup is timed at SS and hold at FF, each on
# the SPEF of its corner where the hand-off has one a corner.
VIEW_TIMING_RUNS := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)
VIEW_TIMING_NETLISTS := $(HANDOFF)/dpd_top/dpd_top.v $(HANDOFF)/dpd_partition/dpd_partition.v
VIEW_TIMING_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),$(HANDOFF_SPEF_NAMES)))

view_timing_spef = $(HANDOFF)/$(1)/$(1)$(if $(HANDOFF_SPEF_CORNERS),_$(2)).spef

view_timing = VIEW_MODE=$(strip $(1)) VIEW_CORNER=$(strip $(2)) VIEW_NETLISTS="$(VIEW_TIMING_NETLISTS)" \
              VIEW_SPEF=$(strip $(3)) VIEW_BLOCK_SPEFS="dpd_partition $(strip $(4))" VIEW_SDC=$(strip $(5)) \
              VIEW_OUT=$(strip $(6)) $(call place_and_route,scripts/view_timing.tcl)

$(HANDOFF_WORK)/timing/%.txt: scripts/view_timing.tcl $(VIEW_TIMING_NETLISTS) $(VIEW_TIMING_SPEFS) \
                              $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dpd_top/dpd_top.$(mode).sdc)
	@mkdir -p $(@D)
	$(call logged,$(call view_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),\
	  $(call view_timing_spef,dpd_top,$(word 2,$(subst _, ,$*))),$(call view_timing_spef,dpd_partition,$(word 2,$(subst _, ,$*))),\
	  $(HANDOFF)/dpd_top/dpd_top.$(word 1,$(subst _, ,$*)).sdc,$@),$(HANDOFF_WORK)/logs/view_timing_$*.log)
	@grep -h '^view_timing' $(HANDOFF_WORK)/logs/view_timing_$*.log

# The table finds each level's sign-off run under --signoff unless it is named. With a gap limit,
# it states each session's gap to the flat check and fails on a gap beyond the limit.
HANDOFF_TABLE_TOP = $(if $(filter-out $(SIGNOFF_OUT)/dpd_top,$(HANDOFF_TOP_SIGNOFF)),--top-signoff $(HANDOFF_TOP_SIGNOFF)) \
                    $(if $(PARTITION_VARIANT),--partition-signoff $(HANDOFF_PART_SIGNOFF))
HANDOFF_TABLE_GAP = $(if $(HANDOFF_GAP_LIMIT),--gap-limit $(HANDOFF_GAP_LIMIT))

$(HANDOFF_REPORTS)/view_timing.txt: $(foreach run,$(VIEW_TIMING_RUNS),$(HANDOFF_WORK)/timing/$(run).txt) scripts/handoff_reports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_reports.py table --sessions $(HANDOFF_WORK)/timing --signoff $(SIGNOFF_OUT) \
	  --flat $(HANDOFF_FLAT) $(HANDOFF_TABLE_TOP) $(HANDOFF_TABLE_GAP) --out $@

handoff-timing:
	$(HANDOFF_MAKE) $(HANDOFF_REPORTS)/view_timing.txt
	@cat $(HANDOFF_REPORTS)/view_timing.txt

# BAD INPUTS
# The constraint writer, the stand-alone check and the fresh session must each fail on a case
# of their own: a budget taken from one corner's figure with an exception that has no reason,
# a budget left to the sign-off helper, and a partition SPEF that covers one net. The source
# check must refuse the partition's database against the top's sign-off run, and the
# partition's sign-off run with the top's port skew and its extraction handed off as the top's.
# The table must fail on sessions that stand 1.5 ps from the flat check in one row and 0.5 ps
# in another, and name that row alone.
check-handoff-checks: CHECKS := $(HANDOFF_WORK)
check-handoff-checks:
	$(HANDOFF_MAKE) $(HANDOFF_WORK)/ports/dpd_partition.func.SS.tsv $(HANDOFF_WORK)/ports/dpd_partition.func.FF.tsv \
	  $(VIEW_TIMING_NETLISTS) $(VIEW_TIMING_SPEFS) $(HANDOFF)/dpd_top/dpd_top.func.sdc
	$(call expect_failure,tclsh scripts/handoff_sdc.tcl -sdc tests/cases/handoff_sdc_bad.sdc \
	  -setup $(HANDOFF_WORK)/ports/dpd_partition.func.SS.tsv -hold $(HANDOFF_WORK)/ports/dpd_partition.func.FF.tsv \
	  -out $(HANDOFF_WORK)/bad/handoff_sdc.sdc,handoff_sdc,^handoff_sdc FAIL,2)
	$(call expect_failure,$(call standalone_sdc,tests/cases/view_timing_bad.sdc),standalone_sdc,^handoff: .*not self-contained,1)
	$(call expect_failure,$(call view_timing,func,SS,$(call view_timing_spef,dpd_top,SS),$(call view_timing_spef,dpd_partition,SS),\
	  tests/cases/view_timing_bad.sdc,$(HANDOFF_WORK)/bad/view_timing_sdc.txt),view_timing_sdc,^view_timing FAIL .*not self-contained,1)
	$(call expect_failure,$(call view_timing,func,SS,$(call view_timing_spef,dpd_top,SS),tests/cases/view_timing_bad.spef,\
	  $(HANDOFF)/dpd_top/dpd_top.func.sdc,$(HANDOFF_WORK)/bad/view_timing_spef.txt),view_timing_spef,^view_timing FAIL .*drivers without parasitics,1)
	$(call expect_failure,$(PYTHON) scripts/handoff_reports.py sources --level dpd_partition --database $(PART) \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --allow record --out $(HANDOFF_WORK)/bad/sources,handoff_sources,^handoff_sources FAIL .*does not list,1)
	$(call expect_failure,$(PYTHON) scripts/handoff_reports.py sources --level dpd_top --database $(PART) \
	  --signoff $(HANDOFF_PART_SIGNOFF) --constraints $(PORT_SDC) --parasitics SS --allow record \
	  --out $(HANDOFF_WORK)/bad/sources_spef,handoff_sources_spef,^handoff_sources FAIL .*does not list $(PORT_SDC).*SS.spef is of dpd_partition. not dpd_top,1)
	$(call expect_failure,$(PYTHON) scripts/handoff_reports.py table --sessions tests/cases/view_timing_bad_gap \
	  --flat tests/cases/view_timing_bad_gap --signoff $(SIGNOFF_OUT) $(HANDOFF_TABLE_TOP) --gap-limit 1 \
	  --out $(HANDOFF_WORK)/bad/view_timing.txt,handoff_table,^handoff_table FAIL gap beyond 1 ps: func SS setup -1.5 ps$$,1)
	@echo "check-handoff-checks: every hand-off check failed on its bad input"

# PICTURE OF THE TOP
picture-top: $(TOP)/images/route.png

$(TOP)/images/route.png: $(TOP)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_SETUP=flow/top/setup.tcl PICTURE_DEF=$(TOP)/final.def \
	  PICTURE_WIDTH=560 PICTURE_PNG=$@ openroad -exit -no_init -no_splash -threads 1 scripts/layout_picture.tcl,$(TOP)/logs/picture.log)
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

# HAND-OFF HASHES
# runs/handoff.sha256 lists every file of each release's hand-off as built at a release commit
# (written by scripts/handoff_hashes.py, SPEF without its *DATE line). After the hand-off
# targets, each folder that it names must equal it, so that a clean run shows the earlier
# releases' views unchanged without a second clean run at an older commit.
HANDOFF_HASHES := runs/handoff.sha256
HASH_CASE := tests/cases/handoff_hashes_bad
HASH_BAD := $(CHECKS)/handoff_hashes
HASH_SPEF := $(HASH_BAD)/root/handoff-x/dpd_top/dpd_top_SS.spef
HASH_NETLIST := $(HASH_BAD)/root/handoff-x/dpd_top/dpd_top.v
.PHONY: check-handoff-hashes check-handoff-hashes-checks

check-handoff-hashes:
	$(PYTHON) scripts/handoff_hashes.py check $(HANDOFF_HASHES) --root build $(addprefix --only ,$(HANDOFF_HASH_FOLDERS))

# A list written from a small hand-off passes, also after the SPEF's date alone changed; a
# changed, missing or extra file, a missing folder and a line that is no hash each fail.
check-handoff-hashes-checks:
	@rm -rf $(HASH_BAD) && mkdir -p $(HASH_BAD)/root && cp -r $(HASH_CASE)/handoff-x $(HASH_BAD)/root/
	@$(PYTHON) scripts/handoff_hashes.py write --root $(HASH_BAD)/root --out $(HASH_BAD)/list.sha256 handoff-x
	@sed -i 's/^\*DATE .*/*DATE "Thu Dec 24 09:00:00 2026"/' $(HASH_SPEF)
	@$(PYTHON) scripts/handoff_hashes.py check $(HASH_BAD)/list.sha256 --root $(HASH_BAD)/root
	@cp $(HASH_NETLIST) $(HASH_BAD)/netlist.v && echo '// changed' >> $(HASH_NETLIST)
	$(call expect_failure,$(PYTHON) scripts/handoff_hashes.py check $(HASH_BAD)/list.sha256 --root $(HASH_BAD)/root,\
	  handoff_hashes_changed, differs handoff-x/dpd_top/dpd_top.v,1)
	@rm $(HASH_NETLIST)
	$(call expect_failure,$(PYTHON) scripts/handoff_hashes.py check $(HASH_BAD)/list.sha256 --root $(HASH_BAD)/root,\
	  handoff_hashes_missing, missing handoff-x/dpd_top/dpd_top.v,1)
	@cp $(HASH_BAD)/netlist.v $(HASH_NETLIST) && echo 'library (x) { }' > $(HASH_BAD)/root/handoff-x/dpd_top/extra.lib
	$(call expect_failure,$(PYTHON) scripts/handoff_hashes.py check $(HASH_BAD)/list.sha256 --root $(HASH_BAD)/root,\
	  handoff_hashes_extra, not listed handoff-x/dpd_top/extra.lib,1)
	@rm $(HASH_BAD)/root/handoff-x/dpd_top/extra.lib
	$(call expect_failure,$(PYTHON) scripts/handoff_hashes.py check $(HASH_BAD)/list.sha256 --root $(HASH_BAD)/root --only handoff-y,\
	  handoff_hashes_folder,^handoff_hashes FAIL handoff-y: not in,1)
	@cp $(HASH_BAD)/list.sha256 $(HASH_BAD)/garbled.sha256 && echo 'dpd_top.v 1234' >> $(HASH_BAD)/garbled.sha256
	$(call expect_failure,$(PYTHON) scripts/handoff_hashes.py check $(HASH_BAD)/garbled.sha256 --root $(HASH_BAD)/root,\
	  handoff_hashes_garbled,^handoff_hashes FAIL .*line 5: not,1)
	@echo "check-handoff-hashes-checks: the list held after a date change and failed on each bad input"
