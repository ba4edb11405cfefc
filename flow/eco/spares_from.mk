# A release's changes made in metal alone on the routed release in
# $(SPARES_FROM), through its spare cells: the changed points from both
# releases' synthesis netlists, what each point asks for (a revision bit to
# move, a register to release from reset, or a point that the release's patch
# answers), and the stage.
$(BUILD)/points.txt: $(SPARES_FROM)/synth.v $(BUILD)/synth.v scripts/eco_points.py flow/eco/netlist.py
	$(call changed_points,$(SPARES_FROM)/synth.v,$(BUILD)/synth.v,$(BUILD)/points,$@)

$(BUILD)/spares.moves: $(BUILD)/points.txt $(BUILD)/synth.v $(SPARES_FROM)/final.def $(SPARES_ANSWERED) \
    scripts/eco_points.py flow/eco/netlist.py
	mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/eco_points.py bits --points $(BUILD)/points.txt --routed $(SPARES_FROM)/final.v \
	  --new $(BUILD)/synth.v --lef $(CELL_LEF) $(MACRO_LEFS) --answered $(SPARES_ANSWERED) --resets --out $@ \
	  > $(BUILD)/reports/spares_points.txt || { cat $(BUILD)/reports/spares_points.txt; exit 1; }
	head -1 $(BUILD)/reports/spares_points.txt

$(BUILD)/spares.inputs: flow/eco/spare_patch.tcl flow/eco/settings.tcl flow/common.tcl flow/$(LEVEL)/settings.tcl $(SDC) \
    $(LAYOUT_HOOKS) $(SPARES_PATCH) $(BUILD)/spares.moves $(SPARES_FROM)/final.def FORCE
	$(call stamp,$(LAYOUT_VERSION) $(SPARES_RESET_GROUP))

# the router's thread count is pinned, so that its result repeats
$(BUILD)/final.def: THREADS = 4
$(BUILD)/final.def: $(BUILD)/spares.inputs flow/def_vias.py
	$(call layout,flow/eco/spare_patch.tcl,11_final,START=$(SPARES_FROM) MOVES=$(BUILD)/spares.moves \
	  PATCH=$(SPARES_PATCH) RELEASE_GROUP=$(SPARES_RESET_GROUP))
	@grep -E '^spares: [0-9]' $(BUILD)/logs/11_final.log
	@if [ ! -f $(BUILD)/reports/spares_route_drc.rpt ] || [ -s $(BUILD)/reports/spares_route_drc.rpt ]; then \
	  echo "FAIL  the router left violations, or no report, in $(BUILD)/reports/spares_route_drc.rpt"; exit 1; fi
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	cp $(SPARES_FROM)/chains.json $(BUILD)/chains.json
	cp $(SPARES_FROM)/$(LEVEL).lef $(BUILD)/$(LEVEL).lef
