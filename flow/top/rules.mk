.PHONY: early-views-top synth-top floorplan-top place-top check-timing-top check-layout-top early-top

# TOP
# A variant (TOP_VARIANT=NAME) builds in build/dpd_top_NAME from the same scripts with the
# settings of flow/top/NAME.tcl. The spares variant of release 2.0 takes the RTL of release 1.1,
# which the result_reset ECO patches into a copy, and the port skew of release 1.2.
TOP_VARIANT ?=
export TOP_VARIANT
TOP_NAME := dpd_top$(if $(TOP_VARIANT),_$(TOP_VARIANT))
TOP := build/$(TOP_NAME)
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RELEASED_TOP_RTL := $(call design_files,design.json)
TOP_DESIGN_sets32 := build/derivative/sets32/design.json
TOP_DESIGN := $(if $(TOP_VARIANT),$(or $(TOP_DESIGN_$(TOP_VARIANT)),build/eco/result_reset/design.json),design.json)
TOP_RTL := $(if $(TOP_VARIANT),$(if $(wildcard $(TOP_DESIGN)),$(call design_files,$(TOP_DESIGN))),$(RELEASED_TOP_RTL))
TOP_SDC := $(if $(filter sets32,$(TOP_VARIANT)),constraints/dpd_top.sets32.func.sdc,constraints/dpd_top.func.sdc)
TOP_VARIANT_FILES := $(if $(TOP_VARIANT),flow/top/$(TOP_VARIANT).tcl constraints/dpd_top.port_skew.sdc build/dpd_top/final.def \
                       flow/top/crossing_hold_later.sdc flow/top/partition_budgets.tcl \
                       constraints/dpd_partition.hold_budget.sdc build/dpd_partition_$(TOP_VARIANT)/views/partition_clock_FF.txt)
TOP_SLACK_LIMIT := -50

