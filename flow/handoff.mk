.PHONY: handoff handoff-views handoff-reports handoff-timing check-handoff-checks picture-top

HANDOFF := build/handoff
HANDOFF_WORK := build/h_handoff
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LEVELS := dpd_top dpd_partition
HANDOFF_MODES := func shift

# The hand-off takes the final databases as they stand. Its targets run in a make that holds
# them old (-o), so that no stage of the flow is started from here.
HANDOFF_FINAL := $(TOP)/final.odb $(PART)/final.odb $(TOP)/final.gds $(PART)/final.gds
HANDOFF_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_FINAL)) PARTITION_VIEWS=$(VIEWS)

handoff:
	$(HANDOFF_MAKE) handoff-views
	$(HANDOFF_MAKE) handoff-timing
	$(HANDOFF_MAKE) handoff-reports
	@cd $(HANDOFF) && find . -type f -printf '%12s  %P\n' | sort -k2

# FILE LIST
PARTITION_VIEW_FILES := $(VIEWS)/dpd_partition.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dpd_partition_$(corner).lib)

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
                        $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level)))
HANDOFF_REPORT_FILES := $(foreach level,$(HANDOFF_LEVELS),\
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/$(level).$(mode).SS.setup.rpt $(HANDOFF_REPORTS)/$(level).$(mode).FF.hold.rpt) \
    $(HANDOFF_REPORTS)/$(level).ir.rpt $(HANDOFF_REPORTS)/$(level).drop.png $(HANDOFF_REPORTS)/$(level).cells.rpt)

handoff-views: $(HANDOFF_FILES)
handoff-reports: $(HANDOFF_REPORT_FILES)

# SOURCES
# Each level's final database must be the one that its sign-off run read. The stamp is
# rewritten only when a hash changes, so the copies below are redone only then. The record
# check asks only that the run's figures stand in the committed run record, and a run made
# before its row was committed fails it alone, so it may be open here.
HANDOFF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).sources)

$(HANDOFF_WORK)/dpd_partition.sources: FORCE
	@$(PYTHON) scripts/handoff_reports.py sources --level dpd_partition --database $(PART) \
	  --signoff $(SIGNOFF_OUT)/dpd_partition --allow record --out $@

$(HANDOFF_WORK)/dpd_top.sources: $(PARTITION_VIEW_FILES) FORCE
	@$(PYTHON) scripts/handoff_reports.py sources --level dpd_top --database $(TOP) \
	  --signoff $(SIGNOFF_OUT)/dpd_top $(addprefix --view ,$(PART)/final.gds $(PARTITION_VIEW_FILES)) \
	  --allow record --out $@

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
endef

# LAYOUT, NETLIST AND PARASITICS
$(HANDOFF)/%.gds: $(HANDOFF_SOURCES)
	$(call handoff_copy,build/$(notdir $*)/final.gds)

$(HANDOFF)/%.v: $(HANDOFF_SOURCES)
	$(call handoff_copy,build/$(notdir $*)/final.v)

$(HANDOFF)/%.spef: $(HANDOFF_SOURCES)
	$(call handoff_copy,build/$(notdir $*)/final.spef)

# ABSTRACTS AND TIMING MODELS
# The partition's come from its own views. The top's timing models are written one corner a
# session, from its mission-mode constraints without set_driving_cell.
$(HANDOFF)/dpd_partition/dpd_partition.lef: $(VIEWS)/dpd_partition.lef $(HANDOFF_SOURCES)
	$(call handoff_copy,$<)

$(HANDOFF)/dpd_partition/dpd_partition_%.lib: $(VIEWS)/dpd_partition_%.lib $(HANDOFF_SOURCES)
	$(call handoff_copy,$<)

HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/dpd_top.views.sdc

$(HANDOFF_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "handoff: set_driving_cell is still in $@"; rm $@; exit 1; }

$(HANDOFF)/dpd_top/dpd_top.lef: $(HANDOFF_SOURCES) flow/top/views.tcl
	$(call logged,VIEW=lef HANDOFF_DIR=$(@D) $(call place_and_route,flow/top/views.tcl),$(HANDOFF_WORK)/logs/views_lef.log)

$(HANDOFF)/dpd_top/dpd_top_%.lib: $(HANDOFF_VIEW_SDC) $(HANDOFF_SOURCES) flow/top/views.tcl
	$(call logged,VIEW=$* VIEW_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_DIR=$(@D) \
	  $(call place_and_route,flow/top/views.tcl),$(HANDOFF_WORK)/logs/views_$*.log)

