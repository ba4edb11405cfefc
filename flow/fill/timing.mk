# Sign-off's extraction skips fill shapes, so the filled layouts are
# extracted again with every fill shape a wire of the ground net. This file
# is read at the end of the Makefile, whose settings its rules use.

FILL_TILE ?= $(TILE_FINAL)
FILL_TOP ?= $(TOP_FINAL)
FILL_CHECKS := $(CHECKS)/fill
FILL_PARASITICS := $(FILL_CHECKS)/parasitics
FILL_LAYOUT_vpa_tile := $(FILL_TILE)
FILL_LAYOUT_vpa_top := $(FILL_TOP)
FILL_LEVELS := vpa_tile vpa_top
FILL_MODES := func shift

# sign-off's extraction: the kit's rules at model 0, sign-off's cut
# resistances in ohms, and the capacitance unit of each corner's file
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_CUTS := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
FILL_UNITS := slow 1.12 typ 1 fast 0.88
FILL_LEFS_vpa_tile := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(SRAM).lef)
FILL_LEFS_vpa_top := $(FILL_LEFS_vpa_tile) $(TILE_ROUTED)/vpa_tile.lef

# the extraction runs in OpenROAD, the tool that sign-off extracts with, which
# reads the layout as DEF
EXTRACTION := openroad -exit -no_splash -threads 1

# $(call fill_extraction,LEVEL,DEF,OUT,LOG): on a copy of the DEF whose
# generated vias OpenROAD's technology LEF can read
define fill_extraction
	mkdir -p $(3)
	cp $(2) $(3)/$(1).def
	$(PYTHON_EXE) flow/def_vias.py $(3)/$(1).def $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(4)
	LEVEL_NAME=$(1) DEF=$(3)/$(1).def ORIGIN=$(2) OUT=$(3) GROUND=VSS LEFS="$(FILL_LEFS_$(1))" RULES=$(FILL_RULES) \
	CUT_RESISTANCES="$(FILL_CUTS)" CORNER_UNITS="$(FILL_UNITS)" \
	  $(EXTRACTION) scripts/fill_parasitics.tcl >> $(4) 2>&1 || { tail -20 $(4); exit 1; }
	rm $(3)/$(1).def
	grep '^fill grounded' $(4)
endef

define fill_parasitics_level
$(FILL_PARASITICS)/$(1).source $(foreach corner,$(VIEW_CORNERS),$(FILL_PARASITICS)/$(1)_$(corner).spef) &: \
    $(FILL_LAYOUT_$(1))/final.def scripts/fill_parasitics.tcl
	$$(call fill_extraction,$(1),$$<,$(FILL_PARASITICS),$(FILL_PARASITICS)/$(1).log)
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_parasitics_level,$(level))))

.PHONY: fill-parasitics own-fill-timing own-fill-timing-fails fill-margin fill-views fill-models
fill-parasitics: $(foreach level,$(FILL_LEVELS),$(FILL_PARASITICS)/$(level).source)

# The filled layouts are timed on the extraction with fill. Cell libraries
# are the own checks' unless overridden.
FILL_LIBS_slow ?= $(OWN_LIBS_slow)
FILL_LIBS_typ ?= $(OWN_LIBS_typ)
FILL_LIBS_fast ?= $(OWN_LIBS_fast)
SET_DIR_fill := $(FILL_CHECKS)/timing
SET_NETLIST_fill_vpa_tile := $(FILL_TILE)/final.v
SET_NETLIST_fill_vpa_top := $(FILL_TOP)/final.v
SET_MODELS_fill := $(FILL_TILE)/signoff_views
SET_NOTE_fill := parasitics of both levels with their fill grounded ($(FILL_TILE), $(FILL_TOP))
set_spef = $(if $(filter fill,$(1)),$(FILL_PARASITICS)/$(2)_$(3).spef,$(call signoff_parasitics,$(2),$(3)))

