# Release 1.7: both levels laid out again from release 1.7's sources for
# area, in the same outlines and pins, the tile in release 1.2's and the top
# with release 1.6's, both with spare cells, and signed off at 6.666 ns and
# at 7.5 ns.
TILE17 := build/tile17
TOP17 := build/top17
TILE17_FILL := build/tile17_fill
TOP17_FILL := build/top17_fill
R17_SOURCE := build/r1.7
TILE17_MAKE = $(MAKE) LEVEL=vpa_tile BUILD=$(TILE17) CLK_PERIOD=$(GRADE_PERIOD) ECO= FROZEN= REVISION_FROM= SPARES_FROM= \
  DESIGN_JSON=$(R17_SOURCE)/designs/vpa_tile.json MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS= \
  RELEASE_SETTINGS=flow/r1.7/vpa_tile.tcl \
  RELEASE_READS="flow/r1.3/vpa_tile.tcl flow/r1.5/vpa_tile.tcl flow/r1.6/vpa_tile.tcl flow/r1.6/reset_tree.tcl flow/r1.6/ties.tcl" \
  SYNTH_LATE_DERATE=$(TILE13_SYNTH_DERATE)

.PHONY: tile-1.7 top-1.7 fill-tile-1.7 fill-top-1.7 release-1.7
tile-1.7:
	$(MAKE) release-source RELEASE=r1.7
	$(TILE17_MAKE) gds views

$(eval $(call fill_level,tile17_fill,vpa_tile,$(TILE17),,,flow/r1.7/fill.toml))
fill-tile-1.7: $(TILE17_FILL)/final.gds

# the top reads the filled tile's models, as its sign-off does
TOP17_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE17)/vpa_tile.lef
TOP17_MAKE = $(MAKE) LEVEL=vpa_top BUILD=$(TOP17) CLK_PERIOD=$(GRADE_PERIOD) ECO= FROZEN= REVISION_FROM= SPARES_FROM= \
  DESIGN_JSON=$(R17_SOURCE)/design.json RELEASE_SETTINGS=flow/r1.7/vpa_top.tcl \
  RELEASE_READS="flow/eco/settings.tcl flow/r1.5/vpa_top.tcl flow/r1.6/vpa_top.tcl flow/r1.6/reset_tree.tcl flow/r1.6/ties.tcl \
    flow/r1.6/route_balance.tcl flow/r1.6/vpa_top.pins flow/r1.7/route_balance.tcl flow/r1.7/ties.tcl" \
  MACRO_LEFS="$(TOP17_MACRO_LEFS)" \
  MACRO_SLOW_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE17_FILL)/signoff_views/vpa_tile_slow.lib" \
  MACRO_FAST_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE17_FILL)/signoff_views/vpa_tile_fast.lib" \
  MACRO_TYP_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE17_FILL)/signoff_views/vpa_tile_typ.lib" \
  MACRO_GDS="$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE17)/final.gds"
top-1.7:
	$(MAKE) release-source RELEASE=r1.7
	$(MAKE) tile-1.7
	$(MAKE) fill-tile-1.7
	$(MAKE) fill-views-tile TILE_FINAL=$(TILE17_FILL) TILE_ROUTED=$(TILE17) CHECKS=build/checks_r1.7
	$(TOP17_MAKE) gds views

TOP17_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE17_FILL)/vpa_tile.lef
TOP17_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE17_FILL)/final.gds
$(eval $(call fill_level,top17_fill,vpa_top,$(TOP17),$(TOP17_FILL_MACRO_LEFS),$(TOP17_FILL_MACRO_GDS)))
fill-top-1.7: $(TOP17_FILL)/final.gds

release-1.7:
	$(MAKE) top-1.7
	$(MAKE) fill-top-1.7

# Release 1.7 against release 1.6, at every output in every cycle from the
# end of a reset of 10 cycles, with the registers free. The tile's ALU and
# write-back change in structure alone, so its netlist is compared whole
# with release 1.6's. The top changes only in REVISION, which lies in a
# box, so it is compared as release 1.6's shell is.
CHANGES17 := build/changes17
.PHONY: changes-1.7 tile-changes-1.7 top-changes-1.7 changes-1.7-fails
changes-1.7:
	$(MAKE) release-source RELEASE=r1.6
	$(TILE16_MAKE) synth
	$(MAKE) tile-1.7
	$(MAKE) tile-changes-1.7 top-changes-1.7
tile-changes-1.7:
	$(TILE17_MAKE) $(TILE17)/changes/sequential.txt
top-changes-1.7:
	$(MAKE) release-source RELEASE=r1.6
	$(MAKE) release-source RELEASE=r1.7
	$(MAKE) LEVEL=vpa_top $(CHANGES17)/shell/sequential.txt

ifeq ($(BUILD),$(TILE17))
$(TILE17)/changes/sequential.txt: $(TILE16)/synth.v $(TILE17)/synth.v
	$(call netlists_equal,$(TILE16)/synth.v,$(TILE17)/synth.v,$(TILE17)/changes/sequential,$@,reset)
