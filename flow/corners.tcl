# standard cells of each corner, with the macros' views of that corner
set corner_files [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib]

proc corner_libs {corner} {
  set variable MACRO_[string toupper $corner]_LIBS
  set macros [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {[llength $macros] != [llength $::env(MACRO_SLOW_LIBS)]} {
    error "$variable must give a view of each macro in MACRO_SLOW_LIBS"
  }
  concat $::kit/lib/[dict get $::corner_files $corner] $macros
}

# corners are defined before any library is read, so this takes the place of read_timing
proc read_corners {corners sdc} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_via_resistances
  if {$::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
  set_routing_layers -signal $::signal_layers
}

proc load_corners {name corners} {
  read_db $::build/$name.odb
  read_corners $corners $::env(SDC)
}

# the port budgets count from the built tree once this is set
proc follow_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
