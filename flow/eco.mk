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

# layout ECO of the lane
# The signed-off lane is copied as the start database, and the patched synthesis gives the
# logic that the ECO copies into it. LANE_START can name another copy of the lane's final
# results, and must be given on every call that reaches the start database, or the lane is
# built here first.
LANE_START ?= $(LANE_ECO_RESULTS)
LATE_WORK = $(ECO_OUT)/flow_lane
LATE_LANE = $(LATE_WORK)/results/ihp-sg13g2/corr_lane
LATE_START = $(LATE_LANE)/start
LATE_RESULTS = $(LATE_LANE)/late
LATE_CONE = $(LATE_WORK)/late_cone.v
LATE_MAPPED = $(LATE_WORK)/late_cone_mapped.v
LATE_EDITS = $(LATE_WORK)/late_edits.tcl
LATE_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LATE_FINISH_LOG = $(LATE_WORK)/logs/ihp-sg13g2/corr_lane/late/6_finish_gds.log
late = $(call orfs,corr_lane,$(LATE_WORK),FLOW_VARIANT=late $(1))

.PHONY: eco-lane-start eco-lane-layout eco-lane-signoff eco-lane-cones-case

LATE_START_FILES = $(addprefix $(LATE_START)/6_final,.odb .sdc .v .spef)
eco-lane-start: $(LATE_START_FILES)

$(LATE_START_FILES) &: $(addprefix $(LANE_START)/6_final,.odb .sdc .v .spef)
	mkdir -p $(LATE_START)
	cp $^ $(LATE_START)/

LATE_CONES = python3 $(PROJECT_ROOT)/flow/corr_lane/late_change_cones.py

$(LATE_CONE): $(LATE_LANE)/base/1_2_yosys.v $(LATE_START)/6_final.v $(PROJECT_ROOT)/flow/corr_lane/late_change_cones.py
	$(LATE_CONES) cone $< $(LATE_START)/6_final.v $(LATE_LIB) $@

# The synthesis maps for area, and ABC maps the copied logic again with a delay target
# ahead of the edit.
$(LATE_MAPPED): $(LATE_CONE)
	yosys -q -l $(LATE_WORK)/late_cone.log -p "read_liberty -ignore_miss_func $(LATE_LIB); read_verilog $<; \
	  hierarchy -top late_cone; flatten; techmap; opt -purge; abc -D 3000 -liberty $(LATE_LIB); opt_clean -purge; \
	  stat -liberty $(LATE_LIB); write_verilog -noattr $@"
	cp $<.ports $@.ports

$(LATE_EDITS): $(LATE_MAPPED)
	$(LATE_CONES) edits $(LATE_LANE)/base/1_2_yosys.v $(LATE_START)/6_final.v $< $@

# The edit, placement, repair and route, then a second repair on the first route's wires.
# The first route is extracted in a session of its own, with the chip's sign-off ECO script,
# so that the second repair can route only the nets that it changes.
LATE_PARASITICS_SCRIPT = $(PROJECT_ROOT)/flow/anticosti/signoff_eco_parasitics.tcl
LATE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/corr_lane/late_change,.tcl _procs.tcl _repair.tcl) \
  $(LATE_PARASITICS_SCRIPT)
LATE_PARASITICS = $(LATE_RESULTS)/5_4_late_routed
late_script = $(call orfs_script,corr_lane,$(LATE_WORK),$(PROJECT_ROOT)/flow/corr_lane/$(1),$(2),\
  FLOW_VARIANT=late ECO_SOURCE=$(LATE_START) LATE_EDITS=$(LATE_EDITS) LATE_PARASITICS=$(LATE_PARASITICS) \
  LATE_PROCS=$(PROJECT_ROOT)/flow/corr_lane/late_change_procs.tcl)

$(LATE_RESULTS)/6_1_fill.odb: $(LATE_EDITS) $(LATE_SCRIPTS)
	$(call late_script,late_change.tcl,5_4_late)
	$(call orfs_script,corr_lane,$(LATE_WORK),$(LATE_PARASITICS_SCRIPT),5_5_late_parasitics,\
	  FLOW_VARIANT=late PARASITICS_ODB=$(LATE_RESULTS)/5_4_late_routed.odb PARASITICS_STEM=$(LATE_PARASITICS))
	$(call late_script,late_change_repair.tcl,5_5_late_repair)