# CONSTRAINTS
# The port budgets are measured on each level's final layout under its committed constraints,
# at SS for the -max delays and at FF for the -min ones. The written constraints must then time
# every port as the committed ones did, in a session of their own.
HANDOFF_LEFTOVERS := '^[[:space:]]*source[[:space:]]|\[[[:space:]]*source[[:space:]]|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin'
standalone_sdc = ( grep -nE $(HANDOFF_LEFTOVERS) $(1); status=$$?; \
                   test $$status -eq 1 || { echo "handoff: $(1) is not self-contained (grep status $$status)"; exit 1; } )

handoff_part = $(word $(1),$(subst ., ,$*))

HANDOFF_MEASURES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(HANDOFF_WORK)/sdc/$(level).$(mode).sdc $(foreach corner,SS FF,$(foreach kind,tsv check,\
    $(HANDOFF_WORK)/ports/$(level).$(mode).$(corner).$(kind)))))
.SECONDARY: $(HANDOFF_MEASURES)

$(HANDOFF_WORK)/ports/%.tsv: scripts/handoff_ports.tcl $(wildcard constraints/*.sdc) $(HANDOFF_SOURCES)
	@mkdir -p $(@D)
	$(call logged,PORTS_LEVEL=$(call handoff_part,1) PORTS_CORNER=$(call handoff_part,3) \
	  PORTS_SDC=constraints/$(call handoff_part,1).$(call handoff_part,2).sdc PORTS_OUT=$@ \
	  $(call place_and_route,scripts/handoff_ports.tcl),$(HANDOFF_WORK)/logs/ports_$*.log)

$(HANDOFF_WORK)/sdc/%.sdc: scripts/handoff_sdc.tcl constraints/%.sdc $(HANDOFF_WORK)/ports/%.SS.tsv $(HANDOFF_WORK)/ports/%.FF.tsv
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl -sdc constraints/$*.sdc -setup $(word 3,$^) -hold $(word 4,$^) -out $@

define handoff_ports_check
	$(call logged,PORTS_LEVEL=$(call handoff_part,1) PORTS_CORNER=$(1) PORTS_SDC=$< PORTS_COMPARE=$(word 2,$^) \
	  PORTS_OUT=$@ $(call place_and_route,scripts/handoff_ports.tcl),$(HANDOFF_WORK)/logs/ports_$*.$(1).check.log)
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
	$(call handoff_timing_report,$(SIGNOFF_OUT)/$(call handoff_part,1)/timing/$(call handoff_part,2)/SS/setup.rpt)

$(HANDOFF_REPORTS)/%.FF.hold.rpt: $(HANDOFF_SOURCES)
	$(call handoff_timing_report,$(SIGNOFF_OUT)/$(call handoff_part,1)/timing/$(call handoff_part,2)/FF/hold.rpt)

$(HANDOFF_REPORTS)/%.ir.rpt: $(HANDOFF_SOURCES) scripts/handoff_reports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_reports.py ir --level $* --signoff $(SIGNOFF_OUT)/$* --out $@

$(HANDOFF_REPORTS)/%.drop.png: $(HANDOFF_SOURCES) $(wildcard scripts/drop_map.py)
	@test -f scripts/drop_map.py || { echo "handoff: scripts/drop_map.py is missing, so $@ cannot be drawn"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_map.py --voltage $(SIGNOFF_OUT)/$*/ir/VDD.voltage.csv --out $@
	@test -s $@ || { echo "handoff: $@ is empty"; rm -f $@; exit 1; }

# The cell count must be of the netlist that is handed off.
$(HANDOFF_REPORTS)/%.cells.rpt: build/%/reports/final_count.rpt $(HANDOFF_SOURCES)
	@test ! build/$*/final.v -nt $< || { echo "handoff: $< is older than build/$*/final.v"; exit 1; }
	@grep -q '^banned ' $< && grep -q '^slvt_share ' $< || { echo "handoff: $< lacks the banned count or the SLVT share"; exit 1; }
	$(call handoff_copy,$<)

# FRESH-SESSION TIMING
# The top and its eight partitions, flat, from the hand-off files alone: netlists, parasitics,
# constraints and the kit's Liberty of the corner. Setup is timed at SS and hold at FF.
VIEW_TIMING_RUNS := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)
VIEW_TIMING_NETLISTS := $(HANDOFF)/dpd_top/dpd_top.v $(HANDOFF)/dpd_partition/dpd_partition.v
VIEW_TIMING_SPEFS := $(HANDOFF)/dpd_top/dpd_top.spef $(HANDOFF)/dpd_partition/dpd_partition.spef