endif
$(CHANGES17)/shell/sequential.txt: $(call design_files,$(R16_SOURCE)) $(call design_files,$(R17_SOURCE)) tools/synth_shell.tcl
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R16_SOURCE)),$(@D)/r1.6.v)
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R17_SOURCE)),$(@D)/r1.7.v)
	$(call shells_equal,$(@D)/r1.6.v,$(@D)/r1.7.v,$(@D)/compare,$@,$(RESET_MINIMUM))

# An ALU or write-back that saturates one step off must fail the tile's
# comparison. Each case is synthesized in a folder of its own under
# $(CHANGES17)/bad.
UNIT_BAD := $(sort $(wildcard tests/cases/unit_area_bad/*.patch))
changes-1.7-fails:
	$(MAKE) release-source RELEASE=r1.6
	$(MAKE) release-source RELEASE=r1.7
	$(TILE16_MAKE) synth
	rm -rf $(CHANGES17)/bad
	test -n "$(UNIT_BAD)"
	for case in $(UNIT_BAD); do \
	  folder=$(CHANGES17)/bad/$$(basename $$case .patch); \
	  mkdir -p $$folder && cp -r $(R17_SOURCE)/rtl $(R17_SOURCE)/designs $$folder/ && patch -s -d $$folder -p1 < $$case || exit 1; \
	  sed -i 's|$(R17_SOURCE)/rtl/|'$$folder'/rtl/|' $$folder/designs/vpa_tile.json; \
	  if $(TILE17_MAKE) --no-print-directory BUILD=$$folder DESIGN_JSON=$$folder/designs/vpa_tile.json $$folder/changes/sequential.txt \
	      > $$folder/make.log 2>&1; then \
	    echo "FAIL  the comparison passed $$case"; exit 1; fi; \
	  printf '%s: ' $$case; $(call netlists_differ,$$folder/changes/sequential) || exit 1; \
	done
ifneq ($(filter $(CHANGES17)/bad/%,$(BUILD)),)
$(BUILD)/changes/sequential.txt: $(TILE16)/synth.v $(BUILD)/synth.v
	$(call netlists_equal,$(TILE16)/synth.v,$(BUILD)/synth.v,$(BUILD)/changes/sequential,$@,reset)
endif

# Cell area by class at each stage of release 1.6's and release 1.7's
# layouts, against each level's synthesis netlist, with utilization as the
# floorplan check takes it: the tile's cells over its core, and the top's
# cells with the SRAMs over the core less the tile row.
AREA := build/area
AREA_STAGES := 3_scan_swap 5_global_place 7_detail_place 8_clock_tree 9_global_route 11_final
AREA_LEFS := $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE16)/vpa_tile.lef
AREA_CORE_vpa_tile := 361455.7
AREA_CORE_vpa_top := 2664713.1
AREA_MACROS_vpa_tile := 0
AREA_MACROS_vpa_top := 745444.3
.PHONY: area-classes
area-classes: $(AREA)/tile16.txt $(AREA)/top16.txt $(AREA)/tile17.txt $(AREA)/top17.txt
	@for report in $^; do echo "$$report:"; sed -n '1,/^$$/p' $$report; done
$(AREA)/%.v: build/%.odb
	mkdir -p $(@D)
	DESIGN=$< NETLIST=$@ $(call layout_check,scripts/stage_netlist.tcl) > $(@:.v=.log) 2>&1 || { tail -5 $(@:.v=.log); exit 1; }
area_level = $(if $(findstring tile,$(1)),vpa_tile,vpa_top)
$(AREA)/%.txt: $(foreach stage,$(AREA_STAGES),$(AREA)/%/$(stage).v) build/%/synth.v scripts/area_classes.py
	$(PYTHON_EXE) scripts/area_classes.py $(foreach stage,$(AREA_STAGES),$(AREA)/$*/$(stage).v) \
	  --synth build/$*/synth.v --lef $(AREA_LEFS) --depth $(if $(findstring tile,$*),3,1) \
	  --core $(AREA_CORE_$(call area_level,$*)) --macros $(AREA_MACROS_$(call area_level,$*)) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# The floorplan check holds each level to at most the specification's
# utilization, and must fail on release 1.6's routed tile and top, which took
# 60.5% and 52.5%.
.PHONY: utilization-1.6-fails
utilization-1.6-fails:
	$(MAKE) release-1.6
	mkdir -p $(CHECKS)/cases
	if LEVEL=vpa_tile DESIGN=$(TILE16)/11_final.odb CHAINS=$(TILE16)/chains.json \
	    $(call layout_check,scripts/check_floorplan.tcl) > $(CHECKS)/cases/utilization_tile16.txt 2>&1; then \
	  echo "the floorplan check passed release 1.6's tile"; exit 1; fi
	grep -E '^FAIL  utilization 0\.605' $(CHECKS)/cases/utilization_tile16.txt
	if LEVEL=vpa_top DESIGN=$(TOP16_FILL)/11_final.odb CHAINS=$(TOP16_FILL)/chains.json \
	    $(call layout_check,scripts/check_floorplan.tcl) > $(CHECKS)/cases/utilization_top16.txt 2>&1; then \
	  echo "the floorplan check passed release 1.6's top"; exit 1; fi
	grep -E "^FAIL  utilization over the top's own area 0\.525" $(CHECKS)/cases/utilization_top16.txt