$(LATE_RESULTS)/6_final.odb $(LATE_RESULTS)/6_final.gds &: $(LATE_RESULTS)/6_1_fill.odb
	QT_QPA_PLATFORM=offscreen $(call late,do-6_final.sdc do-6_report do-gds)

$(LATE_RESULTS)/6_final_filled.gds: $(LATE_RESULTS)/6_final.gds $(FINISH_SCRIPT)
	mkdir -p $(dir $(LATE_FINISH_LOG))
	$(call finish_gds,$<,$(LATE_RESULTS)/6_final_filling.gds,$(LANE_FINISH_SETTINGS)) \
	  > $(LATE_FINISH_LOG) 2>&1 || { tail -n 20 $(LATE_FINISH_LOG); exit 1; }
	mv $(LATE_RESULTS)/6_final_filling.gds $@

eco-lane-layout: $(LATE_RESULTS)/6_final.odb $(LATE_RESULTS)/6_final_filled.gds

eco-lane-signoff: eco-lane-layout
	cd $(PROJECT_ROOT) && signoff run signoff/corr_lane_eco.toml --record -j $(NUM_CORES) --out $(SIGNOFF_OUT)/corr_lane_eco

# The edit list must stop on a start database that is not the frozen design: here one
# gate of the lane's netlist is swapped for another.
eco-lane-cones-case: $(LATE_START)/6_final.v
	mkdir -p $(LATE_WORK)/case
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $(LATE_WORK)/case/6_final.v
	! $(LATE_CONES) cone $(LATE_LANE)/base/1_2_yosys.v $(LATE_WORK)/case/6_final.v $(LATE_LIB) \
	  $(LATE_WORK)/case/late_cone.v > $(LATE_WORK)/case/cones.log 2>&1
	cat $(LATE_WORK)/case/cones.log
	grep -q "registers differ between the lanes" $(LATE_WORK)/case/cones.log

# the lane ECO's views, each corner in a session of its own as for the frozen lane
LATE_VIEWS = $(LATE_WORK)/views
LATE_VIEW_FILES = $(addprefix $(LATE_VIEWS)/corr_lane,.lef _fast.lib _typ.lib _slow.lib)

.PHONY: eco-lane-views eco-chip-layout eco-chip-signoff eco-chip-case

eco-lane-views: $(LATE_VIEW_FILES)

$(LATE_VIEW_FILES) &: $(LATE_RESULTS)/6_final.odb
	$(foreach corner,fast typ slow,$(call late_view_script,$(corner))$(newline))

late_view_script = $(call orfs_script,corr_lane,$(LATE_WORK),$(FLOW_LIB)/write_views.tcl,views_$(1),\
  FLOW_VARIANT=late VIEW_ODB=6_final.odb VIEW_SPEF=6_final.spef VIEWS_DIR=$(LATE_VIEWS) VIEW_TABLES=1 CORNERS=$(1))

# layout ECO of the chip
# The chip's final results are copied as the start database, and the chip is timed again in
# both modes on the lane ECO's views. The lane's abstract must be the frozen one, since the
# chip keeps its floorplan, pins and wiring.
CHIP_START ?= $(TOP_FINAL_RESULTS)
CHIP_LATE_WORK = $(ECO_OUT)/flow_top
CHIP_LATE_CHIP = $(CHIP_LATE_WORK)/results/ihp-sg13g2/anticosti
CHIP_LATE_START = $(CHIP_LATE_CHIP)/start
CHIP_LATE_RESULTS = $(CHIP_LATE_CHIP)/late
CHIP_LATE_FINISH_LOG = $(CHIP_LATE_WORK)/logs/ihp-sg13g2/anticosti/late/6_finish_gds.log
chip_late = $(call orfs,anticosti,$(CHIP_LATE_WORK),NUM_CORES=$(TOP_CORES) FLOW_VARIANT=late \
  LANE_VIEWS=$(LATE_VIEWS) LANE_FILLED_GDS=$(LATE_RESULTS)/6_final_filled.gds $(1))
