# Static IR drop and grid current density of each level at the power of the
# scan shift estimate, from the layout tool's analysis on its own sources.
# This file is read at the end of the Makefile, whose settings its rules use.

SHIFT_GRID := $(POWER)/shift_grid
SHIFT_GRID_FILES := scripts/shift_grid.tcl scripts/shift_activity.tcl scripts/grid_drop.tcl
SHIFT_GRID_SHARES := --level vpa_tile 1 --level vpa_top 2
.PHONY: shift-grid shift-grid-fails

# report and grid files of each level
$(SHIFT_GRID)/vpa_tile.txt: $(TILE_FINAL)/11_final.odb $(call TYPICAL_SPEF,vpa_tile) constraints/vpa_tile.shift.sdc $(SHIFT_GRID_FILES)
	mkdir -p $(@D)
	LEVEL_NAME=vpa_tile DESIGN=$< LIBS="$(word 1,$(OWN_LIBS_typ))" SDC=constraints/vpa_tile.shift.sdc \
	SPEF=$(call TYPICAL_SPEF,vpa_tile) PART_POWER= OUT=$(SHIFT_GRID)/vpa_tile REPORT=$@ \
	  $(call layout_check,scripts/shift_grid.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(SHIFT_GRID)/vpa_top.txt: $(TOP_FINAL)/11_final.odb $(call TYPICAL_SPEF,vpa_top) constraints/vpa_top.shift.sdc \
    $(SHIFT_GRID)/vpa_tile.txt $(SHIFT_GRID_FILES)
	LEVEL_NAME=vpa_top DESIGN=$< LIBS="$(OWN_LIBS_typ) $(TILE_FINAL)/signoff_views/vpa_tile_typ.lib" SDC=constraints/vpa_top.shift.sdc \
	SPEF=$(call TYPICAL_SPEF,vpa_top) OUT=$(SHIFT_GRID)/vpa_top REPORT=$@ \
	PART_POWER="vpa_tile $$(sed -n 's/^vpa_tile shift power \([0-9.]*\) W.*/\1/p' $(SHIFT_GRID)/vpa_tile.txt)" \
	  $(call layout_check,scripts/shift_grid.tcl) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# each level's drop against its share of IR_LIMIT, both added against all of
# it, and the current density of each level's grid against the kit's limits
shift-grid: $(SHIFT_GRID)/vpa_tile.txt $(SHIFT_GRID)/vpa_top.txt
	@status=0; for level in vpa_tile vpa_top; do \
	  case $$level in vpa_tile) layout=$(TILE_FINAL) lefs="$(CURRENT_LEFS_vpa_tile)";; \
	    *) layout=$(TOP_FINAL) lefs="$(CURRENT_LEFS_vpa_top)";; esac; \
	  $(PYTHON_EXE) scripts/check_current_density.py --level $$level --def $$layout/final.def --lef $(TECH_LEF) \
	    --run $(SHIFT_GRID)/$$level --cell-lef $$lefs > $(SHIFT_GRID)/$$level.current.txt \
	    || { status=1; grep '^FAIL' $(SHIFT_GRID)/$$level.current.txt; }; \
	done; \
	$(PYTHON_EXE) scripts/shift_grid_summary.py --folder $(SHIFT_GRID) $(SHIFT_GRID_SHARES) --limit $(IR_LIMIT) || status=1; \
	exit $$status

# a tile whose VDD drop is over its share, with every other figure within its limit
SHIFT_GRID_BAD := tests/cases/shift_grid_bad
shift-grid-fails:
	mkdir -p $(SHIFT_GRID)/cases
	if $(PYTHON_EXE) scripts/shift_grid_summary.py --folder $(SHIFT_GRID_BAD) $(SHIFT_GRID_SHARES) --limit $(IR_LIMIT) \
	    > $(SHIFT_GRID)/cases/shift_grid_bad.txt; then \
	  cat $(SHIFT_GRID)/cases/shift_grid_bad.txt; echo "the shift grid summary passed a drop over the tile's share"; exit 1; fi
	grep '^  FAIL  VDD drop 1.250%, share 1%$$' $(SHIFT_GRID)/cases/shift_grid_bad.txt
	grep '^FAIL  shift grid: 1 of 8 figures over their limits, 0 missing$$' $(SHIFT_GRID)/cases/shift_grid_bad.txt
