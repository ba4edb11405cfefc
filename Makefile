export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS ?= 4
export PYTHON_EXE ?= python3
VIEW_CORNERS := slow typ fast

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# level
export LEVEL ?= vpa_tile
export BUILD := build/$(patsubst vpa_%,%,$(LEVEL))
export SDC := constraints/$(LEVEL).flow.sdc
DESIGN_JSON := $(if $(filter vpa_top,$(LEVEL)),design.json,designs/$(LEVEL).json)

# Lists of a design description, which may be a release's sources that the
# build makes. make reads them as it reads this file, before any rule has run,
# so a missing file gives an empty list and no message. A rule that needs the
# file makes it in an earlier step, or fails without it.
json_command = python3 -c 'import functools, json, sys; print(*functools.reduce(dict.get, sys.argv[2:], json.load(open(sys.argv[1]))))' $(1) $(2)
json_list = $(if $(wildcard $(1)),$(shell $(call json_command,$(1),$(2))))
design_files = $(call json_list,$(1)/design.json,files)
bench_files = $(call json_list,$(1)/design.json,bench files)
RTL_FILES ?= $(call json_list,$(DESIGN_JSON),files)

ifeq ($(LEVEL),vpa_tile)
RESETS := rst_n
CLOCKS := clk
endif
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
ifeq ($(LEVEL),vpa_top)
RESETS := rst_n presetn
CLOCKS := clk pclk
BLACKBOXES := vpa_tile
export MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef build/tile/vpa_tile.lef
export MACRO_SLOW_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib build/tile/vpa_tile_slow.lib
export MACRO_FAST_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib build/tile/vpa_tile_fast.lib
export MACRO_TYP_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib build/tile/vpa_tile_typ.lib
export MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds build/tile/final.gds
# the ECO reads the tile's views written on sign-off's extraction
ifneq ($(ECO),)
export MACRO_SLOW_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib build/tile/signoff_views/vpa_tile_slow.lib
export MACRO_FAST_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib build/tile/signoff_views/vpa_tile_fast.lib
export MACRO_TYP_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib build/tile/signoff_views/vpa_tile_typ.lib
endif
endif
export MACRO_LEFS ?=
export MACRO_SLOW_LIBS ?=

include tools/tools.mk

# Release 1.1 is an ECO on the routed release 1.0 top. Release 1.2 changes
# it in metal alone and fills both levels, release 1.3 builds the tile again,
# release 1.4 changes the top through its spare cells, release 1.5 lays
# both levels out again, release 1.6 lays them out again for the 150 MHz
# grade, release 1.7 lays them out again for area and release 1.8 lays them
# out again for the PEs' CNN sum. Each release's sources are the frozen ones
# with its patches applied, in a copy.
RELEASE := r1.8
RELEASE_SOURCE := build/$(RELEASE)
ECO_SOURCE := build/r1.1
ECO_TOP := build/top_eco
TILE_FINAL := build/tile18_fill
TOP_FINAL := build/top18_fill
TILE_ROUTED := build/tile18
TOP_PLACED := build/top18
FILL_TOP_FROM := build/top_rev

.PHONY: synth-tile place-tile synth-top place-top ci-flow equiv-tile check-floorplan-fails flow-checks-fails
.PHONY: route-tile gds-tile views-tile synth place route gds views flow-checks check-floorplan equiv FORCE

synth-tile:
	$(MAKE) LEVEL=vpa_tile synth
place-tile:
	$(MAKE) LEVEL=vpa_tile place
synth-top:
	$(MAKE) LEVEL=vpa_top synth
place-top:
	$(MAKE) LEVEL=vpa_top place

equiv-tile:
	$(MAKE) release-source
	$(TILE18_MAKE) equiv
route-tile:
	$(MAKE) LEVEL=vpa_tile route
gds-tile:
	$(MAKE) LEVEL=vpa_tile gds
views-tile:
	$(MAKE) LEVEL=vpa_tile views

# the release's tile through placement, with the checks that a landing needs
# and their failures on bad inputs
ci-flow:
	$(MAKE) release-source
	$(TILE18_MAKE) place flow-checks check-floorplan flow-checks-fails check-floorplan-fails FLOORPLAN_OPEN=1

synth: $(BUILD)/synth.v
place: $(BUILD)/7_detail_place.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
views: $(BUILD)/$(LEVEL).lef $(addprefix $(BUILD)/$(LEVEL)_,$(addsuffix .lib,$(VIEW_CORNERS)))

# A sub-make inherits the command line, so the tile's run states every
# setting that the top's run or the ECO's may have set.
TILE_MAKE = $(MAKE) LEVEL=vpa_tile BUILD=build/tile ECO= FROZEN= REVISION_FROM= SPARES_FROM= RELEASE_SETTINGS= SYNTH_LATE_DERATE= DESIGN_JSON=designs/vpa_tile.json \
  MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS=

# the top reads the tile's routed views
ifeq ($(LEVEL),vpa_top)
# the top's macro lists are exported, so the tile's own run starts without them
build/tile/vpa_tile.lef build/tile/vpa_tile_slow.lib:
	$(TILE_MAKE) views
endif

# constraints that match nothing, unconstrained endpoints, illegal macros and
# open supplies, in the layout's constraints and in each mode's
MODES := flow func shift
flow-checks: export STAGE = 7_detail_place
flow-checks: $(addprefix flow-checks-,$(MODES))
flow-checks-%: $(BUILD)/7_detail_place.odb
	$(call layout,flow/checks.tcl,flow_checks_$*,SDC=constraints/$(LEVEL).$*.sdc)
	@echo "$*: $$(tail -1 $(BUILD)/logs/flow_checks_$*.log)"

# outline, pins, layers and scan chains against the level's settings. With
# FLOORPLAN_OPEN set, as the landing checks set it, a run whose only
# failures are the utilization that signoff/pending lists is open, not
# failed; every other failure, and a run that ends without its count, fails.
FLOORPLAN_REPORT = $(BUILD)/reports/check_floorplan.txt
check-floorplan: $(BUILD)/7_detail_place.odb
	@status=0; DESIGN=$(BUILD)/7_detail_place.odb CHAINS=$(BUILD)/chains.json \
	  $(call layout_check,scripts/check_floorplan.tcl) > $(FLOORPLAN_REPORT) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  if [ -n "$(FLOORPLAN_OPEN)" ]; then scripts/floorplan_open.sh $(FLOORPLAN_REPORT) || exit 1; \
	  else grep -E '^(FAIL|Error)' $(FLOORPLAN_REPORT); exit 1; fi; \
	fi
	@tail -1 $(FLOORPLAN_REPORT)

equiv: $(BUILD)/7_detail_place.odb
	$(call equivalence,$(BUILD)/7_detail_place.v)

# each check must fail on a bad input
check-floorplan-fails:
	mkdir -p build/syn
	if LEVEL=vpa_tile DESIGN=tests/cases/floorplan_bad/vpa_tile.def CHAINS=tests/cases/floorplan_bad/chains.json \
	    $(call layout_check,scripts/check_floorplan.tcl) > build/syn/check_floorplan_bad.txt 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL' build/syn/check_floorplan_bad.txt
	test $$(grep -c '^FAIL' build/syn/check_floorplan_bad.txt) -ge 6
	if scripts/floorplan_open.sh build/syn/check_floorplan_bad.txt > build/syn/check_floorplan_bad_open.txt; then \
	  echo "the floorplan check's open rule passed failures other than the listed utilization"; exit 1; fi

flow-checks-fails: $(BUILD)/7_detail_place.odb
	mkdir -p build/syn/reports
	if STAGE=7_detail_place SDC=tests/cases/$(LEVEL).bad.sdc \
	    $(call layout_check,flow/checks.tcl) > build/syn/flow_checks_bad.txt 2>&1; then \
	  echo "the flow checks passed bad constraints"; exit 1; fi
	grep -E '^FAIL' build/syn/flow_checks_bad.txt | head -3
	grep -q 'matches nothing' build/syn/flow_checks_bad.txt
	grep -q 'unconstrained endpoints' build/syn/flow_checks_bad.txt
	if STAGE=7_detail_place SDC=tests/cases/flow_bad/no_clock.sdc \
	    $(call layout_check,flow/checks.tcl) > build/syn/flow_checks_no_clock.txt 2>&1; then \
	  echo "the flow checks passed registers without a clock"; exit 1; fi
	grep -m2 'unclocked register pin' $(BUILD)/reports/checks_no_clock.txt
	if BUILD=build/syn DESIGN=tests/cases/flow_bad/macros.def SDC=tests/cases/flow_bad/macros.sdc \
	    MACRO_LEFS=$(KIT)/sg13g2_sram/lef/$(SRAM).lef MACRO_SLOW_LIBS=$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib \
	    $(call layout_check,flow/checks.tcl) > build/syn/flow_checks_macros.txt 2>&1; then \
	  echo "the flow checks passed illegal macros"; exit 1; fi
	grep -E '^FAIL macro|^FAIL .*supply' build/syn/flow_checks_macros.txt
	grep -q 'is not fixed' build/syn/flow_checks_macros.txt
	grep -q 'on no supply net' build/syn/flow_checks_macros.txt

