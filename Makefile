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
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))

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
endif
export MACRO_LEFS ?=
export MACRO_SLOW_LIBS ?=

include tools/tools.mk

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
	$(MAKE) LEVEL=vpa_tile equiv
route-tile:
	$(MAKE) LEVEL=vpa_tile route
gds-tile:
	$(MAKE) LEVEL=vpa_tile gds
views-tile:
	$(MAKE) LEVEL=vpa_tile views

# the tile through placement, with the checks that a landing needs and
# their failures on bad inputs
ci-flow:
	$(MAKE) LEVEL=vpa_tile place flow-checks check-floorplan flow-checks-fails check-floorplan-fails

synth: $(BUILD)/synth.v
place: $(BUILD)/7_detail_place.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
views: $(BUILD)/$(LEVEL).lef $(addprefix $(BUILD)/$(LEVEL)_,$(addsuffix .lib,$(VIEW_CORNERS)))

# the top reads the tile's routed views
ifeq ($(LEVEL),vpa_top)
# the top's macro lists are exported, so the tile's own run starts without them
build/tile/vpa_tile.lef build/tile/vpa_tile_slow.lib:
	$(MAKE) LEVEL=vpa_tile MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS= views
endif

# constraints that match nothing, unconstrained endpoints, illegal macros and
# open supplies, in the layout's constraints and in each mode's
MODES := flow func shift
flow-checks: export STAGE = 7_detail_place
flow-checks: $(addprefix flow-checks-,$(MODES))
flow-checks-%: $(BUILD)/7_detail_place.odb
	$(call layout,flow/checks.tcl,flow_checks_$*,SDC=constraints/$(LEVEL).$*.sdc)
	@echo "$*: $$(tail -1 $(BUILD)/logs/flow_checks_$*.log)"

# outline, pins, layers and scan chains against the level's settings
check-floorplan: $(BUILD)/7_detail_place.odb
	DESIGN=$(BUILD)/7_detail_place.odb CHAINS=$(BUILD)/chains.json \
	  $(call layout_check,scripts/check_floorplan.tcl) > $(BUILD)/reports/check_floorplan.txt 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(BUILD)/reports/check_floorplan.txt; exit 1; }
	@tail -1 $(BUILD)/reports/check_floorplan.txt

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

flow-checks-fails: $(BUILD)/7_detail_place.odb
	mkdir -p build/syn/reports
	if STAGE=7_detail_place SDC=tests/cases/$(LEVEL).bad.sdc \
	    $(call layout_check,flow/checks.tcl) > build/syn/flow_checks_bad.txt 2>&1; then \
	  echo "the flow checks passed bad constraints"; exit 1; fi
	grep -E '^FAIL' build/syn/flow_checks_bad.txt | head -3
	grep -q 'matches nothing' build/syn/flow_checks_bad.txt
	grep -q 'unconstrained endpoints' build/syn/flow_checks_bad.txt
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

