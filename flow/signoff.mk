SIGNOFF_OUT = $(BUILD)/signoff
OWN_OUT = $(SIGNOFF_OUT)/own
OWN_ECO_OUT = $(SIGNOFF_OUT)/own_eco
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# targets that take each level to GDS, and what they leave
LANE_GDS_TARGETS ?= lane-final lane-views
TOP_GDS_TARGETS ?= top-final
# the late change: its patched synthesis, its layout ECO on the final lane, then the chip on
# the ECO lane's views
ECO_GDS_TARGETS ?= eco-synth eco-lane-layout eco-lane-views
CHIP_ECO_TARGETS ?= eco-chip-layout
SIGNOFF_CONFIGS ?= corr_lane corr_lane_eco anticosti anticosti_eco
LANE_FINAL_ODB ?= $(LANE_FINAL)
TOP_FINAL_ODB ?= $(TOP_FINAL)
LANE_SYNTH_ODB ?= $(LANE_RESULTS)/1_synth.odb
TOP_SYNTH_ODB ?= $(TOP_RESULTS)/1_synth.odb

# netlists and parasitics as the sign-off runs exported and extracted them
LANE_CONFIG ?= corr_lane
TOP_CONFIG ?= anticosti
LANE_NETLIST ?= $(SIGNOFF_OUT)/$(LANE_CONFIG)/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v
LANE_SPEF_slow ?= $(SIGNOFF_OUT)/$(LANE_CONFIG)/parasitics/slow_1p08V_125C.spef
LANE_SPEF_fast ?= $(SIGNOFF_OUT)/$(LANE_CONFIG)/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_slow ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/fast_1p32V_m40C.spef

# power of each instance in the workload, as the sign-off runs computed it; empty for the
# power of the SDC's activity
LANE_POWER_TABLE ?= $(SIGNOFF_OUT)/$(LANE_CONFIG)/power/instances.tsv
TOP_POWER_TABLE ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/power/instances.tsv

# flow work folder and variant whose results hold each final database
LANE_FLOW_WORK ?= $(LANE_WORK)
LANE_FLOW_VARIANT ?= eco
TOP_FLOW_WORK ?= $(TOP_WORK)
TOP_FLOW_VARIANT ?= $(TOP_FINAL_VARIANT)
TOP_FLOW_LANE_VIEWS ?= $(LANE_VIEWS)

# the late change's levels
# Every own check has a twin with -eco appended, which runs the same recipe on the lane ECO and
# chip ECO with the outputs of their own sign-off runs. The chip's synthesis holds the lanes as
# black boxes and the late change leaves it as it is, so both pairs start from the same one.
OWN_ECO_SETTINGS = OWN_OUT=$(OWN_ECO_OUT) LANE_CONFIG=corr_lane_eco TOP_CONFIG=anticosti_eco \
  LANE_SYNTH_ODB=$(LATE_LANE)/base/1_synth.odb LANE_FINAL_ODB=$(LATE_RESULTS)/6_final.odb \
  TOP_FINAL_ODB=$(CHIP_LATE_RESULTS)/6_final.odb \
  LANE_FLOW_WORK=$(LATE_WORK) LANE_FLOW_VARIANT=late \
  TOP_FLOW_WORK=$(CHIP_LATE_WORK) TOP_FLOW_VARIANT=late TOP_FLOW_LANE_VIEWS=$(LATE_VIEWS) \
  FROZEN_LANE_SYNTH_ODB=$(LANE_RESULTS)/1_synth.odb FROZEN_LANE_FINAL_ODB=$(LANE_FINAL) \
  FROZEN_TOP_FINAL_ODB=$(TOP_FINAL)

# Neither SDC sets a clock-path slew limit. One that does must give its value here, or the clock
# tree check stops.
CLOCK_SLEW_LIMIT ?=

SIGNOFF_MODES = func shift
SIGNOFF_CORNERS = slow fast
OWN_CHECKS = signoff-clock-tree signoff-flat-timing signoff-lane-views signoff-reset-sim signoff-scan-flush \
  signoff-utilization signoff-electromigration signoff-routing-layers
OWN_ECO_CHECKS = $(addsuffix -eco,$(OWN_CHECKS))

.PHONY: signoff signoff-levels signoff-own signoff-own-eco signoff-cases $(OWN_CHECKS) $(OWN_ECO_CHECKS) \
  signoff-cases-clock-tree signoff-cases-flat-timing signoff-cases-reset-sim \
  signoff-cases-scan-flush signoff-cases-utilization signoff-cases-electromigration \
  signoff-cases-routing-layers signoff-scan-flush-lane signoff-scan-flush-chip signoff-topmetal2-space \
  signoff-cases-topmetal2-space

