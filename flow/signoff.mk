.PHONY: signoff own-checks flat-timing scan-shift xprop clock-skew final-counts check-own-checks

CHECKS ?= build/checks
SIGNOFF_OUT := build/signoff
CHECK_SIMULATOR := tools/simulate.sh
CELL_MODELS := $(KIT)/verilog/stdcell
SIM_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_64x256.v

# SIGN-OFF
# The top is rebuilt on the final partition views. Only a SIGNOFF PASS verdict counts, and a
# failing step does not stop the later ones, so that one run reports all of them.
# The sign-off runs go in two waves, each with SIGNOFF_JOBS runs side by side on THREADS cores
# each: the partitions, whose reports the tops read, and then the tops. The port-skew ECO starts
# from the result-reset top's sign-off run, and the hold-budget top's GDS from that ECO, so the
# result-reset top's run comes alone between the waves (its verdict then stands in the second),
# and the ECO is made inside the port-skew top's rule. Runs side by side do not write runs/signoff.csv, so the
# record check compares each run's figures with the committed ones. SIGNOFF_JOBS=1
# SIGNOFF_ARGS=--record runs them one at a time and writes their figures instead.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 3
SIGNOFF_PARTITIONS := dpd_partition dpd_partition_hold_budget dpd_partition_spares dpd_partition_speed_grade \
  dpd_partition_sets32 dpd_partition_low_power
SIGNOFF_TOPS := dpd_top dpd_top_result_reset dpd_top_port_skew dpd_top_hold_budget dpd_top_spares \
  dpd_top_count_saturate dpd_top_speed_grade dpd_top_sets32 dpd_top_low_power dpd_top_axi_reset \
  dpd_top_axi_reset_speed_grade dpd_top_axi_reset_sets32
VERDICTS := $(CHECKS)/verdicts
verdict_files = $(foreach level,$(1),$(VERDICTS)/$(level).txt)

signoff:
	$(MAKE) $(PART)/final.gds views-partition
	$(MAKE) partition-hold-budget
	$(MAKE) partition-spares
	$(MAKE) PARTITION_VIEWS=$(VIEWS) $(TOP)/final.gds check-bump-sources
	$(MAKE) PARTITION_VIEWS=$(VIEWS) $(RESET_BUILD)/final.gds synth-result-reset equivalence-result-reset
	$(MAKE) top-spares
	$(MAKE) $(SAT_BUILD)/final.gds synth-count-saturate equivalence-count-saturate
	$(MAKE) partition-speed-grade
	$(MAKE) grade-descriptions top-speed-grade
	$(MAKE) partition-sets32
	$(MAKE) top-sets32 equivalence-sets32 equivalence-partition-sets32
	$(MAKE) partition-low-power
	$(MAKE) top-low-power equivalence-low-power equivalence-partition-low-power
	$(MAKE) eco-source-axi-reset
	$(MAKE) top-axi-reset-low_power top-axi-reset-speed_grade top-axi-reset-sets32 synth-axi-reset \
	  $(call axr_build,speed_grade)/grade_design.json
	@rm -rf $(VERDICTS); mkdir -p $(VERDICTS) $(CHECKS)/logs; failed=; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(call verdict_files,$(SIGNOFF_PARTITIONS)) || failed="$$failed partitions"; \
	$(MAKE) $(VERDICTS)/dpd_top_result_reset.txt || failed="$$failed tops"; \
	$(MAKE) PARTITION_VIEWS=$(VIEWS) $(BUDGET_BUILD)/final.gds || failed="$$failed hold-budget-gds"; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(call verdict_files,$(SIGNOFF_TOPS)) || failed="$$failed tops"; \
	for level in $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS); do \
	  if [ -f $(VERDICTS)/$$level.txt ]; then cat $(VERDICTS)/$$level.txt; else echo "signoff: $$level did not run"; fi; \
	  grep -q '^SIGNOFF PASS' $(VERDICTS)/$$level.txt 2>/dev/null || failed="$$failed $$level"; \
	done; \
	$(MAKE) -k check-own-checks own-checks || failed="$$failed own-checks"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) check-eco-checks own-checks-result-reset || failed="$$failed own-checks-result-reset"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) check-port-skew-checks own-checks-port-skew || failed="$$failed own-checks-port-skew"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) measure-port-skew port-skew-figures || failed="$$failed port-skew-figures"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) check-hold-budget-checks own-checks-hold-budget || failed="$$failed own-checks-hold-budget"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) measure-hold-budget || failed="$$failed measure-hold-budget"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) check-spares-checks own-checks-spares || failed="$$failed own-checks-spares"; \
	$(MAKE) -k PARTITION_VIEWS=$(VIEWS) check-count-saturate-checks check-mask-layers-checks own-checks-count-saturate \
	  eco-paths-count-saturate mask-layers-count-saturate || failed="$$failed own-checks-count-saturate"; \
	$(MAKE) -k check-speed-grade-checks own-checks-speed-grade measure-speed-grade paths-speed-grade || \
	  failed="$$failed own-checks-speed-grade"; \
	$(MAKE) -k check-sets32-checks own-checks-sets32 || failed="$$failed own-checks-sets32"; \
	$(MAKE) -k check-low-power-checks check-gate-activity-checks own-checks-low-power gate-activity-netlists \
	  paths-low-power || failed="$$failed own-checks-low-power"; \
	$(MAKE) -k own-checks-axi-reset || failed="$$failed own-checks-axi-reset"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the 1.0, 1.3, 2.0, 2.2, 3.0 and 4.0 partitions, the 1.0, 1.1, 1.2, 1.3, 2.0, 2.1, 2.2, 2.3, 3.0, 3.1, 4.0 and 4.1 tops and the own checks passed"

# One sign-off run. Its verdict line goes into $(VERDICTS); a run that does not pass still
# writes it, so that the other runs of its wave go on, and the loop above gathers them.
$(VERDICTS)/%.txt:
	@mkdir -p $(@D) $(CHECKS)/logs
	@echo "signoff: $*, log in $(CHECKS)/logs/signoff_$*.log"
	@signoff run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_ARGS) > $(CHECKS)/logs/signoff_$*.log 2>&1; \
	  tail -n 40 $(CHECKS)/logs/signoff_$*.log; tail -n 1 $(CHECKS)/logs/signoff_$*.log > $@

# The tops read the partitions' reports; the port-skew ECO starts from the result-reset top's
# sign-off run.
$(call verdict_files,$(SIGNOFF_TOPS)): $(call verdict_files,$(SIGNOFF_PARTITIONS))
$(VERDICTS)/dpd_top_port_skew.txt: $(VERDICTS)/dpd_top_result_reset.txt
	@mkdir -p $(CHECKS)/logs
	$(MAKE) PARTITION_VIEWS=$(VIEWS) $(PORT_BUILD)/final.gds equivalence-port-skew > $(CHECKS)/logs/port_skew_eco.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/logs/port_skew_eco.log; echo "SIGNOFF FAIL dpd_top_port_skew: the ECO was not made" > $@; exit 1; }
	@echo "signoff: dpd_top_port_skew, log in $(CHECKS)/logs/signoff_dpd_top_port_skew.log"
	@signoff run signoff/dpd_top_port_skew.toml -j $(THREADS) --out $(SIGNOFF_OUT)/dpd_top_port_skew $(SIGNOFF_ARGS) \
	  > $(CHECKS)/logs/signoff_dpd_top_port_skew.log 2>&1; \
	  tail -n 40 $(CHECKS)/logs/signoff_dpd_top_port_skew.log; tail -n 1 $(CHECKS)/logs/signoff_dpd_top_port_skew.log > $@

own-checks: flat-timing scan-shift xprop clock-skew final-counts

# FLAT TIMING
# Both levels are read from the sign-off runs' netlists and parasitics, so that every name in a
# SPEF matches its netlist. Each mode and corner runs in a session of its own, because with
# several corners loaded the latency of the generated axi_clk mixes them.
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))

flat-timing: $(FLAT_RUNS)

.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-timing-%:
	$(call logged,FLAT_TOP=dpd_top FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_NETLISTS="$(SIGNOFF_OUT)/dpd_top/layout/final.v $(SIGNOFF_OUT)/dpd_partition/layout/final.v" \
	  FLAT_SPEF=$(SIGNOFF_OUT)/dpd_top/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_BLOCK_SPEFS="dpd_partition $(SIGNOFF_OUT)/dpd_partition/parasitics/$(word 2,$(subst -, ,$*)).spef" \
	  FLAT_REPORTS=$(CHECKS)/timing $(call place_and_route,scripts/flat_timing.tcl),$(CHECKS)/logs/flat_$(subst -,_,$*).log)
	@cat $(CHECKS)/timing/flat_$(subst -,_,$*).txt
	@grep -h '^flat_timing' $(CHECKS)/logs/flat_$(subst -,_,$*).log

# SCAN SHIFT
scan-shift: scan-shift-partition scan-shift-top

.PHONY: scan-shift-partition scan-shift-top
scan-shift-partition:
	$(call logged,scripts/scan_shift --design designs/dpd_partition.json --netlist $(PART)/final.v \
	  --model sim/fakeram7_64x256.v --cells $(CELL_MODELS) --simulator $(CHECK_SIMULATOR) \
	  --out $(CHECKS)/scan_partition,$(CHECKS)/logs/scan_partition.log)
	@grep -h '^scan_shift' $(CHECKS)/logs/scan_partition.log