LEVEL_FILES := flow/common.tcl $(LAYOUT_HOOKS) $(wildcard flow/$(LEVEL)/*.tcl) $(wildcard constraints/$(LEVEL).*.sdc)

$(BUILD)/synth.inputs: $(DESIGN_JSON) $(RTL_FILES) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) tools/synth.tcl $(wildcard constraints/$(LEVEL).*.sdc) FORCE
	$(call stamp,$(RTL_FILES) $(SYNTHESIS_VERSION))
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

$(BUILD)/11_final.inputs: flow/finish.tcl $(BUILD)/10_detail_route.inputs FORCE
	$(call stamp)
$(BUILD)/final.def: $(BUILD)/11_final.inputs $(BUILD)/10_detail_route.odb flow/def_vias.py
	$(call layout,flow/finish.tcl,11_final)
	$(PYTHON_EXE) flow/def_vias.py $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef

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

FORCE:

# picture of the routed tile for the run records, with fewer colours so
# that it stays small
.PHONY: image-tile
image-tile: runs/vpa_tile.png

runs/vpa_tile.png: build/tile/final.def flow/picture.tcl flow/shrink_png.py
	DESIGN=$< PICTURE=build/tile/vpa_tile_full.png WIDTH=400 MACRO_LEFS= QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > build/tile/logs/picture.log 2>&1 \
	  || { tail -20 build/tile/logs/picture.log; exit 1; }
	$(PYTHON_EXE) flow/shrink_png.py build/tile/vpa_tile_full.png $@

# picture of the placed top
.PHONY: image-top images-top
image-top:
	$(MAKE) LEVEL=vpa_top build/top/vpa_top.png

# pictures of the placed and the routed top for the run records
images-top:
	$(MAKE) LEVEL=vpa_top runs/vpa_top_placed.png runs/vpa_top.png

runs/vpa_top_placed.png: build/top/vpa_top.png flow/shrink_png.py
	$(PYTHON_EXE) flow/shrink_png.py $< $@

runs/vpa_top.png: build/top/final.def flow/picture.tcl flow/shrink_png.py
	DESIGN=$< PICTURE=build/top/vpa_top_full.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > build/top/logs/picture.log 2>&1 \
	  || { tail -20 build/top/logs/picture.log; exit 1; }
	$(PYTHON_EXE) flow/shrink_png.py build/top/vpa_top_full.png $@

build/top/vpa_top.png: build/top/7_detail_place.odb flow/vpa_top/image.tcl
	DESIGN=build/top/7_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/vpa_top/image.tcl > build/top/logs/image.log 2>&1 \
	  || { tail -20 build/top/logs/image.log; exit 1; }

# own checks beside the sign-off command, on the newest databases of both
# levels; own-checks runs them all and own-checks-fail shows each failing on
# its bad input in tests/cases
CHECKS := build/checks
OWN_CHECKS := own-flat-timing own-clock-tree own-clock-slew own-floorplan own-hold-share \
  own-ir-drop own-top-metal2 own-density own-scan-shift own-reset-x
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
TOP_ROUTED := $(wildcard build/top/final.def)
TOP_DEF := $(if $(TOP_ROUTED),build/top/final.def,build/top/7_detail_place.def)
TOP_DATABASE := $(if $(TOP_ROUTED),build/top/11_final.odb,build/top/7_detail_place.odb)
TOP_NETLIST := $(if $(TOP_ROUTED),build/top/final.v,build/top/7_detail_place.v)
TOP_TREE := $(if $(TOP_ROUTED),built,none)
TOP_STAGE_NOTE := vpa_top netlist $(notdir $(TOP_NETLIST))$(if $(TOP_ROUTED),, (placed, not yet routed))

OWN_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
OWN_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
OWN_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM).lef build/tile/vpa_tile.lef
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

$(CHECKS)/parasitics/vpa_tile.source: build/tile/final.def build/tile/11_final.odb scripts/signoff_parasitics.py scripts/level_parasitics.tcl
	$(call own_parasitics,vpa_tile,build/tile/final.def,build/tile/11_final.odb,$(OWN_LIBS_slow))

$(CHECKS)/parasitics/vpa_top.source: $(TOP_DEF) $(TOP_DATABASE) scripts/signoff_parasitics.py scripts/level_parasitics.tcl
	$(call own_parasitics,vpa_top,$(TOP_DEF),$(TOP_DATABASE),$(OWN_LIBS_slow) build/tile/vpa_tile_slow.lib)

# flat timing of the top with every tile, by mode and corner; each report
# holds the timing, clock and slew sections
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS := $(addprefix $(CHECKS)/flat/,$(addsuffix .rpt,$(FLAT_RUNS)))

# $(call own_flat,MODE,CORNER)
define own_flat
	mkdir -p $(@D)
	MODE=$(1) CORNER=$(2) REPORT=$@ LIBS="$(OWN_LIBS_$(2))" NETLISTS="$(TOP_NETLIST) build/tile/final.v" \
	TOP=vpa_top PART=vpa_tile CLOCK_PORT=clk SDC=constraints/vpa_top.$(1).sdc PART_SDC=constraints/vpa_tile.$(1).sdc \
	TOP_SPEF=$(CHECKS)/parasitics/vpa_top_$(2).spef PART_SPEF=$(CHECKS)/parasitics/vpa_tile_$(2).spef \
	NOTES="$(TOP_STAGE_NOTE); $$(cat $(CHECKS)/parasitics/vpa_top.source); $$(cat $(CHECKS)/parasitics/vpa_tile.source)" \
	CLOCK_TREE=$(TOP_TREE) CHECK_CLOCK=$(if $(filter func_slow,$(1)_$(2)),1,0) \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(call layout_check,scripts/flat_timing.tcl) > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
endef

$(FLAT_REPORTS): $(CHECKS)/flat/%.rpt: $(TOP_NETLIST) build/tile/final.v scripts/flat_timing.tcl \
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
	  $(MAKE) --no-print-directory LEVEL=$$level own-floorplan-level || status=1; \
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
	$(PYTHON_EXE) scripts/check_hold_share.py --level vpa_tile --def build/tile/final.def --before build/tile/7_detail_place.def \
	  --lef $(TECH_LEF) $(CELL_LEF) --limit $(HOLD_SHARE_LIMIT) || status=1; \
	$(PYTHON_EXE) scripts/check_hold_share.py --level vpa_top --def build/top/final.def --before build/top/7_detail_place.def \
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
$(CHECKS)/ir/vpa_tile.txt: build/tile/11_final.odb scripts/level_ir.tcl
	mkdir -p $(@D)
	LEVEL_NAME=vpa_tile DESIGN=$< LIBS="$(word 1,$(OWN_LIBS_typ))" SDC=constraints/vpa_tile.func.sdc PART_POWER= REPORT=$@ \
	  $(call layout_check,scripts/level_ir.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(CHECKS)/ir/vpa_top.txt: $(TOP_DATABASE) $(CHECKS)/ir/vpa_tile.txt scripts/level_ir.tcl
	mkdir -p $(@D)
	LEVEL_NAME=vpa_top DESIGN=$< LIBS="$(OWN_LIBS_typ) build/tile/vpa_tile_typ.lib" SDC=constraints/vpa_top.func.sdc \
	PART_POWER="vpa_tile $$(sed -n 's/^vpa_tile power \([0-9.]*\) W.*/\1/p' $(CHECKS)/ir/vpa_tile.txt)" REPORT=$@ \
	  $(call layout_check,scripts/level_ir.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

own-ir-drop: $(CHECKS)/ir/vpa_tile.txt $(CHECKS)/ir/vpa_top.txt
	$(PYTHON_EXE) scripts/check_ir_sum.py --levels vpa_tile vpa_top --limit $(IR_LIMIT)
own-ir-drop-fails:
	mkdir -p $(CHECKS)/cases
	if $(PYTHON_EXE) scripts/check_ir_sum.py --runs 'tests/cases/ir_bad/*/report.json' --reports tests/cases/ir_bad \
	    --levels vpa_tile vpa_top --limit $(IR_LIMIT) > $(CHECKS)/cases/ir_bad.txt; then \
	  cat $(CHECKS)/cases/ir_bad.txt; echo "the IR check passed drops over the limit"; exit 1; fi
	grep '^FAIL  VDD' $(CHECKS)/cases/ir_bad.txt

# TopMetal2 is left to the SoC: no shape on it in either level's GDS or DEF
own-top-metal2:
	@status=0; \
	for layout in build/tile/final.gds build/top/final.gds; do $(PYTHON_EXE) scripts/check_top_metal2.py $$layout || status=1; done; \
	$(PYTHON_EXE) scripts/check_top_metal2.py build/tile/final.def --map $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEF) || status=1; \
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

