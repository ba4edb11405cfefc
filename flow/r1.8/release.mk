# Release 1.8: both levels laid out again from release 1.8's sources, whose
# PEs hold the CNN sum in a register of its own, with release 1.7's settings
# in the same outlines and pins. Release 1.7's top keeps a tie cell of one
# value only for most REVISION bits, so REVISION cannot move in metal alone.
TILE18 := build/tile18
TILE18_FILL := build/tile18_fill
TOP18 := build/top18
TOP18_FILL := build/top18_fill
R18_SOURCE := build/r1.8
TILE18_MAKE = $(MAKE) LEVEL=vpa_tile BUILD=$(TILE18) CLK_PERIOD=$(GRADE_PERIOD) ECO= FROZEN= REVISION_FROM= SPARES_FROM= \
  DESIGN_JSON=$(R18_SOURCE)/designs/vpa_tile.json MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS= \
  RELEASE_SETTINGS=flow/r1.8/vpa_tile.tcl \
  RELEASE_READS="flow/r1.3/vpa_tile.tcl flow/r1.5/vpa_tile.tcl flow/r1.6/vpa_tile.tcl flow/r1.6/reset_tree.tcl flow/r1.6/ties.tcl \
    flow/r1.7/vpa_tile.tcl" \
  SYNTH_LATE_DERATE=$(TILE13_SYNTH_DERATE)

.PHONY: tile-1.8 top-1.8 fill-tile-1.8 fill-top-1.8 release-1.8
tile-1.8:
	$(MAKE) release-source RELEASE=r1.8
	$(TILE18_MAKE) gds views

# The tile is filled with polygons on Metal3 (flow/r1.8/fill.toml). The top
# was laid out to the models of the tile filled as release 1.7 fills it, in
# rectangles, which are written in a folder of checks of their own.
$(eval $(call fill_level,tile18_fill,vpa_tile,$(TILE18),,,flow/r1.8/fill.toml))
fill-tile-1.8: $(TILE18_FILL)/final.gds
TILE18_LAYOUT_FILL := build/tile18_layout_fill
TILE18_LAYOUT_CHECKS := build/checks_r1.8_layout
$(eval $(call fill_level,tile18_layout_fill,vpa_tile,$(TILE18),,,flow/r1.7/fill.toml))
.PHONY: tile-1.8-layout-views
tile-1.8-layout-views:
	$(MAKE) $(TILE18_LAYOUT_FILL)/final.gds
	$(MAKE) fill-views-tile TILE_FINAL=$(TILE18_LAYOUT_FILL) TILE_ROUTED=$(TILE18) CHECKS=$(TILE18_LAYOUT_CHECKS)

# the top reads the models of the tile filled in rectangles
TOP18_MAKE = $(MAKE) LEVEL=vpa_top BUILD=$(TOP18) CLK_PERIOD=$(GRADE_PERIOD) ECO= FROZEN= REVISION_FROM= SPARES_FROM= \
  DESIGN_JSON=$(R18_SOURCE)/design.json RELEASE_SETTINGS=flow/r1.8/vpa_top.tcl \
  RELEASE_READS="flow/eco/settings.tcl flow/r1.5/vpa_top.tcl flow/r1.6/vpa_top.tcl flow/r1.6/reset_tree.tcl flow/r1.6/ties.tcl \
    flow/r1.6/route_balance.tcl flow/r1.6/vpa_top.pins flow/r1.7/route_balance.tcl flow/r1.7/ties.tcl flow/r1.7/vpa_top.tcl" \
  MACRO_LEFS="$(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE18)/vpa_tile.lef" \
  MACRO_SLOW_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE18_LAYOUT_FILL)/signoff_views/vpa_tile_slow.lib" \
  MACRO_FAST_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE18_LAYOUT_FILL)/signoff_views/vpa_tile_fast.lib" \
  MACRO_TYP_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE18_LAYOUT_FILL)/signoff_views/vpa_tile_typ.lib" \
  MACRO_GDS="$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE18)/final.gds"
top-1.8:
	$(MAKE) release-source RELEASE=r1.8
	$(MAKE) tile-1.8
	$(MAKE) tile-1.8-layout-views
	$(MAKE) fill-tile-1.8
	$(MAKE) fill-views-tile TILE_FINAL=$(TILE18_FILL) TILE_ROUTED=$(TILE18)
	$(TOP18_MAKE) gds views
	$(MAKE) $(TOP18_BASE_PARASITICS)/vpa_top_slow.spef
	$(TOP18_ECO_MAKE) gds views