scan-shift-top:
	$(call logged,scripts/scan_shift --design design.json --netlist $(TOP)/final.v --netlist $(PART)/final.v \
	  --model sim/fakeram7_64x256.v --cells $(CELL_MODELS) --simulator $(CHECK_SIMULATOR) \
	  --out $(CHECKS)/scan_top,$(CHECKS)/logs/scan_top.log)
	@grep -h '^scan_shift' $(CHECKS)/logs/scan_top.log

# RESET IN FOUR STATES
xprop:
	$(call logged,scripts/xprop --design design.json $(addprefix --model ,$(SIM_MODELS)) \
	  --bench tests/xprop_tb.sv --simulator $(CHECK_SIMULATOR) --out $(CHECKS)/xprop,$(CHECKS)/logs/xprop.log)
	@grep -h '^XPROP' $(CHECKS)/logs/xprop.log

# CLOCK SKEW AT THE PORT AND CROSSING REGISTERS
SKEW_RUNS := clock-skew-SS clock-skew-FF

clock-skew: $(SKEW_RUNS)

.PHONY: $(SKEW_RUNS)
$(SKEW_RUNS): clock-skew-%:
	$(call logged,PARTITION_VIEWS=$(VIEWS) SKEW_CORNER=$* SKEW_DB=$(SIGNOFF_OUT)/dpd_top/layout/final.v \
	  SKEW_SPEF=$(SIGNOFF_OUT)/dpd_top/parasitics/$*.spef SKEW_REPORTS=$(CHECKS)/timing \
	  $(call place_and_route,scripts/clock_skew.tcl),$(CHECKS)/logs/skew_$*.log)
	@cat $(CHECKS)/timing/skew_$*.txt
	@grep -h '^clock_skew' $(CHECKS)/logs/skew_$*.log

# CELL COUNTS OF THE FINAL NETLISTS
final-counts:
	$(CELL_COUNT) --top dpd_partition $(PART)/final.v
	$(CELL_COUNT) --lib $(VIEWS)/dpd_partition_SS.lib --top dpd_top $(TOP)/final.v

# BAD INPUTS
# Each check must fail on its own small case in tests/cases, and give the expected number of
# failure lines that match the pattern.
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@$(1) > $(CHECKS)/bad/$(strip $(2)).log 2>&1; status=$$?; \
	  grep -h '$(strip $(3))' $(CHECKS)/bad/$(strip $(2)).log; count=$$(grep -c '$(strip $(3))' $(CHECKS)/bad/$(strip $(2)).log); \
	  if [ $$status -eq 0 ] || [ "$$count" != "$(strip $(4))" ]; then \
	    tail -n 20 $(CHECKS)/bad/$(strip $(2)).log; echo "check-own-checks: $(strip $(2)) did not fail as expected"; exit 1; fi
endef

check-own-checks:
	$(call expect_failure,FLAT_TOP=dpd_top FLAT_MODE=func FLAT_CORNER=SS FLAT_NETLISTS=tests/cases/timing_bad_top.v \
	  FLAT_SPEF=tests/cases/timing_bad_top.spef FLAT_REPORTS=$(CHECKS)/bad \
	  $(call place_and_route,scripts/flat_timing.tcl),flat_timing,^flat_timing FAIL .*drivers without parasitics,1)
	$(call expect_failure,PARTITION_VIEWS=$(VIEWS) SKEW_CORNER=SS SKEW_DB=tests/cases/timing_bad_top.v \
	  SKEW_SPEF=tests/cases/timing_bad_top.spef SKEW_REPORTS=$(CHECKS)/bad \
	  $(call place_and_route,scripts/clock_skew.tcl),clock_skew,^clock_skew FAIL .*no dout registers.*axi_clk to clk skew,1)
	$(call expect_failure,scripts/scan_shift --design designs/dpd_partition.json --netlist tests/cases/scan_shift_bad.v \
	  --cells $(CELL_MODELS) --simulator $(CHECK_SIMULATOR) --out $(CHECKS)/bad/scan_shift,scan_shift,^scan_shift FAIL chain,2)
	$(call expect_failure,scripts/xprop --design design.json --rtl tests/cases/xprop_bad_top.v \
	  --bench tests/xprop_tb.sv --simulator $(CHECK_SIMULATOR) --out $(CHECKS)/bad/xprop,xprop,^xprop FAIL,1)
	@echo "check-own-checks: every check failed on its bad input"
