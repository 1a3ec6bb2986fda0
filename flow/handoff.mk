.PHONY: handoff picture-top

# HAND-OFF VIEWS OF THE TOP
HANDOFF := build/handoff
HANDOFF_SDC := $(HANDOFF)/dpd_top.views.sdc
HANDOFF_FILES := $(HANDOFF)/dpd_top.gds $(HANDOFF)/dpd_top.lef \
                 $(foreach corner,SS TT FF,$(HANDOFF)/dpd_top_$(corner).lib) \
                 $(HANDOFF)/dpd_top.v $(HANDOFF)/dpd_partition.v \
                 $(HANDOFF)/dpd_top.spef $(HANDOFF)/dpd_partition.spef \
                 $(HANDOFF)/dpd_top.func.sdc $(HANDOFF)/dpd_top.shift.sdc

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

$(HANDOFF)/dpd_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/dpd_top.v: $(TOP)/final.v
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/dpd_partition.v: $(PART)/final.v
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/%.spef: build/%/final.spef
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/dpd_top.%.sdc: constraints/dpd_top.%.sdc
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_SDC): $(TOP_SDC) $(TOP)/final.odb
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(HANDOFF)/dpd_top.lef: $(TOP)/final.odb
	$(call logged,VIEW=lef HANDOFF_DIR=$(HANDOFF) PARTITION_VIEWS=$(VIEWS) \
	  $(call place_and_route,flow/top/views.tcl),$(HANDOFF)/logs/views_lef.log)

$(HANDOFF)/dpd_top_%.lib: $(HANDOFF_SDC) $(foreach corner,SS TT FF,$(VIEWS)/dpd_partition_$(corner).lib)
	$(call logged,VIEW=$* VIEW_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF) PARTITION_VIEWS=$(VIEWS) \
	  $(call place_and_route,flow/top/views.tcl),$(HANDOFF)/logs/views_$*.log)

$(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;
$(PART)/final.v $(PART)/final.spef: $(PART)/final.odb ;

# PICTURE OF THE TOP
picture-top: $(TOP)/images/route.png

$(TOP)/images/route.png: $(TOP)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen PICTURE_SETUP=flow/top/setup.tcl PICTURE_DEF=$(TOP)/final.def \
	  PICTURE_WIDTH=560 PICTURE_PNG=$@ openroad -exit -no_init -no_splash -threads 1 scripts/layout_picture.tcl,$(TOP)/logs/picture.log)
	@size=$$(stat -c %s $@); test $$size -lt 200000 || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }
