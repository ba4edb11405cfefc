source flow/vpa_top/columns.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
set tile_top [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] yMax}]]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
set halo [expr {round(2.0 * $dbu)}]
set depth [expr {round($pin_band_depth * $dbu)}]

# cells of a unit by the hierarchical prefix of their names
proc unit_cells {patterns {except {}}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    foreach pattern $except {
      if {[string match $pattern $name]} { set match 0 }
    }
    if {$match} { lappend found $inst }
  }
  return $found
}

proc fence {name box cells} {
  if {![llength $cells]} { error "placement group $name has no cells" }
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts [format "place: %s holds %d cells in %.1f x %.1f um" $name [llength $cells] \
    [expr {double([lindex $box 2] - [lindex $box 0]) / $::dbu}] [expr {double([lindex $box 3] - [lindex $box 1]) / $::dbu}]]
}

# The pin registers and read data registers of each bank sit in front of its
# pins. Left free, the placer pulled those of the lower banks up to the
# sequencer and across the stack row.
set band_registers {*.u_band.* *.g_write_band.*}
foreach sram $srams {
  regexp {^(.*)\.u_sram\.u_macro$} [$sram getName] -> bank
  set box [$sram getBBox]
  set pins_north [expr {[$sram getOrient] eq "MX"}]
  if {$pins_north} {
    set area [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
  } else {
    set area [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
  }
  fence ${bank}_pins $area [unit_cells [list $bank.*] [list $bank.u_sram.u_macro {*}[lmap pattern $band_registers {string cat $bank $pattern}]]]
}
