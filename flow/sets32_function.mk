# RELEASE 4.0: BENCH OF THE 32-SET DERIVATIVE
# The committed cases of the derivative are checked by check-cases, since the generator writes
# tests/cases/sets32 with the released cases.
.PHONY: check-sets32-wrap

SETS_WRAP := $(SETS_CHECKS)/address_wrap
SETS_SIM_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x256.v
SETS_SIM_FILES = $(SETS_SIM_MODELS) $(call design_files,$(SETS_DESIGN)) $(SETS_SRC)/tb/dpd_tb.sv

# The simulator's status does not tell a failed bench, so the last line must be BENCH PASS.
sets_workload = tools/simulate.sh $(SETS_WRAP)/$(1)_sim dpd_tb $(SETS_SIM_FILES) +test=workload \
                +cases=$(SETS_WRAP)/$(1) +period_ns=1.0 2>&1 | awk '{ print } END { exit $$0 != "BENCH PASS" }'

# BAD INPUTS
# Review finding H1. The revised workload reads ADDR after 64 commits, so a model that wraps the
# address at 64 words cannot write it, and the derivative fails the case written with that read
# at 0. The case from the model as it is matches the committed one and passes.
check-sets32-wrap: derivative-source-sets32
	@rm -rf $(SETS_WRAP) && mkdir -p $(SETS_WRAP)
	$(call expect_failure,CASES_DIR=$(SETS_WRAP)/wrapped $(SYSTEM_PYTHON) model/gen_cases.py --address-words 64 workload,\
	  address_wrap_model,^dpd_model.ScenarioError: .*reads 0x0. intended 0x40,1)
	@CASES_DIR=$(SETS_WRAP)/model $(SYSTEM_PYTHON) model/gen_cases.py workload > $(SETS_WRAP)/model.log
	@cmp $(SETS_WRAP)/model/sets32/revision/workload.axi.hex tests/cases/sets32/revision/workload.axi.hex

	@cp -r $(SETS_WRAP)/model $(SETS_WRAP)/wrapped_read
	@sed -i 's/^\(.\{16\}200008\)00000040/\100000000/' $(SETS_WRAP)/wrapped_read/sets32/revision/workload.axi.hex
	@test $$(cmp -l $(SETS_WRAP)/model/sets32/revision/workload.axi.hex \
	  $(SETS_WRAP)/wrapped_read/sets32/revision/workload.axi.hex | wc -l) -eq 1
	$(call expect_failure,$(call sets_workload,wrapped_read),address_wrap_bench,read of 08 gave 00000040. expected 00000000,1)
	@$(call sets_workload,model) > $(SETS_WRAP)/model_bench.log || { tail -n 20 $(SETS_WRAP)/model_bench.log; exit 1; }
	@grep -h '^FIGURE' $(SETS_WRAP)/model_bench.log
	@echo "check-sets32-wrap: the 64-word wrap failed in the model and in the bench, and the workload passed"
