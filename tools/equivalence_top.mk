# EQUIVALENCE OF THE ECO NETLIST
# The ECO netlist is proved against the patched RTL, with the partitions compared as macros
# at their pins. The scan outputs are driven by the chains that layout stitched, so they
# leave both sides. The reference holds x defaults in the AXI slave's if-else chains that no
# input selects, and they are let through because the job asks for agreement at every value.
.PHONY: equivalence-result-reset

RESET_EQUIV := $(RESET_BUILD)/equivalence

equivalence-result-reset: $(RESET_EQUIV)/passed

$(RESET_EQUIV)/inputs.hash: $(RESET_BUILD)/final.odb $(RESET_BUILD)/synth.v FORCE
	$(call input_hash,$(RESET_BUILD)/final.v $(RESET_BUILD)/synth.v $(RESET_BUILD)/design.json \
	  $(RESET_SRC)/rtl/*.v $(RESET_LIB) tools/equivalence_top.sh,'$(EQUIV_VERSION)' '$(SYNTH_VERSION)' $(STD_LIBS))

$(RESET_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(RESET_LIB)
$(RESET_EQUIV)/passed: export CLOCKS := clk axi_clk
$(RESET_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(RESET_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(RESET_EQUIV)/passed: export ALLOWED_FINDINGS := x
$(RESET_EQUIV)/passed: export THREADS := $(THREADS)
$(RESET_EQUIV)/passed: export WALL_SECONDS := 600
$(RESET_EQUIV)/passed: $(RESET_EQUIV)/inputs.hash
	@rm -f $@
	$(call logged,RTL_FILES="$(RESET_RTL)" tools/equivalence_top.sh $(RESET_EQUIV)/run dpd_top \
	  $(RESET_BUILD)/final.v $(RESET_BUILD)/synth_stages,$(RESET_BUILD)/logs/equivalence.log)
	@tail -n 1 $(RESET_BUILD)/logs/equivalence.log
	@touch $@

# The netlist of the port skew ECO adds only delay buffers, and is proved against the same
# patched RTL with the same job.
.PHONY: equivalence-port-skew

PORT_EQUIV := $(PORT_BUILD)/equivalence

equivalence-port-skew: $(PORT_EQUIV)/passed

$(PORT_EQUIV)/inputs.hash: $(PORT_BUILD)/final.odb $(RESET_BUILD)/synth.v FORCE
	$(call input_hash,$(PORT_BUILD)/final.v $(RESET_BUILD)/synth.v $(RESET_BUILD)/design.json \
	  $(RESET_SRC)/rtl/*.v $(RESET_LIB) tools/equivalence_top.sh,'$(EQUIV_VERSION)' '$(SYNTH_VERSION)' $(STD_LIBS))

$(PORT_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(RESET_LIB)
$(PORT_EQUIV)/passed: export CLOCKS := clk axi_clk
$(PORT_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(PORT_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(PORT_EQUIV)/passed: export ALLOWED_FINDINGS := x
$(PORT_EQUIV)/passed: export THREADS := $(THREADS)
$(PORT_EQUIV)/passed: export WALL_SECONDS := 600
$(PORT_EQUIV)/passed: $(PORT_EQUIV)/inputs.hash
	@rm -f $@
	$(call logged,RTL_FILES="$(RESET_RTL)" tools/equivalence_top.sh $(PORT_EQUIV)/run dpd_top \
	  $(PORT_BUILD)/final.v $(RESET_BUILD)/synth_stages,$(PORT_BUILD)/logs/equivalence.log)
	@tail -n 1 $(PORT_BUILD)/logs/equivalence.log
	@touch $@

# The netlist of release 2.1 rewires spares of the 2.0 top, and is proved against its own
# patched RTL with the same job, on the 2.0 partition's views.
.PHONY: equivalence-count-saturate

SAT_EQUIV := $(SAT_BUILD)/equivalence

equivalence-count-saturate: $(SAT_EQUIV)/passed

$(SAT_EQUIV)/inputs.hash: $(SAT_BUILD)/final.odb $(SAT_BUILD)/synth.v FORCE
	$(call input_hash,$(SAT_BUILD)/final.v $(SAT_BUILD)/synth.v $(SAT_BUILD)/design.json \
	  $(SAT_SRC)/rtl/*.v $(SAT_LIB) tools/equivalence_top.sh,'$(EQUIV_VERSION)' '$(SYNTH_VERSION)' $(STD_LIBS))

$(SAT_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(SAT_LIB)
$(SAT_EQUIV)/passed: export CLOCKS := clk axi_clk
$(SAT_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(SAT_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(SAT_EQUIV)/passed: export ALLOWED_FINDINGS := x
$(SAT_EQUIV)/passed: export THREADS := $(THREADS)
$(SAT_EQUIV)/passed: export WALL_SECONDS := 600
$(SAT_EQUIV)/passed: $(SAT_EQUIV)/inputs.hash
	@rm -f $@
	$(call logged,RTL_FILES="$(SAT_RTL)" tools/equivalence_top.sh $(SAT_EQUIV)/run dpd_top \
	  $(SAT_BUILD)/final.v $(SAT_BUILD)/synth_stages,$(SAT_BUILD)/logs/equivalence.log)
	@tail -n 1 $(SAT_BUILD)/logs/equivalence.log
	@touch $@

# The derivative's top (release 4.0) is proved against its patched RTL with the same job, on
# the derivative partition's views, and its partition's final netlist against the partition's
# patched RTL as the placed one is in CI.
.PHONY: equivalence-sets32 equivalence-partition-sets32

SETS_EQUIV := $(SETS_TOP)/equivalence
SETS_LIB := $(SETS_VIEWS)/dpd_partition_SS.lib

equivalence-sets32: $(SETS_EQUIV)/passed

$(SETS_EQUIV)/inputs.hash: $(SETS_TOP)/final.odb $(SETS_TOP)/synth.v FORCE
	$(call input_hash,$(SETS_TOP)/final.v $(SETS_TOP)/synth.v $(SETS_DESIGN) \
	  $(SETS_SRC)/rtl/*.v $(SETS_LIB) tools/equivalence_top.sh,'$(EQUIV_VERSION)' '$(SYNTH_VERSION)' $(STD_LIBS))

$(SETS_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(SETS_LIB)
$(SETS_EQUIV)/passed: export CLOCKS := clk axi_clk
$(SETS_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(SETS_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(SETS_EQUIV)/passed: export ALLOWED_FINDINGS := x
$(SETS_EQUIV)/passed: export THREADS := $(THREADS)
$(SETS_EQUIV)/passed: export WALL_SECONDS := 600
$(SETS_EQUIV)/passed: $(SETS_EQUIV)/inputs.hash
	@rm -f $@
	$(call logged,RTL_FILES="$(call design_files,$(SETS_DESIGN))" tools/equivalence_top.sh $(SETS_EQUIV)/run dpd_top \
	  $(SETS_TOP)/final.v $(SETS_TOP)/synth_stages,$(SETS_TOP)/logs/equivalence.log)
	@tail -n 1 $(SETS_TOP)/logs/equivalence.log
	@touch $@

SETS_PART_EQUIV := $(SETS_PART)/equivalence_final

equivalence-partition-sets32: $(SETS_PART_EQUIV)/passed

$(SETS_PART_EQUIV)/passed: export RTL_FILES = $(call design_files,$(SETS_PART_DESIGN))
$(SETS_PART_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(LIB_DIR)/fakeram7_256x256.lib
$(SETS_PART_EQUIV)/passed: export CLOCKS := clk
$(SETS_PART_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(SETS_PART_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(SETS_PART_EQUIV)/passed: $(SETS_PART)/final.odb
	@rm -f $@
	@mkdir -p $(@D)
	$(call logged,tools/equivalence.sh $(SETS_PART_EQUIV)/run dpd_partition $(SETS_PART)/final.v \
	  $(SETS_PART)/synth_stages,$(SETS_PART)/logs/equivalence_final.log)
	@tail -n 1 $(SETS_PART)/logs/equivalence_final.log
	@touch $@

# Release 2.2 keeps the routed 2.1 top, which is proved against the 2.2 patched RTL on the 2.2
# partition's views, and its partition's final netlist against the partition's patched RTL.
.PHONY: equivalence-low-power equivalence-partition-low-power

LOWP_EQUIV := $(LOWP_TOP)/equivalence
LOWP_LIB := $(LOWP_VIEWS)/dpd_partition_SS.lib

equivalence-low-power: $(LOWP_EQUIV)/passed

$(LOWP_EQUIV)/inputs.hash: $(LOWP_TOP)/final.odb FORCE
	$(call input_hash,$(LOWP_TOP)/final.v $(SAT_BUILD)/synth.v $(LOWP_DESIGN) \
	  $(LOWP_SRC)/rtl/*.v $(LOWP_LIB) tools/equivalence_top.sh,'$(EQUIV_VERSION)' '$(SYNTH_VERSION)' $(STD_LIBS))

$(LOWP_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(LOWP_LIB)
$(LOWP_EQUIV)/passed: export CLOCKS := clk axi_clk
$(LOWP_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(LOWP_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(LOWP_EQUIV)/passed: export ALLOWED_FINDINGS := x
$(LOWP_EQUIV)/passed: export THREADS := $(THREADS)
$(LOWP_EQUIV)/passed: export WALL_SECONDS := 600
$(LOWP_EQUIV)/passed: $(LOWP_EQUIV)/inputs.hash
	@rm -f $@
	$(call logged,RTL_FILES="$(call design_files,$(LOWP_DESIGN))" tools/equivalence_top.sh $(LOWP_EQUIV)/run dpd_top \
	  $(LOWP_TOP)/final.v $(SAT_BUILD)/synth_stages,$(LOWP_TOP)/logs/equivalence.log)
	@tail -n 1 $(LOWP_TOP)/logs/equivalence.log
	@touch $@

LOWP_PART_EQUIV := $(LOWP_PART)/equivalence_final

equivalence-partition-low-power: $(LOWP_PART_EQUIV)/passed

$(LOWP_PART_EQUIV)/passed: export RTL_FILES = $(call design_files,$(LOWP_PART_DESIGN))
$(LOWP_PART_EQUIV)/passed: export LIB_FILES := $(STD_LIBS) $(LIB_DIR)/fakeram7_64x256.lib
$(LOWP_PART_EQUIV)/passed: export CLOCKS := clk
$(LOWP_PART_EQUIV)/passed: export REMOVED_PORTS := scan_out
$(LOWP_PART_EQUIV)/passed: export CONSTANTS := {scan_en: 0}
$(LOWP_PART_EQUIV)/passed: $(LOWP_PART)/final.odb
	@rm -f $@
	@mkdir -p $(@D)
	$(call logged,tools/equivalence.sh $(LOWP_PART_EQUIV)/run dpd_partition $(LOWP_PART)/final.v \
	  $(LOWP_PART)/synth_stages,$(LOWP_PART)/logs/equivalence_final.log)
	@tail -n 1 $(LOWP_PART)/logs/equivalence_final.log
	@touch $@
