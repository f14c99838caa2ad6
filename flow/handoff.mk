HANDOFF_OUT = $(BUILD)/handoff
HANDOFF_CORES = 3
HANDOFF_LIB_CORNERS = slow typ fast
HANDOFF_SPEF_CORNERS = slow fast
HANDOFF_CORNER_NAME_slow = slow_1p08V_125C
HANDOFF_CORNER_NAME_fast = fast_1p32V_m40C
HANDOFF_MODES = func shift
# The sign-off runs of a release run rewrite runs/signoff.csv, which does not count as a change
# of the checkout.
HANDOFF_COMMIT = $(shell cd $(PROJECT_ROOT) && git rev-parse --short=7 HEAD)$(shell cd $(PROJECT_ROOT) && \
  git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo -dirty)
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Further levels (the lane and the chip after the late change) are named in HANDOFF_EXTRA_LEVELS, each
# with its own HANDOFF_*_<level> variables, as the two levels below are. Their views come from
# HANDOFF_VIEWS_<level>, or are written here when that is empty.
# The SPEF of each corner is the sign-off run's, which differs between corners. The flow's own
# final extraction (HANDOFF_SPEF_<level>) has the platform's single RC corner, and the Liberty
# views are written on it, as the flow writes the lane's.
HANDOFF_EXTRA_LEVELS ?= corr_lane_eco anticosti_eco
HANDOFF_LEVELS = corr_lane anticosti $(HANDOFF_EXTRA_LEVELS)

# lane
HANDOFF_DESIGN_corr_lane ?= corr_lane
HANDOFF_FLOW_corr_lane ?= corr_lane
HANDOFF_ODB_corr_lane ?= $(LANE_FINAL)
HANDOFF_GDS_corr_lane ?= $(LANE_FILLED_GDS)
HANDOFF_NETLIST_corr_lane ?= $(LANE_ECO_RESULTS)/6_final.v
HANDOFF_SPEF_corr_lane ?= $(LANE_ECO_RESULTS)/6_final.spef
HANDOFF_SDC_corr_lane ?= $(LANE_SDC)
HANDOFF_VIEWS_corr_lane ?= $(LANE_VIEWS)
HANDOFF_INPUTS_corr_lane ?=
HANDOFF_SETTINGS_corr_lane ?=
HANDOFF_LANE_corr_lane ?=

# lane after the late change's layout ECO, with the views that the chip ECO reads
HANDOFF_DESIGN_corr_lane_eco ?= corr_lane
HANDOFF_FLOW_corr_lane_eco ?= corr_lane
HANDOFF_ODB_corr_lane_eco ?= $(LATE_RESULTS)/6_final.odb
HANDOFF_GDS_corr_lane_eco ?= $(LATE_RESULTS)/6_final_filled.gds
HANDOFF_NETLIST_corr_lane_eco ?= $(LATE_RESULTS)/6_final.v
HANDOFF_SPEF_corr_lane_eco ?= $(LATE_RESULTS)/6_final.spef
HANDOFF_SDC_corr_lane_eco ?= $(LANE_SDC)
HANDOFF_VIEWS_corr_lane_eco ?= $(LATE_VIEWS)
HANDOFF_INPUTS_corr_lane_eco ?=
HANDOFF_SETTINGS_corr_lane_eco ?=
HANDOFF_LANE_corr_lane_eco ?=

# chip, timed on the lane's views and fed the lane's power from the lane's own IR report
HANDOFF_DESIGN_anticosti ?= anticosti
HANDOFF_FLOW_anticosti ?= anticosti
HANDOFF_ODB_anticosti ?= $(TOP_FINAL)
HANDOFF_GDS_anticosti ?= $(TOP_FINISHED_GDS)
HANDOFF_NETLIST_anticosti ?= $(TOP_FINAL_RESULTS)/6_final.v
HANDOFF_SPEF_anticosti ?= $(TOP_FINAL_RESULTS)/6_final.spef
HANDOFF_SDC_anticosti ?= $(TOP_SDC)
HANDOFF_VIEWS_anticosti ?=
HANDOFF_INPUTS_anticosti ?= $(LANE_VIEW_FILES)
HANDOFF_SETTINGS_anticosti ?= LANE_VIEWS=$(LANE_VIEWS)
HANDOFF_LANE_anticosti ?= corr_lane

