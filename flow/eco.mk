ECO_OUT = $(BUILD)/eco
ECO_SRC = $(ECO_OUT)/src
ECO_PATCH = $(PROJECT_ROOT)/eco/smoothing_weight.patch

.PHONY: eco-rtl eco-rtl-case eco-bench eco-bench-frozen eco-function eco-model-check eco-synth

# $(call eco_copy,SOURCE TREE)
eco_copy = mkdir -p $(1)/tests && cd $(PROJECT_ROOT) && cp -r rtl model tb doc $(1)/ && cp -r tests/model $(1)/tests/

# The patch must apply exactly as written, with no offset or fuzz, since a hunk that
# lands elsewhere means that the frozen sources are not the ones it was made against.
# $(call eco_apply,SOURCE TREE,PATCH)
eco_apply = patch -p1 -d $(1) -F0 --batch --forward --no-backup-if-mismatch -r - < $(2) > $(1).log 2>&1; \
  status=$$?; cat $(1).log; \
  if [ $$status -ne 0 ] || grep -qiE "offset|fuzz|failed|skipping|ignoring|reversed" $(1).log; then \
    echo "$(notdir $(2)) does not apply cleanly to $(1)"; exit 1; fi

# frozen sources copied, then the late change applied to the copy
eco-rtl:
	rm -rf $(ECO_SRC)
	$(call eco_copy,$(ECO_SRC))
	@$(call eco_apply,$(ECO_SRC),$(ECO_PATCH))

# the same step on sources that moved since the patch was made, which must stop it
eco-rtl-case:
	rm -rf $(ECO_OUT)/case
	$(call eco_copy,$(ECO_OUT)/case)
	patch -p1 -d $(ECO_OUT)/case --batch < $(PROJECT_ROOT)/tests/cases/eco_moved_source.patch
	@if ( $(call eco_apply,$(ECO_OUT)/case,$(ECO_PATCH)) ); then \
	  echo "eco-rtl-case: the patch applied to moved sources"; exit 1; \
	else echo "eco-rtl-case: stopped as expected"; fi

# the patched bench on the patched RTL
eco-bench: eco-rtl
	cd $(PROJECT_ROOT) && signoff run signoff/corr_lane_eco.toml --only lock,design,bench --out $(ECO_OUT)/signoff_bench

# the frozen bench and model on the patched RTL, with every weight field left at zero
eco-bench-frozen: eco-rtl
	cd $(PROJECT_ROOT) && signoff run signoff/corr_lane_eco.toml -D design=corr_lane_eco_frozen_bench \
	  --only design,bench --out $(ECO_OUT)/signoff_frozen_bench

eco-function: eco-rtl
	cd $(PROJECT_ROOT) && signoff run signoff/corr_lane_eco.toml --only lock,design,bench,coverage,mutants \
	  --out $(ECO_OUT)/signoff_function

# the patched model's self-check
eco-model-check: eco-rtl
	verilator --binary --timing -j 3 -Wno-fatal -I$(ECO_SRC)/model --top-module anticosti_model_test \
	  -Mdir $(ECO_OUT)/model $(ECO_SRC)/rtl/anticosti_pkg.sv $(ECO_SRC)/model/anticosti_model_pkg.sv \
	  $(ECO_SRC)/tests/model/anticosti_model_test.sv > $(ECO_OUT)/model.log 2>&1 || { tail -20 $(ECO_OUT)/model.log; exit 1; }
	$(ECO_OUT)/model/Vanticosti_model_test | tee $(ECO_OUT)/model_run.log | tail -3
	grep -q "^PASS" $(ECO_OUT)/model_run.log

# the flow's synthesis of the patched lane, in a work folder of its own
eco-synth: eco-rtl
	$(MAKE) --no-print-directory lane-synth LANE_WORK=$(ECO_OUT)/flow_lane \
	  LANE_VERILOG="$(ECO_SRC)/rtl/corr_lane.sv $$(echo $(ECO_SRC)/rtl/lane_*.sv)"