# a stage is redone only when the text of its inputs changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a later release's own settings for the level, which its stages read
export RELEASE_SETTINGS ?=
# files that the release's settings read in turn
RELEASE_READS ?=
LEVEL_FILES := flow/common.tcl $(LAYOUT_HOOKS) $(wildcard flow/$(LEVEL)/*.tcl) $(wildcard constraints/$(LEVEL).*.sdc) $(RELEASE_SETTINGS) \
  $(RELEASE_READS)

$(BUILD)/synth.inputs: $(DESIGN_JSON) $(RTL_FILES) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) tools/synth.tcl $(wildcard constraints/$(LEVEL).*.sdc) FORCE
	$(call stamp,$(RTL_FILES) $(SYNTHESIS_VERSION) $(SYNTH_LATE_DERATE) $(CLK_PERIOD))
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call synthesize)

$(BUILD)/1_floorplan.inputs: flow/floorplan.tcl $(LEVEL_FILES) $(BUILD)/synth.inputs FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs $(BUILD)/synth.v
	$(call layout,flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_pins.inputs: flow/pins.tcl $(BUILD)/1_floorplan.inputs FORCE
	$(call stamp)
$(BUILD)/2_pins.odb: $(BUILD)/2_pins.inputs $(BUILD)/1_floorplan.odb
	$(call layout,flow/pins.tcl,2_pins)

$(BUILD)/3_scan_swap.inputs: flow/scan/swap.tcl $(BUILD)/2_pins.inputs FORCE
	$(call stamp)
$(BUILD)/3_scan_swap.odb: $(BUILD)/3_scan_swap.inputs $(BUILD)/2_pins.odb
	$(call layout,flow/scan/swap.tcl,3_scan_swap)

$(BUILD)/4_grid.inputs: flow/grid.tcl $(BUILD)/3_scan_swap.inputs FORCE
	$(call stamp)
$(BUILD)/4_grid.odb: $(BUILD)/4_grid.inputs $(BUILD)/3_scan_swap.odb
	$(call layout,flow/grid.tcl,4_grid)

$(BUILD)/5_global_place.inputs: flow/global_place.tcl $(BUILD)/4_grid.inputs FORCE
	$(call stamp)
$(BUILD)/5_global_place.odb: $(BUILD)/5_global_place.inputs $(BUILD)/4_grid.odb
	$(call layout,flow/global_place.tcl,5_global_place)

$(BUILD)/6_scan_stitch.inputs: flow/scan/stitch.tcl $(BUILD)/5_global_place.inputs FORCE
	$(call stamp)
$(BUILD)/6_scan_stitch.odb: $(BUILD)/6_scan_stitch.inputs $(BUILD)/5_global_place.odb
	$(call layout,flow/scan/stitch.tcl,6_scan_stitch)

$(BUILD)/7_detail_place.inputs: flow/detail_place.tcl flow/report.tcl $(BUILD)/6_scan_stitch.inputs FORCE
	$(call stamp)
$(BUILD)/7_detail_place.odb: $(BUILD)/7_detail_place.inputs $(BUILD)/6_scan_stitch.odb
	$(call layout,flow/detail_place.tcl,7_detail_place)

BACK_END_FILES := flow/corners.tcl flow/report_corners.tcl

$(BUILD)/8_clock_tree.inputs: flow/clock_tree.tcl $(BACK_END_FILES) $(BUILD)/7_detail_place.inputs FORCE
	$(call stamp)
$(BUILD)/8_clock_tree.odb: $(BUILD)/8_clock_tree.inputs $(BUILD)/7_detail_place.odb
	$(call layout,flow/clock_tree.tcl,8_clock_tree)

$(BUILD)/9_global_route.inputs: flow/global_route.tcl $(BUILD)/8_clock_tree.inputs FORCE
	$(call stamp)
$(BUILD)/9_global_route.odb: $(BUILD)/9_global_route.inputs $(BUILD)/8_clock_tree.odb
	$(call layout,flow/global_route.tcl,9_global_route)

# the router's thread count is pinned, so that its result repeats
$(BUILD)/10_detail_route.inputs: flow/detail_route.tcl $(BUILD)/9_global_route.inputs FORCE
	$(call stamp)
$(BUILD)/10_detail_route.odb: THREADS = 8
$(BUILD)/10_detail_route.odb: $(BUILD)/10_detail_route.inputs $(BUILD)/9_global_route.odb
	$(call layout,flow/detail_route.tcl,10_detail_route)

ifneq ($(REVISION_FROM),)
# a revision in metal on the routed level in $(REVISION_FROM)
include flow/eco/revision_from.mk
else ifneq ($(SPARES_FROM),)
# a change through the spare cells of the routed level in $(SPARES_FROM)
include flow/eco/spares_from.mk
else ifneq ($(TIMING_FROM),)
# setup repair by sizing on the routed level in $(TIMING_FROM)
include flow/eco/timing_from.mk
else ifeq ($(ECO),)
$(BUILD)/11_final.inputs: flow/finish.tcl $(BUILD)/10_detail_route.inputs FORCE
	$(call stamp)
$(BUILD)/final.def: $(BUILD)/11_final.inputs $(BUILD)/10_detail_route.odb flow/def_vias.py
	$(call layout,flow/finish.tcl,11_final)
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef
else
# an ECO on the routed frozen level in $(FROZEN): the functional patch from
# both releases' netlists, then the patch, route and finish stages
ECO_FILES := flow/eco/settings.tcl flow/eco/common.tcl flow/common.tcl flow/corners.tcl flow/report.tcl \
  flow/report_corners.tcl flow/$(LEVEL)/settings.tcl $(SDC) $(LAYOUT_HOOKS)

# the points that the new release changes, from the equivalence checker on
# both releases' synthesis netlists
$(BUILD)/points.txt: $(FROZEN)/synth.v $(BUILD)/synth.v scripts/eco_points.py flow/eco/netlist.py
	$(call changed_points,$(FROZEN)/synth.v,$(BUILD)/synth.v,$(BUILD)/points,$@)

$(BUILD)/cones.patch: $(FROZEN)/synth.v $(BUILD)/synth.v $(FROZEN)/final.v $(BUILD)/points.txt flow/eco/cones.py flow/eco/netlist.py
	mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) flow/eco/cones.py --frozen $(FROZEN)/synth.v --new $(BUILD)/synth.v --routed $(FROZEN)/final.v \
	  --lef $(CELL_LEF) $(MACRO_LEFS) --liberty $(word 1,$(SLOW_LIBS)) --points $(BUILD)/points.txt --out $@ \
	  > $(BUILD)/reports/cones.txt || { cat $(BUILD)/reports/cones.txt; exit 1; }
	@head -2 $(BUILD)/reports/cones.txt
$(BUILD)/eco_1_patch.inputs: flow/eco/patch.tcl flow/eco/cones.tcl flow/eco/ports.tcl flow/eco/spares.tcl $(ECO_FILES) \
    $(BUILD)/cones.patch $(FROZEN)/11_final.inputs $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) FORCE
	$(call stamp,$(LAYOUT_VERSION))
$(BUILD)/eco_1_patch.odb: $(BUILD)/eco_1_patch.inputs
	$(call layout,flow/eco/patch.tcl,eco_1_patch,FROZEN=$(FROZEN) CONES=$(BUILD)/cones.patch)
	@grep -E '^(eco|port buffers|spares)' $(BUILD)/logs/eco_1_patch.log

# the router's thread count is pinned, so that its result repeats
$(BUILD)/eco_2_route.inputs: flow/eco/route.tcl $(BUILD)/eco_1_patch.inputs FORCE
	$(call stamp)
$(BUILD)/eco_2_route.odb: THREADS = 8
$(BUILD)/eco_2_route.odb: $(BUILD)/eco_2_route.inputs $(BUILD)/eco_1_patch.odb
	$(call layout,flow/eco/route.tcl,eco_2_route)

$(BUILD)/11_final.inputs: flow/eco/finish.tcl $(BUILD)/eco_2_route.inputs FORCE
	$(call stamp)
$(BUILD)/final.def: $(BUILD)/11_final.inputs $(BUILD)/eco_2_route.odb flow/def_vias.py
	$(call layout,flow/eco/finish.tcl,11_final)
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	cp $(FROZEN)/chains.json $(BUILD)/chains.json
endif

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py $(MACRO_GDS)
	$(PYTHON_EXE) flow/merge_gds.py $< $@ $(LEVEL) > $(BUILD)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/merge_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/merge_gds.log

# views of the routed level, one corner a session
$(BUILD)/views.inputs: flow/views.tcl $(BUILD)/11_final.inputs FORCE
	$(call stamp)
$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib &: $(BUILD)/views.inputs $(BUILD)/final.def
	$(call layout,flow/views.tcl,views_slow,CORNER=slow)
$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/views.inputs $(BUILD)/final.def
	$(call layout,flow/views.tcl,views_$*,CORNER=$*)

# sign-off's extraction at its three corners, from the parasitics check alone:
# maximum RC at the slow corner, typical at the typical and minimum at the fast.
# These are release 1.1's layouts without fill, whose views its ECO reads.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
ROUTED_vpa_tile := build/tile
ROUTED_vpa_top := $(ECO_TOP)
SIGNOFF_CONFIG_vpa_tile := signoff/r1.1/vpa_tile.toml
SIGNOFF_CONFIG_vpa_top := signoff/r1.1/vpa_top.toml
signoff_parasitics = build/signoff/handoff_$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef

# $(call signoff_read_layout,REPORT,DEF): the sign-off run read this layout
signoff_read_layout = grep -q '"$(2)":' $(1)

define parasitics_level
build/signoff/handoff_$(1)/report.json: $(ROUTED_$(1))/final.def $(ROUTED_$(1))/final.gds
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG_$(1)) --only parasitics --out build/signoff/handoff_$(1) > build/signoff/handoff_$(1).log 2>&1 \
	  || { tail -20 build/signoff/handoff_$(1).log; exit 1; }
	grep '^PASS  parasitics' build/signoff/handoff_$(1).log
	$$(call signoff_read_layout,$$@,$(ROUTED_$(1))/final.def) || { echo "FAIL  $(SIGNOFF_CONFIG_$(1)) did not read $(ROUTED_$(1))/final.def"; exit 1; }
endef
$(eval $(call parasitics_level,vpa_tile))
$(eval $(call parasitics_level,vpa_top))

# timing views of the routed level on sign-off's extraction, one corner a
# session; the top's read the tile's
.PHONY: signoff-views
SIGNOFF_VIEWS := $(ROUTED_$(LEVEL))/signoff_views
signoff-views: $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_VIEWS)/$(LEVEL)_$(corner).lib)
ifeq ($(LEVEL),vpa_top)
TILE_SIGNOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/tile/signoff_views/vpa_tile_$(corner).lib)
$(TILE_SIGNOFF_VIEWS) &: FORCE
	$(TILE_MAKE) signoff-views
$(SIGNOFF_VIEWS)/%.lib: MACRO_SLOW_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib build/tile/signoff_views/vpa_tile_slow.lib
$(SIGNOFF_VIEWS)/%.lib: MACRO_TYP_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib build/tile/signoff_views/vpa_tile_typ.lib
$(SIGNOFF_VIEWS)/%.lib: MACRO_FAST_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib build/tile/signoff_views/vpa_tile_fast.lib
endif
$(SIGNOFF_VIEWS)/%.lib: BUILD = $(ROUTED_$(LEVEL))
$(SIGNOFF_VIEWS)/$(LEVEL)_%.lib: flow/views_signoff.tcl $(ROUTED_$(LEVEL))/final.def build/signoff/handoff_$(LEVEL)/report.json \
    $(LEVEL_FILES) $(BACK_END_FILES) $(TILE_SIGNOFF_VIEWS)
	$(call layout,flow/views_signoff.tcl,signoff_views_$*,CORNER=$* DESIGN=$(ROUTED_$(LEVEL))/11_final.odb \
	  SPEF=$(call signoff_parasitics,$(LEVEL),$*) VIEWS=$(@D))

FORCE:

include flow/fill/fill.mk

# picture of the routed tile for the run records, with fewer colours so
# that it stays small
.PHONY: image-tile
image-tile: runs/vpa_tile.png

runs/vpa_tile.png: $(TILE_ROUTED)/final.def flow/picture.tcl flow/shrink_png.py
	DESIGN=$< PICTURE=$(TILE_ROUTED)/vpa_tile_full.png WIDTH=400 MACRO_LEFS= QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(TILE_ROUTED)/logs/picture.log 2>&1 \
	  || { tail -20 $(TILE_ROUTED)/logs/picture.log; exit 1; }
	$(PYTHON_EXE) flow/shrink_png.py $(TILE_ROUTED)/vpa_tile_full.png $@

# picture of the placed top
.PHONY: image-top images-top
image-top:
	$(MAKE) LEVEL=vpa_top build/top/vpa_top.png

# pictures of the placed and the routed top for the run records
images-top:
	$(MAKE) LEVEL=vpa_top runs/vpa_top_placed.png runs/vpa_top.png

runs/vpa_top_placed.png: build/top/vpa_top.png flow/shrink_png.py
	$(PYTHON_EXE) flow/shrink_png.py $< $@

runs/vpa_top.png: $(TOP_FINAL)/final.def flow/picture.tcl flow/shrink_png.py
	DESIGN=$< PICTURE=$(TOP_FINAL)/vpa_top_full.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(TOP_FINAL)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/logs/picture.log; exit 1; }
	$(PYTHON_EXE) flow/shrink_png.py $(TOP_FINAL)/vpa_top_full.png $@

build/top/vpa_top.png: build/top/7_detail_place.odb flow/vpa_top/image.tcl
	DESIGN=build/top/7_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/vpa_top/image.tcl > build/top/logs/image.log 2>&1 \
	  || { tail -20 build/top/logs/image.log; exit 1; }

# own checks beside the sign-off command, on the newest databases of both
# levels; own-checks runs them all and own-checks-fail shows each failing on
# its bad input in tests/cases
CHECKS := build/checks
OWN_CHECKS := own-flat-timing own-fill-timing own-clock-tree own-clock-slew own-floorplan own-hold-share \
  own-ir-drop own-current-density own-top-metal2 own-density own-scan-shift own-reset-x own-reset-domains own-tie-cells
.PHONY: own-checks own-checks-fail $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) own-floorplan-level

# the specification's limits
INSERTION_LIMIT := 4.6
SKEW_LIMIT := 0.6
HOLD_SHARE_LIMIT := 8
IR_LIMIT := 3

own-checks:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

own-checks-fail:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check-fails"; \
	  if $(MAKE) --no-print-directory $$check-fails; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the top is judged on its routed database once it has one, else on its placement
TOP_ROUTED := $(wildcard $(TOP_FINAL)/final.def)
TOP_DEF := $(if $(TOP_ROUTED),$(TOP_FINAL)/final.def,$(TOP_PLACED)/7_detail_place.def)
TOP_DATABASE := $(if $(TOP_ROUTED),$(TOP_FINAL)/11_final.odb,$(TOP_PLACED)/7_detail_place.odb)
TOP_NETLIST := $(if $(TOP_ROUTED),$(TOP_FINAL)/final.v,$(TOP_PLACED)/7_detail_place.v)
TOP_TREE := $(if $(TOP_ROUTED),built,none)
TOP_STAGE_NOTE := vpa_top netlist $(notdir $(TOP_NETLIST))$(if $(TOP_ROUTED),, (placed, not yet routed))

OWN_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
OWN_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
OWN_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE_ROUTED)/vpa_tile.lef
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# parasitics of a level: the newest sign-off run's when it read the DEF as it
# is now, else extracted from the routed database or estimated from the placement
# $(call own_parasitics,LEVEL,DEF,DATABASE,LIBS)
define own_parasitics
	mkdir -p $(@D)
	status=0; $(PYTHON_EXE) scripts/signoff_parasitics.py $(1) $(2) $(@D) || status=$$?; \
	if [ $$status -eq 3 ]; then \
	  LEVEL_NAME=$(1) DESIGN=$(3) OUT=$(@D) LIBS="$(4)" $(call layout_check,scripts/level_parasitics.tcl) \
	    > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }; \
	elif [ $$status -ne 0 ]; then exit 1; fi
	@cat $@
endef

$(CHECKS)/parasitics/vpa_tile.source: $(TILE_ROUTED)/final.def $(TILE_ROUTED)/11_final.odb scripts/signoff_parasitics.py scripts/level_parasitics.tcl
	$(call own_parasitics,vpa_tile,$(TILE_ROUTED)/final.def,$(TILE_ROUTED)/11_final.odb,$(OWN_LIBS_slow))

$(CHECKS)/parasitics/vpa_top.source: $(TOP_DEF) $(TOP_DATABASE) scripts/signoff_parasitics.py scripts/level_parasitics.tcl
	$(call own_parasitics,vpa_top,$(TOP_DEF),$(TOP_DATABASE),$(OWN_LIBS_slow) $(TILE_ROUTED)/vpa_tile_slow.lib)

# flat timing of the top with every tile, by mode and corner; each report
# holds the timing, clock and slew sections
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS := $(addprefix $(CHECKS)/flat/,$(addsuffix .rpt,$(FLAT_RUNS)))

# $(call own_flat,MODE,CORNER)
define own_flat
	mkdir -p $(@D)
	MODE=$(1) CORNER=$(2) REPORT=$@ LIBS="$(OWN_LIBS_$(2))" NETLISTS="$(TOP_NETLIST) $(TILE_ROUTED)/final.v" \
	TOP=vpa_top PART=vpa_tile CLOCK_PORT=clk SDC=constraints/vpa_top.$(1).sdc PART_SDC=constraints/vpa_tile.$(1).sdc \
	TOP_SPEF=$(CHECKS)/parasitics/vpa_top_$(2).spef PART_SPEF=$(CHECKS)/parasitics/vpa_tile_$(2).spef \
	NOTES="$(TOP_STAGE_NOTE); $$(cat $(CHECKS)/parasitics/vpa_top.source); $$(cat $(CHECKS)/parasitics/vpa_tile.source)" \
	CLOCK_TREE=$(TOP_TREE) CHECK_CLOCK=$(if $(filter func_slow,$(1)_$(2)),1,0) \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(call layout_check,scripts/flat_timing.tcl) > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
endef

$(FLAT_REPORTS): $(CHECKS)/flat/%.rpt: $(TOP_NETLIST) $(TILE_ROUTED)/final.v scripts/flat_timing.tcl \
    $(CHECKS)/parasitics/vpa_top.source $(CHECKS)/parasitics/vpa_tile.source $(wildcard constraints/*.sdc)
	$(call own_flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# $(call own_verdict,CHECK,REPORTS): the check's lines of each report, passing only on its verdict
define own_verdict
	@status=0; for report in $(2); do \
	  echo "$$report:"; grep -E '^(design|note:|$(1) )' $$report | sed 's/^/  /'; \
	  grep -q '^$(1) verdict: pass$$' $$report || status=1; \
	done; exit $$status
endef

own-flat-timing: $(FLAT_REPORTS)
	$(call own_verdict,timing,$^)
own-clock-tree: $(CHECKS)/flat/func_slow.rpt
	$(call own_verdict,clock,$^)
own-clock-slew: $(FLAT_REPORTS)
	$(call own_verdict,slew,$^)

# two copies of a small part with a long hop, a late clock and a clock slew
# limit that no pin meets
FLAT_BAD := tests/cases/flat_bad
$(CHECKS)/cases/flat_bad.rpt: $(wildcard $(FLAT_BAD)/*) scripts/flat_timing.tcl
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLAT_BAD)/lumped_spef.py $(FLAT_BAD)/part.v part > $(@D)/part.spef
	$(PYTHON_EXE) $(FLAT_BAD)/lumped_spef.py $(FLAT_BAD)/top.v top q_out > $(@D)/top.spef
	MODE=func CORNER=slow REPORT=$@ LIBS="$(word 1,$(OWN_LIBS_slow))" NETLISTS="$(FLAT_BAD)/part.v $(FLAT_BAD)/top.v" \
	TOP=top PART=part CLOCK_PORT=clk SDC=$(FLAT_BAD)/top.sdc PART_SDC= TOP_SPEF=$(@D)/top.spef PART_SPEF=$(@D)/part.spef \
	NOTES= CLOCK_TREE=built CHECK_CLOCK=1 INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(call layout_check,scripts/flat_timing.tcl) > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

own-flat-timing-fails: $(CHECKS)/cases/flat_bad.rpt
	grep -E '^timing FAIL  hop u_part_0 to u_part_1 (setup|hold)' $<
	test $$(grep -c '^timing FAIL  hop' $<) -eq 2
	grep -q '^timing verdict: FAIL$$' $<
own-clock-tree-fails: $(CHECKS)/cases/flat_bad.rpt
	grep -E '^clock FAIL  (insertion|skew)' $<
	test $$(grep -c '^clock FAIL' $<) -eq 2
	grep -q '^clock verdict: FAIL$$' $<
own-clock-slew-fails: $(CHECKS)/cases/flat_bad.rpt
	grep -E '^slew FAIL  clock clk' $<
	grep -q '^slew verdict: FAIL$$' $<

# utilization, aspect and the rest of the floorplan check, on each level's
# routed database
own-floorplan:
	@status=0; for level in vpa_tile vpa_top; do \
	  $(MAKE) --no-print-directory LEVEL=$$level BUILD=$$([ $$level = vpa_top ] && echo $(TOP_FINAL) || echo $(TILE_ROUTED)) \
	    own-floorplan-level || status=1; \
	done; exit $$status
own-floorplan-level:
	@mkdir -p $(CHECKS)
	@test -f $(BUILD)/11_final.odb || { echo "FAIL  $(LEVEL) has no routed database ($(BUILD)/11_final.odb)"; exit 1; }
	@DESIGN=$(BUILD)/11_final.odb CHAINS=$(BUILD)/chains.json $(call layout_check,scripts/check_floorplan.tcl) \
	  > $(CHECKS)/floorplan_$(LEVEL).txt 2>&1 || { grep -E '^(FAIL|Error)' $(CHECKS)/floorplan_$(LEVEL).txt; exit 1; }
	@grep -E '^pass  .*(utilization|outline)' $(CHECKS)/floorplan_$(LEVEL).txt
	@tail -1 $(CHECKS)/floorplan_$(LEVEL).txt
own-floorplan-fails:
	mkdir -p $(CHECKS)/cases
	if LEVEL=vpa_tile DESIGN=tests/cases/floorplan_bad/vpa_tile.def CHAINS=tests/cases/floorplan_bad/chains.json \
	    $(call layout_check,scripts/check_floorplan.tcl) > $(CHECKS)/cases/floorplan_bad.txt 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL  (utilization|outline)' $(CHECKS)/cases/floorplan_bad.txt
	test $$(grep -c -E '^FAIL  (utilization|outline)' $(CHECKS)/cases/floorplan_bad.txt) -eq 2

# cells of hold repair over the standard-cell area of each routed level
own-hold-share:
	@status=0; \
	$(PYTHON_EXE) scripts/check_hold_share.py --level vpa_tile --def $(TILE_ROUTED)/final.def --before $(TILE_ROUTED)/7_detail_place.def \
	  --lef $(TECH_LEF) $(CELL_LEF) --limit $(HOLD_SHARE_LIMIT) || status=1; \
	$(PYTHON_EXE) scripts/check_hold_share.py --level vpa_top --def $(TOP_FINAL)/final.def --before $(TOP_PLACED)/7_detail_place.def \
	  --lef $(TOP_LEFS) --limit $(HOLD_SHARE_LIMIT) || status=1; \
	exit $$status
own-hold-share-fails:
	mkdir -p $(CHECKS)/cases
	if $(PYTHON_EXE) scripts/check_hold_share.py --level vpa_tile --def tests/cases/hold_bad/vpa_tile.def \
	    --lef $(TECH_LEF) $(CELL_LEF) --limit $(HOLD_SHARE_LIMIT) > $(CHECKS)/cases/hold_bad.txt; then \
	  cat $(CHECKS)/cases/hold_bad.txt; echo "the hold share check passed a bad layout"; exit 1; fi
	grep '^FAIL  vpa_tile: 2 hold cells' $(CHECKS)/cases/hold_bad.txt

# static IR drop of the levels added per rail; the layout tool's analysis
# stands in for a level that sign-off has not measured, with the tile's own
# power on each tile of the top
$(CHECKS)/ir/vpa_tile.txt: $(TILE_ROUTED)/11_final.odb scripts/level_ir.tcl
	mkdir -p $(@D)
	LEVEL_NAME=vpa_tile DESIGN=$< LIBS="$(word 1,$(OWN_LIBS_typ))" SDC=constraints/vpa_tile.func.sdc PART_POWER= REPORT=$@ \
	  $(call layout_check,scripts/level_ir.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(CHECKS)/ir/vpa_top.txt: $(TOP_DATABASE) $(CHECKS)/ir/vpa_tile.txt scripts/level_ir.tcl
	mkdir -p $(@D)
	LEVEL_NAME=vpa_top DESIGN=$< LIBS="$(OWN_LIBS_typ) $(TILE_FINAL)/signoff_views/vpa_tile_typ.lib" SDC=constraints/vpa_top.func.sdc \
	PART_POWER="vpa_tile $$(sed -n 's/^vpa_tile power \([0-9.]*\) W.*/\1/p' $(CHECKS)/ir/vpa_tile.txt)" REPORT=$@ \
	  $(call layout_check,scripts/level_ir.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

own-ir-drop: $(CHECKS)/ir/vpa_tile.txt $(CHECKS)/ir/vpa_top.txt
	$(PYTHON_EXE) scripts/check_ir_sum.py --levels vpa_tile vpa_top --limit $(IR_LIMIT) \
	  --runs $(SIGNOFF_RUN_vpa_tile)/report.json $(SIGNOFF_RUN_vpa_top)/report.json
own-ir-drop-fails:
	mkdir -p $(CHECKS)/cases
	if $(PYTHON_EXE) scripts/check_ir_sum.py --runs 'tests/cases/ir_bad/*/report.json' --reports tests/cases/ir_bad \
	    --levels vpa_tile vpa_top --limit $(IR_LIMIT) > $(CHECKS)/cases/ir_bad.txt; then \
	  cat $(CHECKS)/cases/ir_bad.txt; echo "the IR check passed drops over the limit"; exit 1; fi
	grep '^FAIL  VDD' $(CHECKS)/cases/ir_bad.txt

# Tie cells: each drives at most the cells' fanout limit of 8, from within
# TIE_DISTANCE of its loads, and no constant net carries a buffer. Spare
# cells' tied inputs and macros' pins are exempt from the buffer and distance
# rules. Release 1.5's top fails, with its buffered tie nets.
TIE_FANOUT := 8
TIE_DISTANCE := 60
own-tie-cells:
	@status=0; \
	$(PYTHON_EXE) scripts/check_tie_cells.py --level vpa_tile --def $(TILE_ROUTED)/final.def --fanout $(TIE_FANOUT) \
	  --distance $(TIE_DISTANCE) || status=1; \
	$(PYTHON_EXE) scripts/check_tie_cells.py --level vpa_top --def $(TOP_DEF) --fanout $(TIE_FANOUT) \
	  --distance $(TIE_DISTANCE) || status=1; \
	exit $$status
own-tie-cells-fails:
	$(MAKE) --no-print-directory top-1.5
	mkdir -p $(CHECKS)/cases
	if $(PYTHON_EXE) scripts/check_tie_cells.py --level vpa_top --def build/top15/final.def --fanout $(TIE_FANOUT) \
	    --distance $(TIE_DISTANCE) > $(CHECKS)/cases/tie_cells_r1.5.txt; then \
	  cat $(CHECKS)/cases/tie_cells_r1.5.txt; echo "the tie check passed release 1.5's top"; exit 1; fi
	grep -m1 '^tie FAIL  sg13g2_buf_[0-9] [^ ]* is a buffer on the constant net' $(CHECKS)/cases/tie_cells_r1.5.txt
	grep '^tie vpa_top verdict: FAIL$$' $(CHECKS)/cases/tie_cells_r1.5.txt

# DC current density of each level's own grid at the power of sign-off's
# window, from the current of each segment and via of sign-off's IR model,
# against the kit's limit for each layer and cut
SIGNOFF_RUN_vpa_tile := build/signoff/vpa_tile
SIGNOFF_RUN_vpa_top := build/signoff/vpa_top
CURRENT_LEFS_vpa_tile := $(CELL_LEF)
CURRENT_LEFS_vpa_top := $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE_FINAL)/vpa_tile.lef
own-current-density:
	@mkdir -p $(CHECKS)/current
	@status=0; for level in vpa_tile vpa_top; do \
	  run=$$(eval echo \$$SIGNOFF_RUN_$$level); \
	  case $$level in vpa_tile) lefs="$(CURRENT_LEFS_vpa_tile)";; *) lefs="$(CURRENT_LEFS_vpa_top)";; esac; \
	  $(PYTHON_EXE) scripts/check_current_density.py --level $$level --def $$run/layout/final.def --lef $(TECH_LEF) \
	    --run $$run --cell-lef $$lefs > $(CHECKS)/current/$$level.txt || status=1; \
	  cat $(CHECKS)/current/$$level.txt; \
	done; exit $$status
