# release 1.2: the revision bits that the release changes, moved in metal
# alone on the routed release 1.1 top
REVISION_RELEASE := r1.2
REVISION_SOURCE := build/$(REVISION_RELEASE)
REVISION_START := build/top_eco
REVISION_TOP := build/top_rev
TILE_GDS ?= build/tile/final.gds

# the release's synthesis and its changed points, in the ECO's own mode
REVISION_SYNTH_MAKE = $(MAKE) LEVEL=vpa_top ECO=1 BUILD=$(REVISION_TOP) FROZEN=$(REVISION_START) SPARES_FROM= \
  DESIGN_JSON=$(REVISION_SOURCE)/design.json
# the stages, beside the release 1.1 ECO that they start from
REVISION_MAKE = $(MAKE) LEVEL=vpa_top ECO=1 BUILD=$(REVISION_START) FROZEN=build/top SPARES_FROM= DESIGN_JSON=build/r1.1/design.json

.PHONY: revision-top
revision-top:
	$(MAKE) eco-top
	$(MAKE) release-source RELEASE=$(REVISION_RELEASE)
	$(REVISION_SYNTH_MAKE) $(REVISION_TOP)/points.txt
	$(REVISION_MAKE) $(REVISION_TOP)/final.gds

# the point reader fails on a point left open and on a run without an
# answer, and the stage on a point that no revision bit makes, on release
# 1.1's routed top and release 1.2's synthesis
POINTS_BAD := tests/cases/points_bad
.PHONY: revision-points-fails
revision-points-fails:
	$(MAKE) release-1.1
	$(MAKE) revision-top
	mkdir -p build/syn
	if $(PYTHON_EXE) scripts/eco_points.py read --report $(POINTS_BAD)/undecided.json --status 1 \
	    --netlist $(POINTS_BAD)/new.v --out build/syn/points_undecided.txt > build/syn/points_undecided.log 2>&1; then \
	  echo "the point reader passed a report with an undecided point"; exit 1; fi
	grep -q 'undecided points: 1' build/syn/points_undecided.log
	if $(PYTHON_EXE) scripts/eco_points.py read --report $(POINTS_BAD)/no_answer.json --status 2 \
	    --netlist $(POINTS_BAD)/new.v --out build/syn/points_no_answer.txt > build/syn/points_no_answer.log 2>&1; then \
	  echo "the point reader passed a run without an answer"; exit 1; fi
	grep -q 'no answer' build/syn/points_no_answer.log
	if $(PYTHON_EXE) scripts/eco_points.py bits --points $(POINTS_BAD)/not_revision.txt --routed $(REVISION_START)/final.v \
	    --new $(REVISION_TOP)/synth.v --lef $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef build/tile/vpa_tile.lef \
	    --out build/syn/points_not_revision.moves > build/syn/points_not_revision.log 2>&1; then \
	  echo "the revision stage took a point that no revision bit makes"; exit 1; fi
	grep 'FAIL' build/syn/points_undecided.log build/syn/points_no_answer.log build/syn/points_not_revision.log

ifeq ($(LEVEL) $(ECO) $(BUILD),vpa_top 1 $(REVISION_START))
# The stages write into the revision's folder. BUILD is set for them alone,
# over the command line's, so that the release 1.1 stages that they depend on
# keep their own.
$(REVISION_TOP)/revision.moves: $(REVISION_TOP)/points.txt $(REVISION_TOP)/synth.v $(REVISION_START)/final.def \
    scripts/eco_points.py flow/eco/netlist.py
	mkdir -p $(REVISION_TOP)/reports
	$(PYTHON_EXE) scripts/eco_points.py bits --points $(REVISION_TOP)/points.txt --routed $(REVISION_START)/final.v \
	  --new $(REVISION_TOP)/synth.v --lef $(CELL_LEF) $(MACRO_LEFS) --out $@ > $(REVISION_TOP)/reports/revision_bits.txt \
	  || { cat $(REVISION_TOP)/reports/revision_bits.txt; exit 1; }
	cat $(REVISION_TOP)/reports/revision_bits.txt

$(REVISION_TOP)/revision.inputs: flow/eco/revision.tcl flow/common.tcl flow/vpa_top/settings.tcl $(SDC) $(LAYOUT_HOOKS) \
    $(REVISION_TOP)/revision.moves $(REVISION_START)/11_final.inputs FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(REVISION_TOP)/final.def: private override BUILD = $(REVISION_TOP)
# the router's thread count is pinned, so that its result repeats
$(REVISION_TOP)/final.def: private override THREADS = 4
$(REVISION_TOP)/final.def: $(REVISION_TOP)/revision.inputs $(REVISION_START)/final.def flow/def_vias.py
	$(call layout,flow/eco/revision.tcl,11_final,START=$(REVISION_START) MOVES=$(REVISION_TOP)/revision.moves)
	@grep -E '^revision' $(BUILD)/logs/11_final.log
	@if [ ! -f $(BUILD)/reports/revision_route_drc.rpt ] || [ -s $(BUILD)/reports/revision_route_drc.rpt ]; then \
	  echo "FAIL  the router left violations, or no report, in $(BUILD)/reports/revision_route_drc.rpt"; exit 1; fi
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	cp $(REVISION_START)/chains.json $(BUILD)/chains.json
	cp $(REVISION_START)/vpa_top.lef $(BUILD)/vpa_top.lef

$(REVISION_TOP)/final.gds: private override BUILD = $(REVISION_TOP)
$(REVISION_TOP)/final.gds: private override MACRO_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE_GDS)
$(REVISION_TOP)/final.gds: $(REVISION_TOP)/final.def flow/merge_gds.py $(TILE_GDS)
	$(PYTHON_EXE) flow/merge_gds.py $< $@ $(LEVEL) > $(BUILD)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/merge_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/merge_gds.log
endif
