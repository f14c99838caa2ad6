LANE_WORK = $(BUILD)/flow_lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/corr_lane/base
LANE_VIEWS = $(LANE_WORK)/views
LANE_SDC = $(PROJECT_ROOT)/constraints/corr_lane.sdc
LANE_PLACED_GP = $(LANE_RESULTS)/3_3_place_gp.odb
LANE_PLACED = $(LANE_RESULTS)/3_place.odb
lane = $(call orfs,corr_lane,$(LANE_WORK),$(1))
lane_script = $(call orfs_script,corr_lane,$(LANE_WORK),$(1),$(2),$(3))

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views lane-early lane-ci lane-clean \
  lane-check-design lane-check-floorplan lane-check-cases

lane-synth:
	$(call lane,synth)

lane-floorplan:
	$(call lane,floorplan)

lane-global-place:
	$(call lane,$(LANE_RESULTS)/3_3_place_gp.odb)

lane-place:
	$(call lane,place)
	$(call lane_script,$(FLOW_LIB)/report_timing.tcl,3_report_timing,REPORT_ODB=3_place.odb)

# each corner's view in a session of its own, or the fast view gets the slow clock-to-output
lane-views: $(LANE_PLACED)
	$(foreach corner,fast typ slow,$(call lane_script,$(FLOW_LIB)/write_views.tcl,views_$(corner),VIEW_ODB=3_place.odb VIEWS_DIR=$(LANE_VIEWS) CORNERS=$(corner))$(newline))

lane-early: $(LANE_PLACED)
	signoff run signoff/corr_lane.toml --early $(LANE_PLACED) --out $(LANE_WORK)/early

$(LANE_PLACED):
	$(MAKE) lane-place

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects $(LANE_VIEWS)

lane-check-design:
	$(call lane_script,$(FLOW_LIB)/check_design.tcl,3_check_design,CHECK_ODB=$(LANE_PLACED_GP) CHECK_SDC=$(LANE_SDC))

lane-check-floorplan:
	$(call lane_script,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,3_check_floorplan,CHECK_ODB=$(LANE_PLACED_GP))

# Both checks must fail on a damaged copy of the placement, each with the reasons listed.
LANE_CASES = $(LANE_WORK)/cases
lane-check-cases:
	mkdir -p $(LANE_CASES)
	$(call lane_script,$(PROJECT_ROOT)/tests/cases/lane_bad.tcl,case_lane_bad,SOURCE_ODB=$(LANE_PLACED_GP) DAMAGED_ODB=$(LANE_CASES)/lane_bad.odb)
	! $(call lane_script,$(FLOW_LIB)/check_design.tcl,case_check_design,CHECK_ODB=$(LANE_CASES)/lane_bad.odb CHECK_SDC=$(PROJECT_ROOT)/tests/cases/lane_bad.sdc) > $(LANE_CASES)/check_design.log 2>&1
	! $(call lane_script,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,case_check_floorplan,CHECK_ODB=$(LANE_CASES)/lane_bad.odb) > $(LANE_CASES)/check_floorplan.log 2>&1
	missing=0; while read -r pattern; do \
	  grep -Eq "$$pattern" $(LANE_CASES)/check_design.log $(LANE_CASES)/check_floorplan.log || \
	    { echo "the bad case does not show: $$pattern"; missing=1; }; \
	done < $(PROJECT_ROOT)/tests/cases/lane_bad.expected; exit $$missing
	@echo "lane-check-cases: both placement checks fail on the bad case for every listed reason"

lane-ci:
	$(call lane,$(LANE_PLACED_GP))
	$(MAKE) --no-print-directory lane-check-design lane-check-floorplan lane-check-cases

# placed lane at 3 um a pixel, for runs/
lane-picture: $(LANE_PLACED)
	QT_QPA_PLATFORM=offscreen $(call lane_script,$(FLOW_LIB)/picture.tcl,3_picture,PICTURE_ODB=3_place.odb PICTURE=$(PROJECT_ROOT)/runs/corr_lane_placed.png PICTURE_RESOLUTION=3.0)
