LANE_WORK = $(BUILD)/flow_lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/corr_lane/base
LANE_VIEWS = $(LANE_WORK)/views
LANE_SDC = $(PROJECT_ROOT)/constraints/corr_lane.sdc
LANE_PLACED_GP = $(LANE_RESULTS)/3_3_place_gp.odb
LANE_PLACED = $(LANE_RESULTS)/3_place.odb
LANE_ECO_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/corr_lane/eco
LANE_ROUTED = $(LANE_RESULTS)/5_route.odb
LANE_FINAL = $(LANE_ECO_RESULTS)/6_final.odb
LANE_GDS = $(LANE_ECO_RESULTS)/6_final.gds
LANE_FILLED_GDS = $(LANE_ECO_RESULTS)/6_final_filled.gds
lane = $(call orfs,corr_lane,$(LANE_WORK),$(1))
lane_script = $(call orfs_script,corr_lane,$(LANE_WORK),$(1),$(2),$(3))
lane_eco = $(call orfs,corr_lane,$(LANE_WORK),FLOW_VARIANT=eco $(1))
lane_eco_script = $(call orfs_script,corr_lane,$(LANE_WORK),$(1),$(2),FLOW_VARIANT=eco $(3))

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views lane-views-placed lane-early lane-ci \
  lane-clean lane-check-design lane-check-floorplan lane-check-cases lane-cts lane-grt lane-route lane-eco lane-final \
  lane-signoff lane-picture lane-route-picture lane-check-chain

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
LANE_VIEW_FILES = $(addprefix $(LANE_VIEWS)/corr_lane,.lef _fast.lib _typ.lib _slow.lib)
lane-views: $(LANE_VIEW_FILES)

$(LANE_VIEW_FILES) &: $(LANE_FINAL)
	$(foreach corner,fast typ slow,$(call lane_eco_script,$(FLOW_LIB)/write_views.tcl,views_$(corner),VIEW_ODB=6_final.odb VIEW_SPEF=6_final.spef VIEWS_DIR=$(LANE_VIEWS) VIEW_TABLES=1 CORNERS=$(corner))$(newline))

# views of the placed lane, for a top that starts before the lane is routed
lane-views-placed: $(LANE_PLACED)
	$(foreach corner,fast typ slow,$(call lane_script,$(FLOW_LIB)/write_views.tcl,views_$(corner),VIEW_ODB=3_place.odb VIEWS_DIR=$(LANE_VIEWS) VIEW_TABLES=1 CORNERS=$(corner))$(newline))

lane-cts:
	$(call lane,cts)
	$(call lane_script,$(FLOW_LIB)/report_timing.tcl,4_report_timing,REPORT_ODB=4_cts.odb)

lane-grt:
	$(call lane,$(LANE_RESULTS)/5_1_grt.odb)
	$(call lane_script,$(FLOW_LIB)/report_timing.tcl,5_1_report_timing,REPORT_ODB=5_1_grt.odb)

lane-route:
	$(call lane,route)

# The routed lane's last timing and hold misses are repaired on its own wiring, in the eco
# variant, which then gives the final database, its report and the GDS.
lane-eco: $(LANE_ECO_RESULTS)/6_1_fill.odb

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ROUTED) $(PROJECT_ROOT)/flow/corr_lane/eco.tcl \
  $(PROJECT_ROOT)/flow/corr_lane/sram_diodes.tcl
	$(call lane_eco_script,$(PROJECT_ROOT)/flow/corr_lane/eco.tcl,5_4_eco,ECO_SOURCE=$(LANE_RESULTS))

# the final report draws its own pictures, which needs a display
$(LANE_FINAL) $(LANE_GDS) &: $(LANE_ECO_RESULTS)/6_1_fill.odb
	QT_QPA_PLATFORM=offscreen $(call lane_eco,do-6_final.sdc do-6_report do-gds)
	$(call lane_eco_script,$(FLOW_LIB)/report_timing.tcl,6_report_timing,REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef)

$(LANE_ROUTED):
	$(call lane,route)

# The base flow decides for itself which stages are out of date, and the eco variant follows it.
lane-final:
	$(call lane,route)
	$(MAKE) --no-print-directory $(LANE_GDS) lane-finish-gds

lane-signoff: $(LANE_FINAL) $(LANE_FILLED_GDS)
	cd $(PROJECT_ROOT) && signoff run signoff/corr_lane.toml --record -j $(NUM_CORES) --out $(BUILD)/signoff/corr_lane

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

# routed lane at 3 um a pixel, for runs/
lane-route-picture: $(LANE_FINAL)
	QT_QPA_PLATFORM=offscreen $(call lane_eco_script,$(FLOW_LIB)/picture.tcl,6_picture,PICTURE_ODB=6_final.odb PICTURE=$(PROJECT_ROOT)/runs/corr_lane_routed.png PICTURE_RESOLUTION=3.0 PICTURE_ROUTING=1)

# The chain check must pass on the final lane and fail on the placement before stitching.
lane-check-chain: $(LANE_FINAL)
	$(call lane_eco_script,$(FLOW_LIB)/check_scan_chain.tcl,6_check_chain,CHECK_ODB=$(LANE_FINAL) CHAIN_IN=scan_in CHAIN_OUT=scan_out)
	! $(call lane_script,$(FLOW_LIB)/check_scan_chain.tcl,case_check_chain,CHECK_ODB=$(LANE_RESULTS)/3_1_place_gp_skip_io.odb CHAIN_IN=scan_in CHAIN_OUT=scan_out) > $(LANE_WORK)/case_check_chain.log 2>&1
	grep -q "does not reach scan_out" $(LANE_WORK)/case_check_chain.log
	@echo "lane-check-chain: the final chain passes, and the unstitched one fails"