# Both levels are handed off without fill, so a layer under the kit's minimum
# density is left to the SoC's fill and only one over a maximum fails.
own-density:
	@mkdir -p $(CHECKS)/density
	@status=0; \
	for level in tile top; do \
	  $(PYTHON_EXE) scripts/measure_density.py build/$$level/final.gds > $(CHECKS)/density/vpa_$$level.txt || status=1; \
	  cat $(CHECKS)/density/vpa_$$level.txt; \
	done; exit $$status
own-density-fails:
	mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/density_bad/make_gds.py $(CHECKS)/cases/density_bad.gds
	if $(PYTHON_EXE) scripts/measure_density.py $(CHECKS)/cases/density_bad.gds > $(CHECKS)/cases/density_bad.txt; then \
	  cat $(CHECKS)/cases/density_bad.txt; echo "the density check passed a layer over its maximum"; exit 1; fi
	grep '^FAIL  density_bad.gds: .* on Metal2$$' $(CHECKS)/cases/density_bad.txt
	if $(PYTHON_EXE) scripts/measure_density.py $(CHECKS)/cases/no_such.gds; then \
	  echo "the density check passed a missing layout"; exit 1; fi

# every scan chain of both levels' netlists shifted through, top and tiles
$(CHECKS)/scan/vpa_tile.log: build/tile/final.v build/tile/chains.json tb/scan_shift_tb.sv scripts/scan_lengths.py
	mkdir -p $(@D)
	$(call simulate,scan_shift_tb) $(SIMULATE_NETLIST) $(CELL_MODELS) $< tb/scan_shift_tb.sv \
	  $$($(PYTHON_EXE) scripts/scan_lengths.py build/tile/chains.json) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(CHECKS)/scan/vpa_top.log: $(TOP_NETLIST) build/tile/final.v build/top/chains.json build/tile/chains.json tb/scan_shift_tb.sv scripts/scan_lengths.py
	mkdir -p $(@D)
	$(call simulate,scan_shift_tb) $(call simulate_define,SCAN_TOP) $(SIMULATE_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $(TOP_NETLIST) build/tile/final.v tb/scan_shift_tb.sv \
	  $$($(PYTHON_EXE) scripts/scan_lengths.py build/top/chains.json $(TOP_NETLIST) vpa_tile build/tile/chains.json) \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

own-scan-shift: $(CHECKS)/scan/vpa_tile.log $(CHECKS)/scan/vpa_top.log
	@echo "$(TOP_STAGE_NOTE)"
	@for log in $^; do echo "$$log:"; grep -E '^chain|PASS' $$log | sed 's/^/  /'; done
own-scan-shift-fails:
	mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/scan_cut/cut_link.py build/tile/final.v build/tile/chains.json $(CHECKS)/cases/vpa_tile_cut.v
	if $(call simulate,scan_shift_tb) $(SIMULATE_NETLIST) $(CELL_MODELS) $(CHECKS)/cases/vpa_tile_cut.v tb/scan_shift_tb.sv \
	    $$($(PYTHON_EXE) scripts/scan_lengths.py build/tile/chains.json) > $(CHECKS)/cases/scan_cut.log 2>&1; then \
	  echo "the scan shift passed a cut chain"; exit 1; fi
	grep -E 'bits came out wrong' $(CHECKS)/cases/scan_cut.log

# no control output unknown after reset, from X, in the RTL and the netlists
TOP_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
$(CHECKS)/reset_x/rtl.log: $(TOP_RTL_FILES) tb/reset_x_tb.sv design.json
	mkdir -p $(@D)
	$(call simulate,reset_x_tb) $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL_FILES) tb/reset_x_tb.sv > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(CHECKS)/reset_x/netlist.log: $(TOP_NETLIST) build/tile/final.v tb/reset_x_tb.sv
	mkdir -p $(@D)
	$(call simulate,reset_x_tb) $(SIMULATE_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(TOP_NETLIST) build/tile/final.v \
	  tb/reset_x_tb.sv > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

own-reset-x: $(CHECKS)/reset_x/rtl.log $(CHECKS)/reset_x/netlist.log
	@echo "$(TOP_STAGE_NOTE)"
	@for log in $^; do echo "$$log:"; grep -E 'APB read|PASS' $$log | sed 's/^/  /'; done
own-reset-x-fails:
	rm -rf $(CHECKS)/cases/reset_x
	mkdir -p $(CHECKS)/cases/reset_x/rtl
	cp rtl/vpa_op_input.sv $(CHECKS)/cases/reset_x/rtl/
	patch -s -d $(CHECKS)/cases/reset_x -p1 < tests/cases/reset_x/op_ready_without_reset.patch
	if $(call simulate,reset_x_tb) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(patsubst rtl/vpa_op_input.sv,$(CHECKS)/cases/reset_x/rtl/vpa_op_input.sv,$(TOP_RTL_FILES)) tb/reset_x_tb.sv \
	    > $(CHECKS)/cases/reset_x.log 2>&1; then \
	  echo "the reset check passed a register without reset"; exit 1; fi
	grep -E 'op_ready x' $(CHECKS)/cases/reset_x.log | head -3
	grep 'control outputs were unknown after reset' $(CHECKS)/cases/reset_x.log

# release 1.1 changes the frozen release 1.0 by ECO: its RTL, testbench and
# model are the frozen ones with the patches of eco/r1.1 applied, in a copy
RELEASE := r1.1
RELEASE_SOURCE := build/$(RELEASE)
RELEASE_PATCHES := $(sort $(wildcard eco/$(RELEASE)/*.patch))
.PHONY: release-source
release-source: $(RELEASE_SOURCE)/design.json
$(RELEASE_SOURCE)/design.json: $(RELEASE_PATCHES) design.json $(wildcard designs/*.json rtl/*.sv tb/* model/*) scripts/eco_source.py
	$(PYTHON_EXE) scripts/eco_source.py $(RELEASE_PATCHES) --out $(RELEASE_SOURCE)

# landing checks
.PHONY: ci early-tile early-top
ci:
	scripts/ci.sh

# early sign-off: constraints and taps before routing
early-tile:
	$(MAKE) LEVEL=vpa_tile place
	signoff run signoff/vpa_tile.toml --early build/tile/7_detail_place.def --out build/signoff/early_tile

early-top:
	$(MAKE) LEVEL=vpa_tile views
	$(MAKE) LEVEL=vpa_top synth
	signoff run signoff/vpa_top.toml --early build/top/synth.v --out build/signoff/early_top

# every level from a clean checkout to GDS, then sign-off and the own checks
.PHONY: signoff handoff
signoff:
	$(MAKE) LEVEL=vpa_tile gds views
	signoff run signoff/vpa_tile.toml --out build/signoff/vpa_tile
	$(MAKE) LEVEL=vpa_top gds views
	signoff run signoff/vpa_top.toml --out build/signoff/vpa_top
	$(MAKE) own-checks

# hand-off views of both levels in build/handoff, each read back and checked
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LEVELS := vpa_tile vpa_top
HANDOFF_MODES := func shift
.PHONY: handoff-views handoff-fails handoff-lef-fails handoff-sdc-fails handoff-liberty-fails

handoff:
	$(MAKE) LEVEL=vpa_tile gds views
	$(MAKE) LEVEL=vpa_top gds views
	$(MAKE) handoff-views handoff-fails
	@cat $(HANDOFF_REPORTS)/summary.txt

# sign-off's extraction corners: maximum RC at the slow corner, minimum at the fast
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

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
# netlist at every corner with sign-off's parasitics
define handoff_timing
	mkdir -p $(HANDOFF_WORK)
	LEVEL_NAME=$(1) CORNERS="$(VIEW_CORNERS)" REPORT_CORNERS="slow fast" LEFS="$(HANDOFF_LEFS_$(1))" NETLIST=$(HANDOFF)/$(1).v \
	$(foreach corner,$(VIEW_CORNERS),LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(corner))" SPEF_$(corner)=$(HANDOFF)/$(1)_$(corner).spef) \
	SDC=$(2) REPORT=$(3) WRITE_SDC=$(4) \
	  $(call layout_check,scripts/handoff_sdc.tcl) > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
endef

# an SDC that sources, reads or sets nothing is standalone
standalone_sdc = ! grep -nE '^\s*(source|set|read_\w+|open|exec|file|proc|if|foreach)\b|\$$::|\{\*\}' $(1)

# $(call handoff_level,LEVEL,FOLDER)
define handoff_level
$(HANDOFF)/$(1).gds: build/$(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1).lef: build/$(2)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1).v: build/$(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)_%.lib: build/$(2)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

# the flow's own extraction, from which the Liberty views are written
$(HANDOFF)/$(1)_flow.spef: build/$(2)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

# sign-off's extraction at its three corners, from the parasitics check alone
build/signoff/handoff_$(1)/report.json: build/$(2)/final.def build/$(2)/final.gds
	mkdir -p $(HANDOFF_WORK)
	signoff run signoff/$(1).toml --only parasitics --out build/signoff/handoff_$(1) > $(HANDOFF_WORK)/signoff_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/signoff_$(1).log; exit 1; }
	grep '^PASS  parasitics' $(HANDOFF_WORK)/signoff_$(1).log
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1)_%.spef: build/signoff/handoff_$(1)/report.json
	cp build/signoff/handoff_$(1)/parasitics/$$(SIGNOFF_CORNER_$$*).spef $$@

HANDOFF_INPUTS_$(1) := $(HANDOFF)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) \
  $(filter $(HANDOFF)/%,$(HANDOFF_LEFS_$(1)) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LIBS_$(1)_$(corner)))) \
  $(wildcard constraints/$(1).*.sdc) scripts/handoff_sdc.tcl scripts/compare_slack.py

# each mode's constraints written out by the timer, and read back against the project's
$(HANDOFF)/$(1).%.sdc $(HANDOFF_WORK)/sdc_$(1)_%.project.txt &: $$(HANDOFF_INPUTS_$(1))
	$$(call handoff_timing,$(1),constraints/$(1).$$*.sdc,$(HANDOFF_WORK)/sdc_$(1)_$$*.project.txt,$(HANDOFF)/$(1).$$*.sdc)
$(HANDOFF_REPORTS)/sdc_$(1)_%.txt: $(HANDOFF)/$(1).%.sdc $(HANDOFF_WORK)/sdc_$(1)_%.project.txt
	mkdir -p $$(@D)
	$$(call standalone_sdc,$$<) || { echo "FAIL  $$< is not standalone"; exit 1; }
	$$(call handoff_timing,$(1),$$<,$(HANDOFF_WORK)/sdc_$(1)_$$*.handoff.txt)
	$(PYTHON_EXE) scripts/compare_slack.py $(HANDOFF_WORK)/sdc_$(1)_$$*.project.txt $(HANDOFF_WORK)/sdc_$(1)_$$*.handoff.txt \
	  > $$@.part || { grep -E 'DIFFERS|FAIL|missing' $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(eval $(call handoff_level,vpa_tile,tile))
$(eval $(call handoff_level,vpa_top,top))

# the LEF read back: pins on the edges and layers of the specification,
# supplies on the grid's top layer, and every layer the SoC may not use
# blocked over the whole outline
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
LEF_RULES_vpa_tile := --netlist $(HANDOFF)/vpa_tile.v --edge 'w_*' west 0 end --edge 'e_*' east 0 end \
  --edge 'w_op_in*' west 0.4*end 0.6*end --edge 'e_op_out*' east 0.4*end 0.6*end --edge 'n_* clk rst_n scan_*' north 0 end \
  --signal-layers Metal2 Metal3 Metal4 --supply-layers Metal5 \
  --blocked Metal1 Metal2 Metal3 Metal4 Metal5 --free TopMetal1 TopMetal2
LEF_RULES_vpa_top := --netlist $(HANDOFF)/vpa_top.v --def build/top/final.def --macro-lefs $(HANDOFF)/vpa_tile.lef $(SRAM_LEF) \
  --edge clk west vpa_tile.ymax $(SRAM).ymin --edge 'pix_*' south 0 vpa_tile.xmin --edge 'res_*' south vpa_tile.xmax end \
  --edge 'op_* apb_* pclk presetn' west middle end \
  --signal-layers Metal2 Metal3 Metal4 Metal5 --supply-layers TopMetal1 \
  --blocked Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --free TopMetal2
$(HANDOFF_REPORTS)/lef_%.txt: $(HANDOFF)/%.lef $(HANDOFF)/%.v $(HANDOFF)/vpa_tile.lef scripts/check_lef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_lef.py $< --macro $* $(LEF_RULES_$*) > $@.part || { grep -E '^FAIL' $@.part; exit 1; }
	mv $@.part $@

# the top's Liberty models against its flat timing with the tiles, at the
# slow and fast corners, on sign-off's parasitics and on the flow's
# extraction that the models were written from
LIBERTY_CORNERS := slow fast
$(HANDOFF_WORK)/vpa_top_wrapper.v: $(HANDOFF)/vpa_top.v scripts/model_wrapper.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/model_wrapper.py $< vpa_top vpa_top_model $@
$(HANDOFF_WORK)/liberty_model_%.txt: $(HANDOFF)/vpa_top_%.lib $(HANDOFF_WORK)/vpa_top_wrapper.v scripts/handoff_liberty.tcl
	TOP=vpa_top CORNER=$* VIEW=model LIBS="$(word 1,$(OWN_LIBS_$*)) $<" WRAPPER=$(HANDOFF_WORK)/vpa_top_wrapper.v WRAPPER_TOP=vpa_top_model \
	REPORT=$@ $(call layout_check,scripts/handoff_liberty.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
# $(call flat_views,CORNER,PARASITICS): the flat top at a corner, with the parasitics named by their file suffix
define flat_views
	mkdir -p $(@D)
	TOP=vpa_top CORNER=$(1) VIEW=flat LIBS="$(OWN_LIBS_$(1))" NETLISTS="$(HANDOFF)/vpa_top.v $(HANDOFF)/vpa_tile.v" PART=vpa_tile \
	TOP_SPEF=$(HANDOFF)/vpa_top_$(2).spef PART_SPEF=$(HANDOFF)/vpa_tile_$(2).spef \
	REPORT=$@ $(call layout_check,scripts/handoff_liberty.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
endef
FLAT_INPUTS := $(HANDOFF)/vpa_top.v $(HANDOFF)/vpa_tile.v scripts/handoff_liberty.tcl
$(HANDOFF_WORK)/liberty_flat_%.txt: $(FLAT_INPUTS) $(HANDOFF)/vpa_top_%.spef $(HANDOFF)/vpa_tile_%.spef
	$(call flat_views,$*,$*)
$(HANDOFF_WORK)/liberty_flow_%.txt: $(FLAT_INPUTS) $(HANDOFF)/vpa_top_flow.spef $(HANDOFF)/vpa_tile_flow.spef
	$(call flat_views,$*,flow)
$(HANDOFF_REPORTS)/liberty_vpa_top_%.txt: $(HANDOFF_WORK)/liberty_model_%.txt $(HANDOFF_WORK)/liberty_flat_%.txt \
    $(HANDOFF_WORK)/liberty_flow_%.txt scripts/compare_liberty.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/compare_liberty.py --model $(word 1,$^) --flat $(word 2,$^) --flow $(word 3,$^) > $@.part \
	  || { cat $@.part; exit 1; }
	mv $@.part $@

# every view with its size and checksum, the scan chains, and the verdicts of the checks
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef .v _flow.spef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_REPORTS)/lef_$(level).txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/sdc_$(level)_$(mode).txt)) \
  $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_REPORTS)/liberty_vpa_top_$(corner).txt)
$(HANDOFF_REPORTS)/files.txt: $(HANDOFF_VIEWS)
	mkdir -p $(@D)
	cd $(HANDOFF) && for view in $(notdir $^); do \
	  printf '%-28s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); done > reports/files.txt
$(HANDOFF_REPORTS)/scan.txt: build/top/chains.json build/tile/chains.json $(HANDOFF)/vpa_top.v scripts/scan_table.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/scan_table.py build/top/chains.json $(HANDOFF)/vpa_top.v vpa_tile build/tile/chains.json > $@.part
	mv $@.part $@
$(HANDOFF_REPORTS)/summary.txt: $(HANDOFF_REPORTS)/files.txt $(HANDOFF_REPORTS)/scan.txt $(HANDOFF_CHECKS)
	for report in $(HANDOFF_CHECKS); do echo "$$(basename $$report): $$(grep -E '^(pass|FAIL)  ' $$report | tail -1)"; done > $@
handoff-views: $(HANDOFF_REPORTS)/summary.txt
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(level)_$(mode).project.txt)) \
  $(foreach corner,$(LIBERTY_CORNERS),$(foreach view,model flat flow,$(HANDOFF_WORK)/liberty_$(view)_$(corner).txt))

# each hand-off check failing on a bad input
handoff-fails: handoff-lef-fails handoff-sdc-fails handoff-liberty-fails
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
	if $(PYTHON_EXE) scripts/compare_liberty.py --model $(BAD)/liberty_model.txt --flat $(BAD)/liberty_flat.txt \
	    --flow $(BAD)/liberty_flat.txt > $(HANDOFF_WORK)/liberty_bad.txt; then \
	  cat $(HANDOFF_WORK)/liberty_bad.txt; echo "the Liberty comparison passed a model without the APB group"; exit 1; fi
	grep -E 'missing|FAIL' $(HANDOFF_WORK)/liberty_bad.txt
