.PHONY: clock-partition route-partition finish-partition check-final-partition gds-partition \
        views-partition picture-partition equivalence-partition backend-partition \
        signoff-partition signoff-slack-partition

# CLOCK TREE
clock-partition: $(PART)/cts.odb

$(PART)/cts.hash: $(PART)/place.odb FORCE
	$(call input_hash,$(PART)/place.def $(sort $(PART_CLOCK) flow/partition/clock.tcl) $(PART_FLOW),'$(PNR_VERSION)' $(THREADS))

$(PART)/cts.odb: $(PART)/cts.hash
	$(call logged,$(call place_and_route,$(PART_CLOCK)),$(PART)/logs/cts.log)
	@grep '^clock: ' $(PART)/logs/cts.log
	@cat $(PART)/reports/cts_summary.txt
	@grep '^mean_latency' $(PART)/reports/cts_clock.rpt

# ROUTING
route-partition: $(PART)/route.odb

$(PART)/route.hash: $(PART)/cts.odb FORCE
	$(call input_hash,$(PART)/cts.def $(sort $(PART_ROUTE) flow/partition/route.tcl) $(PART_FLOW),'$(PNR_VERSION)' $(THREADS))

$(PART)/route.odb: $(PART)/route.hash
	$(call logged,$(call place_and_route,$(PART_ROUTE)),$(PART)/logs/route.log)
	@grep '^route ' $(PART)/logs/route.log

# FILL, FINAL DATABASE AND TIMING
PART_SHIFT_SDC := $(if $(filter sets32,$(PARTITION_VARIANT)),constraints/dpd_partition.sets32.shift.sdc,constraints/dpd_partition.shift.sdc)
FINAL_SUMMARY := $(PART)/reports/final_summary.txt

finish-partition: $(PART)/final.odb

$(PART)/final.hash: $(PART)/route.odb FORCE
	$(call input_hash,$(PART)/route.def $(PART_FINISH) $(PART_FLOW) $(PART_SHIFT_SDC),\
	  '$(PNR_VERSION)' $(THREADS))

$(PART)/final.odb: $(PART)/final.hash
	$(call logged,$(call place_and_route,$(PART_FINISH)),$(PART)/logs/final.log)
	@cat $(FINAL_SUMMARY)

$(PART)/reports/final_count.rpt: $(PART)/final.odb
	@$(CELL_COUNT) --top dpd_partition $(PART)/final.v > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

check-final-partition: $(PART)/reports/final_count.rpt
	@awk '$$2 == "wns" { seen++; if ($$3 < 0) { print "check-final: " $$0; bad = 1 } } \
	      END { if (seen != 8) { print "check-final: " seen " of 8 mode and corner checks found"; bad = 1 } exit bad }' \
	  $(FINAL_SUMMARY)
	@echo "check-final: setup and hold met in both modes at both corners"

# GDS
# The kit ships no layout of the SRAM, so it stays an empty cell and sign-off takes it as a black box.
GDS_CELLS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(KIT)/lef/$(SRAM_MASTER).lef

gds-partition: $(PART)/final.gds

$(PART)/gds.hash: $(PART)/final.odb FORCE
	$(call input_hash,$(PART)/final.def scripts/gds_merge.py $(GDS_CELLS) $(GDS_LEFS))

$(PART)/final.gds: $(PART)/gds.hash
	$(call logged,$(PYTHON) scripts/gds_merge.py --def $(PART)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box $(SRAM_MASTER) \
	  --top dpd_partition --out $@,$(PART)/logs/gds.log)
	@grep '^gds_merge' $(PART)/logs/gds.log

# VIEWS
VIEWS := $(PART)/views
VIEW_SDC := $(VIEWS)/dpd_partition.views.sdc
VIEW_CORNERS := SS TT FF

views-partition: $(VIEWS)/dpd_partition.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dpd_partition_$(corner).lib)

# The timing models count a driving cell into every arc from the clock port, so their
# constraints are the mission-mode ones without set_driving_cell.
$(VIEW_SDC): $(PART_SDC) $(PART_VARIANT_SDC)
	@mkdir -p $(@D)
	cat $^ | sed '/^[[:space:]]*set_driving_cell/d' > $@
	@! grep -q set_driving_cell $@ || { echo "views: set_driving_cell is still in $@"; rm $@; exit 1; }

$(VIEWS)/views.hash: $(PART)/final.odb $(VIEW_SDC) FORCE
	$(call input_hash,$(PART)/final.def $(PART)/final.spef $(VIEW_SDC) flow/partition/views.tcl \
	  flow/partition/setup.tcl flow/lib/stage.tcl,'$(PNR_VERSION)')

$(VIEWS)/dpd_partition.lef: $(VIEWS)/views.hash
	$(call logged,VIEW=lef $(call place_and_route,flow/partition/views.tcl),$(PART)/logs/views_lef.log)

$(VIEWS)/dpd_partition_%.lib: $(VIEWS)/views.hash
	$(call logged,VIEW=$* VIEW_SDC=$(VIEW_SDC) \
	  $(call place_and_route,flow/partition/views.tcl),$(PART)/logs/views_$*.log)

# PICTURE
# The speed grade's denser layout compresses less, so its picture is drawn a little narrower.
PICTURE_WIDTH := $(if $(filter speed_grade,$(PARTITION_VARIANT)),460,480)

picture-partition: $(PART)/images/route.png

$(PART)/images/route.png: $(PART)/route.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/route.def PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_PNG=$@ openroad -exit -no_init -no_splash -threads 1 scripts/layout_picture.tcl,$(PART)/logs/picture.log)
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

backend-partition: check-final-partition gds-partition views-partition picture-partition

# EQUIVALENCE
# The placed netlist is proved against the RTL in mission mode. The scan outputs are new
# after placement, so they leave both sides of the comparison.
EQUIV := $(PART)/equivalence

equivalence-partition: $(EQUIV)/passed

$(EQUIV)/inputs.hash: $(PART)/place.odb FORCE
	$(call input_hash,$(PART)/place.def $(PART)/synth.v $(PART_RTL) tools/equivalence.sh flow/partition/views.tcl,\
	  '$(EQUIV_VERSION)' '$(SYNTH_VERSION)' $(STD_LIBS) $(SRAM_LIBS))

$(EQUIV)/place.v: $(EQUIV)/inputs.hash
	$(call logged,VIEW=netlist VIEW_STAGE=place VIEW_OUT=$@ \
	  $(call place_and_route,flow/partition/views.tcl),$(PART)/logs/place_netlist.log)

$(EQUIV)/passed: export RTL_FILES := $(PART_RTL)
$(EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(SRAM_LIBS)
$(EQUIV)/passed: export CLOCKS := clk
$(EQUIV)/passed: export REMOVED_PORTS := scan_out
$(EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(EQUIV)/passed: $(EQUIV)/place.v
	@rm -f $@
	$(call logged,tools/equivalence.sh $(EQUIV)/run dpd_partition $< $(PART)/synth_stages,$(PART)/logs/equivalence.log)
	@tail -n 1 $(PART)/logs/equivalence.log
	@touch $@

# SIGN-OFF
signoff-partition: $(PART)/final.gds
	signoff run signoff/$(PART_NAME).toml -j $(THREADS) --out build/signoff/$(PART_NAME)

signoff-slack-partition: $(PART)/final.odb
	signoff run signoff/$(PART_NAME).toml -j $(THREADS) --only slack,electrical --out build/signoff/$(PART_NAME)_slack
