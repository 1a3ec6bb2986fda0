.PHONY: early-views-top synth-top floorplan-top place-top check-timing-top check-layout-top early-top

# TOP
TOP := build/dpd_top
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/dpd_top.func.sdc
TOP_SLACK_LIMIT := -50

# The placed partition stands in for the final views until those exist. Point this at
# build/dpd_partition/views to take them.
export PARTITION_VIEWS ?= $(TOP)/early_views
PARTITION_LEF := $(PARTITION_VIEWS)/dpd_partition.lef
PARTITION_LIB := $(PARTITION_VIEWS)/dpd_partition_SS.lib
TOP_FLOW := flow/top/setup.tcl $(wildcard flow/lib/*.tcl) $(TOP_SDC) $(CELLLIST)/dont_use.patterns \
            $(PARTITION_LEF) $(PARTITION_LIB)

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