# chip on the lane ECO's views, fed the lane's power from the ECO lane's own IR report
HANDOFF_DESIGN_anticosti_eco ?= anticosti
HANDOFF_FLOW_anticosti_eco ?= anticosti
HANDOFF_ODB_anticosti_eco ?= $(CHIP_LATE_RESULTS)/6_final.odb
HANDOFF_GDS_anticosti_eco ?= $(CHIP_LATE_RESULTS)/6_finished.gds
HANDOFF_NETLIST_anticosti_eco ?= $(CHIP_LATE_RESULTS)/6_final.v
HANDOFF_SPEF_anticosti_eco ?= $(CHIP_LATE_RESULTS)/6_final.spef
HANDOFF_SDC_anticosti_eco ?= $(TOP_SDC)
HANDOFF_VIEWS_anticosti_eco ?=
HANDOFF_INPUTS_anticosti_eco ?= $(LATE_VIEW_FILES)
HANDOFF_SETTINGS_anticosti_eco ?= LANE_VIEWS=$(LATE_VIEWS)
HANDOFF_LANE_anticosti_eco ?= corr_lane_eco

# $(call handoff_session,LEVEL,SCRIPT,LOG NAME,SETTINGS): a script in the level's flow setting,
# with its logs under the level's hand-off folder
handoff_session = $(call orfs_script,$(HANDOFF_FLOW_$(1)),$(HANDOFF_OUT)/$(1)/work,$(2),$(3),\
  NUM_CORES=$(HANDOFF_CORES) LEVEL_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
  HANDOFF_COMMIT=$(HANDOFF_COMMIT) $(HANDOFF_SETTINGS_$(1)) $(4))

# $(call handoff_sources,LEVEL,VIEWS): the level's database, GDS and block views, by default its
# HANDOFF_INPUTS_<level>, against its sign-off configuration, and its parasitics and activity
# against the folder of that configuration's run
handoff_sources = python3 $(PROJECT_ROOT)/scripts/handoff_sources.py --level $(1) \
  --config signoff/$(HANDOFF_CONFIG_$(1)).toml --root $(PROJECT_ROOT) \
  --odb $(HANDOFF_ODB_$(1)) --gds $(HANDOFF_GDS_$(1)) --inputs "$(or $(2),$(HANDOFF_INPUTS_$(1)))" \
  --run $(HANDOFF_RUN_$(1)) --run-files "$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_SPEF_$(1)_$(corner))) \
    $(HANDOFF_ACTIVITY_$(1)) $(HANDOFF_PORTS_$(1))"

# $(call handoff_inputs,LEVEL): every input of the level, each once
handoff_inputs = $(sort $(HANDOFF_ODB_$(1)) $(HANDOFF_GDS_$(1)) $(HANDOFF_NETLIST_$(1)) $(HANDOFF_SDC_$(1)) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_SPEF_$(1)_$(corner))) \
  $(HANDOFF_ACTIVITY_$(1)) $(HANDOFF_PORTS_$(1)) $(HANDOFF_TECH_LEF) \
  $(if $(HANDOFF_VIEWS_$(1)),$(HANDOFF_VIEWS_$(1))/$(HANDOFF_DESIGN_$(1)).lef \
    $(foreach corner,$(HANDOFF_LIB_CORNERS),$(HANDOFF_VIEWS_$(1))/$(HANDOFF_DESIGN_$(1))_$(corner).lib),\
    $(HANDOFF_SPEF_$(1))) \
  $(HANDOFF_INPUTS_$(1)))

.PHONY: handoff handoff-reports handoff-summary handoff-case handoff-clean handoff-force

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff-reports: $(addprefix handoff-reports-,$(HANDOFF_LEVELS))
	$(MAKE) --no-print-directory handoff-summary

handoff-summary:
	mkdir -p $(HANDOFF_OUT)
	python3 $(PROJECT_ROOT)/scripts/handoff_summary.py --out $(HANDOFF_OUT) --commit $(HANDOFF_COMMIT) \
	  --levels "$(foreach level,$(HANDOFF_LEVELS),$(level):$(HANDOFF_CONFIG_$(level)))" \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_SPEF_CORNERS)" \
	  --signoff $(SIGNOFF_OUT) --root $(PROJECT_ROOT) > $(HANDOFF_OUT)/handoff_summary.rst

handoff-clean:
	rm -rf $(HANDOFF_OUT)

handoff-force:

# The inputs are listed with their checksums, and the file is replaced only when one of them
# changed, so that the views and reports behind it are made again exactly then. The flow's
# own targets are never prerequisites here, since make would run the flow to refresh them.
define handoff_level
HANDOFF_DIR_$(1) = $(HANDOFF_OUT)/$(1)
HANDOFF_STEM_$(1) = $(HANDOFF_OUT)/$(1)/$(HANDOFF_DESIGN_$(1))

