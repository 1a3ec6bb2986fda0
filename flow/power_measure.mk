# POWER OVER WINDOWS OF THE WORKLOAD
# Power and static IR drop of the released levels over two windows of the workload run: traffic
# (first valid sample in to last sample out) and load (reset release to the swap strobe). Each
# configuration is a copy of the released one with from_ns and to_ns in [power], and a top takes
# its partitions' power from their runs over the same window. The databases are the released
# ones, so these targets build nothing.
.PHONY: measure-power measure-power-configs check-power-measure-checks

WINDOW_DIR := build/measure
WINDOW_CASE := tests/cases/workload
WINDOWS := traffic load
WINDOW_THREADS := 4
WINDOW_PARTITIONS := dpd_partition_spares dpd_partition_speed_grade dpd_partition_sets32
WINDOW_TOPS := dpd_top_spares dpd_top_count_saturate dpd_top_speed_grade dpd_top_sets32
WINDOW_PARTITION_OF_dpd_top_spares := dpd_partition_spares
WINDOW_PARTITION_OF_dpd_top_count_saturate := dpd_partition_spares
WINDOW_PARTITION_OF_dpd_top_speed_grade := dpd_partition_speed_grade
WINDOW_PARTITION_OF_dpd_top_sets32 := dpd_partition_sets32
WINDOW_RUNS := $(foreach window,$(WINDOWS),$(foreach level,$(WINDOW_PARTITIONS) $(WINDOW_TOPS),$(level)_$(window)))
WINDOW_SCRIPTS := scripts/power_window_config.py scripts/workload_windows.py
WINDOW_PART_LEFS := $(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef
WINDOW_TOP_LEFS := $(CELL_LEFS) build/dpd_partition_spares/views/dpd_partition.lef

# A partition's run must hash its GDS, or the top will not take that run's power for the
# partition. Of the checks that read the GDS, lvs is the quickest (about 30 s).
WINDOW_PART_CHECKS := power,ir,lvs
WINDOW_TOP_CHECKS := power,ir

measure-power-configs: $(foreach run,$(WINDOW_RUNS),$(WINDOW_DIR)/$(run).toml)

# RUNS
# Partitions run before the tops that read them. Run with make -j 2 at most.
define window_run
$(WINDOW_DIR)/$(1)_$(2).toml: signoff/$(1).toml $(WINDOW_SCRIPTS) $(WINDOW_CASE).stim.hex $(WINDOW_CASE).expect.hex
	$(PYTHON) scripts/power_window_config.py $$< --window $(2) --case $(WINDOW_CASE) --measure-dir $(WINDOW_DIR) --out $$@
	signoff validate $$@

$(WINDOW_DIR)/$(1)_$(2)/report.json: $(WINDOW_DIR)/$(1)_$(2).toml $(3)
	$$(call logged,signoff run $$< --only $$($(4)) -j $(WINDOW_THREADS) --out $$(@D),$(WINDOW_DIR)/logs/$(1)_$(2).log)
	@tail -n 1 $(WINDOW_DIR)/logs/$(1)_$(2).log
endef

$(foreach window,$(WINDOWS),$(foreach level,$(WINDOW_PARTITIONS),\
  $(eval $(call window_run,$(level),$(window),,WINDOW_PART_CHECKS))))
$(foreach window,$(WINDOWS),$(foreach level,$(WINDOW_TOPS),\
  $(eval $(call window_run,$(level),$(window),$(WINDOW_DIR)/$(WINDOW_PARTITION_OF_$(level))_$(window)/report.json,WINDOW_TOP_CHECKS))))

# TABLES
measure-power: $(foreach run,$(WINDOW_RUNS),$(WINDOW_DIR)/$(run)/report.json)
	@$(PYTHON) scripts/workload_windows.py $(WINDOW_CASE) --period-ns 1.0
	@$(PYTHON) scripts/workload_windows.py $(WINDOW_CASE) --design build/speed_grade/design.json
	@$(PYTHON) scripts/power_units.py --summary runs/signoff.csv $(addprefix $(WINDOW_DIR)/,$(WINDOW_RUNS))
	@for window in $(WINDOWS); do \
	  $(PYTHON) scripts/power_units.py $(WINDOW_DIR)/dpd_partition_spares_$$window $(addprefix --lef ,$(WINDOW_PART_LEFS)) || exit 1; \
	  $(PYTHON) scripts/power_units.py $(WINDOW_DIR)/dpd_top_count_saturate_$$window $(addprefix --lef ,$(WINDOW_TOP_LEFS)) || exit 1; \
	done

# RELEASE 2.2 OVER THE LOAD WINDOW
# Its configurations sign off the traffic window, which the copies replace.
LOWP_WINDOW_RUNS := dpd_partition_low_power_load dpd_top_low_power_load

$(WINDOW_DIR)/dpd_partition_low_power_load.toml $(WINDOW_DIR)/dpd_top_low_power_load.toml: \
  $(WINDOW_DIR)/%_load.toml: signoff/%.toml $(WINDOW_SCRIPTS) $(WINDOW_CASE).stim.hex $(WINDOW_CASE).expect.hex
	$(PYTHON) scripts/power_window_config.py $< --window load --replace --case $(WINDOW_CASE) \
	  --measure-dir $(WINDOW_DIR) --out $@
	signoff validate $@

$(WINDOW_DIR)/dpd_partition_low_power_load/report.json: $(WINDOW_DIR)/dpd_partition_low_power_load.toml
	$(call logged,signoff run $< --only $(WINDOW_PART_CHECKS) -j $(WINDOW_THREADS) --out $(@D),$(WINDOW_DIR)/logs/dpd_partition_low_power_load.log)
	@tail -n 1 $(WINDOW_DIR)/logs/dpd_partition_low_power_load.log

$(WINDOW_DIR)/dpd_top_low_power_load/report.json: $(WINDOW_DIR)/dpd_top_low_power_load.toml \
                                                 $(WINDOW_DIR)/dpd_partition_low_power_load/report.json
	$(call logged,signoff run $< --only $(WINDOW_TOP_CHECKS) -j $(WINDOW_THREADS) --out $(@D),$(WINDOW_DIR)/logs/dpd_top_low_power_load.log)
	@tail -n 1 $(WINDOW_DIR)/logs/dpd_top_low_power_load.log

.PHONY: measure-power-low-power
measure-power-low-power: $(foreach run,$(LOWP_WINDOW_RUNS),$(WINDOW_DIR)/$(run)/report.json)
	@$(PYTHON) scripts/power_units.py --summary runs/signoff.csv $(addprefix $(WINDOW_DIR)/,$(LOWP_WINDOW_RUNS)) \
	  build/signoff/dpd_partition_low_power build/signoff/dpd_top_low_power
	@$(PYTHON) scripts/power_units.py build/signoff/dpd_partition_low_power $(addprefix --lef ,$(WINDOW_PART_LEFS))
	@$(PYTHON) scripts/power_units.py $(WINDOW_DIR)/dpd_partition_low_power_load $(addprefix --lef ,$(WINDOW_PART_LEFS))
	@$(PYTHON) scripts/power_units.py build/signoff/dpd_top_low_power $(addprefix --lef ,$(WINDOW_TOP_LEFS))
	@$(PYTHON) scripts/power_units.py $(WINDOW_DIR)/dpd_top_low_power_load $(addprefix --lef ,$(WINDOW_TOP_LEFS))

# BAD INPUTS
check-power-measure-checks:
	$(call expect_failure,$(PYTHON) scripts/workload_windows.py tests/cases/windows_bad --period-ns 1.0,\
	  workload_windows,^workload_windows FAIL .*no valid sample,1)
	$(call expect_failure,$(PYTHON) scripts/power_units.py $(WINDOW_DIR)/none --instances tests/cases/power_units_bad.tsv \
	  $(addprefix --lef ,$(WINDOW_PART_LEFS)),power_units,^power_units FAIL .*line 5: 3 fields,1)
	@echo "check-power-measure-checks: both scripts failed on their bad inputs"