# $(call level_timing,SET,LEVEL,MODE,CORNER,SPEF,LIBS,REPORT)
define level_timing
	mkdir -p $(dir $(7))
	TOP=$(2) MODE=$(3) CORNER=$(4) LIBS="$(6)" NETLIST=$(SET_NETLIST_$(1)_$(2)) SPEF=$(5) \
	SDC=constraints/$(2).$(3).sdc NOTES="$(SET_NOTE_$(1)); spef $(5)" REPORT=$(7) \
	  $(call layout_check,scripts/level_timing.tcl) > $(7:.rpt=.log) 2>&1 || { tail -20 $(7:.rpt=.log); exit 1; }
endef

# $(call flat_fill_timing,SET,MODE,CORNER,TOP_SPEF,TILE_SPEF,REPORT)
define flat_fill_timing
	mkdir -p $(dir $(6))
	MODE=$(2) CORNER=$(3) REPORT=$(6) LIBS="$(FILL_LIBS_$(3))" \
	NETLISTS="$(SET_NETLIST_$(1)_vpa_top) $(SET_NETLIST_$(1)_vpa_tile)" \
	TOP=vpa_top PART=vpa_tile CLOCK_PORT=clk SDC=constraints/vpa_top.$(2).sdc PART_SDC=constraints/vpa_tile.$(2).sdc \
	TOP_SPEF=$(4) PART_SPEF=$(5) NOTES="$(SET_NOTE_$(1)); spef $(4) and $(5)" CLOCK_TREE=built CHECK_CLOCK=0 \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(call layout_check,scripts/flat_timing.tcl) > $(6:.rpt=.log) 2>&1 || { tail -20 $(6:.rpt=.log); exit 1; }
endef

# the tile alone, the top with the tile's models of the same set, and both flat
define timing_set
$(SET_DIR_$(1))/vpa_tile_$(2)_$(3).rpt: $(SET_NETLIST_$(1)_vpa_tile) $(call set_spef,$(1),vpa_tile,$(3)) \
    scripts/level_timing.tcl $(wildcard constraints/vpa_tile.*.sdc)
	$$(call level_timing,$(1),vpa_tile,$(2),$(3),$(call set_spef,$(1),vpa_tile,$(3)),$(FILL_LIBS_$(3)),$$@)
$(SET_DIR_$(1))/vpa_top_$(2)_$(3).rpt: $(SET_NETLIST_$(1)_vpa_top) $(call set_spef,$(1),vpa_top,$(3)) \
    $(SET_MODELS_$(1))/vpa_tile_$(3).lib scripts/level_timing.tcl $(wildcard constraints/vpa_top.*.sdc)
	$$(call level_timing,$(1),vpa_top,$(2),$(3),$(call set_spef,$(1),vpa_top,$(3)),\
	  $(FILL_LIBS_$(3)) $(SET_MODELS_$(1))/vpa_tile_$(3).lib,$$@)
