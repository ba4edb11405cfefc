# Release 1.6: the 150 MHz grade. Both levels are laid out again from
# release 1.6's sources at the grade's period of 6.666 ns, the tile in
# release 1.2's outline and pins, the top in its outline with release 1.5's
# pins, both with spare cells, and signed off at 6.666 ns and at 7.5 ns.
GRADE_PERIOD := 6.666
TILE16 := build/tile16
TOP16 := build/top16
TILE16_FILL := build/tile16_fill
TOP16_FILL := build/top16_fill
R16_SOURCE := build/r1.6
TILE16_MAKE = $(MAKE) LEVEL=vpa_tile BUILD=$(TILE16) CLK_PERIOD=$(GRADE_PERIOD) ECO= FROZEN= REVISION_FROM= SPARES_FROM= \
  DESIGN_JSON=$(R16_SOURCE)/designs/vpa_tile.json MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYP_LIBS= MACRO_GDS= \
  RELEASE_SETTINGS=flow/r1.6/vpa_tile.tcl RELEASE_READS="flow/r1.3/vpa_tile.tcl flow/r1.5/vpa_tile.tcl flow/r1.6/reset_tree.tcl flow/r1.6/ties.tcl" \
  SYNTH_LATE_DERATE=$(TILE13_SYNTH_DERATE)

.PHONY: tile-1.6 top-1.6 fill-tile-1.6 fill-top-1.6 release-1.6
tile-1.6:
	$(MAKE) release-source RELEASE=r1.6
	$(TILE16_MAKE) gds views

$(eval $(call fill_level,tile16_fill,vpa_tile,$(TILE16),,,flow/r1.3/fill.toml))
fill-tile-1.6: $(TILE16_FILL)/final.gds

# the top reads the filled tile's models, as its sign-off does
TOP16_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE16)/vpa_tile.lef
TOP16_MAKE = $(MAKE) LEVEL=vpa_top BUILD=$(TOP16) CLK_PERIOD=$(GRADE_PERIOD) ECO= FROZEN= REVISION_FROM= SPARES_FROM= \
  DESIGN_JSON=$(R16_SOURCE)/design.json RELEASE_SETTINGS=flow/r1.6/vpa_top.tcl \
  RELEASE_READS="flow/eco/settings.tcl flow/r1.5/vpa_top.tcl flow/r1.6/reset_tree.tcl flow/r1.6/ties.tcl flow/r1.6/route_balance.tcl flow/r1.6/vpa_top.pins" \
  MACRO_LEFS="$(TOP16_MACRO_LEFS)" \
  MACRO_SLOW_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE16_FILL)/signoff_views/vpa_tile_slow.lib" \
  MACRO_FAST_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE16_FILL)/signoff_views/vpa_tile_fast.lib" \
  MACRO_TYP_LIBS="$(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE16_FILL)/signoff_views/vpa_tile_typ.lib" \
  MACRO_GDS="$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE16)/final.gds"
top-1.6:
	$(MAKE) release-source RELEASE=r1.6
	$(MAKE) tile-1.6
	$(MAKE) fill-tile-1.6
	$(MAKE) fill-views-tile TILE_FINAL=$(TILE16_FILL) TILE_ROUTED=$(TILE16) CHECKS=build/checks_r1.6
	$(TOP16_MAKE) gds views

TOP16_FILL_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE16_FILL)/vpa_tile.lef
TOP16_FILL_MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE16_FILL)/final.gds
$(eval $(call fill_level,top16_fill,vpa_top,$(TOP16),$(TOP16_FILL_MACRO_LEFS),$(TOP16_FILL_MACRO_GDS)))
fill-top-1.6: $(TOP16_FILL)/final.gds

release-1.6:
	$(MAKE) top-1.6
	$(MAKE) fill-top-1.6

# the top's pins as release 1.5 placed them, for release 1.6's pin stage;
# written again only by hand, from release 1.5's routed top
.PHONY: pin-table-1.6
pin-table-1.6:
	$(MAKE) fill-top-1.5
	$(PYTHON_EXE) scripts/pin_table.py build/top15_fill/final.def \
	  --source "release 1.5's routed top (build/top15_fill/final.def, make release-1.5)" > flow/r1.6/vpa_top.pins

# Release 1.6 against release 1.5, at every output in every cycle from the
# end of a reset of the specification's minimum length, 10 cycles, with the
# registers free. The tile's sources are unchanged, so its netlist for the
# grade is compared whole with release 1.5's. The top changes only in the
# compute reset's copies and their wiring, so the top is compared as a shell
# whose other units are black boxes, each pin of which is compared too.
TOP16_BOXES := vpa_act_feed vpa_apb_bridge vpa_bank_port vpa_config vpa_drain_engine vpa_halo_feeder vpa_kernel_pipe \
  vpa_kernel_unit vpa_load_engine vpa_op_input vpa_pixel_input vpa_reservation vpa_result_output vpa_sequencer vpa_tile vpa_weight_feed
RESET_MINIMUM := 10
CHANGES16 := build/changes16
.PHONY: changes-1.6 tile-changes-1.6 top-changes-1.6 changes-1.6-fails
changes-1.6:
	$(MAKE) tile-1.5
	$(MAKE) tile-1.6
	$(MAKE) tile-changes-1.6 top-changes-1.6