export SIGNOFF_RUN_vpa_tile SIGNOFF_RUN_vpa_top

# a rail and a via over their limits, and a segment off every shape of its net
CURRENT_BAD := tests/cases/current_density_bad
own-current-density-fails:
	mkdir -p $(CHECKS)/cases
	for case in rail via; do \
	  if $(PYTHON_EXE) scripts/check_current_density.py --level vpa_tile --def $(CURRENT_BAD)/grid.def \
	      --lef $(TECH_LEF) --run $(CURRENT_BAD)/$$case --nets VDD > $(CHECKS)/cases/current_density_$$case.txt; then \
	    cat $(CHECKS)/cases/current_density_$$case.txt; echo "the current density check passed the $$case case"; exit 1; fi; \
	done
	grep '^FAIL  vpa_tile: worst current density ratio 1.364 (Metal1 at 2.500, 3.780)' $(CHECKS)/cases/current_density_rail.txt
	grep '^FAIL  vpa_tile: worst current density ratio 1.250 (Via1 at 10.000, 3.780)' $(CHECKS)/cases/current_density_via.txt
	status=0; $(PYTHON_EXE) scripts/check_current_density.py --level vpa_tile --def $(CURRENT_BAD)/grid.def \
	  --lef $(TECH_LEF) --run $(CURRENT_BAD)/stray --nets VDD > $(CHECKS)/cases/current_density_stray.txt || status=$$?; \
	test $$status = 2 && grep '^FAIL  vpa_tile: VDD: 1 of 4 rows match no shape of the net in the DEF' $(CHECKS)/cases/current_density_stray.txt

