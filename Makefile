export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS ?= 4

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
endif
export MACRO_LEFS ?=
export MACRO_SLOW_LIBS ?=

include tools/tools.mk

.PHONY: synth-tile place-tile synth-top place-top ci-flow eqcheck-tile check-floorplan-fails flow-checks-fails
.PHONY: views-tile synth place views flow-checks check-floorplan eqcheck FORCE

synth-tile:
	$(MAKE) LEVEL=vpa_tile synth
place-tile:
	$(MAKE) LEVEL=vpa_tile place
synth-top:
	$(MAKE) LEVEL=vpa_top synth
place-top:
	$(MAKE) LEVEL=vpa_top place

eqcheck-tile:
	$(MAKE) LEVEL=vpa_tile eqcheck
views-tile:
	$(MAKE) LEVEL=vpa_tile views

# the tile through placement, with the checks that a landing needs and
# their failures on bad inputs
ci-flow:
	$(MAKE) LEVEL=vpa_tile place flow-checks check-floorplan flow-checks-fails check-floorplan-fails

synth: $(BUILD)/synth.v
place: $(BUILD)/7_detail_place.odb
views: $(BUILD)/$(LEVEL).lef

# the top reads the tile's placed views
ifeq ($(LEVEL),vpa_top)
build/tile/vpa_tile.lef build/tile/vpa_tile_slow.lib:
	$(MAKE) LEVEL=vpa_tile views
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

eqcheck: $(BUILD)/7_detail_place.odb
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

$(BUILD)/views.inputs: flow/views.tcl $(BUILD)/7_detail_place.inputs FORCE
	$(call stamp)
$(BUILD)/$(LEVEL).lef: $(BUILD)/views.inputs $(BUILD)/7_detail_place.odb
	$(call layout,flow/views.tcl,views)

FORCE:

# picture of the placed top
.PHONY: image-top
image-top:
	$(MAKE) LEVEL=vpa_top build/top/vpa_top.png

build/top/vpa_top.png: build/top/7_detail_place.odb flow/vpa_top/image.tcl
	DESIGN=build/top/7_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/vpa_top/image.tcl > build/top/logs/image.log 2>&1 \
	  || { tail -20 build/top/logs/image.log; exit 1; }
