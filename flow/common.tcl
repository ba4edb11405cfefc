set level $::env(LEVEL)
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set slow_libs [concat $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(MACRO_SLOW_LIBS)]

set_thread_count $::env(THREADS)
set design_margins {}
set setup_margins {}
set clock_tree_extra {}
set via_resistances {}
set die_size {}
set spare_groups {}
source flow/$level/settings.tcl

# a later release's own settings for the level
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

proc read_timing {} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_via_resistances
  if {$::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
}

# a level's own resistance of each cut, in kilohms, for estimates and extraction
proc set_via_resistances {} {
  foreach {via resistance} $::via_resistances {
    set_layer_rc -via $via -resistance $resistance
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_timing
  set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
