# Release 1.5: both levels laid out again from release 1.5's sources, with
# clock trees built for power. The tile keeps release 1.2's outline and pins,
# the top its outline and pins, and both carry spare cells as in release 1.4.
TILE15 := build/tile15
TOP15 := build/top15
TILE15_FILL := build/tile15_fill
TOP15_FILL := build/top15_fill
R15_SOURCE := build/r1.5
TILE15_MAKE = $(MAKE) LEVEL=vpa_tile BUILD=$(TILE15) ECO= FROZEN= REVISION_FROM= SPARES_FROM= DESIGN_JSON=$(R15_SOURCE)/designs/vpa_tile.json \
  MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS= \
  RELEASE_SETTINGS=flow/r1.5/vpa_tile.tcl RELEASE_READS=flow/r1.3/vpa_tile.tcl SYNTH_LATE_DERATE=$(TILE13_SYNTH_DERATE)

.PHONY: tile-1.5 top-1.5 fill-tile-1.5 fill-top-1.5 release-1.5
tile-1.5:
	$(MAKE) release-source RELEASE=r1.5
	$(TILE15_MAKE) gds views

$(eval $(call fill_level,tile15_fill,vpa_tile,$(TILE15),,,flow/r1.3/fill.toml))
fill-tile-1.5: $(TILE15_FILL)/final.gds

# the top reads the filled tile's models, as its sign-off does
TOP15_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE15)/vpa_tile.lef
TOP15_MAKE = $(MAKE) LEVEL=vpa_top BUILD=$(TOP15) ECO= FROZEN= REVISION_FROM= SPARES_FROM= DESIGN_JSON=$(R15_SOURCE)/design.json \
  RELEASE_SETTINGS=flow/r1.5/vpa_top.tcl RELEASE_READS="flow/eco/settings.tcl flow/r1.5/vpa_top.pins" \
  MACRO_LEFS="$(TOP15_MACRO_LEFS)" \
  MACRO_SLOW_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE15_FILL)/signoff_views/vpa_tile_slow.lib" \
  MACRO_FAST_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE15_FILL)/signoff_views/vpa_tile_fast.lib" \
  MACRO_TYP_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE15_FILL)/signoff_views/vpa_tile_typ.lib" \
  MACRO_GDS="$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE15)/final.gds"
top-1.5:
	$(MAKE) release-source RELEASE=r1.5
	$(MAKE) tile-1.5
	$(MAKE) fill-tile-1.5
	$(MAKE) fill-views-tile TILE_FINAL=$(TILE15_FILL) TILE_ROUTED=$(TILE15) CHECKS=build/checks_r1.5
	$(TOP15_MAKE) gds views

TOP15_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE15_FILL)/vpa_tile.lef
TOP15_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE15_FILL)/final.gds
$(eval $(call fill_level,top15_fill,vpa_top,$(TOP15),$(TOP15_FILL_MACRO_LEFS),$(TOP15_FILL_MACRO_GDS)))
fill-top-1.5: $(TOP15_FILL)/final.gds

release-1.5:
	$(MAKE) top-1.5
	$(MAKE) fill-top-1.5

# the top's pins as release 1.4 placed them, for release 1.5's pin stage;
# written again only by hand, from release 1.4's routed top
.PHONY: pin-table-1.5
pin-table-1.5:
	$(MAKE) fill-top-1.4
	$(PYTHON_EXE) scripts/pin_table.py build/top14_fill/final.def \
	  --source "release 1.4's routed top (build/top14_fill/final.def, make release-1.4)" > flow/r1.5/vpa_top.pins

# Release 1.5 against release 1.4, at every output in every cycle from reset
# on, with the registers free: a held field that loads only when it changes
# holds what a load would have stored, so both releases must agree. The tile
# is compared whole. The top's REVISION is meant to differ and its whole
# comparison did not end within the checker's budget, so the top's units
# that the held fields change are each synthesized alone from both
# releases' sources and compared.
TOP15_HELD_UNITS := vpa_kernel_pipe vpa_weight_feed
CHANGES15 := build/changes15
.PHONY: changes-1.5 tile-changes-1.5 top-changes-1.5
changes-1.5:
	$(MAKE) release-1.3
	$(MAKE) tile-1.5
	$(MAKE) tile-changes-1.5 top-changes-1.5
