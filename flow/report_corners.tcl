# insertion delay and spread of each clock at the registers, corner by corner,
# taken midway between the early and late arrival as the port budgets are
proc clock_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set times {}
  foreach pin [all_registers -rise_clock [get_name $clock] -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}

proc report_clock_tree {file} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers mean min max spread]
  foreach clock [all_clocks] {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set times [clock_arrivals $clock $corner]
      if {![llength $times]} { error "clock report: [get_name $clock] reaches no register at $corner" }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "%-6s %-6s %9d %9.3f %9.3f %9.3f %9.3f" [get_name $clock] $corner [llength $times] $mean $low $high [expr {$high - $low}]]
      puts $out $line
      puts "clock: $line"
    }
  }
  close $out
}

# worst setup and hold slack at each corner
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only -digits 3]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "slack report: no path group at $corner ($side)" }
  return $worst
}

proc report_corners {file} {
  set out [open $file w]
  puts $out [format "%-6s %8s %8s" corner setup hold]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set line [format "%-6s %8.3f %8.3f" $corner [corner_slack $corner max] [corner_slack $corner min]]
    puts $out $line
    puts "slack: $line"
  }
  close $out
}

# hold repair names its cells hold<N>; fillers stay out of the cell area
proc report_hold_cells {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  set line [format "hold cells %d, %.1f um2 of %.1f um2 (%.2f%%)" $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  set out [open $file w]
  puts $out $line
  close $out
  puts "hold: $line"
}