view_timing = VIEW_MODE=$(strip $(1)) VIEW_CORNER=$(strip $(2)) VIEW_NETLISTS="$(VIEW_TIMING_NETLISTS)" \
              VIEW_SPEF=$(strip $(3)) VIEW_BLOCK_SPEFS="dpd_partition $(strip $(4))" VIEW_SDC=$(strip $(5)) \
              VIEW_OUT=$(strip $(6)) $(call place_and_route,scripts/view_timing.tcl)

$(HANDOFF_WORK)/timing/%.txt: scripts/view_timing.tcl $(VIEW_TIMING_NETLISTS) $(VIEW_TIMING_SPEFS) \
                              $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dpd_top/dpd_top.$(mode).sdc)
	@mkdir -p $(@D)
	$(call logged,$(call view_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 1,$(VIEW_TIMING_SPEFS)),\
	  $(word 2,$(VIEW_TIMING_SPEFS)),$(HANDOFF)/dpd_top/dpd_top.$(word 1,$(subst _, ,$*)).sdc,$@),$(HANDOFF_WORK)/logs/view_timing_$*.log)
	@grep -h '^view_timing' $(HANDOFF_WORK)/logs/view_timing_$*.log

$(HANDOFF_REPORTS)/view_timing.txt: $(foreach run,$(VIEW_TIMING_RUNS),$(HANDOFF_WORK)/timing/$(run).txt) scripts/handoff_reports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_reports.py table --sessions $(HANDOFF_WORK)/timing --signoff $(SIGNOFF_OUT) \
	  --flat $(CHECKS)/timing --out $@

handoff-timing:
	$(HANDOFF_MAKE) $(HANDOFF_REPORTS)/view_timing.txt
	@cat $(HANDOFF_REPORTS)/view_timing.txt

# BAD INPUTS
# The constraint writer, the stand-alone check and the fresh session must each fail on a case
# of their own: a budget taken from one corner's figure with an exception that has no reason,
# a budget left to the sign-off helper, and a partition SPEF that covers one net. The source
# check must refuse the partition's database against the top's sign-off run.
check-handoff-checks: CHECKS := $(HANDOFF_WORK)
check-handoff-checks:
	$(HANDOFF_MAKE) $(HANDOFF_WORK)/ports/dpd_partition.func.SS.tsv $(HANDOFF_WORK)/ports/dpd_partition.func.FF.tsv \
	  $(VIEW_TIMING_NETLISTS) $(VIEW_TIMING_SPEFS) $(HANDOFF)/dpd_top/dpd_top.func.sdc
	$(call expect_failure,tclsh scripts/handoff_sdc.tcl -sdc tests/cases/handoff_sdc_bad.sdc \
	  -setup $(HANDOFF_WORK)/ports/dpd_partition.func.SS.tsv -hold $(HANDOFF_WORK)/ports/dpd_partition.func.FF.tsv \
	  -out $(HANDOFF_WORK)/bad/handoff_sdc.sdc,handoff_sdc,^handoff_sdc FAIL,2)
	$(call expect_failure,$(call standalone_sdc,tests/cases/view_timing_bad.sdc),standalone_sdc,^handoff: .*not self-contained,1)
	$(call expect_failure,$(call view_timing,func,SS,$(word 1,$(VIEW_TIMING_SPEFS)),$(word 2,$(VIEW_TIMING_SPEFS)),\
	  tests/cases/view_timing_bad.sdc,$(HANDOFF_WORK)/bad/view_timing_sdc.txt),view_timing_sdc,^view_timing FAIL .*not self-contained,1)
	$(call expect_failure,$(call view_timing,func,SS,$(word 1,$(VIEW_TIMING_SPEFS)),tests/cases/view_timing_bad.spef,\
	  $(HANDOFF)/dpd_top/dpd_top.func.sdc,$(HANDOFF_WORK)/bad/view_timing_spef.txt),view_timing_spef,^view_timing FAIL .*drivers without parasitics,1)
	$(call expect_failure,$(PYTHON) scripts/handoff_reports.py sources --level dpd_partition --database $(PART) \
	  --signoff $(SIGNOFF_OUT)/dpd_top --allow record --out $(HANDOFF_WORK)/bad/sources,handoff_sources,^handoff_sources FAIL .*does not list,1)
	@echo "check-handoff-checks: every hand-off check failed on its bad input"

# PICTURE OF THE TOP
picture-top: $(TOP)/images/route.png

$(TOP)/images/route.png: $(TOP)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_SETUP=flow/top/setup.tcl PICTURE_DEF=$(TOP)/final.def \
	  PICTURE_WIDTH=560 PICTURE_PNG=$@ openroad -exit -no_init -no_splash -threads 1 scripts/layout_picture.tcl,$(TOP)/logs/picture.log)
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }
