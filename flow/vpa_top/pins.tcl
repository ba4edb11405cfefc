source flow/vpa_top/columns.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# A release that keeps an earlier release's pins places every port from
# its table, since the rules below order each edge by the netlist.
if {[info exists ::pin_table] && $::pin_table ne ""} {
  set table [open $::pin_table]
  set placed 0
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] is not in $::pin_table" }
  }
  puts "pins: $placed ports placed from $::pin_table"
  return
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# band heights and tile row ends from the placed blocks
set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
set tile_left [um [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]]
set tile_right [um [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]]
set tile_top [um [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] yMax}]]]
set sram_bottom [um [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]]
set stack_top [um [tcl::mathfunc::max {*}[lmap inst $srams {expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] : 0}}]]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

proc edge_range {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# clock, reset and test pins at the height of the tile band, where the clock trunk
# and the tiles' scan ports run
set band_middle [expr {($tile_top + $sram_bottom) / 2.0}]
set_io_pin_constraint -pin_names {clk} -region [edge_range left [expr {$band_middle - 2.0}] [expr {$band_middle + 2.0}]]
set_io_pin_constraint -pin_names {rst_n scan_en test_mode scan_in* scan_out*} \
  -region [edge_range left $tile_top $sram_bottom]

# op stream and APB in the north-west, beside the sequencer and the bridge
set north_west [expr {($stack_top + $die_top) / 2.0}]
set_io_pin_constraint -pin_names {op_*} -region [edge_range left $stack_top $north_west]
set_io_pin_constraint -pin_names {pclk presetn apb_*} -region [edge_range left $north_west $die_top]

# streams in the south corners, clear of the tile row so that their wires
# run up the side strips
set clearance 2.0
set_io_pin_constraint -pin_names {pix_*} -region [edge_range bottom 0 [expr {$tile_left - $clearance}]]
set_io_pin_constraint -pin_names {res_*} -region [edge_range bottom [expr {$tile_right + $clearance}] $die_right]

place_pins -hor_layers $west_pin_layer -ver_layers $south_pin_layers -min_distance 1 -min_distance_in_tracks -corner_avoidance 0
