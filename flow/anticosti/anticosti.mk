TOP_WORK = $(BUILD)/flow_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/anticosti/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/anticosti/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/anticosti/eco
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/anticosti/close
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
# the chip's final database is the sign-off ECO's (close variant)
TOP_FINAL_VARIANT = close
TOP_FINAL_RESULTS = $(TOP_CLOSE_RESULTS)
TOP_FINAL = $(TOP_FINAL_RESULTS)/6_final.odb
TOP_GDS = $(TOP_FINAL_RESULTS)/6_final.gds
TOP_SDC = $(PROJECT_ROOT)/constraints/anticosti.sdc
# the top runs on eight threads, beside the lane's four
TOP_CORES = 8
top = $(call orfs,anticosti,$(TOP_WORK),NUM_CORES=$(TOP_CORES) LANE_VIEWS=$(LANE_VIEWS) $(1))
top_script = $(call orfs_script,anticosti,$(TOP_WORK),$(1),$(2),NUM_CORES=$(TOP_CORES) LANE_VIEWS=$(LANE_VIEWS) $(3))
top_eco = $(call top,FLOW_VARIANT=eco $(1))
top_eco_script = $(call top_script,$(1),$(2),FLOW_VARIANT=eco $(3))

.PHONY: top-pad-list top-signoff top-route-picture top-cts top-grt top-route top-eco top-final top-synth top-floorplan top-place top-groute top-early top-check-design top-check-cases top-check-chains top-check-chain-cases top-picture top-clean

top-synth:
	$(call top,synth)

top-floorplan:
	$(call top,floorplan)

top-place:
	$(call top,place)
	$(call top_script,$(FLOW_LIB)/report_timing.tcl,3_report_timing,REPORT_ODB=3_place.odb)

top-cts:
	$(call top,cts)
	$(call top_script,$(FLOW_LIB)/report_timing.tcl,4_report_timing,REPORT_ODB=4_cts.odb)

# The stock stage ends its rounds of incremental routing without leave to stay congested
# (GRT-0116), so the chip's global route is a script of its own, with no repair after it.
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/anticosti/global_route.tcl $(PROJECT_ROOT)/flow/anticosti/route.tcl
	$(call top_script,$(PROJECT_ROOT)/flow/anticosti/global_route.tcl,5_1_grt)

$(TOP_RESULTS)/4_cts.odb:
	$(call top,cts)

top-route: $(TOP_RESULTS)/5_1_grt.odb
	$(call top,route)

# The routed chip is repaired on its own extracted wiring in the eco variant, whose filled
# database the sign-off ECO below takes.
top-eco: $(TOP_ECO_RESULTS)/6_1_fill.odb

$(TOP_ECO_RESULTS)/5_4_eco_func.odb: $(TOP_ROUTED) $(PROJECT_ROOT)/flow/anticosti/eco.tcl
	$(call top_eco_script,$(PROJECT_ROOT)/flow/anticosti/eco.tcl,5_4_eco_func,ECO_SOURCE=$(TOP_RESULTS) \
	  ECO_MODE=func ECO_INPUT=$(TOP_ROUTED) ECO_OUTPUT=5_4_eco_func)

$(TOP_ECO_RESULTS)/5_5_eco_shift.odb: $(TOP_ECO_RESULTS)/5_4_eco_func.odb $(PROJECT_ROOT)/flow/anticosti/eco.tcl
	$(call top_eco_script,$(PROJECT_ROOT)/flow/anticosti/eco.tcl,5_5_eco_shift,ECO_SOURCE=$(TOP_RESULTS) \
	  ECO_MODE=shift ECO_INPUT=$< ECO_OUTPUT=5_5_eco_shift)

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/5_5_eco_shift.odb $(PROJECT_ROOT)/flow/anticosti/eco.tcl
	$(call top_eco_script,$(PROJECT_ROOT)/flow/anticosti/eco.tcl,5_6_eco_final,ECO_SOURCE=$(TOP_RESULTS) \
	  ECO_MODE=final ECO_INPUT=$< ECO_OUTPUT=6_1_fill)

$(TOP_ROUTED):
	$(MAKE) --no-print-directory top-route

# sign-off ECO
# The eco variant's chip is repaired again on sign-off's parasitics and constraints, func mode
# first and then shift, with only the changed nets routed again (close variant).
CLOSE_CORES = 6
CLOSE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/anticosti/signoff_eco,.tcl _parasitics.tcl)
top_close = $(call top,NUM_CORES=$(CLOSE_CORES) FLOW_VARIANT=close $(1))
top_close_script = $(call orfs_script,anticosti,$(TOP_WORK),$(PROJECT_ROOT)/flow/anticosti/$(1),$(2),\
  NUM_CORES=$(CLOSE_CORES) LANE_VIEWS=$(LANE_VIEWS) FLOW_VARIANT=close "CORNERS=slow typ fast" $(3))

# $(call close_pass,MODE,INPUT,OUTPUT)
close_pass = $(call top_close_script,signoff_eco_parasitics.tcl,$(3)_parasitics,\
    PARASITICS_ODB=$(2) PARASITICS_STEM=$(TOP_CLOSE_RESULTS)/$(3)_before)$(newline)\
  $(call top_close_script,signoff_eco.tcl,$(3),ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
    ECO_PARASITICS=$(TOP_CLOSE_RESULTS)/$(3)_before ECO_SDC=$(TOP_ECO_RESULTS)/6_1_fill.sdc)

.PHONY: top-close
top-close: $(TOP_FINAL)

$(TOP_CLOSE_RESULTS)/5_6_close_func.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb $(CLOSE_SCRIPTS)
	$(call close_pass,func,$<,5_6_close_func)