CHIP_LATE_SCRIPT = $(PROJECT_ROOT)/flow/anticosti/late_change.tcl
chip_late_script = $(call orfs_script,anticosti,$(CHIP_LATE_WORK),$(CHIP_LATE_SCRIPT),5_4_late_$(1),\
  NUM_CORES=$(TOP_CORES) FLOW_VARIANT=late LANE_VIEWS=$(LATE_VIEWS) ECO_SOURCE=$(CHIP_LATE_START) LATE_MODE=$(1))

CHIP_START_FILES = $(addprefix $(CHIP_LATE_START)/6_final,.odb .sdc .v .spef)
$(CHIP_START_FILES) &: $(addprefix $(CHIP_START)/6_final,.odb .sdc .v .spef)
	mkdir -p $(CHIP_LATE_START)
	cp $^ $(CHIP_LATE_START)/

$(CHIP_LATE_RESULTS)/6_1_fill.odb: $(CHIP_START_FILES) $(LATE_VIEW_FILES) $(LANE_VIEWS)/corr_lane.lef \
  $(CHIP_LATE_SCRIPT)
	@cmp $(LANE_VIEWS)/corr_lane.lef $(LATE_VIEWS)/corr_lane.lef || \
	  { echo "the lane ECO's abstract differs from the frozen lane's"; exit 1; }
	$(call chip_late_script,shift)
	$(call chip_late_script,func)

$(CHIP_LATE_RESULTS)/6_final.odb $(CHIP_LATE_RESULTS)/6_final.gds &: $(CHIP_LATE_RESULTS)/6_1_fill.odb
	QT_QPA_PLATFORM=offscreen $(call chip_late,do-6_final.sdc do-6_report do-gds)

$(CHIP_LATE_RESULTS)/6_finished.gds: $(CHIP_LATE_RESULTS)/6_final.gds $(FINISH_SCRIPT)
	mkdir -p $(dir $(CHIP_LATE_FINISH_LOG))
	$(call finish_gds,$<,$(CHIP_LATE_RESULTS)/6_finishing.gds,$(TOP_FINISH_SETTINGS)) \
	  > $(CHIP_LATE_FINISH_LOG) 2>&1 || { tail -n 20 $(CHIP_LATE_FINISH_LOG); exit 1; }
	mv $(CHIP_LATE_RESULTS)/6_finishing.gds $@

eco-chip-layout: $(CHIP_LATE_RESULTS)/6_final.odb $(CHIP_LATE_RESULTS)/6_finished.gds

eco-chip-signoff: eco-chip-layout
	cd $(PROJECT_ROOT) && signoff run signoff/anticosti_eco.toml --record -j $(TOP_CORES) --out $(SIGNOFF_OUT)/anticosti_eco

# The chip stage must stop on new views that fail a path through the lanes, here a core clock
# of 5.5 ns in place of 7.299 ns, and on a lane abstract that is not the frozen one.
CHIP_CASE = $(CHIP_LATE_WORK)/case
eco-chip-case: $(CHIP_START_FILES) $(LATE_VIEW_FILES)
	rm -rf $(CHIP_CASE)
	mkdir -p $(CHIP_CASE)
	ln -s $(CHIP_LATE_START)/6_final.odb $(CHIP_LATE_START)/6_final.spef $(CHIP_CASE)/
	sed '/create_clock -name core_clk/s/-period 7.2990/-period 5.5000/' $(CHIP_LATE_START)/6_final.sdc > $(CHIP_CASE)/6_final.sdc
	! $(call orfs_script,anticosti,$(CHIP_LATE_WORK),$(CHIP_LATE_SCRIPT),5_4_late_case,NUM_CORES=$(TOP_CORES) \
	  FLOW_VARIANT=late_case LANE_VIEWS=$(LATE_VIEWS) ECO_SOURCE=$(CHIP_CASE) LATE_MODE=func) > $(CHIP_CASE)/func.log 2>&1
	grep "paths through the lanes miss with the new views" $(CHIP_CASE)/func.log
	test ! -e $(CHIP_LATE_WORK)/results/ihp-sg13g2/anticosti/late_case/6_1_fill.odb
	sed '0,/PIN /s/PIN /PIN moved_/' $(LATE_VIEWS)/corr_lane.lef > $(CHIP_CASE)/corr_lane.lef
	! cmp -s $(LANE_VIEWS)/corr_lane.lef $(CHIP_CASE)/corr_lane.lef
	@echo "eco-chip-case: the chip stage stops on the failing views and on the changed abstract"