# From a clean checkout: both levels to GDS, the late change at both levels, the command on
# every configuration, the own checks of the frozen levels and of the late change's levels, then
# the hand-off of all four levels.
# Every step runs, so that one run shows every miss, and the steps that wait for nothing else
# run side by side: the chip beside the lane's ECO and the lane's sign-off, each sign-off once
# its level is built. Each chip configuration waits for its lane's run, which its levels check
# reads. The peak is 15 threads.
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed.txt
SIGNOFF_LANE_JOBS = 3
SIGNOFF_TOP_JOBS = 4
SIGNOFF_JOBS_corr_lane = $(SIGNOFF_LANE_JOBS)
SIGNOFF_JOBS_corr_lane_eco = $(SIGNOFF_LANE_JOBS)
SIGNOFF_JOBS_anticosti = $(SIGNOFF_TOP_JOBS)
SIGNOFF_JOBS_anticosti_eco = $(SIGNOFF_TOP_JOBS)
SIGNOFF_STEPS = signoff-build-lane signoff-build-top signoff-build-eco-lane signoff-build-eco-chip \
  $(addprefix signoff-config-,$(SIGNOFF_CONFIGS)) signoff-own-checks signoff-own-checks-eco signoff-antenna-deck \
  signoff-topmetal2-deck signoff-handoff

.PHONY: $(SIGNOFF_STEPS)

signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	@status=0; \
	$(MAKE) --no-print-directory -j 4 -k -Otarget $(SIGNOFF_STEPS) || status=1; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff steps that failed:"; cat $(SIGNOFF_FAILED); status=1; fi; \
	echo "own checks in $(OWN_OUT) and $(OWN_ECO_OUT), hand-off summary in $(HANDOFF_OUT)/handoff_summary.rst"; \
	exit $$status

# Builds run one stage at a time inside, so that each keeps its own thread count.
signoff-build-lane:
	$(MAKE) --no-print-directory -j1 $(LANE_GDS_TARGETS)

signoff-build-top: signoff-build-lane
	$(MAKE) --no-print-directory -j1 $(TOP_GDS_TARGETS)

signoff-build-eco-lane: signoff-build-lane
	$(MAKE) --no-print-directory -j1 $(ECO_GDS_TARGETS)

signoff-build-eco-chip: signoff-build-top signoff-build-eco-lane
	$(MAKE) --no-print-directory -j1 $(CHIP_ECO_TARGETS)

# A configuration that fails is listed, and the steps after it still run. Each run records its
# figures in runs/signoff.csv, and SIGNOFF_RECORD= leaves the file as it is.
SIGNOFF_RECORD ?= --record
signoff-config-corr_lane: signoff-build-lane
signoff-config-corr_lane_eco: signoff-build-eco-lane
signoff-config-anticosti: signoff-build-top signoff-config-corr_lane
signoff-config-anticosti_eco: signoff-build-eco-chip signoff-config-corr_lane_eco
$(addprefix signoff-config-,$(SIGNOFF_CONFIGS)):
	cd $(PROJECT_ROOT) && signoff run signoff/$(@:signoff-config-%=%).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS_$(@:signoff-config-%=%)) \
	  --out $(SIGNOFF_OUT)/$(@:signoff-config-%=%) || echo "$@" >> $(SIGNOFF_FAILED)

# The strict antenna deck reads the four GDS once every level is built, one KLayout session
# for each.
signoff-antenna-deck: signoff-build-eco-chip
	$(MAKE) --no-print-directory signoff-antenna-strict || echo "signoff-antenna-strict" >> $(SIGNOFF_FAILED)

# The own TopMetal2 spacing check reads the same four GDS.
signoff-topmetal2-deck: signoff-build-eco-chip
	$(MAKE) --no-print-directory signoff-topmetal2-space || echo "signoff-topmetal2-space" >> $(SIGNOFF_FAILED)

# Each pair's own checks read the netlists, parasitics and power of that pair's sign-off runs.
# The ECO pair also waits for the frozen pair, because the chip's electromigration session takes
# eight threads, and two at once would pass the peak.
signoff-own-checks: signoff-config-corr_lane signoff-config-anticosti
signoff-own-checks-eco: signoff-config-corr_lane_eco signoff-config-anticosti_eco signoff-own-checks
signoff-own-checks signoff-own-checks-eco:
	@for step in $(addsuffix $(@:signoff-own-checks%=%),$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory -j1 $$step || echo "$$step" >> $(SIGNOFF_FAILED); \
	done

# The hand-off copies the parasitics and reads the workload activity of every sign-off run, and
# makes each view and report afresh. It runs after the own checks, one session of three threads
# at a time, because a chip session takes several GB and the own checks reach the run's peak.
signoff-handoff: $(addprefix signoff-config-,$(SIGNOFF_CONFIGS)) signoff-own-checks-eco
	rm -rf $(HANDOFF_OUT)
	$(MAKE) --no-print-directory -j1 -k handoff $(addprefix handoff-reports-,$(HANDOFF_LEVELS)) \
	  || echo "$@" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff-summary || echo "handoff-summary" >> $(SIGNOFF_FAILED)

signoff-levels:
	@cd $(PROJECT_ROOT) && status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; exit $$status

signoff-own signoff-own-eco:
	@status=0; \
	for step in $(addsuffix $(@:signoff-own%=%),$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "own check failed: $$step"; }; \
	done; exit $$status

$(OWN_ECO_CHECKS):
	@$(MAKE) --no-print-directory $(@:-eco=) $(OWN_ECO_SETTINGS)

# $(call flat_sta,SCRIPT,MODE,CORNER,LOG,SETTINGS)
# Each session first joins the two levels' parasitics at the lane pins into one SPEF.
flat_sta = python3 $(PROJECT_ROOT)/scripts/flat_spef.py --top $(TOP_SPEF_$(3)) --lane $(LANE_SPEF_$(3)) \
  --output $(basename $(4)).spef > $(4) 2>&1 && \
  SIGNOFF_MODE=$(2) CORNER=$(3) TOP_SDC=$(PROJECT_ROOT)/constraints/anticosti.sdc \
  LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) FLAT_SPEF=$(basename $(4)).spef \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(5) sta -no_splash -exit $(PROJECT_ROOT)/scripts/$(1) >> $(4) 2>&1