# The layout missed setup at 6.666 ns by 0.0001 ns in sign-off, from bank 5's
# band register to the result output across the top, and with the fill
# grounded by 0.2 ns. The routed top is filled and extracted with the fill
# grounded, and cells on the paths under 0.12 ns on that extraction take a
# larger size on the routed database (flow/eco/timing.tcl). Their nets are
# routed again, and the top is filled again. The flat timing of the op
# stream's inputs reads about 0.07 ns less than the top's own, since the
# port budgets count from the mean arrival of every register, tiles
# included, so the margin is 0.12 ns where 0.05 ns left them at -0.014 ns.
TOP18_ECO := build/top18_eco
TOP18_BASE_PARASITICS := $(TOP18_ECO)/parasitics
TOP18_ECO_MAKE = $(TOP18_MAKE) BUILD=$(TOP18_ECO) TIMING_FROM=$(TOP18) TIMING_MARGIN=0.12 \
  TIMING_SDC=constraints/vpa_top.func.sdc TIMING_SPEF=$(TOP18_BASE_PARASITICS)/vpa_top_slow.spef

TOP18_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE18_FILL)/vpa_tile.lef
TOP18_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE18_FILL)/final.gds
$(eval $(call fill_level,top18_fill,vpa_top,$(TOP18_ECO),$(TOP18_FILL_MACRO_LEFS),$(TOP18_FILL_MACRO_GDS)))
# the fill of the top before the sizing stage, with the tile that it was laid out to
TOP18_BASE_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE18_LAYOUT_FILL)/vpa_tile.lef
TOP18_BASE_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE18_LAYOUT_FILL)/final.gds
$(eval $(call fill_level,top18_base_fill,vpa_top,$(TOP18),$(TOP18_BASE_FILL_MACRO_LEFS),$(TOP18_BASE_FILL_MACRO_GDS)))
$(TOP18_BASE_PARASITICS)/vpa_top_slow.spef: build/top18_base_fill/final.def scripts/fill_parasitics.tcl
	$(call fill_extraction,vpa_top,$<,$(@D),$(@D)/extraction.log)
fill-top-1.8: $(TOP18_FILL)/final.gds

release-1.8:
	$(MAKE) top-1.8
	$(MAKE) fill-top-1.8

# Release 1.8 against release 1.7 at the top, at every output in every cycle
# from the end of a reset of 10 cycles, with the registers free. The top
# changes only in REVISION, which lies in a box, and the tile's function
# changes, so the top is compared as a shell whose units and tiles are black
# boxes, each pin of which is compared too. The revision stage itself fails
# on any changed point that no revision bit makes.
CHANGES18 := build/changes18
.PHONY: top-changes-1.8
top-changes-1.8:
	$(MAKE) release-source RELEASE=r1.7
	$(MAKE) release-source RELEASE=r1.8
	$(MAKE) LEVEL=vpa_top $(CHANGES18)/shell/sequential.txt

$(CHANGES18)/shell/sequential.txt: $(call design_files,$(R17_SOURCE)) $(call design_files,$(R18_SOURCE)) tools/synth_shell.tcl
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R17_SOURCE)),$(@D)/r1.7.v)
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R18_SOURCE)),$(@D)/r1.8.v)
	$(call shells_equal,$(@D)/r1.7.v,$(@D)/r1.8.v,$(@D)/compare,$@,$(RESET_MINIMUM))

# cell area by class at each stage of release 1.7's and release 1.8's
# layouts, as make area-classes gives it for releases 1.6 and 1.7
.PHONY: area-classes-1.8
area-classes-1.8:
	$(MAKE) --no-print-directory $(AREA)/tile17.txt $(AREA)/top17.txt $(AREA)/tile18.txt $(AREA)/top18.txt \
	  AREA_LEFS="$(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE18)/vpa_tile.lef"
	@for report in $(AREA)/tile17.txt $(AREA)/tile18.txt $(AREA)/top17.txt $(AREA)/top18.txt; do \
	  echo "$$report:"; sed -n '1,/^$$/p' $$report; done

# The MAC's registers at 6.666 ns on the slow extraction with the fill
# grounded, release 1.7's tile against release 1.8's, whose accumulate loop
# selects ACC or CS in front of the adder.
MAC_TIMING := build/mac_timing
.PHONY: mac-timing-1.8
mac-timing-1.8: $(MAC_TIMING)/tile17.txt $(MAC_TIMING)/tile18.txt
	@for report in $^; do echo "$$report:"; cat $$report; done
$(MAC_TIMING)/tile17.txt: REGISTERS = product acc
$(MAC_TIMING)/tile17.txt: SPEF = build/checks_r1.7/fill/parasitics/vpa_tile_slow.spef
$(MAC_TIMING)/tile18.txt: REGISTERS = product acc cnn_sum
$(MAC_TIMING)/tile18.txt: SPEF = $(CHECKS)/fill/parasitics/vpa_tile_slow.spef
$(MAC_TIMING)/%.txt: build/%_fill/final.v scripts/mac_timing.tcl
	mkdir -p $(@D)
	test -f $(SPEF)
	LIBS="$(word 1,$(OWN_LIBS_slow))" NETLIST=$< SPEF=$(SPEF) SDC=constraints/vpa_tile.func.sdc CLK_PERIOD=$(GRADE_PERIOD) \
	REGISTERS="$(REGISTERS)" REPORT=$@ $(call layout_check,scripts/mac_timing.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
