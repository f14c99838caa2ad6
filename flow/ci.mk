CI_OUT = $(BUILD)/ci
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-lane-flow ci-early model-check

# bench, mutants and lock at both levels, then the lane's flow and the early checks
ci:
	@status=0; passed=0; failed=0; \
	for step in model-check ci-function ci-lane-flow ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); status=1; echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; exit $$status

ci-function:
	signoff run signoff/corr_lane.toml --only $(CI_CHECKS) --out $(CI_OUT)/corr_lane
	signoff run signoff/anticosti.toml --only $(CI_CHECKS) --out $(CI_OUT)/anticosti

ci-lane-flow:
	$(MAKE) --no-print-directory lane-ci

ci-early:
	signoff run signoff/corr_lane.toml --early $(LANE_PLACED_GP) --out $(CI_OUT)/corr_lane_early
	$(MAKE) --no-print-directory lane-views-placed
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/anticosti.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/anticosti_early

# the reference model's own self-check
model-check:
	mkdir -p $(CI_OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Imodel --top-module anticosti_model_test \
	  -Mdir $(CI_OUT)/model rtl/anticosti_pkg.sv model/anticosti_model_pkg.sv tests/model/anticosti_model_test.sv > $(CI_OUT)/model.log 2>&1 \
	  || { tail -20 $(CI_OUT)/model.log; exit 1; }
	$(CI_OUT)/model/Vanticosti_model_test | tee $(CI_OUT)/model_run.log | tail -3
	grep -q "^PASS" $(CI_OUT)/model_run.log
