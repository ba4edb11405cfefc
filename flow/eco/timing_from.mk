# Setup repair by sizing alone on the routed level in $(TIMING_FROM), timed
# with the constraints in $(TIMING_SDC) on the slow extraction in
# $(TIMING_SPEF): the sizing stage, then the ECO's route and finish stages.
# The scan chains, the abstract and the synthesis netlist are the routed
# level's.
TIMING_MARGIN ?= 0.3
$(BUILD)/timing.inputs: flow/eco/timing.tcl flow/eco/common.tcl flow/eco/settings.tcl flow/common.tcl flow/corners.tcl \
    $(SDC) $(LAYOUT_HOOKS) $(LEVEL_FILES) $(TIMING_FROM)/final.def $(TIMING_SDC) $(TIMING_SPEF) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(TIMING_MARGIN) $(CLK_PERIOD))
$(BUILD)/eco_1_patch.odb: $(BUILD)/timing.inputs
	$(call layout,flow/eco/timing.tcl,eco_1_patch,START=$(TIMING_FROM) MARGIN=$(TIMING_MARGIN) TIMING_SDC=$(TIMING_SDC) TIMING_SPEF=$(TIMING_SPEF))
	@grep -E '^eco:' $(BUILD)/logs/eco_1_patch.log

# the router's thread count is pinned, so that its result repeats
$(BUILD)/eco_2_route.inputs: flow/eco/route.tcl $(BUILD)/timing.inputs FORCE
	$(call stamp)
$(BUILD)/eco_2_route.odb: THREADS = 8
$(BUILD)/eco_2_route.odb: $(BUILD)/eco_2_route.inputs $(BUILD)/eco_1_patch.odb
	$(call layout,flow/eco/route.tcl,eco_2_route)

$(BUILD)/11_final.inputs: flow/eco/finish.tcl $(BUILD)/eco_2_route.inputs FORCE
	$(call stamp)
$(BUILD)/final.def: $(BUILD)/11_final.inputs $(BUILD)/eco_2_route.odb flow/def_vias.py
	$(call layout,flow/eco/finish.tcl,11_final)
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	cp $(TIMING_FROM)/chains.json $(BUILD)/chains.json
	cp $(TIMING_FROM)/$(LEVEL).lef $(BUILD)/$(LEVEL).lef
	cp $(TIMING_FROM)/synth.v $(BUILD)/synth.v
