FINISH_SCRIPT = $(PROJECT_ROOT)/flow/anticosti/finish_gds.py
FINISH_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -zz -n sg13g2

# $(call finish_gds,IN,OUT,SETTINGS): seal ring and fill drawn into the top cell of IN
finish_gds = $(FINISH_KLAYOUT) -r $(FINISH_SCRIPT) -rd input=$(1) -rd output=$(2) $(3)

TOP_FINISH_LOG = $(TOP_WORK)/logs/ihp-sg13g2/anticosti/$(TOP_FINAL_VARIANT)/6_finish_gds.log
TOP_FINISHED_GDS = $(TOP_FINAL_RESULTS)/6_finished.gds

# The lane's abstract leaves its west 4.8 um open up to TopMetal1, and the chip's TopMetal2
# stripes cross the lanes, so the lane's metal fill stays 5 um inside its edge and below
# TopMetal2. Its device fill comes within 0.5 um of the edge, since the chip's cells keep
# their 4 um halo from the lanes.
LANE_FINISH_LOG = $(LANE_WORK)/logs/ihp-sg13g2/corr_lane/eco/6_finish_gds.log
LANE_FINISH_SETTINGS = -rd topcell=corr_lane -rd seal=0 -rd margin=5 -rd device_margin=0.5 \
  -rd layers=Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1

# The lanes hold nothing on TopMetal2, which the chip fills over them. The chip's GatPoly bars
# are 2.0 um wide, since with the lane's 1.4 um the die's GatPoly came to 14.72% against the
# kit's global minimum of 15% (top 16).
TOP_FINISH_SETTINGS = -rd topcell=anticosti -rd open=corr_lane:TopMetal2 -rd poly_width=2.0

.PHONY: top-finish-gds lane-finish-gds

# the flow's GDS stays as streamed, and the finished copy is the one signed off
top-finish-gds: $(TOP_FINISHED_GDS)

$(TOP_FINISHED_GDS): $(TOP_GDS) $(FINISH_SCRIPT)
	mkdir -p $(dir $(TOP_FINISH_LOG))
	$(call finish_gds,$(TOP_GDS),$(TOP_FINAL_RESULTS)/6_finishing.gds,$(TOP_FINISH_SETTINGS)) \
	  > $(TOP_FINISH_LOG) 2>&1 || { tail -n 20 $(TOP_FINISH_LOG); exit 1; }
	mv $(TOP_FINAL_RESULTS)/6_finishing.gds $@

lane-finish-gds: $(LANE_FILLED_GDS)

$(LANE_FILLED_GDS): $(LANE_GDS) $(FINISH_SCRIPT)
	mkdir -p $(dir $(LANE_FINISH_LOG))
	$(call finish_gds,$(LANE_GDS),$(LANE_ECO_RESULTS)/6_final_filling.gds,$(LANE_FINISH_SETTINGS)) \
	  > $(LANE_FINISH_LOG) 2>&1 || { tail -n 20 $(LANE_FINISH_LOG); exit 1; }
	mv $(LANE_ECO_RESULTS)/6_final_filling.gds $(LANE_FILLED_GDS)
