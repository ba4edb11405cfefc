# Fill of both levels after routing. Metal fill is placed in the database and
# streamed from its DEF, as the router's check and sign-off's trace read it.
# Activ and GatPoly are no layers of the database, so their fill is added to
# the streamed GDS alone, in the level's top cell.
FILL_TOP_FROM ?= build/top_eco
FILL_FILES := flow/fill/metal.py flow/fill/pack.py flow/fill/settings.toml
FEOL_FILES := flow/fill/feol.py flow/fill/pack.py
FILL_COPIES := final.v synth.v chains.json
TOP_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef build/tile_fill/vpa_tile.lef
TOP_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds build/tile_fill/final.gds

.PHONY: fill-tile fill-top
fill-tile: build/tile_fill/final.gds
fill-top: build/top_fill/final.gds

# The routed level is hashed but not made here, so that a fill never starts
# that level's flow again.
define fill_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(filter-out FORCE,$^) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call fill_level,NAME,LEVEL,FROM,MACRO_LEFS,MACRO_GDS[,SETTINGS]): SETTINGS
# are read over flow/fill/settings.toml
define fill_level
build/$(1)/fill.inputs: $(FILL_FILES) flow/fill/$(2).keepout $(5) $(6) FORCE
	$$(call fill_stamp,$(3)/final.def $(3)/final.gds $(4))
build/$(1)/fill.txt: build/$(1)/fill.inputs
	@mkdir -p build/$(1)/logs
	MACRO_LEFS="$(4)" $$(PYTHON_EXE) flow/fill/metal.py --level $(2) --def $(3)/final.def --gds $(3)/final.gds \
	  --settings flow/fill/settings.toml $(6) --keepout flow/fill/$(2).keepout --out $$@ > build/$(1)/logs/fill_metal.log 2>&1 \
	  || { tail -20 build/$(1)/logs/fill_metal.log; exit 1; }
	@grep -E 'fill shapes' build/$(1)/logs/fill_metal.log

build/$(1)/11_final.inputs: flow/fill/insert.tcl build/$(1)/fill.inputs FORCE
	$$(call fill_stamp,$(3)/11_final.odb $(addprefix $(3)/,$(FILL_COPIES) $(2).lef),$$(LAYOUT_VERSION))
build/$(1)/final.def: BUILD = build/$(1)
build/$(1)/final.def: build/$(1)/11_final.inputs build/$(1)/fill.txt flow/def_vias.py
	cp $(addprefix $(3)/,$(FILL_COPIES) $(2).lef) build/$(1)/
	$$(call layout,flow/fill/insert.tcl,11_final,FROM=$(3) FILL=build/$(1)/fill.txt)
	$$(PYTHON_EXE) flow/def_vias.py $$@ $$(PLATFORM_DIR)/lef/sg13g2_tech.lef
	@grep '^fill:' build/$(1)/logs/11_final.log

build/$(1)/final.gds: build/$(1)/final.def flow/merge_gds.py $(FEOL_FILES) $(5)
	MACRO_LEFS="$(4)" MACRO_GDS="$(5)" $$(PYTHON_EXE) flow/merge_gds.py $$< build/$(1)/metal.gds $(2) \
	  > build/$(1)/logs/merge_gds.log 2>&1 || { tail -20 build/$(1)/logs/merge_gds.log; exit 1; }
	$$(PYTHON_EXE) flow/fill/feol.py build/$(1)/metal.gds $$@ --def $$< > build/$(1)/logs/fill_feol.log 2>&1 \
	  || { tail -20 build/$(1)/logs/fill_feol.log; exit 1; }
	rm build/$(1)/metal.gds
	@cat build/$(1)/logs/fill_feol.log
endef
$(eval $(call fill_level,tile_fill,vpa_tile,build/tile,,))
$(eval $(call fill_level,top_fill,vpa_top,$(FILL_TOP_FROM),$(TOP_FILL_MACRO_LEFS),$(TOP_FILL_MACRO_GDS)))