# $(call expect_failure,LOG,EXPECTED): the log must show every listed reason
expect_failure = missing=0; while read -r pattern; do \
	  grep -Eq "$$pattern" $(1) || { echo "$(1) does not show: $$pattern"; missing=1; }; \
	done < $(2); exit $$missing

# insertion delay, skew and clock tree slew
signoff-clock-tree:
	mkdir -p $(OWN_OUT)
	@if grep -q -- '-clock_path' $(PROJECT_ROOT)/constraints/*.sdc && [ -z "$(CLOCK_SLEW_LIMIT)" ]; then \
	  echo "an SDC limits clock-path slew: give its value as CLOCK_SLEW_LIMIT"; exit 1; fi
	@status=0; \
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS), \
	  $(call flat_sta,clock_tree.tcl,$(mode),$(corner),$(OWN_OUT)/clock_tree_$(mode)_$(corner).log) || status=1; \
	  grep '^clock_tree' $(OWN_OUT)/clock_tree_$(mode)_$(corner).log || grep -m3 Error $(OWN_OUT)/clock_tree_$(mode)_$(corner).log;)) \
	exit $$status

# setup and hold over both levels, each lane under its instance path
signoff-flat-timing:
	mkdir -p $(OWN_OUT)
	@status=0; \
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS), \
	  $(call flat_sta,flat_timing.tcl,$(mode),$(corner),$(OWN_OUT)/flat_timing_$(mode)_$(corner).log,REPORT=$(OWN_OUT)/flat_timing_$(mode)_$(corner).rpt) || status=1; \
	  grep '^flat_timing' $(OWN_OUT)/flat_timing_$(mode)_$(corner).log || grep -m3 Error $(OWN_OUT)/flat_timing_$(mode)_$(corner).log;)) \
	exit $$status

# lane views against the flat lanes, at every lane pin in both modes and at both corners
# Sign-off bounds asynchronous inputs by set_max_delay -ignore_clock_latency, which leaves out
# the clock insertion that a view's check holds, so the scan inputs in functional mode and the
# reset in shift mode read about 1 ns kinder in the view. Neither carries data in that mode,
# and the flat check times both.
LANE_VIEW_WAIVERS_func = --waive scan_in:setup
LANE_VIEW_WAIVERS_shift = --waive rst_n:setup
TOP_SIGNOFF_ODB = $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.odb

# $(call view_pins,MODE,CORNER,PINS,LOG,SETTINGS)
view_pins = SIGNOFF_MODE=$(1) CORNER=$(2) TOP_SDC=$(PROJECT_ROOT)/constraints/anticosti.sdc \
  LANE_VIEW=$(TOP_FLOW_LANE_VIEWS)/corr_lane_$(2).lib TOP_ODB=$(TOP_SIGNOFF_ODB) TOP_SPEF=$(TOP_SPEF_$(2)) \
  PINS=$(3) $(5) openroad -no_splash -threads 2 -exit $(PROJECT_ROOT)/scripts/lane_pins.tcl > $(4) 2>&1

signoff-lane-views:
	mkdir -p $(OWN_OUT)
	@status=0; pids=""; \
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS), \
	  ( $(call flat_sta,lane_pins.tcl,$(mode),$(corner),$(OWN_OUT)/lane_pins_flat_$(mode)_$(corner).log,PINS=$(OWN_OUT)/lane_pins_flat_$(mode)_$(corner).tsv) ) & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS), \
	  ( $(call view_pins,$(mode),$(corner),$(OWN_OUT)/lane_pins_view_$(mode)_$(corner).tsv,$(OWN_OUT)/lane_pins_view_$(mode)_$(corner).log) ) & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS), \
	  python3 $(PROJECT_ROOT)/scripts/view_check.py --label "$(mode) $(corner)" $(LANE_VIEW_WAIVERS_$(mode)) \
	    --flat $(OWN_OUT)/lane_pins_flat_$(mode)_$(corner).tsv --view $(OWN_OUT)/lane_pins_view_$(mode)_$(corner).tsv \
	    > $(OWN_OUT)/lane_views_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -v waived $(OWN_OUT)/lane_views_$(mode)_$(corner).log;)) \
	exit $$status

# strict antenna deck
# The kit's antenna deck counts a diode that only a higher metal joins, so the sign-off tool's
# closing notes give a stricter copy, which is made here at run time from the kit's own deck.
# The notes let a ratio up to 220 stand, and an SRAM input is held to the kit's 200.
PYTHON_EXE ?= python3
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT = $(SIGNOFF_OUT)/antenna_strict
ANTENNA_LEVELS = corr_lane corr_lane_eco anticosti anticosti_eco
ANTENNA_GDS_corr_lane = $(LANE_FILLED_GDS)
ANTENNA_GDS_corr_lane_eco = $(LATE_RESULTS)/6_final_filled.gds
ANTENNA_GDS_anticosti = $(TOP_FINISHED_GDS)
ANTENNA_GDS_anticosti_eco = $(CHIP_LATE_RESULTS)/6_finished.gds
ANTENNA_TOP_corr_lane = corr_lane
ANTENNA_TOP_corr_lane_eco = corr_lane
ANTENNA_TOP_anticosti = anticosti
ANTENNA_TOP_anticosti_eco = anticosti

$(ANTENNA_OUT)/antenna.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	grep -q '"d" => diode' $@

signoff-antenna-strict: $(ANTENNA_OUT)/antenna.drc
	@status=0; pids=""; \
	$(foreach level,$(ANTENNA_LEVELS), \
	  ( klayout -b -r $< -rd input=$(ANTENNA_GDS_$(level)) -rd topcell=$(ANTENNA_TOP_$(level)) \
	    -rd report=$(ANTENNA_OUT)/$(level).lyrdb > $(ANTENNA_OUT)/$(level).log 2>&1 ) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach level,$(ANTENNA_LEVELS), \
	  $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/antenna_strict.py --label $(level) --gds $(ANTENNA_GDS_$(level)) \
	    --report $(ANTENNA_OUT)/$(level).lyrdb > $(ANTENNA_OUT)/$(level)_sites.log 2>&1 || status=1; \
	  cat $(ANTENNA_OUT)/$(level)_sites.log;) \
	exit $$status

# TopMetal2 beside a wide line (the kit's rule TM2.bR) with shielding off, since the kit's deck
# reports no pair under its default shielding; one KLayout session for each of the four GDS.
# $(call topmetal2_space,LABEL,GDS,TOP CELL,OUTPUT STEM): passes only on its own line of no pairs
TOPMETAL2_OUT = $(SIGNOFF_OUT)/topmetal2_space
TOPMETAL2_RULES = $(KIT_DECKS)/sg13g2_tech_default.json
# A chip must show its wide lines (core ring and stripes); a lane draws no TopMetal2.
TOPMETAL2_MIN_WIDE_anticosti = 1
TOPMETAL2_MIN_WIDE_anticosti_eco = 1
TOPMETAL2_MIN_WIDE_case = 1
topmetal2_space = klayout -b -r $(PROJECT_ROOT)/scripts/topmetal2_wide_space.drc -rd input=$(2) -rd topcell=$(3) \
	  -rd report=$(4).lyrdb -rd rules=$(TOPMETAL2_RULES) -rd min_wide=$(or $(TOPMETAL2_MIN_WIDE_$(1)),0) > $(4).log 2>&1; \
	grep '^topmetal2_wide_space' $(4).log; \
	if grep -q '^topmetal2_wide_space PAIRS 0$$' $(4).log; then echo "topmetal2_wide_space $(1) PASS"; \
	else echo "topmetal2_wide_space $(1) FAIL"; grep -m 3 ERROR $(4).log || tail -3 $(4).log; false; fi

signoff-topmetal2-space:
	mkdir -p $(TOPMETAL2_OUT)
	@status=0; pids=""; \
	$(foreach level,$(ANTENNA_LEVELS), \
	  ( $(call topmetal2_space,$(level),$(ANTENNA_GDS_$(level)),$(ANTENNA_TOP_$(level)),$(TOPMETAL2_OUT)/$(level)) ) \
	    > $(TOPMETAL2_OUT)/$(level)_result.log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(addprefix $(TOPMETAL2_OUT)/,$(addsuffix _result.log,$(ANTENNA_LEVELS))); \
	exit $$status

# four-state simulations
# Flop and latch outputs get 0.1 ns in a run-time copy of the kit's models, because with
# zero-delay cells Icarus can let a flop behind a clock buffer take its neighbour's new value.
SIM_CELLS = $(OWN_OUT)/sg13g2_stdcell_qdelay.v
SIM_MODELS = $(SIM_CELLS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PROJECT_ROOT)/scripts/bondpad_70x70.v

$(SIM_CELLS): $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(OWN_OUT)
	sed -E '/^module sg13g2_(s?df|dl)/,/^endmodule/ s/buf \((Q|Q_N), /buf #(0.1) (\1, /' $< > $@

# $(call icarus,OUTPUT,SOURCES,DEFINES): the kit's models print a 'sorry' for each ifnone path
icarus = iverilog -g2012 -DFUNCTIONAL $(3) -o $(1) $(2) $(SIM_MODELS) > $(1).log 2>&1 \
  || { grep -v "sorry: ifnone" $(1).log | head -20; exit 1; }

# $(call vvp_run,IMAGE,LOG,PLUSARGS,NAME): a run passes only on its own PASS line
vvp_run = timeout 10800 vvp -n $(1) $(3) > $(2) 2>&1; grep '^$(4)' $(2); grep -q '^$(4) .*PASS' $(2)

RESET_SIM = $(OWN_OUT)/reset_sim
signoff-reset-sim: $(SIM_CELLS)
	mkdir -p $(RESET_SIM)
	$(call icarus,$(RESET_SIM)/lane.vvp,$(PROJECT_ROOT)/scripts/reset_sim_lane.sv $(LANE_NETLIST))
	$(call icarus,$(RESET_SIM)/chip.vvp,$(PROJECT_ROOT)/scripts/reset_sim_chip.sv $(TOP_NETLIST) $(LANE_NETLIST))
	@status=0; \
	$(call vvp_run,$(RESET_SIM)/lane.vvp,$(RESET_SIM)/lane_run.log,,reset_sim lane) || status=1; \
	$(call vvp_run,$(RESET_SIM)/chip.vvp,$(RESET_SIM)/chip_run.log,,reset_sim chip) || status=1; \
	exit $$status

# scan flush: chain lengths traced in the layouts, then a pattern through every chain
SCAN_FLUSH = $(OWN_OUT)/scan_flush
# $(call scan_plusargs,CHAINS FILE)
scan_plusargs = $$(awk '{ sub(/.*\[/, "", $$2); sub(/\]/, "", $$2); \
  k = ($$2 ~ /^[0-9]+$$/) ? $$2 : 0; printf "+length%d=%s +inverted%d=%s ", k, $$4, k, $$6 }' $(1))

signoff-scan-flush:
	@status=0; \
	$(MAKE) --no-print-directory signoff-scan-flush-lane || status=1; \
	$(MAKE) --no-print-directory signoff-scan-flush-chip || status=1; \
	exit $$status

signoff-scan-flush-lane: $(SIM_CELLS)
	mkdir -p $(SCAN_FLUSH)
	SCAN_ODB=$(LANE_FINAL_ODB) SCAN_CHAINS=$(SCAN_FLUSH)/lane_chains.txt \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/scan_chains.tcl > $(SCAN_FLUSH)/lane_chains.log 2>&1 \
	  || { tail -3 $(SCAN_FLUSH)/lane_chains.log; exit 1; }
	$(call icarus,$(SCAN_FLUSH)/lane.vvp,$(PROJECT_ROOT)/scripts/scan_flush.sv $(LANE_NETLIST))
	@$(call vvp_run,$(SCAN_FLUSH)/lane.vvp,$(SCAN_FLUSH)/lane_run.log,$(call scan_plusargs,$(SCAN_FLUSH)/lane_chains.txt),scan_flush)

# the top's chains pass through the lanes, so the lane's chain is traced first
signoff-scan-flush-chip: $(SIM_CELLS)
	mkdir -p $(SCAN_FLUSH)
	SCAN_ODB=$(LANE_FINAL_ODB) SCAN_CHAINS=$(SCAN_FLUSH)/lane_chains.txt \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/scan_chains.tcl > $(SCAN_FLUSH)/lane_chains.log 2>&1 \
	  || { tail -3 $(SCAN_FLUSH)/lane_chains.log; exit 1; }
	SCAN_ODB=$(TOP_FINAL_ODB) SCAN_CHAINS=$(SCAN_FLUSH)/chip_chains.txt LANE_CHAINS=$(SCAN_FLUSH)/lane_chains.txt \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/scan_chains.tcl > $(SCAN_FLUSH)/chip_chains.log 2>&1 \
	  || { tail -3 $(SCAN_FLUSH)/chip_chains.log; exit 1; }
	$(call icarus,$(SCAN_FLUSH)/chip.vvp,$(PROJECT_ROOT)/scripts/scan_flush.sv $(TOP_NETLIST) $(LANE_NETLIST),-DCHIP)
	@$(call vvp_run,$(SCAN_FLUSH)/chip.vvp,$(SCAN_FLUSH)/chip_run.log,$(call scan_plusargs,$(SCAN_FLUSH)/chip_chains.txt),scan_flush)

# all cells and SRAMs over the chip core, lanes counted by their contents; the late change's pair
# also reads the frozen pair, whose outline and synthesis it keeps
FROZEN_LANE_SYNTH_ODB ?=
FROZEN_LANE_FINAL_ODB ?=
FROZEN_TOP_FINAL_ODB ?=
utilization_frozen = $(if $(FROZEN_LANE_SYNTH_ODB),FROZEN_LANE_SYNTH_ODB=$(FROZEN_LANE_SYNTH_ODB) \
  FROZEN_LANE_FINAL_ODB=$(FROZEN_LANE_FINAL_ODB) FROZEN_TOP_FINAL_ODB=$(FROZEN_TOP_FINAL_ODB))
signoff-utilization:
	mkdir -p $(OWN_OUT)
	LANE_SYNTH_ODB=$(LANE_SYNTH_ODB) LANE_FINAL_ODB=$(LANE_FINAL_ODB) \
	  TOP_SYNTH_ODB=$(TOP_SYNTH_ODB) TOP_FINAL_ODB=$(TOP_FINAL_ODB) $(utilization_frozen) \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/utilization.tcl > $(OWN_OUT)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization' $(OWN_OUT)/utilization.log || tail -3 $(OWN_OUT)/utilization.log; exit $$status

# grid and supply pad currents against the technology LEF's DC limits, the lane first, since the
# top draws each lane's power from the lane's own figure
EM_OUT = $(OWN_OUT)/electromigration
# $(call em_lane,LOG NAME,SETTINGS) and $(call em_top,LOG NAME,SETTINGS): the script in the flow
# setting of the level's final database
em_lane = $(call orfs_script,corr_lane,$(LANE_FLOW_WORK),$(PROJECT_ROOT)/scripts/electromigration.tcl,$(1),\
  FLOW_VARIANT=$(LANE_FLOW_VARIANT) EM_ODB=$(notdir $(LANE_FINAL_ODB)) EM_SDC=$(basename $(notdir $(LANE_FINAL_ODB))).sdc $(2))
em_top = $(call orfs_script,anticosti,$(TOP_FLOW_WORK),$(PROJECT_ROOT)/scripts/electromigration.tcl,$(1),\
  NUM_CORES=$(TOP_CORES) LANE_VIEWS=$(TOP_FLOW_LANE_VIEWS) FLOW_VARIANT=$(TOP_FLOW_VARIANT) \
  EM_ODB=$(notdir $(TOP_FINAL_ODB)) EM_SDC=$(basename $(notdir $(TOP_FINAL_ODB))).sdc $(2))

signoff-electromigration:
	mkdir -p $(EM_OUT)
	@status=0; \
	$(call em_lane,signoff_electromigration,EM_OUT=$(EM_OUT)/corr_lane POWER_TABLE=$(LANE_POWER_TABLE)) \
	  > $(EM_OUT)/corr_lane.log 2>&1 || status=1; \
	grep '^electromigration' $(EM_OUT)/corr_lane.log || tail -3 $(EM_OUT)/corr_lane.log; \
	lane_power=$$(awk '/^electromigration corr_lane power_w/ { print $$4 }' $(EM_OUT)/corr_lane.log); \
	if [ -z "$$lane_power" ]; then echo "no lane power in $(EM_OUT)/corr_lane.log"; exit 1; fi; \
	$(call em_top,signoff_electromigration,EM_OUT=$(EM_OUT)/anticosti LANE_POWER=$$lane_power POWER_TABLE=$(TOP_POWER_TABLE)) \
	  > $(EM_OUT)/anticosti.log 2>&1 || status=1; \
	grep '^electromigration' $(EM_OUT)/anticosti.log || tail -3 $(EM_OUT)/anticosti.log; \
	exit $$status

# signal and clock wiring of both levels, pins aside
ROUTING_TOP_LAYER = TopMetal1
ROUTING_ODB_lane = $(LANE_FINAL_ODB)
ROUTING_ODB_chip = $(TOP_FINAL_ODB)
signoff-routing-layers:
	mkdir -p $(OWN_OUT)
	@status=0; \
	$(foreach level,lane chip, \
	  ROUTING_ODB=$(ROUTING_ODB_$(level)) ROUTING_TOP_LAYER=$(ROUTING_TOP_LAYER) \
	    openroad -no_splash -exit $(PROJECT_ROOT)/scripts/routing_layers.tcl > $(OWN_OUT)/routing_layers_$(level).log 2>&1 || status=1; \
	  grep '^routing_layers' $(OWN_OUT)/routing_layers_$(level).log || tail -3 $(OWN_OUT)/routing_layers_$(level).log;) \
	exit $$status

# Each own check must fail on its bad input in tests/cases, for every reason listed beside it.
CASES_OUT = $(OWN_OUT)/cases
CASES = $(PROJECT_ROOT)/tests/cases
SCAN_CASE_ODB ?= $(LANE_FINAL_ODB)

signoff-cases:
	@status=0; \
	for step in clock-tree flat-timing lane-views reset-sim scan-flush utilization electromigration routing-layers \
	  topmetal2-space; do \
	  $(MAKE) --no-print-directory signoff-cases-$$step || { status=1; echo "bad case not seen failing: $$step"; }; \
	done; exit $$status

signoff-cases-clock-tree:
	mkdir -p $(CASES_OUT)
	! $(call flat_sta,clock_tree.tcl,func,slow,$(CASES_OUT)/clock_tree.log,TOP_SDC=$(CASES)/clock_tree_late.sdc CLOCK_SLEW_LIMIT=0.01)
	grep FAIL $(CASES_OUT)/clock_tree.log
	@$(call expect_failure,$(CASES_OUT)/clock_tree.log,$(CASES)/clock_tree_late.expected)

signoff-cases-flat-timing: LANE_SPEF_slow = $(CASES)/flat_timing_empty.spef
signoff-cases-flat-timing:
	mkdir -p $(CASES_OUT)
	! $(call flat_sta,flat_timing.tcl,func,slow,$(CASES_OUT)/flat_timing.log,TOP_SDC=$(CASES)/flat_timing_tight.sdc REPORT=$(CASES_OUT)/flat_timing.rpt)
	grep FAIL $(CASES_OUT)/flat_timing.log
	@$(call expect_failure,$(CASES_OUT)/flat_timing.log,$(CASES)/flat_timing_tight.expected)

# The case view session derates the lane views' checks by 0.9, so that they read kinder than
# the flat lanes of the last signoff-lane-views run.
signoff-cases-lane-views:
	mkdir -p $(CASES_OUT)
	test -s $(OWN_OUT)/lane_pins_flat_func_slow.tsv
	$(call view_pins,func,slow,$(CASES_OUT)/lane_pins_view.tsv,$(CASES_OUT)/lane_pins_view.log,TOP_SDC=$(CASES)/lane_views_kinder.sdc)
	! python3 $(PROJECT_ROOT)/scripts/view_check.py --label "func slow" $(LANE_VIEW_WAIVERS_func) \
	  --flat $(OWN_OUT)/lane_pins_flat_func_slow.tsv --view $(CASES_OUT)/lane_pins_view.tsv > $(CASES_OUT)/lane_views.log 2>&1
	@$(call expect_failure,$(CASES_OUT)/lane_views.log,$(CASES)/lane_views_kinder.expected)

signoff-cases-reset-sim: $(SIM_CELLS)
	mkdir -p $(CASES_OUT)
	$(call icarus,$(CASES_OUT)/reset_lane.vvp,$(PROJECT_ROOT)/scripts/reset_sim_lane.sv $(LANE_NETLIST))
	$(call icarus,$(CASES_OUT)/reset_chip.vvp,$(PROJECT_ROOT)/scripts/reset_sim_chip.sv $(TOP_NETLIST) $(LANE_NETLIST))
	! { $(call vvp_run,$(CASES_OUT)/reset_lane.vvp,$(CASES_OUT)/reset_lane.log,$$(cat $(CASES)/reset_sim_none.args),reset_sim lane); }
	! { $(call vvp_run,$(CASES_OUT)/reset_chip.vvp,$(CASES_OUT)/reset_chip.log,$$(cat $(CASES)/reset_sim_none.args),reset_sim chip); }
	cat $(CASES_OUT)/reset_lane.log $(CASES_OUT)/reset_chip.log > $(CASES_OUT)/reset_sim.log
	@$(call expect_failure,$(CASES_OUT)/reset_sim.log,$(CASES)/reset_sim_none.expected)

# a cut chain must stop the trace, and a flop without scan enable must stop the flush
signoff-cases-scan-flush: $(SIM_CELLS)
	mkdir -p $(CASES_OUT)
	$(foreach fault,cut enable,FAULT=$(fault) STITCHED_ODB=$(SCAN_CASE_ODB) BROKEN_ODB=$(CASES_OUT)/scan_$(fault).odb \
	  BROKEN_NETLIST=$(CASES_OUT)/scan_$(fault).v openroad -no_splash -exit $(CASES)/scan_flush_break.tcl \
	  > $(CASES_OUT)/scan_$(fault)_break.log 2>&1$(newline))
	! SCAN_ODB=$(CASES_OUT)/scan_cut.odb SCAN_CHAINS=$(CASES_OUT)/scan_cut_chains.txt \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/scan_chains.tcl > $(CASES_OUT)/scan_cut.log 2>&1
	SCAN_ODB=$(CASES_OUT)/scan_enable.odb SCAN_CHAINS=$(CASES_OUT)/scan_enable_chains.txt \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/scan_chains.tcl > $(CASES_OUT)/scan_enable_chains.log 2>&1
	$(call icarus,$(CASES_OUT)/scan_enable.vvp,$(PROJECT_ROOT)/scripts/scan_flush.sv $(CASES_OUT)/scan_enable.v)
	! { $(call vvp_run,$(CASES_OUT)/scan_enable.vvp,$(CASES_OUT)/scan_enable.log,$(call scan_plusargs,$(CASES_OUT)/scan_enable_chains.txt),scan_flush); }
	cat $(CASES_OUT)/scan_cut.log $(CASES_OUT)/scan_enable.log > $(CASES_OUT)/scan_flush.log
	@$(call expect_failure,$(CASES_OUT)/scan_flush.log,$(CASES)/scan_flush_break.expected)

signoff-cases-utilization:
	mkdir -p $(CASES_OUT)
	SOURCE_ODB=$(TOP_SYNTH_ODB) DAMAGED_ODB=$(CASES_OUT)/top_extra_cells.odb \
	  openroad -no_splash -exit $(CASES)/utilization_extra_cells.tcl > $(CASES_OUT)/utilization_damage.log 2>&1
	! LANE_SYNTH_ODB=$(LANE_SYNTH_ODB) LANE_FINAL_ODB=$(LANE_FINAL_ODB) \
	  TOP_SYNTH_ODB=$(CASES_OUT)/top_extra_cells.odb TOP_FINAL_ODB=$(TOP_FINAL_ODB) \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/utilization.tcl > $(CASES_OUT)/utilization.log 2>&1
	grep '^utilization' $(CASES_OUT)/utilization.log
	@$(call expect_failure,$(CASES_OUT)/utilization.log,$(CASES)/utilization_extra_cells.expected)
	SOURCE_ODB=$(TOP_FINAL_ODB) DAMAGED_ODB=$(CASES_OUT)/top_outline_moved.odb \
	  openroad -no_splash -exit $(CASES)/utilization_outline_moved.tcl > $(CASES_OUT)/utilization_outline_damage.log 2>&1
	! LANE_SYNTH_ODB=$(LATE_LANE)/base/1_synth.odb LANE_FINAL_ODB=$(LATE_RESULTS)/6_final.odb \
	  TOP_SYNTH_ODB=$(TOP_SYNTH_ODB) TOP_FINAL_ODB=$(CASES_OUT)/top_outline_moved.odb \
	  FROZEN_LANE_SYNTH_ODB=$(LANE_SYNTH_ODB) FROZEN_LANE_FINAL_ODB=$(LANE_FINAL_ODB) FROZEN_TOP_FINAL_ODB=$(TOP_FINAL_ODB) \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/utilization.tcl > $(CASES_OUT)/utilization_outline.log 2>&1
	grep '^utilization' $(CASES_OUT)/utilization_outline.log
	@$(call expect_failure,$(CASES_OUT)/utilization_outline.log,$(CASES)/utilization_outline_moved.expected)

signoff-cases-electromigration:
	mkdir -p $(CASES_OUT)
	! $(call em_lane,case_electromigration,EM_OUT=$(CASES_OUT)/electromigration LEVEL_SDC=$(CASES)/electromigration_fast_clock.sdc POWER_TABLE=) \
	  > $(CASES_OUT)/electromigration.log 2>&1
	grep '^electromigration' $(CASES_OUT)/electromigration.log
	@$(call expect_failure,$(CASES_OUT)/electromigration.log,$(CASES)/electromigration_fast_clock.expected)

signoff-cases-routing-layers:
	mkdir -p $(CASES_OUT)
	SOURCE_ODB=$(TOP_FINAL_ODB) DAMAGED_ODB=$(CASES_OUT)/routing_topmetal2.odb \
	  openroad -no_splash -exit $(CASES)/routing_layers_topmetal2.tcl > $(CASES_OUT)/routing_layers_damage.log 2>&1
	! ROUTING_ODB=$(CASES_OUT)/routing_topmetal2.odb ROUTING_TOP_LAYER=$(ROUTING_TOP_LAYER) \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/routing_layers.tcl > $(CASES_OUT)/routing_layers.log 2>&1
	grep '^routing_layers' $(CASES_OUT)/routing_layers.log
	@$(call expect_failure,$(CASES_OUT)/routing_layers.log,$(CASES)/routing_layers_topmetal2.expected)

# the core ring's two sides 3 um apart, written at run time beside three pairs that may stand
signoff-cases-topmetal2-space:
	mkdir -p $(CASES_OUT)
	$(PYTHON_EXE) $(CASES)/topmetal2_close_rings.py $(CASES_OUT)/topmetal2_close_rings.gds
	! { $(call topmetal2_space,case,$(CASES_OUT)/topmetal2_close_rings.gds,topmetal2_close_rings,$(CASES_OUT)/topmetal2_close_rings); } \
	  > $(CASES_OUT)/topmetal2_space.log 2>&1
	cat $(CASES_OUT)/topmetal2_space.log
	@$(call expect_failure,$(CASES_OUT)/topmetal2_space.log,$(CASES)/topmetal2_close_rings.expected)