tile-changes-1.5:
	$(TILE15_MAKE) $(TILE15)/changes/sequential.txt
top-changes-1.5:
	$(MAKE) release-source RELEASE=r1.4
	$(MAKE) release-source
	for unit in $(TOP15_HELD_UNITS); do \
	  $(MAKE) --no-print-directory LEVEL=$$unit BUILD=$(CHANGES15)/$$unit DESIGN_JSON=design.json CLOCKS=clk RESETS=rst_n MACRO_SLOW_LIBS= \
	    $(CHANGES15)/$$unit/sequential.txt || exit 1; \
	done

# Weight feeds whose held bits miss a change must fail the comparison: one
# whose high bits load only when lane 0's change, and release 1.5's surviving
# mutant of the weight feed, which reads one held bit of stage 2 as 0 in the
# compare. Each case runs in a folder of its own under $(CHANGES15)/bad.
HELD_BAD := $(sort $(wildcard tests/cases/held_bad/*.patch))
.PHONY: changes-1.5-fails
changes-1.5-fails:
	$(MAKE) release-source RELEASE=r1.4
	$(MAKE) release-source
	rm -rf $(CHANGES15)/bad
	test -n "$(HELD_BAD)"
	for case in $(HELD_BAD); do \
	  folder=$(CHANGES15)/bad/$$(basename $$case .patch); \
	  mkdir -p $$folder && cp -r $(R15_SOURCE)/rtl $$folder/ && patch -s -d $$folder -p1 < $$case || exit 1; \
	  if $(MAKE) --no-print-directory LEVEL=vpa_weight_feed BUILD=$$folder DESIGN_JSON=design.json CLOCKS=clk RESETS=rst_n \
	      MACRO_SLOW_LIBS= $$folder/sequential.txt > $$folder/make.log 2>&1; then \
	    echo "FAIL  the comparison passed $$case"; exit 1; fi; \
	  printf '%s: ' $$case; $(call netlists_differ,$$folder/compare) || exit 1; \
	done

ifneq ($(filter $(CHANGES15)/bad/%,$(BUILD)),)
$(BUILD)/sequential.txt:
	$(call synthesize_unit,$(LEVEL),$(call rtl_files,build/r1.4),$(@D)/r1.4.v)
	$(call synthesize_unit,$(LEVEL),$(patsubst $(R15_SOURCE)/rtl/%,$(BUILD)/rtl/%,$(call rtl_files,$(R15_SOURCE))),$(@D)/r1.5.v)
	$(call netlists_equal,$(@D)/r1.4.v,$(@D)/r1.5.v,$(@D)/compare,$@,reset)
endif

ifeq ($(BUILD),$(TILE15))
$(TILE15)/changes/sequential.txt: $(TILE13)/synth.v $(TILE15)/synth.v
	$(call netlists_equal,$(TILE13)/synth.v,$(TILE15)/synth.v,$(TILE15)/changes/sequential,$@,reset)
endif
rtl_files = $(foreach file,$(call design_files,$(1)),$(if $(findstring /rtl/,$(file)),$(file)))
ifneq ($(filter $(LEVEL),$(TOP15_HELD_UNITS)),)
$(CHANGES15)/$(LEVEL)/sequential.txt: $(call design_files,build/r1.4) $(call design_files,$(R15_SOURCE))
	$(call synthesize_unit,$(LEVEL),$(call rtl_files,build/r1.4),$(@D)/r1.4.v)
	$(call synthesize_unit,$(LEVEL),$(call rtl_files,$(R15_SOURCE)),$(@D)/r1.5.v)
	$(call netlists_equal,$(@D)/r1.4.v,$(@D)/r1.5.v,$(@D)/compare,$@,reset)
endif