# TopMetal2 is left to the SoC: no shape on it in either level's GDS or DEF
own-top-metal2:
	@status=0; \
	for layout in $(TILE_FINAL)/final.gds $(TOP_FINAL)/final.gds; do $(PYTHON_EXE) scripts/check_top_metal2.py $$layout || status=1; done; \
	$(PYTHON_EXE) scripts/check_top_metal2.py $(TILE_FINAL)/final.def --map $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEF) || status=1; \
	$(PYTHON_EXE) scripts/check_top_metal2.py $(TOP_DEF) --map $(LAYER_MAP) --lef $(TOP_LEFS) || status=1; \
	exit $$status
own-top-metal2-fails:
	mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/top_metal2_bad/to_gds.py tests/cases/top_metal2_bad/vpa_top.def $(TECH_LEF) $(CELL_LEF) \
	  $(LAYER_MAP) $(CHECKS)/cases/top_metal2_bad.gds
	for layout in tests/cases/top_metal2_bad/vpa_top.def $(CHECKS)/cases/top_metal2_bad.gds; do \
	  if $(PYTHON_EXE) scripts/check_top_metal2.py $$layout --map $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEF); then \
	    echo "the TopMetal2 check passed $$layout"; exit 1; fi; \
	done

# Each level's GDS with its fill, the top's with the filled tiles merged. A
# layer that the level fills must be within the kit's density rules, global
# and in every window, and any other layer may be under a minimum only.
TILE_FILLED := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5
TOP_FILLED := $(TILE_FILLED) TopMetal1
own-density: $(TILE_FINAL)/final.gds $(TOP_FINAL)/final.gds
	@mkdir -p $(CHECKS)/density
	@status=0; \
	$(PYTHON_EXE) scripts/measure_density.py $(TILE_FINAL)/final.gds --filled $(TILE_FILLED) \
	  > $(CHECKS)/density/tile_fill.txt || status=1; \
	cat $(CHECKS)/density/tile_fill.txt; \
	$(PYTHON_EXE) scripts/measure_density.py $(TOP_FINAL)/final.gds --filled $(TOP_FILLED) \
	  > $(CHECKS)/density/top_fill.txt || status=1; \
	cat $(CHECKS)/density/top_fill.txt; exit $$status
own-density-fails:
	mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/density_bad/make_gds.py $(CHECKS)/cases/density_bad.gds
	if $(PYTHON_EXE) scripts/measure_density.py $(CHECKS)/cases/density_bad.gds > $(CHECKS)/cases/density_bad.txt; then \
	  cat $(CHECKS)/cases/density_bad.txt; echo "the density check passed a layer over its maximum"; exit 1; fi
	grep '^FAIL  density_bad.gds: .* on Metal2$$' $(CHECKS)/cases/density_bad.txt
	if $(PYTHON_EXE) scripts/measure_density.py build/tile/final.gds --filled $(TILE_FILLED) \
	    > $(CHECKS)/cases/density_unfilled.txt; then \
	  cat $(CHECKS)/cases/density_unfilled.txt; echo "the density check passed the unfilled release 1.1 tile"; exit 1; fi
	grep '^FAIL  final.gds: .* on Metal1, Metal2, Metal3, Metal4, Metal5$$' $(CHECKS)/cases/density_unfilled.txt
	if $(PYTHON_EXE) scripts/measure_density.py $(CHECKS)/cases/density_bad.gds --filled Metal9 > /dev/null; then \
	  echo "the density check passed a layer without a rule"; exit 1; fi
	if $(PYTHON_EXE) scripts/measure_density.py $(CHECKS)/cases/no_such.gds; then \
	  echo "the density check passed a missing layout"; exit 1; fi

