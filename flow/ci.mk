CI_OUT = $(BUILD)/ci
CI_CHECKS = lock,design,bench,mutants

.PHONY: ci ci-function ci-lane-flow ci-early

# bench, mutants and lock at both levels, then the lane's flow and the early checks
ci:
	@status=0; passed=0; failed=0; \
	for step in ci-function ci-lane-flow ci-early; do \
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
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/anticosti.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/anticosti_early