$(SET_DIR_$(1))/flat_$(2)_$(3).rpt: $(SET_NETLIST_$(1)_vpa_top) $(SET_NETLIST_$(1)_vpa_tile) \
    $(call set_spef,$(1),vpa_top,$(3)) $(call set_spef,$(1),vpa_tile,$(3)) scripts/flat_timing.tcl $(wildcard constraints/*.sdc)
	$$(call flat_fill_timing,$(1),$(2),$(3),$(call set_spef,$(1),vpa_top,$(3)),$(call set_spef,$(1),vpa_tile,$(3)),$$@)
endef
$(foreach set,fill,$(foreach mode,$(FILL_MODES),$(foreach corner,slow fast,\
  $(eval $(call timing_set,$(set),$(mode),$(corner))))))

set_reports = $(foreach part,vpa_tile vpa_top flat,$(foreach mode,$(FILL_MODES),$(foreach corner,slow fast,\
  $(SET_DIR_$(1))/$(part)_$(mode)_$(corner).rpt)))

# setup at the slow corner and hold at the fast, with the constraints'
# uncertainty and 5% derates; every report must hold its verdict
fill_verdict = status=0; for report in $(1); do echo "$$report:"; grep -E '^(design|note:|timing )' $$report | sed 's/^/  /'; \
  grep -q '^timing verdict: pass$$' $$report || status=1; done; [ $$status -eq 0 ]
own-fill-timing: $(call set_reports,fill)
	@$(call fill_verdict,$^)

# a layout without fill is refused, a path that misses fails, and a report
# without its verdict line fails
FILL_BAD := tests/cases/fill_bad
own-fill-timing-fails:
	mkdir -p $(FILL_CHECKS)/cases
	if LEVEL_NAME=part DEF=$(FILL_BAD)/part.def ORIGIN=$(FILL_BAD)/part.def OUT=$(FILL_CHECKS)/cases GROUND=VSS LEFS="$(FILL_LEFS_vpa_tile)" \
	    RULES=$(FILL_RULES) CUT_RESISTANCES="$(FILL_CUTS)" CORNER_UNITS="$(FILL_UNITS)" \
	    $(EXTRACTION) scripts/fill_parasitics.tcl > $(FILL_CHECKS)/cases/no_fill.log 2>&1; then \
	  echo "the extraction with fill took a layout without fill"; exit 1; fi
	grep 'has no fill' $(FILL_CHECKS)/cases/no_fill.log
	$(PYTHON_EXE) $(FLAT_BAD)/lumped_spef.py $(FLAT_BAD)/part.v part > $(FILL_CHECKS)/cases/part.spef
	TOP=part MODE=func CORNER=slow LIBS="$(word 1,$(OWN_LIBS_slow))" NETLIST=$(FLAT_BAD)/part.v \
	SPEF=$(FILL_CHECKS)/cases/part.spef SDC=$(FLAT_BAD)/top.sdc NOTES= REPORT=$(FILL_CHECKS)/cases/late.rpt \
	  $(call layout_check,scripts/level_timing.tcl) > $(FILL_CHECKS)/cases/late.log 2>&1 \
	  || { tail -20 $(FILL_CHECKS)/cases/late.log; exit 1; }
	if $(call fill_verdict,$(FILL_CHECKS)/cases/late.rpt); then \
	  echo "the timing verdict passed a path that misses"; exit 1; fi
	grep -E '^timing FAIL  worst setup slack -' $(FILL_CHECKS)/cases/late.rpt
	if $(call fill_verdict,$(FILL_BAD)/no_verdict.rpt); then \
	  echo "the timing verdict passed a report without its verdict"; exit 1; fi
	if $(call fill_verdict,$(FILL_CHECKS)/cases/no_such.rpt); then \
	  echo "the timing verdict passed a missing report"; exit 1; fi

# timing models of the filled levels on the extraction with fill, one corner
# a session; the top's read the tile's of the same corner
FILL_VIEWS_vpa_tile := $(FILL_TILE)/signoff_views
FILL_VIEWS_vpa_top := $(FILL_TOP)/signoff_views
FILL_VIEW_FILES := $(foreach level,$(FILL_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(FILL_VIEWS_$(level))/$(level)_$(corner).lib))
fill-views: $(FILL_VIEW_FILES)

# each rule states every setting, since a rule's own settings pass on to its prerequisites
define fill_views_level
$(FILL_VIEWS_$(1))/%.lib: export LEVEL = $(1)
$(FILL_VIEWS_$(1))/%.lib: export BUILD = $(FILL_LAYOUT_$(1))
$(FILL_VIEWS_$(1))/%.lib: export SDC = constraints/$(1).flow.sdc
$(FILL_VIEWS_$(1))/%.lib: export MACRO_SLOW_LIBS = $(2)
$(FILL_VIEWS_$(1))/%.lib: export MACRO_TYP_LIBS = $(3)
$(FILL_VIEWS_$(1))/%.lib: export MACRO_FAST_LIBS = $(4)
$(FILL_VIEWS_$(1))/$(1)_%.lib: $(FILL_PARASITICS)/$(1)_%.spef $(FILL_LAYOUT_$(1))/11_final.odb flow/views_signoff.tcl \
    $(wildcard constraints/$(1).*.sdc) $(5)
	$$(call layout,flow/views_signoff.tcl,fill_views_$$*,CORNER=$$* DESIGN=$(FILL_LAYOUT_$(1))/11_final.odb SPEF=$$< VIEWS=$$(@D))
endef
sram_lib = $(KIT)/sg13g2_sram/lib/$(SRAM)_$(1).lib
$(eval $(call fill_views_level,vpa_tile,,,,))
$(eval $(call fill_views_level,vpa_top,$(call sram_lib,slow_1p08V_125C) $(FILL_VIEWS_vpa_tile)/vpa_tile_slow.lib,\
  $(call sram_lib,typ_1p20V_25C) $(FILL_VIEWS_vpa_tile)/vpa_tile_typ.lib,\
  $(call sram_lib,fast_1p32V_m55C) $(FILL_VIEWS_vpa_tile)/vpa_tile_fast.lib,\
  $(FILL_VIEWS_vpa_tile)/vpa_tile_%.lib))

# each model against its own level's timing on the extraction with fill, as
# the hand-off compares them
FILL_MODELS := $(FILL_CHECKS)/models
FILL_NETLISTS_vpa_tile := $(FILL_TILE)/final.v
FILL_NETLISTS_vpa_top := $(FILL_TOP)/final.v $(FILL_TILE)/final.v
define fill_models_level
$(FILL_MODELS)/$(1)_wrapper.v: $(FILL_LAYOUT_$(1))/final.v scripts/model_wrapper.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/model_wrapper.py $$< $(1) $(1)_model $$@
$(FILL_MODELS)/liberty_$(1)_model_%.txt: $(FILL_VIEWS_$(1))/$(1)_%.lib $(FILL_MODELS)/$(1)_wrapper.v scripts/handoff_liberty.tcl
	$$(call liberty_timing,$(1),$$*,model,LIBS="$$(word 1,$$(OWN_LIBS_$$*)) $$<" \
	  WRAPPER=$(FILL_MODELS)/$(1)_wrapper.v WRAPPER_TOP=$(1)_model)
$(FILL_MODELS)/liberty_$(1)_flat_%.txt: $(FILL_NETLISTS_$(1)) $(FILL_PARASITICS)/$(1)_%.spef \
    $(if $(LIBERTY_PART_$(1)),$(FILL_PARASITICS)/$(LIBERTY_PART_$(1))_%.spef) scripts/handoff_liberty.tcl
	$$(call liberty_timing,$(1),$$*,flat,LIBS="$$(OWN_LIBS_$$*)" NETLISTS="$(FILL_NETLISTS_$(1))" \
	  TOP_SPEF=$(FILL_PARASITICS)/$(1)_$$*.spef PART=$(LIBERTY_PART_$(1)) \
	  PART_SPEF=$(if $(LIBERTY_PART_$(1)),$(FILL_PARASITICS)/$(LIBERTY_PART_$(1))_$$*.spef))
$(FILL_MODELS)/compare_$(1)_%.txt: $(FILL_MODELS)/liberty_$(1)_model_%.txt $(FILL_MODELS)/liberty_$(1)_flat_%.txt \
    scripts/compare_liberty.py $(MODEL_MISSES)
	$(PYTHON_EXE) scripts/compare_liberty.py --model $$(word 1,$$^) --flat $$(word 2,$$^) $(LIBERTY_RULE) \
	  --listed $(MODEL_MISSES) --view "$(1) $$*" > $$@.part; \
	  grep -qE '^(pass|open|FAIL)  ' $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_models_level,$(level))))
.SECONDARY: $(foreach level,$(FILL_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(foreach view,model flat,\
  $(FILL_MODELS)/liberty_$(level)_$(view)_$(corner).txt)))

# the summary passes only where every model figure passes or is listed open
fill-models: $(foreach level,$(FILL_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(FILL_MODELS)/compare_$(level)_$(corner).txt))
	@for report in $^; do echo "$$(basename $$report): $$(grep -E '^(pass|open|FAIL)  ' $$report | tail -1)"; done
	@! grep -l '^FAIL  ' $^

# Setup margin against added wire capacitance: each slow-corner SPEF with its
# capacitance unit raised by a step, which raises ground and coupling
# capacitance alike. The top alone keeps the tile's models of the extraction
# as it is.
FILL_MARGIN := $(FILL_CHECKS)/margin
FILL_MARGIN_STEPS := 10 20
FILL_MARGIN_REPORTS := $(foreach part,vpa_tile vpa_top flat,$(foreach mode,$(FILL_MODES),$(part)_$(mode)_slow.rpt))

define fill_margin_step
$(FILL_MARGIN)/$(1)/%_slow.spef: $(FILL_PARASITICS)/%_slow.spef
	mkdir -p $$(@D)
	awk -v scale=1.$(1) '!done && /^\*C_UNIT [0-9.]+ PF$$$$/ { printf "*C_UNIT %.6g PF\n", $$$$2 * scale; done = 1; next } { print }' $$< > $$@.part
	grep -q '^\*C_UNIT' $$@.part && ! cmp -s $$< $$@.part
	mv $$@.part $$@
$(foreach mode,$(FILL_MODES),
$(FILL_MARGIN)/$(1)/vpa_tile_$(mode)_slow.rpt: $(FILL_MARGIN)/$(1)/vpa_tile_slow.spef $(SET_NETLIST_fill_vpa_tile) scripts/level_timing.tcl
	$$(call level_timing,fill,vpa_tile,$(mode),slow,$$<,$(FILL_LIBS_slow),$$@)
$(FILL_MARGIN)/$(1)/vpa_top_$(mode)_slow.rpt: $(FILL_MARGIN)/$(1)/vpa_top_slow.spef $(SET_NETLIST_fill_vpa_top) \
    $(SET_MODELS_fill)/vpa_tile_slow.lib scripts/level_timing.tcl
	$$(call level_timing,fill,vpa_top,$(mode),slow,$$<,$(FILL_LIBS_slow) $(SET_MODELS_fill)/vpa_tile_slow.lib,$$@)
$(FILL_MARGIN)/$(1)/flat_$(mode)_slow.rpt: $(FILL_MARGIN)/$(1)/vpa_top_slow.spef $(FILL_MARGIN)/$(1)/vpa_tile_slow.spef \
    $(SET_NETLIST_fill_vpa_top) $(SET_NETLIST_fill_vpa_tile) scripts/flat_timing.tcl
	$$(call flat_fill_timing,fill,$(mode),slow,$(FILL_MARGIN)/$(1)/vpa_top_slow.spef,$(FILL_MARGIN)/$(1)/vpa_tile_slow.spef,$$@)
)
endef
$(foreach step,$(FILL_MARGIN_STEPS),$(eval $(call fill_margin_step,$(step))))

fill-margin: $(addprefix $(SET_DIR_fill)/,$(FILL_MARGIN_REPORTS)) \
    $(foreach step,$(FILL_MARGIN_STEPS),$(addprefix $(FILL_MARGIN)/$(step)/,$(FILL_MARGIN_REPORTS))) scripts/fill_margin.py
	$(PYTHON_EXE) scripts/fill_margin.py --base $(SET_DIR_fill) $(foreach step,$(FILL_MARGIN_STEPS),--step $(step) $(FILL_MARGIN)/$(step)) \
	  --reports $(FILL_MARGIN_REPORTS) > $(FILL_MARGIN)/summary.txt.part || { cat $(FILL_MARGIN)/summary.txt.part; exit 1; }
	mv $(FILL_MARGIN)/summary.txt.part $(FILL_MARGIN)/summary.txt
	@cat $(FILL_MARGIN)/summary.txt