# every scan chain of both levels' netlists shifted through, top and tiles
$(CHECKS)/scan/vpa_tile.log: $(TILE_ROUTED)/final.v $(TILE_ROUTED)/chains.json tb/scan_shift_tb.sv scripts/scan_lengths.py
	mkdir -p $(@D)
	$(call simulate,scan_shift_tb) $(SIMULATE_NETLIST) $(CELL_MODELS) $< tb/scan_shift_tb.sv \
	  $$($(PYTHON_EXE) scripts/scan_lengths.py $(TILE_ROUTED)/chains.json) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(CHECKS)/scan/vpa_top.log: $(TOP_NETLIST) $(TILE_ROUTED)/final.v $(TOP_FINAL)/chains.json $(TILE_ROUTED)/chains.json tb/scan_shift_tb.sv scripts/scan_lengths.py
	mkdir -p $(@D)
	$(call simulate,scan_shift_tb) $(call simulate_define,SCAN_TOP) $(SIMULATE_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $(TOP_NETLIST) $(TILE_ROUTED)/final.v tb/scan_shift_tb.sv \
	  $$($(PYTHON_EXE) scripts/scan_lengths.py $(TOP_FINAL)/chains.json $(TOP_NETLIST) vpa_tile $(TILE_ROUTED)/chains.json) \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

own-scan-shift: $(CHECKS)/scan/vpa_tile.log $(CHECKS)/scan/vpa_top.log
	@echo "$(TOP_STAGE_NOTE)"
	@for log in $^; do echo "$$log:"; grep -E '^chain|PASS' $$log | sed 's/^/  /'; done
own-scan-shift-fails:
	mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/scan_cut/cut_link.py $(TILE_ROUTED)/final.v $(TILE_ROUTED)/chains.json $(CHECKS)/cases/vpa_tile_cut.v
	if $(call simulate,scan_shift_tb) $(SIMULATE_NETLIST) $(CELL_MODELS) $(CHECKS)/cases/vpa_tile_cut.v tb/scan_shift_tb.sv \
	    $$($(PYTHON_EXE) scripts/scan_lengths.py $(TILE_ROUTED)/chains.json) > $(CHECKS)/cases/scan_cut.log 2>&1; then \
	  echo "the scan shift passed a cut chain"; exit 1; fi
	grep -E 'bits came out wrong' $(CHECKS)/cases/scan_cut.log

# no control output unknown after reset, from X, in the RTL and the netlists
TOP_RTL_FILES := $(call design_files,$(RELEASE_SOURCE))
$(CHECKS)/reset_x/rtl.log: $(RELEASE_SOURCE)/design.json $(TOP_RTL_FILES) tb/reset_x_tb.sv
	mkdir -p $(@D)
	$(call simulate,reset_x_tb) $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL_FILES) tb/reset_x_tb.sv > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(CHECKS)/reset_x/netlist.log: $(TOP_NETLIST) $(TILE_ROUTED)/final.v tb/reset_x_tb.sv
	mkdir -p $(@D)
	$(call simulate,reset_x_tb) $(SIMULATE_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(TOP_NETLIST) $(TILE_ROUTED)/final.v \
	  tb/reset_x_tb.sv > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

own-reset-x: $(CHECKS)/reset_x/rtl.log $(CHECKS)/reset_x/netlist.log
	@echo "$(TOP_STAGE_NOTE)"
	@for log in $^; do echo "$$log:"; grep -E 'APB read|PASS' $$log | sed 's/^/  /'; done
own-reset-x-fails:
	rm -rf $(CHECKS)/cases/reset_x
	mkdir -p $(CHECKS)/cases/reset_x/rtl
	cp $(RELEASE_SOURCE)/rtl/vpa_op_input.sv $(CHECKS)/cases/reset_x/rtl/
	patch -s -d $(CHECKS)/cases/reset_x -p1 < tests/cases/reset_x/op_ready_without_reset.patch
	if $(call simulate,reset_x_tb) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(patsubst $(RELEASE_SOURCE)/rtl/vpa_op_input.sv,$(CHECKS)/cases/reset_x/rtl/vpa_op_input.sv,$(TOP_RTL_FILES)) tb/reset_x_tb.sv \
	    > $(CHECKS)/cases/reset_x.log 2>&1; then \
	  echo "the reset check passed a register without reset"; exit 1; fi
	grep -E 'op_ready x' $(CHECKS)/cases/reset_x.log | head -3
	grep 'control outputs were unknown after reset' $(CHECKS)/cases/reset_x.log

# registers that another clock domain samples without a synchronizer, and
# the resets that clear them, in both levels' netlists
.PHONY: own-reset-domains own-reset-domains-fails

RESET_DOMAIN_TOP_LEFS := $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE_ROUTED)/vpa_tile.lef
own-reset-domains:
	@mkdir -p $(CHECKS)/reset_domains
	@echo "$(TOP_STAGE_NOTE)"
	@status=0; \
	$(PYTHON_EXE) scripts/check_reset_domains.py $(TILE_ROUTED)/final.v --lef $(CELL_LEF) --clock clk --static scan_en \
	  > $(CHECKS)/reset_domains/vpa_tile.txt || status=1; \
	cat $(CHECKS)/reset_domains/vpa_tile.txt; \
	$(PYTHON_EXE) scripts/check_reset_domains.py $(TOP_NETLIST) --lef $(RESET_DOMAIN_TOP_LEFS) --clock clk pclk \
	  --static test_mode scan_en --config scripts/check_reset_domains.vpa_top.toml \
	  > $(CHECKS)/reset_domains/vpa_top.txt || status=1; \
	cat $(CHECKS)/reset_domains/vpa_top.txt; exit $$status

# two registers of clk_a sampled directly on clk_b, one cleared by clk_a's
# synchronized reset and one by clk_b's, whose assertion is asynchronous;
# the same registers with their resets tied high must pass
RESET_DOMAIN_BAD := tests/cases/reset_domain_bad
RESET_DOMAIN_REPORT := $(CHECKS)/cases/reset_domain_bad.txt
own-reset-domains-fails:
	mkdir -p $(CHECKS)/cases
	status=0; $(PYTHON_EXE) scripts/check_reset_domains.py $(RESET_DOMAIN_BAD)/two_domains.v --lef $(CELL_LEF) \
	  --clock clk_a clk_b --static test_mode > $(RESET_DOMAIN_REPORT) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $(RESET_DOMAIN_REPORT); echo "the reset domain check ended with $$status on a bad netlist, not 1"; exit 1; fi
	grep -F -x 'FAIL  launch on clk_a, sampled by capture D on clk_b, reset by reset_sync_a_2 on clk_a' $(RESET_DOMAIN_REPORT)
	grep -F -x 'FAIL  mode on clk_a, sampled by mode_capture D on clk_b, reset by reset_sync_b_2 on clk_b (cleared by port rst_n)' \
	  $(RESET_DOMAIN_REPORT)
	test $$(grep -c '^FAIL' $(RESET_DOMAIN_REPORT)) -eq 2
	$(PYTHON_EXE) scripts/check_reset_domains.py $(RESET_DOMAIN_BAD)/two_domains_tied.v --lef $(CELL_LEF) \
	  --clock clk_a clk_b --static test_mode > $(CHECKS)/cases/reset_domain_tied.txt \
	  || { cat $(CHECKS)/cases/reset_domain_tied.txt; echo "the reset domain check failed registers without reset"; exit 1; }

# Release 1.3's top, whose request fields the APB reset clears. Its netlist
# is the revision's, which the top's fill copies unchanged.
.PHONY: reset-domains-r1.3
reset-domains-r1.3:
	$(MAKE) release-1.1
	$(MAKE) tile-1.3
	$(MAKE) revision-top-1.3
	mkdir -p $(CHECKS)/cases
	status=0; $(PYTHON_EXE) scripts/check_reset_domains.py $(TOP13)/final.v --lef $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef \
	  $(TILE13)/vpa_tile.lef --clock clk pclk --static test_mode scan_en --config scripts/check_reset_domains.vpa_top.toml \
	  > $(CHECKS)/cases/reset_domains_r1.3.txt || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $(CHECKS)/cases/reset_domains_r1.3.txt; echo "the reset domain check ended with $$status on release 1.3's top, not 1"; exit 1; fi
	test $$(grep -c -E '^FAIL  u_bridge\.(write|addr\[[0-9]+\]|wdata\[[0-9]+\]) on pclk' $(CHECKS)/cases/reset_domains_r1.3.txt) -eq 43
	test $$(grep -c '^FAIL' $(CHECKS)/cases/reset_domains_r1.3.txt) -eq 43
	grep -m3 '^FAIL' $(CHECKS)/cases/reset_domains_r1.3.txt

# The bench's checks that look inside the design, built with DESIGN_PROBES:
# the request fields never change as presetn falls, and each STATUS read of
# the sweeps is performed in the cycle that it is meant for. Sign-off builds
# the bench without them, since it runs the bench on netlists too. On release
# 1.3's RTL both runs must fail where its findings say.
PROBE_TESTS := apb resets
PROBE_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# $(call bench_probes,RTL SOURCES,BENCH SOURCES,TEST,LOG)
define bench_probes
	mkdir -p $(dir $(4))
	$(call simulate,vpa_tb) $(call simulate_define,DESIGN_PROBES) $(PROBE_MODELS) $(call design_files,$(1)) \
	  $(call bench_files,$(2)) +test=$(3) +period_ns=7.5 > $(4) 2>&1
endef

.PHONY: bench-probes bench-probes-r1.3
bench-probes:
	$(MAKE) release-source
	@for test in $(PROBE_TESTS); do \
	  $(MAKE) --no-print-directory bench-probe-run TEST=$$test SOURCES=$(RELEASE_SOURCE) \
	    LOG=$(CHECKS)/probes/$$test.log || exit 1; \
	  grep -q '^BENCH PASS' $(CHECKS)/probes/$$test.log && ! grep -q '^BENCH FAIL' $(CHECKS)/probes/$$test.log \
	    || { tail -5 $(CHECKS)/probes/$$test.log; echo "FAIL  $$test with the design probes"; exit 1; }; \
	  echo "pass  $$test with the design probes"; \
	done

bench-probes-r1.3:
	$(MAKE) release-source RELEASE=r1.3
	$(MAKE) release-source
	@for test in $(PROBE_TESTS); do \
	  $(MAKE) --no-print-directory bench-probe-run TEST=$$test SOURCES=build/r1.3 LOG=$(CHECKS)/probes/r1.3_$$test.log; \
	  grep -q '^BENCH FAIL' $(CHECKS)/probes/r1.3_$$test.log || { tail -5 $(CHECKS)/probes/r1.3_$$test.log; \
	    echo "the bench did not fail release 1.3's RTL in $$test"; exit 1; }; \
	done
	grep -m1 'is neither running (DONE [0-9]*, busy bits 0001) nor finished' $(CHECKS)/probes/r1.3_apb.log
	grep -m1 "the bridge's request fields changed to .* with no access starting (presetn 0)" $(CHECKS)/probes/r1.3_resets.log
	grep -m1 'DESC3 kept its old value' $(CHECKS)/probes/r1.3_resets.log

# KBUSY cleared whenever a kernel ends, even with a second one running, must
# fail the apb run's sweep of two kernels
.PHONY: bench-probes-fails
bench-probes-fails:
	$(MAKE) release-source
	rm -rf $(CHECKS)/cases/kernel_busy
	mkdir -p $(CHECKS)/cases/kernel_busy
	cp -r $(RELEASE_SOURCE)/rtl $(RELEASE_SOURCE)/design.json $(CHECKS)/cases/kernel_busy/
	patch -s -d $(CHECKS)/cases/kernel_busy -p1 < tests/cases/kernel_busy_bad/ends_every_kernel.patch
	sed -i 's|$(RELEASE_SOURCE)/rtl/|$(CHECKS)/cases/kernel_busy/rtl/|' $(CHECKS)/cases/kernel_busy/design.json
	$(MAKE) --no-print-directory bench-probe-run TEST=apb SOURCES=$(CHECKS)/cases/kernel_busy LOG=$(CHECKS)/cases/kernel_busy/apb.log
	grep -q '^BENCH FAIL' $(CHECKS)/cases/kernel_busy/apb.log || { echo "the bench passed KBUSY cleared at every kernel's end"; exit 1; }
	grep -m1 'after the first of two CONV3X3 of 2 blocks was accepted: STATUS [0-9a-f]* is neither both running' \
	  $(CHECKS)/cases/kernel_busy/apb.log

.PHONY: bench-probe-run
bench-probe-run:
	$(call bench_probes,$(SOURCES),$(RELEASE_SOURCE),$(TEST),$(LOG))

