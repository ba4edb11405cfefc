# Release 1.3: the tile built again from its revised RTL in release 1.2's
# outline and pins, then filled, and REVISION 0x0103 moved in metal on the
# routed release 1.2 top, which is filled again.
TILE13 := build/tile13
TILE13_SOURCE := build/r1.3
# Synthesis trades every spare picosecond for area, so the tile's synthesis
# builds for a late derate of 20%, against layout's 5%, to leave time for
# extraction, the library and floating fill.
TILE13_SYNTH_DERATE := 1.20
TILE13_MAKE = $(MAKE) LEVEL=vpa_tile BUILD=$(TILE13) ECO= FROZEN= REVISION_FROM= SPARES_FROM= DESIGN_JSON=$(TILE13_SOURCE)/designs/vpa_tile.json \
  MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS= \
  RELEASE_SETTINGS=flow/r1.3/vpa_tile.tcl SYNTH_LATE_DERATE=$(TILE13_SYNTH_DERATE)

.PHONY: tile-1.3 revision-top-1.3 release-1.3
tile-1.3:
	$(MAKE) release-source RELEASE=r1.3
	$(TILE13_MAKE) gds views

$(eval $(call fill_level,tile13_fill,vpa_tile,$(TILE13),,,flow/r1.3/fill.toml))

# the revision starts from the routed release 1.2 top, before its fill
TOP13_START := build/top_rev
TOP13 := build/top_rev13
TOP13_MAKE = $(MAKE) LEVEL=vpa_top ECO=1 BUILD=$(TOP13) FROZEN= REVISION_FROM=$(TOP13_START) SPARES_FROM= \
  DESIGN_JSON=$(TILE13_SOURCE)/design.json MACRO_GDS="$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE13)/final.gds"
revision-top-1.3:
	$(MAKE) revision-top
	$(MAKE) release-source RELEASE=r1.3
	$(TOP13_MAKE) $(TOP13)/final.gds

TOP13_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef build/tile13_fill/vpa_tile.lef
TOP13_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds build/tile13_fill/final.gds
$(eval $(call fill_level,top13_fill,vpa_top,$(TOP13),$(TOP13_FILL_MACRO_LEFS),$(TOP13_FILL_MACRO_GDS)))

.PHONY: fill-tile-1.3 fill-top-1.3
fill-tile-1.3: build/tile13_fill/final.gds
fill-top-1.3: build/top13_fill/final.gds

# What the revised tile changes against release 1.2's synthesis: the
# registers that it adds, each a copy of a shared register or a decode of
# shared registers, and the registers that read them. With each added
# register replaced by what it copies, every register and port equals
# release 1.2's, register by register; and the outputs of both netlists are
# equal in every cycle from reset on, with the registers free.
.PHONY: tile-changes-1.3 tile-changes-fails
tile-changes-1.3:
	$(MAKE) release-source RELEASE=r1.3
	$(TILE13_MAKE) $(TILE13)/changes/copies.txt $(TILE13)/changes/registers.txt $(TILE13)/changes/sequential.txt

# the comparisons fail on a netlist in which one copy loads another bit
tile-changes-fails:
	$(MAKE) release-source RELEASE=r1.3
	$(TILE13_MAKE) $(TILE13)/changes/swapped.txt

ifeq ($(BUILD),$(TILE13))
CHANGES := $(TILE13)/changes
$(CHANGES)/copies.txt $(CHANGES)/copies.v &: build/tile/synth.v $(TILE13)/synth.v scripts/copy_sources.py flow/eco/netlist.py
	mkdir -p $(CHANGES)
	$(PYTHON_EXE) scripts/copy_sources.py build/tile/synth.v $(TILE13)/synth.v --lef $(CELL_LEF) --out $(CHANGES)/copies.v \
	  > $(CHANGES)/copies.txt.part || { cat $(CHANGES)/copies.txt.part; exit 1; }
	mv $(CHANGES)/copies.txt.part $(CHANGES)/copies.txt
	grep -v -E '^(added|rewritten) ' $(CHANGES)/copies.txt
$(CHANGES)/registers.txt: build/tile/synth.v $(CHANGES)/copies.v
	$(call netlists_equal,build/tile/synth.v,$(CHANGES)/copies.v,$(CHANGES)/registers,$@,strict)
$(CHANGES)/sequential.txt: build/tile/synth.v $(TILE13)/synth.v
	$(call netlists_equal,build/tile/synth.v,$(TILE13)/synth.v,$(CHANGES)/sequential,$@,reset)

$(CHANGES)/swapped.txt: build/tile/synth.v $(TILE13)/synth.v tests/cases/sequential_bad/swap_copy.py scripts/copy_sources.py
	mkdir -p $(CHANGES)/bad
	$(PYTHON_EXE) tests/cases/sequential_bad/swap_copy.py $(TILE13)/synth.v $(CHANGES)/bad/swapped.v
	$(PYTHON_EXE) scripts/copy_sources.py build/tile/synth.v $(CHANGES)/bad/swapped.v --lef $(CELL_LEF) \
	  --out $(CHANGES)/bad/copies.v > $(CHANGES)/bad/copies.txt
	if $(MAKE) --no-print-directory $(CHANGES)/bad/registers.txt > $(CHANGES)/bad/registers.log 2>&1; then \
	  echo "the register comparison passed a copy that loads another bit"; exit 1; fi
	if $(MAKE) --no-print-directory $(CHANGES)/bad/sequential.txt > $(CHANGES)/bad/sequential.log 2>&1; then \
	  echo "the sequential comparison passed a copy that loads another bit"; exit 1; fi
	grep -h -E '^FAIL' $(CHANGES)/bad/registers.log $(CHANGES)/bad/sequential.log | tee $@
$(CHANGES)/bad/registers.txt: build/tile/synth.v
	$(call netlists_equal,build/tile/synth.v,$(CHANGES)/bad/copies.v,$(CHANGES)/bad/registers,$@,strict)
$(CHANGES)/bad/sequential.txt: build/tile/synth.v
	$(call netlists_equal,build/tile/synth.v,$(CHANGES)/bad/swapped.v,$(CHANGES)/bad/sequential,$@,reset)
endif
