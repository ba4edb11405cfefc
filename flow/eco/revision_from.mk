# The revision bits that a release changes, moved in metal alone on the
# routed release in $(REVISION_FROM): the changed points from both releases'
# synthesis netlists, the loads that each bit moves between its tie cells,
# and the stage.
$(BUILD)/points.txt: $(REVISION_FROM)/synth.v $(BUILD)/synth.v scripts/eco_points.py flow/eco/netlist.py
	$(call changed_points,$(REVISION_FROM)/synth.v,$(BUILD)/synth.v,$(BUILD)/points,$@)

$(BUILD)/revision.moves: $(BUILD)/points.txt $(BUILD)/synth.v $(REVISION_FROM)/final.def scripts/eco_points.py flow/eco/netlist.py
	mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/eco_points.py bits --points $(BUILD)/points.txt --routed $(REVISION_FROM)/final.v \
	  --new $(BUILD)/synth.v --lef $(CELL_LEF) $(MACRO_LEFS) --out $@ > $(BUILD)/reports/revision_bits.txt \
	  || { cat $(BUILD)/reports/revision_bits.txt; exit 1; }
	cat $(BUILD)/reports/revision_bits.txt

$(BUILD)/revision.inputs: flow/eco/revision.tcl flow/common.tcl flow/$(LEVEL)/settings.tcl $(SDC) $(LAYOUT_HOOKS) \
    $(BUILD)/revision.moves $(REVISION_FROM)/final.def FORCE
	$(call stamp,$(LAYOUT_VERSION))

# the router's thread count is pinned, so that its result repeats
$(BUILD)/final.def: THREADS = 4
$(BUILD)/final.def: $(BUILD)/revision.inputs flow/def_vias.py
	$(call layout,flow/eco/revision.tcl,11_final,START=$(REVISION_FROM) MOVES=$(BUILD)/revision.moves)
	@grep -E '^revision' $(BUILD)/logs/11_final.log
	@if [ ! -f $(BUILD)/reports/revision_route_drc.rpt ] || [ -s $(BUILD)/reports/revision_route_drc.rpt ]; then \
	  echo "FAIL  the router left violations, or no report, in $(BUILD)/reports/revision_route_drc.rpt"; exit 1; fi
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	cp $(REVISION_FROM)/chains.json $(BUILD)/chains.json
	cp $(REVISION_FROM)/$(LEVEL).lef $(BUILD)/$(LEVEL).lef