# release 1.1 changes the frozen release 1.0 by ECO: its RTL, testbench and
# model are the frozen ones with the patches of eco/r1.1 applied, in a copy.
# A later release applies those of each release before it first.
RELEASE_CHAIN_r1.1 := r1.1
RELEASE_CHAIN_r1.2 := r1.1 r1.2
RELEASE_CHAIN_r1.3 := r1.1 r1.2 r1.3
RELEASE_CHAIN_r1.4 := r1.1 r1.2 r1.3 r1.4
RELEASE_CHAIN_r1.5 := r1.1 r1.2 r1.3 r1.4 r1.5
RELEASE_CHAIN_r1.6 := r1.1 r1.2 r1.3 r1.4 r1.5 r1.6
RELEASE_CHAIN_r1.7 := r1.1 r1.2 r1.3 r1.4 r1.5 r1.6 r1.7
RELEASE_CHAIN_r1.8 := r1.1 r1.2 r1.3 r1.4 r1.5 r1.6 r1.7 r1.8
# release 1.4 with release 1.5's power window in the bench, for the power
# baseline on release 1.4's layouts
RELEASE_CHAIN_r1.4-window := $(RELEASE_CHAIN_r1.4)
RELEASE_EXTRA_r1.4-window := eco/r1.5/03_bench_power_window.patch
RELEASE_PATCHES := $(foreach release,$(RELEASE_CHAIN_$(RELEASE)),$(sort $(wildcard eco/$(release)/*.patch))) \
  $(RELEASE_EXTRA_$(RELEASE))
.PHONY: release-source
release-source: $(RELEASE_SOURCE)/design.json
$(RELEASE_SOURCE)/design.json: $(RELEASE_PATCHES) design.json $(wildcard designs/*.json rtl/*.sv tb/* model/*) scripts/eco_source.py
	$(PYTHON_EXE) scripts/eco_source.py $(RELEASE_PATCHES) --out $(RELEASE_SOURCE)

# release 1.1's top: an ECO on the routed frozen top
ECO_MAKE := $(MAKE) LEVEL=vpa_top ECO=1 BUILD=$(ECO_TOP) FROZEN=build/top SPARES_FROM= DESIGN_JSON=$(ECO_SOURCE)/design.json
.PHONY: eco-top
eco-top:
	$(MAKE) release-source RELEASE=r1.1
	$(MAKE) LEVEL=vpa_top gds
	$(MAKE) LEVEL=vpa_tile signoff-views
	$(ECO_MAKE) gds views

# the cells that release 1.1's patch removes, listed in its top's [frozen] table
.PHONY: frozen-except
frozen-except:
	$(MAKE) release-source RELEASE=r1.1
	$(MAKE) LEVEL=vpa_top gds
	$(ECO_MAKE) $(ECO_TOP)/cones.patch
	$(PYTHON_EXE) scripts/frozen_except.py $(ECO_TOP)/cones.patch signoff/r1.1/vpa_top.toml

include flow/eco/revision.mk
include flow/r1.3/release.mk
include flow/r1.4/release.mk
include flow/r1.5/release.mk
include flow/r1.6/release.mk
include flow/r1.7/release.mk
include flow/r1.8/release.mk
include flow/r1.8/bench.mk

# landing checks
.PHONY: ci early-tile early-top
ci:
	scripts/ci.sh

# early sign-off: constraints and taps before routing, on the release's tile
# placed and on its top's synthesis
early-tile:
	$(MAKE) release-source
	$(TILE18_MAKE) place
	signoff run signoff/vpa_tile.toml --early $(TILE18)/7_detail_place.def --out build/signoff/early_tile

early-top:
	$(MAKE) release-source
	$(MAKE) tile-1.8 tile-1.8-layout-views fill-tile-1.8
	$(MAKE) fill-views-tile
	$(TOP18_MAKE) synth
	signoff run signoff/vpa_top.toml --early $(TOP18)/synth.v --out build/signoff/early_top

# each release's layouts from committed files: 1.0 in build/tile and
# build/top, 1.1 in build/top_eco, 1.2 in build/tile_fill and build/top_fill,
# 1.3 in build/tile13_fill and build/top13_fill, 1.4 in build/top14_fill with
# the tiles of 1.3, 1.5 in build/tile15_fill and build/top15_fill, 1.6 in
# build/tile16_fill and build/top16_fill, 1.7 in build/tile17_fill and
# build/top17_fill, 1.8 in build/tile18_fill and build/top18_fill
.PHONY: releases release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 tile-1.2 fill-views-tile
releases:
	$(MAKE) release-1.0
	$(MAKE) release-1.1
	$(MAKE) release-1.2
	$(MAKE) release-1.3
	$(MAKE) release-1.4
	$(MAKE) release-1.5
	$(MAKE) release-1.6
	$(MAKE) release-1.7
	$(MAKE) release-1.8
release-1.0:
	$(MAKE) LEVEL=vpa_tile gds views
	$(MAKE) LEVEL=vpa_top gds views
release-1.1:
	$(MAKE) LEVEL=vpa_tile gds views
	$(MAKE) eco-top
release-1.2:
	$(MAKE) release-source RELEASE=r1.2
	$(MAKE) tile-1.2
	$(MAKE) fill-views-tile TILE_FINAL=build/tile_fill TOP_FINAL=build/top_fill TILE_ROUTED=build/tile CHECKS=build/checks_r1.2
	$(MAKE) revision-top
	$(MAKE) fill-top
release-1.3: release-1.2
	$(MAKE) tile-1.3
	$(MAKE) fill-tile-1.3
	$(MAKE) fill-views-tile TILE_FINAL=build/tile13_fill TILE_ROUTED=build/tile13 CHECKS=build/checks_r1.3
	$(MAKE) revision-top-1.3
	$(MAKE) fill-top-1.3
release-1.4: release-1.3
	$(MAKE) top-1.4
	$(MAKE) fill-top-1.4

# release 1.2's tile, which is release 1.0's with fill
tile-1.2:
	$(MAKE) LEVEL=vpa_tile gds views
	$(MAKE) fill-tile

# the tile's models with its fill, which the top's sign-off reads
fill-views-tile:
	$(MAKE) $(foreach corner,$(VIEW_CORNERS),$(TILE_FINAL)/signoff_views/vpa_tile_$(corner).lib)

# The current release from a clean checkout to GDS, its sign-off at both
# periods with the release bars, so that nothing may be open, the comparison
# with the release before and the own checks. Of the earlier releases it
# builds only the layouts that the [frozen] tables and the comparison read.
# The failing cases of the revision points and reset domain checks build the
# tops of releases 1.0 to 1.3 themselves. The own checks run last, so that a
# miss in them, which signoff/pending lists, leaves every figure made.
SIGNOFF_RELEASE := 1.8
SIGNOFF_FROZEN := tile-1.2 release-1.7
SIGNOFF_CHANGES := top-changes-1.8 bench-keep bench-keep-1.7-fails utilization-1.6-fails
.PHONY: signoff handoff drc-extra-rules
signoff:
	$(MAKE) bench-probes-r1.3 bench-probes-fails bench-probes bench-150
	$(MAKE) revision-points-fails reset-domains-r1.3
	$(MAKE) $(SIGNOFF_FROZEN)
	$(MAKE) tile-$(SIGNOFF_RELEASE)
	$(MAKE) fill-tile-$(SIGNOFF_RELEASE) fill-views-tile
	signoff run signoff/vpa_tile.toml --release --out build/signoff/vpa_tile
	signoff run signoff/vpa_tile.150.toml --release --out build/signoff/vpa_tile.150
	$(MAKE) top-$(SIGNOFF_RELEASE)
	$(MAKE) $(SIGNOFF_CHANGES)
	$(MAKE) fill-top-$(SIGNOFF_RELEASE)
	signoff run signoff/vpa_top.toml --release --out build/signoff/vpa_top
	signoff run signoff/vpa_top.150.toml --release --out build/signoff/vpa_top.150
	$(MAKE) own-checks-150
	$(MAKE) power-figures power-figures-150 tree-power shift-grid
	$(MAKE) own-checks

# the kit's extra rules on the whole filled tile and top, which their
# sign-off leaves out as a release of over 10,000 cells does; they run on
# one core, and the top's run sees each tile as a black box
drc-extra-rules:
	signoff run signoff/vpa_tile.extra_rules.toml --only drc --out build/signoff/vpa_tile_extra_rules
	signoff run signoff/vpa_top.extra_rules.toml --only drc --out build/signoff/vpa_top_extra_rules

# The block's power for the integration notes, at the typical corner without
# fill: sign-off's window split into tiles, SRAMs, clock tree, registers and
# the rest, idle from sign-off's power check on the idle window of the
# workload run, and in scan shift from the layout tool's estimate.
POWER := build/power
# GRADE names the grade's configurations (.150 for the 150 MHz grade) and
# POWER its folder, as power-figures-150 sets them
GRADE :=
TYPICAL_SPEF = build/signoff/$(1)$(GRADE)/parasitics/typ_1p20V_25C.spef
.PHONY: power-figures power-figures-150
power-figures: $(POWER)/window.txt $(POWER)/idle.txt $(POWER)/shift.txt
	@cat $^
power-figures-150:
	$(MAKE) --no-print-directory power-figures GRADE=.150 POWER=build/power150

$(POWER)/window.txt: build/signoff/vpa_tile$(GRADE)/report.json build/signoff/vpa_top$(GRADE)/report.json scripts/power_split.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/power_split.py --tile-run build/signoff/vpa_tile$(GRADE) --tile-def $(TILE_FINAL)/final.def \
	  --top-run build/signoff/vpa_top$(GRADE) --top-def $(TOP_FINAL)/final.def > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# the top's idle run counts each tile at the tile's own idle power
figure_of = $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(1) $(2)
$(POWER)/idle.txt: signoff/vpa_tile$(GRADE).idle.toml signoff/vpa_top$(GRADE).idle.toml $(TILE_FINAL)/final.def $(TOP_FINAL)/final.def
	mkdir -p $(@D)
	signoff run signoff/vpa_tile$(GRADE).idle.toml --only power --out build/signoff/vpa_tile$(GRADE)_idle > $(POWER)/idle_tile.log 2>&1 \
	  || { tail -5 $(POWER)/idle_tile.log; exit 1; }
	{ cat signoff/vpa_top$(GRADE).idle.toml; echo "macro_mw.vpa_tile = $$($(call figure_of,build/signoff/vpa_tile$(GRADE)_idle/report.json,power_mw))"; } \
	  > $(POWER)/vpa_top.idle.toml
	signoff run $(POWER)/vpa_top.idle.toml --only power --out build/signoff/vpa_top$(GRADE)_idle > $(POWER)/idle_top.log 2>&1 \
	  || { tail -5 $(POWER)/idle_top.log; exit 1; }
	{ echo "idle power, typical corner: tile $$($(call figure_of,build/signoff/vpa_tile$(GRADE)_idle/report.json,power_mw)) mW," \
	  "block $$($(call figure_of,build/signoff/vpa_top$(GRADE)_idle/report.json,power_mw)) mW"; } > $@.part
	$(PYTHON_EXE) scripts/power_split.py --tile-run build/signoff/vpa_tile$(GRADE)_idle --tile-def $(TILE_FINAL)/final.def \
	  --top-run build/signoff/vpa_top$(GRADE)_idle --top-def $(TOP_FINAL)/final.def >> $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(POWER)/shift_vpa_tile.txt: $(TILE_FINAL)/11_final.odb build/signoff/vpa_tile$(GRADE)/report.json scripts/shift_power.tcl
	mkdir -p $(@D)
	LEVEL_NAME=vpa_tile DESIGN=$< LIBS="$(word 1,$(OWN_LIBS_typ))" SDC=constraints/vpa_tile.shift.sdc \
	SPEF=$(call TYPICAL_SPEF,vpa_tile) PART_POWER= REPORT=$@ \
	  $(call layout_check,scripts/shift_power.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(POWER)/shift_vpa_top.txt: $(TOP_FINAL)/11_final.odb build/signoff/vpa_top$(GRADE)/report.json $(POWER)/shift_vpa_tile.txt scripts/shift_power.tcl
	LEVEL_NAME=vpa_top DESIGN=$< LIBS="$(OWN_LIBS_typ) $(TILE_FINAL)/signoff_views/vpa_tile_typ.lib" SDC=constraints/vpa_top.shift.sdc \
	SPEF=$(call TYPICAL_SPEF,vpa_top) REPORT=$@ \
	PART_POWER="vpa_tile $$(sed -n 's/^vpa_tile shift power \([0-9.]*\) W.*/\1/p' $(POWER)/shift_vpa_tile.txt)" \
	  $(call layout_check,scripts/shift_power.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(POWER)/shift.txt: $(POWER)/shift_vpa_tile.txt $(POWER)/shift_vpa_top.txt
	grep -h 'shift power' $^ > $@

# Each level's tree at the tree stage, at the placement's estimate, with the
# activity of the release's sign-off run on the power window: the figures by
# which the trees were judged before routing.
.PHONY: tree-power
tree-power: $(POWER)/tree_vpa_tile.txt $(POWER)/tree_vpa_top.txt
	@for report in $^; do echo "$$report:"; cat $$report; done
TREE_STAGE_vpa_tile := $(TILE_ROUTED)/8_clock_tree.odb
TREE_STAGE_vpa_top := $(TOP_PLACED)/8_clock_tree.odb
TREE_LIBS_vpa_tile := $(word 1,$(OWN_LIBS_typ))
TREE_LIBS_vpa_top := $(OWN_LIBS_typ) $(TILE_FINAL)/signoff_views/vpa_tile_typ.lib
$(POWER)/tree_%.txt: build/signoff/%/report.json scripts/tree_power.tcl scripts/tree_power_sum.py
	rm -rf $(POWER)/tree_$*
	mkdir -p $(POWER)/tree_$*
	OUT=$(POWER)/tree_$* DESIGN=$(TREE_STAGE_$*) LIBS="$(TREE_LIBS_$*)" SDC=constraints/$*.func.sdc \
	ACTIVITY=build/signoff/$*/activity/activity.tcl \
	  $(call layout_check,scripts/tree_power.tcl) > $(POWER)/tree_$*.log 2>&1 || { tail -20 $(POWER)/tree_$*.log; exit 1; }
	$(PYTHON_EXE) scripts/tree_power_sum.py $(POWER)/tree_$* > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# hand-off views of both levels in build/handoff, each read back and checked
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LEVELS := vpa_tile vpa_top
HANDOFF_MODES := func shift func_150 shift_150
.PHONY: handoff-views handoff-fails handoff-lef-fails handoff-sdc-fails handoff-liberty-fails handoff-signoff-views-fails

# every view of both filled levels
handoff: release-1.8
	$(MAKE) fill-views
	$(MAKE) handoff-fails
	$(MAKE) handoff-views

# libraries and abstracts of each level's timing sessions, by corner
HANDOFF_LIBS_vpa_tile_slow := $(word 1,$(OWN_LIBS_slow))
HANDOFF_LIBS_vpa_tile_typ := $(word 1,$(OWN_LIBS_typ))
HANDOFF_LIBS_vpa_tile_fast := $(word 1,$(OWN_LIBS_fast))
HANDOFF_LIBS_vpa_top_slow := $(OWN_LIBS_slow) $(HANDOFF)/vpa_tile_slow.lib
HANDOFF_LIBS_vpa_top_typ := $(OWN_LIBS_typ) $(HANDOFF)/vpa_tile_typ.lib
HANDOFF_LIBS_vpa_top_fast := $(OWN_LIBS_fast) $(HANDOFF)/vpa_tile_fast.lib
HANDOFF_LEFS_vpa_tile := $(TECH_LEF) $(CELL_LEF)
HANDOFF_LEFS_vpa_top := $(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(HANDOFF)/vpa_tile.lef

# $(call handoff_timing,LEVEL,SDC,REPORT[,WRITTEN SDC]): a session on the routed
# netlist at every corner with the parasitics of the filled layout
define handoff_timing
	mkdir -p $(HANDOFF_WORK)
	LEVEL_NAME=$(1) CORNERS="$(VIEW_CORNERS)" REPORT_CORNERS="slow fast" LEFS="$(HANDOFF_LEFS_$(1))" NETLIST=$(HANDOFF)/$(1).v \
	$(foreach corner,$(VIEW_CORNERS),LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(corner))" SPEF_$(corner)=$(HANDOFF)/$(1)_$(corner).spef) \
	SDC=$(2) REPORT=$(3) WRITE_SDC=$(4) \
	  $(call layout_check,scripts/handoff_sdc.tcl) > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
endef

# an SDC that sources, reads or sets nothing is standalone
standalone_sdc = ! grep -nE '^\s*(source|set|read_\w+|open|exec|file|proc|if|foreach)\b|\$$::|\{\*\}' $(1)

# $(call handoff_level,LEVEL,ROUTED FOLDER)
define handoff_level
$(HANDOFF)/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1).lef: $(2)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1).v: $(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# the timing models written on the extraction of each corner with the fill grounded
$(HANDOFF)/$(1)_%.lib: $(2)/signoff_views/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1)_%.spef: $(CHECKS)/fill/parasitics/$(1)_%.spef
	mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_INPUTS_$(1) := $(HANDOFF)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) \
  $(filter $(HANDOFF)/%,$(HANDOFF_LEFS_$(1)) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LIBS_$(1)_$(corner)))) \
  $(wildcard constraints/$(1).*.sdc) scripts/handoff_sdc.tcl scripts/compare_slack.py