# The database, GDS and block views must be those that the level's sign-off configuration reads,
# and the parasitics and workload activity must come from that configuration's sign-off run.
HANDOFF_CONFIG_$(1) ?= $(1)
HANDOFF_RUN_$(1) ?= $$(SIGNOFF_OUT)/$$(HANDOFF_CONFIG_$(1))
$(foreach corner,$(HANDOFF_SPEF_CORNERS),
HANDOFF_SPEF_$(1)_$(corner) ?= $$(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_CORNER_NAME_$(corner)).spef)
HANDOFF_ACTIVITY_$(1) ?= $$(HANDOFF_RUN_$(1))/activity/activity.tcl
HANDOFF_PORTS_$(1) ?= $$(HANDOFF_RUN_$(1))/power/ports.sdc

.PHONY: handoff-$(1) handoff-reports-$(1)

handoff-$(1): $$(HANDOFF_STEM_$(1)).gds $$(HANDOFF_STEM_$(1)).v $$(HANDOFF_STEM_$(1)).lef \
  $(foreach corner,$(HANDOFF_LIB_CORNERS),$$(HANDOFF_STEM_$(1))_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$$(HANDOFF_STEM_$(1))_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_STEM_$(1))_$(mode).sdc)

handoff-reports-$(1): \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$$(HANDOFF_DIR_$(1))/reports/timing_$(mode)_$(corner).rpt)) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$$(HANDOFF_DIR_$(1))/reports/ir_$(corner).rpt)

$$(HANDOFF_DIR_$(1))/sources.txt: handoff-force
	@mkdir -p $$(HANDOFF_DIR_$(1))/reports
	@missing=0; for file in $$(call handoff_inputs,$(1)); do \
	  test -f $$$$file || { echo "handoff: $(1) has no $$$$file" >&2; missing=1; }; \
	done; \
	$$(call handoff_sources,$(1)) || missing=1; exit $$$$missing
	@sha256sum $$(call handoff_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs listed in $$@"; fi

$$(HANDOFF_STEM_$(1)).gds: $$(HANDOFF_DIR_$(1))/sources.txt
	cp $$(HANDOFF_GDS_$(1)) $$@

$$(HANDOFF_STEM_$(1)).v: $$(HANDOFF_DIR_$(1))/sources.txt
	cp $$(HANDOFF_NETLIST_$(1)) $$@

$(foreach corner,$(HANDOFF_SPEF_CORNERS),
$$(HANDOFF_STEM_$(1))_$(corner).spef: $$(HANDOFF_DIR_$(1))/sources.txt
	cp $$(HANDOFF_SPEF_$(1)_$(corner)) $$@
)

# views from the level's own view sessions, or written here one corner to a session as the
# lane's are, on the flow's final extraction
ifneq ($(HANDOFF_VIEWS_$(1)),)
$$(HANDOFF_STEM_$(1)).lef $(foreach corner,$(HANDOFF_LIB_CORNERS),$$(HANDOFF_STEM_$(1))_$(corner).lib) &: \
  $$(HANDOFF_DIR_$(1))/sources.txt
	cp $$(HANDOFF_VIEWS_$(1))/$(HANDOFF_DESIGN_$(1)).lef \
	  $(foreach corner,$(HANDOFF_LIB_CORNERS),$$(HANDOFF_VIEWS_$(1))/$(HANDOFF_DESIGN_$(1))_$(corner).lib) \
	  $$(HANDOFF_DIR_$(1))/
else
$$(HANDOFF_STEM_$(1)).lef $(foreach corner,$(HANDOFF_LIB_CORNERS),$$(HANDOFF_STEM_$(1))_$(corner).lib) &: \
  $$(HANDOFF_DIR_$(1))/sources.txt $(FLOW_LIB)/write_views.tcl
	$(foreach corner,$(HANDOFF_LIB_CORNERS),$$(call handoff_session,$(1),$(FLOW_LIB)/write_views.tcl,views_$(corner),\
	  VIEW_ODB=$$(HANDOFF_ODB_$(1)) VIEW_SPEF=$$(HANDOFF_SPEF_$(1)) VIEWS_DIR=$$(HANDOFF_DIR_$(1)) CORNERS=$(corner))$$(newline))
endif

# each mode's constraints as the tool reads them, on the slow corner's parasitics
$(foreach mode,$(HANDOFF_MODES),
$$(HANDOFF_STEM_$(1))_$(mode).sdc: $$(HANDOFF_STEM_$(1))_slow.spef $(FLOW_LIB)/handoff_sdc.tcl $(FLOW_LIB)/handoff_load.tcl
	$$(call handoff_session,$(1),$(FLOW_LIB)/handoff_sdc.tcl,sdc_$(mode),\
	  CORNERS=slow SIGNOFF_MODE=$(mode) HANDOFF_SPEF=$$< HANDOFF_SDC_OUT=$$@)
)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),
$$(HANDOFF_DIR_$(1))/reports/timing_$(mode)_$(corner).rpt: $$(HANDOFF_STEM_$(1))_$(corner).spef \
  $(FLOW_LIB)/handoff_timing.tcl $(FLOW_LIB)/handoff_load.tcl
	$$(call handoff_session,$(1),$(FLOW_LIB)/handoff_timing.tcl,timing_$(mode)_$(corner),\
	  CORNERS=$(corner) SIGNOFF_MODE=$(mode) HANDOFF_SPEF=$$< HANDOFF_REPORT=$$@)
))