# The placed partition stands in for the final views until those exist. Point this at
# build/dpd_partition/views to take them.
export PARTITION_VIEWS ?= $(TOP)/early_views
PARTITION_LEF := $(PARTITION_VIEWS)/dpd_partition.lef
PARTITION_LIB := $(PARTITION_VIEWS)/dpd_partition_SS.lib
TOP_FLOW := flow/top/setup.tcl $(wildcard flow/lib/*.tcl) $(TOP_SDC) $(CELLLIST)/dont_use.patterns \
            $(PARTITION_LEF) $(PARTITION_LIB) $(TOP_VARIANT_FILES)

early-views-top: $(foreach corner,SS TT FF,$(TOP)/early_views/dpd_partition_$(corner).lib)
synth-top: $(TOP)/reports/synth_count.rpt
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

# EARLY PARTITION VIEWS
# The timing models are written from constraints without the driving cell, which would
# otherwise be counted into every arc of a model.
$(TOP)/early_views/views.hash: $(PART)/place.odb FORCE
	$(call input_hash,$(PART)/place.odb $(PART_SDC) flow/partition/setup.tcl flow/top/early_views.tcl,'$(PNR_VERSION)')

$(TOP)/early_views/dpd_partition.views.sdc: $(TOP)/early_views/views.hash
	@grep -v '^set_driving_cell' $(PART_SDC) > $@

$(TOP)/early_views/dpd_partition_%.lib: export VIEWS_DIR := $(TOP)/early_views
$(TOP)/early_views/dpd_partition_%.lib: export PARTITION_DB := $(PART)/place.odb
$(TOP)/early_views/dpd_partition_%.lib: $(TOP)/early_views/dpd_partition.views.sdc
	$(call logged,VIEW_CORNER=$* $(call place_and_route,flow/top/early_views.tcl),$(TOP)/logs/early_views_$*.log)

$(TOP)/early_views/dpd_partition.lef: $(TOP)/early_views/dpd_partition_SS.lib ;

# SYNTHESIS
$(TOP)/synth.hash: $(CELLLIST)/dont_use.txt $(PARTITION_LIB) FORCE
	$(call input_hash,$(TOP_RTL) $(TOP_SDC) $(CELLLIST)/dont_use.patterns tools/synth.tcl $(PARTITION_LIB),\
	  '$(SYNTH_VERSION)' $(THREADS) $(STD_LIBS) $(SRAM_LIBS))

$(TOP)/synth.v: export DESIGN_TOP := dpd_top
$(TOP)/synth.v: export RTL_FILES := $(TOP_RTL)
$(TOP)/synth.v: export SDC_FILE := $(TOP_SDC)
$(TOP)/synth.v: export SDC_DIR := /opt/signoff
$(TOP)/synth.v: export LIB_FILES := $(STD_LIBS)
$(TOP)/synth.v: export MACRO_LIB_FILES := $(SRAM_LIBS) $(PARTITION_LIB)
$(TOP)/synth.v: export DONT_USE_FILE := $(CELLLIST)/dont_use.patterns
$(TOP)/synth.v: export RESULTS_DIR := $(TOP)
$(TOP)/synth.v: export REPORTS_DIR := $(TOP)/reports
$(TOP)/synth.v: export THREADS := $(THREADS)
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call logged,$(synthesize),$(TOP)/logs/synth.log)

$(TOP)/reports/synth_count.rpt: $(TOP)/synth.v
	@$(CELL_COUNT) --lib $(PARTITION_LIB) --top dpd_top $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# FLOORPLAN AND PLACEMENT
$(TOP)/floorplan.hash: $(TOP)/reports/synth_count.rpt FORCE
	$(call input_hash,$(TOP)/synth.v flow/top/floorplan.tcl $(TOP_FLOW),'$(PNR_VERSION)' $(THREADS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call logged,$(call place_and_route,flow/top/floorplan.tcl),$(TOP)/logs/floorplan.log)

$(TOP)/place.hash: $(TOP)/floorplan.odb FORCE
	$(call input_hash,$(TOP)/floorplan.def flow/top/place.tcl $(TOP_FLOW),'$(PNR_VERSION)' $(THREADS))

$(TOP)/place.odb: $(TOP)/place.hash
	$(call logged,$(call place_and_route,flow/top/place.tcl),$(TOP)/logs/place.log)

# CHECKS
check-timing-top: $(TOP)/place.odb
	@cat $(TOP)/reports/place_summary.txt
	@awk -v limit=$(TOP_SLACK_LIMIT) ' \
	    $$1 == "unbounded" { found++; if ($$2 != 0) { print "check-timing: " $$2 " endpoints neither clocked nor bounded"; bad = 1 } } \
	    $$1 == "worst_slack_clk" || $$1 == "worst_slack_axi_clk" { found++; \
	      if ($$2 < limit) { print "check-timing: " $$1 " " $$2 " ps is below " limit " ps"; bad = 1 } } \
	    END { if (found != 3) print "check-timing: the summary lacks a clock or the count of unbounded endpoints"; \
	          exit bad || found != 3 }' \
	  $(TOP)/reports/place_summary.txt

check-layout-top: export CHECK_DESIGN := top
check-layout-top: export CHECK_STAGE := place
check-layout-top: $(TOP)/place.odb
	$(call logged,$(call place_and_route,scripts/check_layout.tcl),$(TOP)/logs/check_layout.log)
	@grep '^check_layout' $(TOP)/logs/check_layout.log

early-top: $(TOP)/place.odb $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/dpd_partition_$(corner).lib)
	signoff run signoff/dpd_top.toml --early $(TOP)/place.def -D partition_views=$(PARTITION_VIEWS)

# BACK END
# The clock trees are balanced to the clock latency inside the partitions, which only the final
# views carry. The sign-off target runs the back end with PARTITION_VIEWS=$(PART)/views.
.PHONY: clock-top route-top eco-top finish-top gds-top check-final-top backend-top signoff-top

# A variant may add to the tree stage in a file of its own.
TOP_CLOCK := $(or $(wildcard flow/top/$(TOP_VARIANT)_clock.tcl),flow/top/clock.tcl)
TOP_SHIFT_SDC := $(if $(filter sets32,$(TOP_VARIANT)),constraints/dpd_top.sets32.shift.sdc,constraints/dpd_top.shift.sdc)
TOP_BACK := $(TOP_FLOW) $(PARTITION_VIEWS)/dpd_partition_FF.lib
TOP_SUMMARY := $(TOP)/reports/final_summary.txt

clock-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
backend-top: check-final-top gds-top

$(TOP)/cts.hash: $(TOP)/place.odb FORCE
	@test "$(PARTITION_VIEWS)" != "$(TOP)/early_views" || \
	  { echo "cts: the early partition views have no clock latency; set PARTITION_VIEWS=$(PART)/views"; exit 1; }
	$(call input_hash,$(TOP)/place.def $(sort $(TOP_CLOCK) flow/top/clock.tcl) $(TOP_BACK),'$(PNR_VERSION)' $(THREADS))

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call logged,$(call place_and_route,$(TOP_CLOCK)),$(TOP)/logs/cts.log)
	@cat $(TOP)/reports/cts_summary.txt
	@grep '^hold_buffers' $(TOP)/reports/cts_clock.rpt

# The tool layer may name a file of settings that the router has beyond OpenROAD's.
$(TOP)/route.odb $(TOP)/eco.odb: export PNR_SETTINGS := $(PNR_SETTINGS)

$(TOP)/route.hash: $(TOP)/cts.odb FORCE
	$(call input_hash,$(TOP)/cts.def flow/top/route.tcl $(TOP_BACK) $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(TOP)/route.odb: $(TOP)/route.hash
	$(call logged,$(call place_and_route,flow/top/route.tcl),$(TOP)/logs/route.log)
	@grep '^route ' $(TOP)/logs/route.log

# The ECO balances the two clock trees and repairs hold on extracted wires.
$(TOP)/eco.hash: $(TOP)/route.odb FORCE
	$(call input_hash,$(TOP)/route.def flow/top/eco.tcl $(TOP_BACK) $(PNR_SETTINGS),'$(PNR_VERSION)' $(THREADS))

$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call logged,$(call place_and_route,flow/top/eco.tcl),$(TOP)/logs/eco.log)
	@grep '^eco' $(TOP)/logs/eco.log

$(TOP)/final.hash: $(TOP)/eco.odb FORCE
	$(call input_hash,$(TOP)/eco.def flow/top/finish.tcl $(TOP_BACK) $(TOP_SHIFT_SDC),'$(PNR_VERSION)' $(THREADS))

$(TOP)/final.odb: $(TOP)/final.hash
	$(call logged,$(call place_and_route,flow/top/finish.tcl),$(TOP)/logs/final.log)
	@cat $(TOP_SUMMARY)

$(TOP)/reports/final_count.rpt: $(TOP)/final.odb
	@$(CELL_COUNT) --lib $(PARTITION_LIB) --top dpd_top $(TOP)/final.v > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

check-final-top: $(TOP)/reports/final_count.rpt
	@awk '$$2 == "wns" { seen++; if ($$3 < 0) { print "check-final: " $$0; bad = 1 } } \
	      END { if (seen != 8) { print "check-final: " seen " of 8 mode and corner checks found"; bad = 1 } exit bad }' \
	  $(TOP_SUMMARY)
	@echo "check-final: setup and hold met in both modes at both corners"

# GDS
# The partition layout holds its own copies of the kit's cells. They are gathered into one
# library first, so that each cell is placed once, under its own name. The cells stay instances.
TOP_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(KIT)/lef/$(SRAM_MASTER).lef $(PARTITION_LEF)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/gds.hash: $(TOP)/final.odb $(PART)/final.gds FORCE
	$(call input_hash,$(TOP)/final.def $(PART)/final.gds scripts/gds_cells.py scripts/gds_merge.py \
	  $(KIT_GDS) $(TOP_GDS_LEFS) $(KIT)/KLayout/asap7.lyt)

$(TOP)/final.gds: $(TOP)/gds.hash
	$(call logged,$(PYTHON) scripts/gds_cells.py --require dpd_partition --out $(TOP)/cells.gds \
	  $(PART)/final.gds $(KIT_GDS),$(TOP)/logs/gds_cells.log)
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(TOP)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) --gds $(TOP)/cells.gds --top dpd_top --out $@,$(TOP)/logs/gds.log)
	@grep -h '^gds_' $(TOP)/logs/gds_cells.log $(TOP)/logs/gds.log

# SIGN-OFF OF THE TOP
signoff-top: $(TOP)/final.gds
	signoff run signoff/dpd_top.toml -j $(THREADS) --out build/signoff/dpd_top

# BUMP SOURCES
# The top's drop is judged at the plan's bumps on the M9 straps. The committed list is written
# from the final DEF and must match the grid that sign-off reads.
BUMP_SOURCES := signoff/dpd_top.bumps.toml
BUMP_ARGS := --pitch 48 --pad 16 --step 4 --bump VDD:24.16:105.84 --bump VSS:42.16:81.84
.PHONY: bump-sources check-bump-sources

bump-sources: $(TOP)/final.odb
	$(PYTHON) scripts/bump_sources.py --def $(TOP)/final.def $(BUMP_ARGS) --out $(BUMP_SOURCES)

check-bump-sources: $(TOP)/final.odb
	@$(PYTHON) scripts/bump_sources.py --def $(TOP)/final.def $(BUMP_ARGS) --out $(TOP)/bumps.toml
	@cmp -s $(TOP)/bumps.toml $(BUMP_SOURCES) || \
	  { echo "bump-sources: $(BUMP_SOURCES) does not match the final grid; run make bump-sources"; exit 1; }
	@echo "bump-sources: $(BUMP_SOURCES) matches the final grid"
