PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD = $(PROJECT_ROOT)/build
FLOW_LIB = $(PROJECT_ROOT)/flow/lib

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

define newline


endef

# four threads everywhere, so that runs repeat exactly
NUM_CORES = 4

# $(call orfs,LEVEL,WORK,TARGETS AND SETTINGS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) NUM_CORES=$(NUM_CORES) $(3)

# $(call orfs_script,LEVEL,WORK,SCRIPT,LOG NAME,SETTINGS): an own script in the level's flow setting
orfs_script = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5))

.PHONY: help
help:
	@echo "lane-synth lane-floorplan lane-place lane-views lane-early lane-ci lane-clean"

include $(PROJECT_ROOT)/flow/corr_lane/corr_lane.mk
-include $(PROJECT_ROOT)/flow/anticosti/anticosti.mk
-include $(PROJECT_ROOT)/flow/ci.mk
-include $(PROJECT_ROOT)/flow/signoff.mk
-include $(PROJECT_ROOT)/flow/eco.mk
-include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/tests/proofs/proofs.mk