# IR drop on the workload's activity
$(foreach corner,$(HANDOFF_SPEF_CORNERS),
$$(HANDOFF_DIR_$(1))/reports/ir_$(corner).rpt: $$(HANDOFF_STEM_$(1))_$(corner).spef $(FLOW_LIB)/handoff_ir.tcl \
  $(if $(HANDOFF_LANE_$(1)),$(HANDOFF_OUT)/$(HANDOFF_LANE_$(1))/reports/ir_$(corner).rpt)
	$$(call handoff_session,$(1),$(FLOW_LIB)/handoff_ir.tcl,ir_$(corner),\
	  CORNERS=$(corner) HANDOFF_SPEF=$$< HANDOFF_REPORT=$$@ HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  HANDOFF_ACTIVITY=$$(HANDOFF_ACTIVITY_$(1)) HANDOFF_PORTS=$$(HANDOFF_PORTS_$(1)) \
	  $(if $(HANDOFF_LANE_$(1)),LANE_REPORT=$(HANDOFF_OUT)/$(HANDOFF_LANE_$(1))/reports/ir_$(corner).rpt))
)
endef

$(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_DESIGN_$(level)),,$(error no HANDOFF_DESIGN_$(level) for hand-off level $(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The hand-off must take every level as its sign-off configuration names it, and stop when an
# input is missing or is not that configuration's: here a lane database that does not exist, the
# flow's extraction in place of the sign-off run's, and the chip on the lane ECO's views. The
# summary must fail when reports are missing.
handoff-case:
	rm -rf $(HANDOFF_OUT)/case
	mkdir -p $(HANDOFF_OUT)/case
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level))$(newline))
	! $(MAKE) --no-print-directory handoff-corr_lane HANDOFF_OUT=$(HANDOFF_OUT)/case \
	  HANDOFF_ODB_corr_lane=$(HANDOFF_OUT)/case/missing.odb HANDOFF_SPEF_corr_lane_slow=$(HANDOFF_SPEF_corr_lane) \
	  > $(HANDOFF_OUT)/case/make.log 2>&1
	grep "handoff: corr_lane has no $(HANDOFF_OUT)/case/missing.odb" $(HANDOFF_OUT)/case/make.log
	grep "handoff: corr_lane reads $(HANDOFF_OUT)/case/missing.odb as its odb" $(HANDOFF_OUT)/case/make.log
	grep "handoff: corr_lane reads $(HANDOFF_SPEF_corr_lane), which is not an output of the sign-off run" \
	  $(HANDOFF_OUT)/case/make.log
	test ! -e $(HANDOFF_OUT)/case/corr_lane/corr_lane.gds
	! $(call handoff_sources,anticosti,$(LATE_VIEW_FILES)) 2> $(HANDOFF_OUT)/case/views.log
	grep "handoff: anticosti does not read .*/corr_lane.lef, the view of corr_lane" $(HANDOFF_OUT)/case/views.log
	! $(MAKE) --no-print-directory handoff-summary HANDOFF_OUT=$(HANDOFF_OUT)/case/summary \
	  > $(HANDOFF_OUT)/case/summary.log 2>&1
	grep "handoff_summary: .* reports missing" $(HANDOFF_OUT)/case/summary.log
	@echo "handoff-case: the hand-off stops on the missing database and on parasitics and views that sign-off does not read, and the summary on missing reports"