tile-changes-1.6:
	$(TILE16_MAKE) $(TILE16)/changes/sequential.txt
top-changes-1.6:
	$(MAKE) release-source RELEASE=r1.5
	$(MAKE) release-source RELEASE=r1.6
	$(MAKE) LEVEL=vpa_top $(CHANGES16)/shell/sequential.txt

ifeq ($(BUILD),$(TILE16))
$(TILE16)/changes/sequential.txt: $(TILE15)/synth.v $(TILE16)/synth.v
	$(call netlists_equal,$(TILE15)/synth.v,$(TILE16)/synth.v,$(TILE16)/changes/sequential,$@,reset)
endif
$(CHANGES16)/shell/sequential.txt: $(call design_files,$(R15_SOURCE)) $(call design_files,$(R16_SOURCE)) tools/synth_shell.tcl
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R15_SOURCE)),$(@D)/r1.5.v)
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R16_SOURCE)),$(@D)/r1.6.v)
	$(call shells_equal,$(@D)/r1.5.v,$(@D)/r1.6.v,$(@D)/compare,$@,$(RESET_MINIMUM))

# Copies that release apart from the rest must fail the comparison: the
# tiles' copies loaded a stage early, the result output's a stage late, and
# the weight feed's held at 1, which is sign-off's surviving mutant 109 of
# release 1.6's top. Each case runs in a folder of its own under
# $(CHANGES16)/bad.
RESET_BAD := $(sort $(wildcard tests/cases/reset_bad/*.patch))
changes-1.6-fails:
	$(MAKE) release-source RELEASE=r1.5
	$(MAKE) release-source RELEASE=r1.6
	rm -rf $(CHANGES16)/bad
	test -n "$(RESET_BAD)"
	for case in $(RESET_BAD); do \
	  folder=$(CHANGES16)/bad/$$(basename $$case .patch); \
	  mkdir -p $$folder && cp -r $(R16_SOURCE)/rtl $$folder/ && patch -s -d $$folder -p1 < $$case || exit 1; \
	  if $(MAKE) --no-print-directory LEVEL=vpa_top BAD_FOLDER=$$folder $$folder/sequential.txt > $$folder/make.log 2>&1; then \
	    echo "FAIL  the comparison passed $$case"; exit 1; fi; \
	  printf '%s: ' $$case; $(call netlists_differ,$$folder/compare) || exit 1; \
	done
ifneq ($(BAD_FOLDER),)
$(BAD_FOLDER)/sequential.txt:
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(call rtl_files,$(R15_SOURCE)),$(@D)/r1.5.v)
	$(call synthesize_shell,vpa_top,$(TOP16_BOXES),$(patsubst $(R16_SOURCE)/rtl/%,$(BAD_FOLDER)/rtl/%,$(call rtl_files,$(R16_SOURCE))),$(@D)/r1.6.v)
	$(call shells_equal,$(@D)/r1.5.v,$(@D)/r1.6.v,$(@D)/compare,$@,$(RESET_MINIMUM))
endif

# The own timing checks and the margin against added wire capacitance in the
# grade, on the same layouts and the same extraction with fill, in a folder
# of their own
GRADE_CHECKS := build/checks150
OWN_GRADE_CHECKS := own-flat-timing own-fill-timing own-clock-tree own-clock-slew
GRADE_MAKE = $(MAKE) --no-print-directory CLK_PERIOD=$(GRADE_PERIOD) CHECKS=$(GRADE_CHECKS) FILL_PARASITICS=$(CHECKS)/fill/parasitics
.PHONY: own-checks-150 fill-margin-150
own-checks-150:
	$(MAKE) --no-print-directory fill-parasitics
	$(GRADE_MAKE) own-checks OWN_CHECKS="$(OWN_GRADE_CHECKS)"
fill-margin-150:
	$(MAKE) --no-print-directory fill-parasitics
	$(GRADE_MAKE) fill-margin

# The whole bench, every run that sign-off makes, on the release's RTL at
# the 150 MHz grade's period; sign-off's own bench runs at the first clock's
# 7.5 ns, and its power check runs the workload at 6.666 ns on the netlist.
# The file lists are read as the runs start, since make expands the whole
# recipe before its first step makes the sources.
.PHONY: bench-150
bench-150:
	$(MAKE) release-source
	mkdir -p $(GRADE_CHECKS)/bench
	@files="$$($(call json_command,$(RELEASE_SOURCE)/design.json,files) && $(call json_command,$(RELEASE_SOURCE)/design.json,bench files))" \
	  || exit 1; \
	python3 -c 'import json; print(*json.load(open("$(RELEASE_SOURCE)/design.json"))["bench"]["plusargs"], sep="\n")' | \
	{ status=0; while read -r plusargs; do \
	  log=$(GRADE_CHECKS)/bench/$$(echo $$plusargs | tr -d '+' | tr ' =' ',_').log; \
	  $(call simulate,vpa_tb) $(PROBE_MODELS) $$files $$plusargs \
	    +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then echo "pass  $$plusargs at $(GRADE_PERIOD) ns"; \
	  else tail -3 $$log; echo "FAIL  $$plusargs at $(GRADE_PERIOD) ns"; status=1; fi; \
	done; exit $$status; }