# each mode's constraints written out by the timer, and read back against the
# project's; MODE_150 is the mode in the 150 MHz grade
$(HANDOFF)/$(1).%.sdc $(HANDOFF_WORK)/sdc_$(1)_%.project.txt &: $$(HANDOFF_INPUTS_$(1))
	$$(call handoff_timing,$(1),constraints/$(1).$$*.sdc,$(HANDOFF_WORK)/sdc_$(1)_$$*.project.txt,$(HANDOFF)/$(1).$$*.sdc)
$(HANDOFF)/$(1).%_150.sdc $(HANDOFF_WORK)/sdc_$(1)_%_150.project.txt: export CLK_PERIOD = $(GRADE_PERIOD)
$(HANDOFF)/$(1).%_150.sdc $(HANDOFF_WORK)/sdc_$(1)_%_150.project.txt &: $$(HANDOFF_INPUTS_$(1))
	$$(call handoff_timing,$(1),constraints/$(1).$$*.sdc,$(HANDOFF_WORK)/sdc_$(1)_$$*_150.project.txt,$(HANDOFF)/$(1).$$*_150.sdc)
$(HANDOFF_REPORTS)/sdc_$(1)_%.txt: $(HANDOFF)/$(1).%.sdc $(HANDOFF_WORK)/sdc_$(1)_%.project.txt
	mkdir -p $$(@D)
	$$(call standalone_sdc,$$<) || { echo "FAIL  $$< is not standalone"; exit 1; }
	$$(call handoff_timing,$(1),$$<,$(HANDOFF_WORK)/sdc_$(1)_$$*.handoff.txt)
	$(PYTHON_EXE) scripts/compare_slack.py $(HANDOFF_WORK)/sdc_$(1)_$$*.project.txt $(HANDOFF_WORK)/sdc_$(1)_$$*.handoff.txt \
	  > $$@.part || { grep -E 'DIFFERS|FAIL|missing' $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(eval $(call handoff_level,vpa_tile,$(TILE_FINAL)))
$(eval $(call handoff_level,vpa_top,$(TOP_FINAL)))

# the LEF read back: pins on the edges and layers of the specification,
# supplies on the grid's top layer, and every layer the SoC may not use
# blocked over the whole outline
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
LEF_RULES_vpa_tile := --netlist $(HANDOFF)/vpa_tile.v --edge 'w_*' west 0 end --edge 'e_*' east 0 end \
  --edge 'w_op_in*' west 0.4*end 0.6*end --edge 'e_op_out*' east 0.4*end 0.6*end --edge 'n_* clk rst_n scan_*' north 0 end \
  --signal-layers Metal2 Metal3 Metal4 --supply-layers Metal5 \
  --blocked Metal1 Metal2 Metal3 Metal4 Metal5 --free TopMetal1 TopMetal2
LEF_RULES_vpa_top := --netlist $(HANDOFF)/vpa_top.v --def $(TOP_FINAL)/final.def --macro-lefs $(HANDOFF)/vpa_tile.lef $(SRAM_LEF) \
  --edge clk west vpa_tile.ymax $(SRAM).ymin --edge 'pix_*' south 0 vpa_tile.xmin --edge 'res_*' south vpa_tile.xmax end \
  --edge 'op_* apb_* pclk presetn' west middle end \
  --signal-layers Metal2 Metal3 Metal4 Metal5 --supply-layers TopMetal1 \
  --blocked Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --free TopMetal2
$(HANDOFF_REPORTS)/lef_%.txt: $(HANDOFF)/%.lef $(HANDOFF)/%.v $(HANDOFF)/vpa_tile.lef scripts/check_lef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_lef.py $< --macro $* $(LEF_RULES_$*) > $@.part || { grep -E '^FAIL' $@.part; exit 1; }
	mv $@.part $@

# Each level's timing models against its own timing at every corner on
# the parasitics with fill: the top flat with its tiles, the tile alone. A figure
# fails when it is off by more than LIBERTY_SHARE percent and LIBERTY_FLOOR ps.
LIBERTY_CORNERS := slow typ fast
# the grades' reports, 133 MHz and 150 MHz
LIBERTY_GRADES := _133 _150
LIBERTY_SHARE := 5
LIBERTY_FLOOR := 5
LIBERTY_RULE := --share $(LIBERTY_SHARE) --floor $(LIBERTY_FLOOR)
# figures of the models that miss for a stated cause
MODEL_MISSES := signoff/model_misses

# clocks with their periods, port groups with their clocks, and inputs held by case analysis
LIBERTY_CLOCKS_vpa_top := clk 7.5 pclk 20.0
LIBERTY_CLOCKS_150_vpa_top := clk $(GRADE_PERIOD) pclk 20.0
LIBERTY_GROUPS_vpa_top := op_ clk pix_ clk res_ clk apb_ pclk
LIBERTY_HELD_vpa_top := scan_en test_mode
LIBERTY_NETLISTS_vpa_top := $(HANDOFF)/vpa_top.v $(HANDOFF)/vpa_tile.v
LIBERTY_PART_vpa_top := vpa_tile
LIBERTY_CLOCKS_vpa_tile := clk 7.5
LIBERTY_CLOCKS_150_vpa_tile := clk $(GRADE_PERIOD)
LIBERTY_GROUPS_vpa_tile := w_op_in clk w_x_in clk w_act_in clk w_x_out clk e_x_in clk e_op_out clk e_x_out clk e_act_out clk \
  n_rdata clk n_halo clk n_weight clk n_wdata clk n_wvalid clk rst_n clk scan_in clk scan_out clk
LIBERTY_HELD_vpa_tile := scan_en
LIBERTY_NETLISTS_vpa_tile := $(HANDOFF)/vpa_tile.v
LIBERTY_PART_vpa_tile :=

# $(call liberty_timing,LEVEL,CORNER,VIEW,SETTINGS,CLOCKS): the level's port groups timed on one view
define liberty_timing
	mkdir -p $(@D)
	TOP=$(1) CORNER=$(2) VIEW=$(3) CLOCKS="$(5)" GROUPS="$(LIBERTY_GROUPS_$(1))" HELD="$(LIBERTY_HELD_$(1))" \
	$(4) REPORT=$@ $(call layout_check,scripts/handoff_liberty.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
endef

# $(call liberty_level,LEVEL)
define liberty_level
$(HANDOFF_WORK)/$(1)_wrapper.v: $(HANDOFF)/$(1).v scripts/model_wrapper.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/model_wrapper.py $$< $(1) $(1)_model $$@
endef
$(eval $(call liberty_level,vpa_tile))
$(eval $(call liberty_level,vpa_top))

# $(call liberty_view,LEVEL,CORNER,SUFFIX,CLOCKS): the model against the flat
# timing at one corner, with the clocks of one grade; the report is kept with
# either verdict, which the summary collects
define liberty_view
$(HANDOFF_WORK)/liberty_$(1)_model_$(2)$(3).txt: $(HANDOFF)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)_wrapper.v scripts/handoff_liberty.tcl
	$$(call liberty_timing,$(1),$(2),model,LIBS="$(word 1,$(OWN_LIBS_$(2))) $$<" \
	  WRAPPER=$(HANDOFF_WORK)/$(1)_wrapper.v WRAPPER_TOP=$(1)_model,$(4))
$(HANDOFF_WORK)/liberty_$(1)_flat_$(2)$(3).txt: $(LIBERTY_NETLISTS_$(1)) $(HANDOFF)/$(1)_$(2).spef \
    $(if $(LIBERTY_PART_$(1)),$(HANDOFF)/$(LIBERTY_PART_$(1))_$(2).spef) scripts/handoff_liberty.tcl
	$$(call liberty_timing,$(1),$(2),flat,LIBS="$(OWN_LIBS_$(2))" NETLISTS="$(LIBERTY_NETLISTS_$(1))" \
	  TOP_SPEF=$(HANDOFF)/$(1)_$(2).spef PART=$(LIBERTY_PART_$(1)) \
	  PART_SPEF=$(if $(LIBERTY_PART_$(1)),$(HANDOFF)/$(LIBERTY_PART_$(1))_$(2).spef),$(4))
$(HANDOFF_REPORTS)/liberty_$(1)_$(2)$(3).txt: $(HANDOFF_WORK)/liberty_$(1)_model_$(2)$(3).txt $(HANDOFF_WORK)/liberty_$(1)_flat_$(2)$(3).txt \
    scripts/compare_liberty.py $(MODEL_MISSES)
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/compare_liberty.py --model $$(word 1,$$^) --flat $$(word 2,$$^) $(LIBERTY_RULE) \
	  --listed $(MODEL_MISSES) --view "$(1) $(2)$(3)" > $$@.part; \
	  grep -qE '^(pass|open|FAIL)  ' $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@
	grep -E '^(pass|open|FAIL)  ' $$@
endef
$(foreach level,vpa_tile vpa_top,$(foreach corner,$(LIBERTY_CORNERS),\
  $(eval $(call liberty_view,$(level),$(corner),_133,$(LIBERTY_CLOCKS_$(level))))\
  $(eval $(call liberty_view,$(level),$(corner),_150,$(LIBERTY_CLOCKS_150_$(level))))))

# every view with its size and checksum, the scan chains, and the verdicts of the checks
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_REPORTS)/lef_$(level).txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/sdc_$(level)_$(mode).txt)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(foreach grade,$(LIBERTY_GRADES),\
    $(HANDOFF_REPORTS)/liberty_$(level)_$(corner)$(grade).txt)))
