# each supply is fed along its block pins on their highest layer, at one
# source every 10 um
proc grid_drop {net voltage sources voltages {currents ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shapes {}
  set top_level 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getRoutingLevel]
        if {$layer > $top_level} {
          set top_level $layer
          set shapes {}
        }
        if {$layer == $top_level} { lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  if {![llength $shapes]} { error "$net has no block pin" }

  set file [open $sources w]
  foreach shape $shapes {
    lassign [lmap value $shape { expr {double($value) / $dbu} }] x0 y0 x1 y1
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    set along [expr {max($x1 - $x0, $y1 - $y0)}]
    for {set at [expr {$size / 2}]} {$at <= $along - $size / 2} {set at [expr {$at + 10.0}]} {
      if {$x1 - $x0 >= $y1 - $y0} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {$x0 + $at}] [expr {($y0 + $y1) / 2}] $size $voltage]
      } else {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] [expr {$y0 + $at}] $size $voltage]
      }
    }
  }
  close $file

  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {$currents eq ""} {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  } else {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -enable_em -em_outfile $currents
  }

  # worst drop over the pins of the net
  set worst 0.0
  set where ""
  set rows 0
  set file [open $voltages]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} { error "voltage file of $net: $line" }
    set drop [expr {abs($value - $voltage)}]
    incr rows
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $file
  if {!$rows} { error "no voltages for $net" }
  return [list $worst $where $rows]
}
