# RELEASE 4.0: 32-SET DERIVATIVE
# The derivative's RTL and bench changes are patches applied after those of release 2.1 to a
# copy of the released sources. rtl/, tb/ and the released cases stay as they are.
.PHONY: derivative-source-sets32

SETS_VARIANT := sets32
SETS_DIR := derivative/$(SETS_VARIANT)
SETS_BUILD := build/derivative/$(SETS_VARIANT)
SETS_SRC := $(SETS_BUILD)/src
SETS_PATCHES := $(SAT_PATCHES) $(sort $(wildcard $(SETS_DIR)/*.patch))
SETS_FROZEN := $(RESET_FROZEN) designs/dpd_partition.json
SETS_DESIGN := $(SETS_BUILD)/design.json
SETS_PART_DESIGN := $(SETS_BUILD)/dpd_partition.json

derivative-source-sets32: $(SETS_DESIGN) $(SETS_PART_DESIGN)

$(SETS_BUILD)/source.hash: FORCE
	$(call input_hash,$(SETS_PATCHES) $(SETS_FROZEN) scripts/eco_apply scripts/eco_design.py)

$(SETS_DESIGN): $(SETS_BUILD)/source.hash
	scripts/eco_apply $(SETS_SRC) $(SETS_PATCHES) -- $(SETS_FROZEN)
	$(PYTHON) scripts/eco_design.py --design $(SETS_SRC)/design.json --source $(SETS_SRC) --out $@

$(SETS_PART_DESIGN): $(SETS_DESIGN)
	$(PYTHON) scripts/eco_design.py --design $(SETS_SRC)/designs/dpd_partition.json --source $(SETS_SRC) --out $@

# FUNCTION
# The bench of the derivative on its patched RTL, at both levels.
.PHONY: function-sets32
function-sets32: derivative-source-sets32
	signoff run signoff/dpd_partition_$(SETS_VARIANT).toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_partition_$(SETS_VARIANT) -j $(THREADS)
	signoff run signoff/dpd_top_$(SETS_VARIANT).toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_top_$(SETS_VARIANT) -j $(THREADS)

# LAYOUTS
# The partition is laid out from the patched RTL, and the top on the partition's final views.
SETS_PART := build/dpd_partition_$(SETS_VARIANT)
SETS_VIEWS := $(SETS_PART)/views
SETS_TOP := build/dpd_top_$(SETS_VARIANT)
SETS_CHECKS := build/checks/$(SETS_VARIANT)
SETS_MAKE := $(MAKE) PARTITION_VARIANT=$(SETS_VARIANT)
SETS_TOP_MAKE := $(MAKE) PARTITION_VARIANT=$(SETS_VARIANT) TOP_VARIANT=$(SETS_VARIANT) PARTITION_VIEWS=$(SETS_VIEWS)

.PHONY: partition-sets32 top-sets32 place-top-sets32
partition-sets32: derivative-source-sets32
	$(SETS_MAKE) backend-partition $(SETS_PART)/reports/final_count.rpt

# The top's ECO holds the partition inputs to their budgets, counted from the partition's mean
# register latency at FF in a session of its FF view.
$(SETS_VIEWS)/partition_clock_FF.txt: $(SETS_VIEWS)/views.hash scripts/partition_clock_mean.tcl
	$(call logged,MEAN_CORNER=FF MEAN_PARTITION=$(SETS_PART) MEAN_SDC=$(SETS_VIEWS)/dpd_partition.views.sdc \
	  MEAN_OUT=$@ $(call place_and_route,scripts/partition_clock_mean.tcl),$(SETS_PART)/logs/partition_clock_FF.log)

top-sets32: derivative-source-sets32
	$(SETS_MAKE) $(SETS_VIEWS)/partition_clock_FF.txt
	$(SETS_TOP_MAKE) backend-top $(SETS_TOP)/reports/final_count.rpt

# BUMPS
# The derivative's top has a bump list of its own, the released array on its own grid.
SETS_BUMPS := signoff/dpd_top_$(SETS_VARIANT).bumps.toml

.PHONY: bump-sources-sets32 check-bump-sources-sets32
bump-sources-sets32: $(SETS_TOP)/final.odb
	$(PYTHON) scripts/bump_sources.py --def $(SETS_TOP)/final.def $(BUMP_ARGS) --out $(SETS_BUMPS)

check-bump-sources-sets32:
	@mkdir -p $(SETS_CHECKS)
	@$(PYTHON) scripts/bump_sources.py --def $(SETS_TOP)/final.def $(BUMP_ARGS) --out $(SETS_CHECKS)/bumps.toml
	@cmp -s $(SETS_CHECKS)/bumps.toml $(SETS_BUMPS) || \
	  { echo "bump-sources: $(SETS_BUMPS) does not match the grid of the derivative's top"; exit 1; }
	@echo "bump-sources: $(SETS_BUMPS) matches the grid of the derivative's top"