$(TOP_CLOSE_RESULTS)/5_7_close_shift.odb: $(TOP_CLOSE_RESULTS)/5_6_close_func.odb $(CLOSE_SCRIPTS)
	$(call close_pass,shift,$<,5_7_close_shift)

# The first pass's new wires read slower at sign-off than the repair saw them, so each mode
# gets a second pass on the extraction of the first.
$(TOP_CLOSE_RESULTS)/5_8_close_func.odb: $(TOP_CLOSE_RESULTS)/5_7_close_shift.odb $(CLOSE_SCRIPTS)
	$(call close_pass,func,$<,5_8_close_func)

$(TOP_CLOSE_RESULTS)/6_1_fill.odb: $(TOP_CLOSE_RESULTS)/5_8_close_func.odb $(CLOSE_SCRIPTS)
	$(call close_pass,shift,$<,6_1_fill)

# the final report draws its own pictures, which needs a display
$(TOP_FINAL) $(TOP_GDS) &: $(TOP_CLOSE_RESULTS)/6_1_fill.odb
	QT_QPA_PLATFORM=offscreen $(call top_close,do-6_final.sdc do-6_report do-gds)
	$(call top_script,$(FLOW_LIB)/report_timing.tcl,6_report_timing,FLOW_VARIANT=close REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef)


# The base flow decides for itself which stages are out of date, and the eco and close variants
# follow it.
top-final: top-route
	$(MAKE) --no-print-directory $(TOP_GDS) top-finish-gds

top-signoff:
	cd $(PROJECT_ROOT) && signoff run signoff/anticosti.toml --record -j $(TOP_CORES) --out $(BUILD)/signoff/anticosti

# global routing of the placed chip, to read its overflow before there is a clock tree
top-groute:
	$(call top_script,$(FLOW_LIB)/global_route.tcl,3_groute,ROUTE_ODB=3_place.odb)

top-check-design:
	$(call top_script,$(FLOW_LIB)/check_design.tcl,3_check_design,CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(TOP_SDC))

top-early:
	cd $(PROJECT_ROOT) && signoff run signoff/anticosti.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

top-picture:
	$(call top_script,$(PROJECT_ROOT)/flow/anticosti/picture.tcl,3_picture,PICTURE_ODB=3_place.odb PICTURE=$(TOP_WORK)/anticosti_placed.png)

# routed chip at 4 um a pixel, for runs/
top-route-picture: $(TOP_FINAL)
	QT_QPA_PLATFORM=offscreen $(call top_script,$(FLOW_LIB)/picture.tcl,6_picture,FLOW_VARIANT=$(TOP_FINAL_VARIANT) PICTURE_ODB=6_final.odb PICTURE=$(PROJECT_ROOT)/runs/anticosti_routed.png PICTURE_RESOLUTION=4.0 PICTURE_ROUTING=1)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_WORK)/early

# The design check must pass on the placed top with its own constraints, and fail with the
# listed reasons once time_mark and epoch_strobe lose their bounds.
TOP_CASES = $(TOP_WORK)/cases
top-check-cases:
	mkdir -p $(TOP_CASES)
	! $(call top_script,$(FLOW_LIB)/check_design.tcl,case_check_design,CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(PROJECT_ROOT)/tests/cases/top_bad.sdc) > $(TOP_CASES)/check_design.log 2>&1
	missing=0; while read -r pattern; do \
	  grep -Eq "$$pattern" $(TOP_CASES)/check_design.log || { echo "the bad case does not show: $$pattern"; missing=1; }; \
	done < $(PROJECT_ROOT)/tests/cases/top_bad.expected; exit $$missing
	@echo "top-check-cases: the design check fails on the top's bad constraints for every listed reason"

top-check-chains:
	$(call top_script,$(PROJECT_ROOT)/flow/anticosti/check_scan_chains.tcl,3_check_scan_chains,CHECK_ODB=$(TOP_RESULTS)/3_place.odb)

# The chain check must pass on the placed top, and fail with the listed reasons on a copy
# of its global placement whose chains are damaged.
top-check-chain-cases:
	mkdir -p $(TOP_CASES)
	$(call top_script,$(PROJECT_ROOT)/tests/cases/top_scan_bad.tcl,case_top_scan_bad,SOURCE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb DAMAGED_ODB=$(TOP_CASES)/top_scan_bad.odb)
	! $(call top_script,$(PROJECT_ROOT)/flow/anticosti/check_scan_chains.tcl,case_check_scan_chains,CHECK_ODB=$(TOP_CASES)/top_scan_bad.odb) > $(TOP_CASES)/check_scan_chains.log 2>&1
	missing=0; while read -r pattern; do \
	  grep -Eq "$$pattern" $(TOP_CASES)/check_scan_chains.log || { echo "the bad case does not show: $$pattern"; missing=1; }; \
	done < $(PROJECT_ROOT)/tests/cases/top_scan_bad.expected; exit $$missing
	@echo "top-check-chain-cases: the chain check fails on the damaged chains for every listed reason"

include $(PROJECT_ROOT)/flow/anticosti/finish.mk

# lane places, pad rows and pad list of the placed chip, written into the pad ring document,
# whose own change does not count as a change of the checkout
TOP_PAD_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
top-pad-list:
	PAD_ODB=$(TOP_PAD_ODB) PAD_DOC=$(PROJECT_ROOT)/doc/pads.rst \
	  PAD_COMMIT=$$(cd $(PROJECT_ROOT) && git rev-parse --short=7 HEAD)$$(cd $(PROJECT_ROOT) && \
	    git diff --quiet HEAD -- . ':!doc/pads.rst' || echo -dirty) \
	  openroad -no_splash -exit $(PROJECT_ROOT)/flow/anticosti/pad_list.tcl
