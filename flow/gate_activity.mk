# SRAM CLOCK GATE ACTIVITY
# Release 2.2 clocks each weight SRAM only in the cycles that access it. A gate that opens too
# often costs only power, so neither the bench nor the mutants see it. This check counts the
# clock edges at every SRAM against its accesses and the partition reset, cycle by cycle.
GATE_ACTIVITY_OUT := build/checks/low_power/gate_activity
GATE_ACTIVITY_THREADS := 4
GATE_ACTIVITY = scripts/gate_activity --design $(LOWP_DESIGN) --bench tests/gate_activity_tb.sv \
  --simulator $(CHECK_SIMULATOR) --threads $(GATE_ACTIVITY_THREADS)
GATE_ACTIVITY_PARTITION ?= build/dpd_partition_low_power/final.v
GATE_ACTIVITY_TOP ?= $(LOWP_TOP)/final.v

.PHONY: gate-activity check-gate-activity-checks gate-activity-netlists

gate-activity: eco-source-low-power
	$(call logged,$(GATE_ACTIVITY) $(addprefix --model ,$(SIM_MODELS)) \
	  --out $(GATE_ACTIVITY_OUT)/rtl,$(GATE_ACTIVITY_OUT)/logs/gate_activity_rtl.log)
	@grep -h '^gate_activity' $(GATE_ACTIVITY_OUT)/logs/gate_activity_rtl.log

# Every bad input of the table must fail on its run, and the script turns that into its pass.
check-gate-activity-checks: eco-source-low-power
	$(call logged,$(GATE_ACTIVITY) $(addprefix --model ,$(SIM_MODELS)) --bad tests/cases/gate_activity_bad.txt \
	  --out $(GATE_ACTIVITY_OUT)/bad,$(GATE_ACTIVITY_OUT)/logs/gate_activity_bad.log)
	@grep -h '^gate_activity' $(GATE_ACTIVITY_OUT)/logs/gate_activity_bad.log

# The netlists are not built here: the 2.2 partition comes from its own layout run, and the top
# is the routed 2.1 top, unchanged, as the 2.2 top folder holds it.
gate-activity-netlists: eco-source-low-power
	$(call logged,$(GATE_ACTIVITY) --netlist $(GATE_ACTIVITY_TOP) --netlist $(GATE_ACTIVITY_PARTITION) \
	  --cells $(CELL_MODELS) --model sim/fakeram7_64x256.v \
	  --out $(GATE_ACTIVITY_OUT)/netlists,$(GATE_ACTIVITY_OUT)/logs/gate_activity_netlists.log)
	@grep -h '^gate_activity' $(GATE_ACTIVITY_OUT)/logs/gate_activity_netlists.log