$(HANDOFF_REPORTS)/files.txt: $(HANDOFF_VIEWS)
	mkdir -p $(@D)
	cd $(HANDOFF) && for view in $(notdir $^); do \
	  printf '%-28s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); done > reports/files.txt
$(HANDOFF_REPORTS)/scan.txt: $(TOP_FINAL)/chains.json $(TILE_ROUTED)/chains.json $(HANDOFF)/vpa_top.v scripts/scan_table.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/scan_table.py $(TOP_FINAL)/chains.json $(HANDOFF)/vpa_top.v vpa_tile $(TILE_ROUTED)/chains.json > $@.part
	mv $@.part $@
$(HANDOFF_REPORTS)/summary.txt: $(HANDOFF_REPORTS)/files.txt $(HANDOFF_REPORTS)/scan.txt $(HANDOFF_CHECKS)
	for report in $(HANDOFF_CHECKS); do echo "$$(basename $$report): $$(grep -E '^(pass|open|FAIL)  ' $$report | tail -1)"; done > $@
handoff-views: $(HANDOFF_REPORTS)/summary.txt
	@cat $<
	@! grep -v -E ': (pass|open)  ' $<
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(level)_$(mode).project.txt) \
  $(foreach corner,$(LIBERTY_CORNERS),$(foreach grade,$(LIBERTY_GRADES),$(foreach view,model flat,\
    $(HANDOFF_WORK)/liberty_$(level)_$(view)_$(corner)$(grade).txt))))

# each hand-off check failing on a bad input
handoff-fails: handoff-lef-fails handoff-sdc-fails handoff-liberty-fails handoff-signoff-views-fails
BAD := tests/cases/handoff_bad
handoff-lef-fails:
	mkdir -p $(HANDOFF_WORK)
	if $(PYTHON_EXE) scripts/check_lef.py $(BAD)/vpa_top.lef --macro vpa_top --netlist $(BAD)/vpa_top.v \
	    --edge clk west 40 60 --edge 'pix_* res_*' south 0 end --signal-layers Metal2 Metal3 Metal4 Metal5 \
	    --supply-layers TopMetal1 --blocked Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --free TopMetal2 \
	    > $(HANDOFF_WORK)/lef_bad.txt; then cat $(HANDOFF_WORK)/lef_bad.txt; echo "the LEF check passed a bad LEF"; exit 1; fi
	grep '^FAIL' $(HANDOFF_WORK)/lef_bad.txt
	grep -q '^FAIL  vpa_top LEF: 9 failures' $(HANDOFF_WORK)/lef_bad.txt
handoff-sdc-fails: $(HANDOFF_WORK)/sdc_vpa_tile_func.project.txt
	if $(call standalone_sdc,$(BAD)/sourcing.sdc); then echo "the standalone check passed an SDC that sources another"; exit 1; fi
	$(call handoff_timing,vpa_tile,$(BAD)/vpa_tile.func.sdc,$(HANDOFF_WORK)/sdc_bad.handoff.txt)
	if $(PYTHON_EXE) scripts/compare_slack.py $(HANDOFF_WORK)/sdc_vpa_tile_func.project.txt $(HANDOFF_WORK)/sdc_bad.handoff.txt \
	    > $(HANDOFF_WORK)/sdc_bad.txt; then echo "the read-back passed constraints that time differently"; exit 1; fi
	grep -c DIFFERS $(HANDOFF_WORK)/sdc_bad.txt
	tail -1 $(HANDOFF_WORK)/sdc_bad.txt
handoff-liberty-fails:
	mkdir -p $(HANDOFF_WORK)
	if $(PYTHON_EXE) scripts/compare_liberty.py --model $(BAD)/liberty_model.txt --flat $(BAD)/liberty_flat.txt $(LIBERTY_RULE) \
	    > $(HANDOFF_WORK)/liberty_bad.txt; then \
	  cat $(HANDOFF_WORK)/liberty_bad.txt; echo "the Liberty comparison passed a model without the APB group"; exit 1; fi
	grep -E 'missing|FAIL' $(HANDOFF_WORK)/liberty_bad.txt
	if $(PYTHON_EXE) scripts/compare_liberty.py --model $(BAD)/liberty_model_off.txt --flat $(BAD)/liberty_flat.txt $(LIBERTY_RULE) \
	    > $(HANDOFF_WORK)/liberty_off.txt; then \
	  cat $(HANDOFF_WORK)/liberty_off.txt; echo "the Liberty comparison passed a figure off by 5% and 5 ps"; exit 1; fi
	grep -E '^op_ +input_setup .* FAIL$$' $(HANDOFF_WORK)/liberty_off.txt
	grep -E '^FAIL  1 of 6 figures' $(HANDOFF_WORK)/liberty_off.txt
	$(PYTHON_EXE) scripts/compare_liberty.py --model $(BAD)/liberty_model_near.txt --flat $(BAD)/liberty_flat.txt $(LIBERTY_RULE) \
	    > $(HANDOFF_WORK)/liberty_near.txt || { cat $(HANDOFF_WORK)/liberty_near.txt; \
	  echo "the Liberty comparison failed figures within 5 ps or within 5%"; exit 1; }
	grep -E '^apb_ +input_hold .* within 5 ps$$' $(HANDOFF_WORK)/liberty_near.txt
	grep -E '^clk +insertion_late .* within 5%$$' $(HANDOFF_WORK)/liberty_near.txt
	$(PYTHON_EXE) scripts/compare_liberty.py --model $(BAD)/liberty_model_off.txt --flat $(BAD)/liberty_flat.txt $(LIBERTY_RULE) \
	    --listed $(BAD)/model_misses_off --view "bad slow" > $(HANDOFF_WORK)/liberty_listed.txt \
	  || { cat $(HANDOFF_WORK)/liberty_listed.txt; echo "the Liberty comparison failed a listed figure"; exit 1; }
	grep -E '^open  6 figures compared, 1 off' $(HANDOFF_WORK)/liberty_listed.txt
	if $(PYTHON_EXE) scripts/compare_liberty.py --model $(BAD)/liberty_model_near.txt --flat $(BAD)/liberty_flat.txt \
	    $(LIBERTY_RULE) --listed $(BAD)/model_misses_stale --view "bad slow" > $(HANDOFF_WORK)/liberty_stale.txt; then \
	  cat $(HANDOFF_WORK)/liberty_stale.txt; echo "the Liberty comparison passed a listed figure that does not miss"; exit 1; fi
	grep -E '^FAIL  1 listed figures do not miss' $(HANDOFF_WORK)/liberty_stale.txt

# Views refused on a SPEF that leaves the routed nets bare, and parasitics
# refused from a sign-off run of another layout. The second case would pass
# on a missing report, so sign-off's extraction of release 1.0's tile, which
# both cases read, is made first.
handoff-signoff-views-fails: build/signoff/handoff_vpa_tile/report.json
	rm -rf $(HANDOFF_WORK)/views_bad
	mkdir -p $(HANDOFF_WORK)/views_bad
	if LEVEL=vpa_tile BUILD=build/tile SDC=constraints/vpa_tile.flow.sdc MACRO_SLOW_LIBS= MACRO_TYP_LIBS= MACRO_FAST_LIBS= \
	    CORNER=slow DESIGN=build/tile/11_final.odb SPEF=$(BAD)/vpa_tile_slow.spef VIEWS=$(HANDOFF_WORK)/views_bad \
	    $(call layout_check,flow/views_signoff.tcl) > $(HANDOFF_WORK)/views_bad.log 2>&1; then \
	  echo "the sign-off views took a SPEF without the routed nets"; exit 1; fi
	grep -E 'loaded drivers without parasitics' $(HANDOFF_WORK)/views_bad.log
	test ! -e $(HANDOFF_WORK)/views_bad/vpa_tile_slow.lib
	if $(call signoff_read_layout,build/signoff/handoff_vpa_tile/report.json,$(TOP_FINAL)/final.def); then \
	  echo "the tile's sign-off run passed as a run on $(TOP_FINAL)/final.def"; exit 1; fi
include flow/fill/timing.mk
include flow/shift_grid.mk
