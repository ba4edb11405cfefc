set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# horizontal pins sit on the west_east_pin_layer tracks, which start at the die's corner
set track [expr {double([[[ord::get_db_tech] findLayer $west_east_pin_layer] getPitch]) / $dbu}]
proc on_track {y} { expr {round($y / $::track) * $::track} }

proc place_pair {west east y} {
  place_pin -pin_name $west -layer $::west_east_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $::west_east_pin_layer -location [list $::width $y] -force_to_die_boundary
}

# west and east pins by PE row band, row 0 at the north
# the three 16-bit lanes of a row spread over the middle half of its band
set pe_rows [expr {[llength [get_ports w_x_in*]] / 16}]
set band [expr {$height / $pe_rows}]
set row_pins [expr {3 * 16}]
set pitch [expr {floor(0.5 * $band / $row_pins / $track) * $track}]
for {set row 0} {$row < $pe_rows} {incr row} {
  set center [expr {$height - ($row + 0.5) * $band}]
  set y [on_track [expr {$center + ($row_pins - 1) / 2.0 * $pitch}]]
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $row + $bit}]
    place_pair "w_x_in\[$index\]" "e_x_out\[$index\]" $y
    place_pair "w_x_out\[$index\]" "e_x_in\[$index\]" [expr {$y - $pitch}]
    place_pair "w_act_in\[$index\]" "e_act_out\[$index\]" [expr {$y - 2 * $pitch}]
    set y [expr {$y - 3 * $pitch}]
  }
}

# operation bus at mid-height, between the bands of the two middle rows
set op_bits [llength [get_ports w_op_in*]]
set y [on_track [expr {$height / 2 + ($op_bits - 1) / 2.0 * $pitch}]]
for {set bit 0} {$bit < $op_bits} {incr bit} {
  place_pair "w_op_in\[$bit\]" "e_op_out\[$bit\]" $y
  set y [expr {$y - $pitch}]
}

# north edge: clock at the middle, bank lanes at both ends
proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
proc lanes {first last} {
  set names {}
  for {set bit [expr {16 * $first}]} {$bit < 16 * ($last + 1)} {incr bit} {
    lappend names "n_rdata\[$bit\]" "n_wdata\[$bit\]"
  }
  return $names
}
set west_half [concat [lanes 0 1] [bits n_halo_n 16] rst_n scan_en {scan_in[0]} {scan_out[0]}]
set east_half [concat {scan_in[1]} {scan_out[1]} n_wvalid [bits n_weight 16] [bits n_halo_s 16] [lanes 2 3]]

proc place_north {names from to} {
  set step [expr {($to - $from) / ([llength $names] + 1)}]
  set x [expr {$from + $step}]
  foreach name $names {
    place_pin -pin_name $name -layer $::north_pin_layer -location [list $x $::height] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
place_pin -pin_name clk -layer $north_pin_layer -location [list [expr {$width / 2}] $height] -force_to_die_boundary
place_north $west_half 0 [expr {$width / 2}]
place_north $east_half [expr {$width / 2}] $width
