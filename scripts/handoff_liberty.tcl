set top $::env(TOP)
set corner $::env(CORNER)
set view $::env(VIEW)

# the routed level with its partitions, flat, or the level's own timing model
foreach lib $::env(LIBS) { read_liberty $lib }
if {$view eq "flat"} {
  foreach netlist $::env(NETLISTS) { read_verilog $netlist }
  link_design $top
  proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    if {$::env(PART) eq ""} return
    set parts [get_cells -filter "ref_name == $::env(PART)" *]
    if {![llength $parts]} { error "no instance of $::env(PART) in $::top" }
    foreach part $parts {
      read_spef -path [get_full_name $part] $::env(PART_SPEF)
    }
  }
  read_parasitics
} else {
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
}

# The ports are timed from zero at the clock pins, with the project's driver,
# load, case analysis and 5% derates and no uncertainty. The model's arcs are
# written without the derates and its checks with them, so the derates are
# set on both views, as the SoC sets them on the model.
foreach {clock period} $::env(CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(HELD)]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set groups $::env(GROUPS)
foreach {prefix clock} $groups {
  set inputs [get_ports -quiet -filter "direction == input" $prefix*]
  set outputs [get_ports -quiet -filter "direction == output" $prefix*]
  if {![llength $inputs] && ![llength $outputs]} { error "no port named $prefix*" }
  if {[llength $inputs]} { set_input_delay 0.0 -clock $clock $inputs }
  if {[llength $outputs]} { set_output_delay 0.0 -clock $clock $outputs }
}
if {$view eq "flat"} {
  read_parasitics
  # an input that the design leaves unread, and a spare cell's open output,
  # have no wire
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counted 0
  set unread 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
      incr counted $count
    } elseif {$name ne ""} {
      set object [get_ports -quiet $name]
      if {$object eq ""} { set object [get_pins -quiet $name] }
      if {$object eq ""} { error "$name has no parasitics and is no port or pin" }
      set net [get_nets -quiet -of_objects $object]
      set others {}
      if {$net ne ""} {
        set others [lsearch -all -inline -not -exact [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] \
          [get_full_name $object]]
      }
      if {[llength $others]} { error "$name has no parasitics" }
      incr unread
    }
  }
  if {$counted != $unread} { error "parasitic annotation report not understood:\n$text" }
}

set out [open $::env(REPORT).part w]
puts $out "# $view $corner"

# worst over the ports of a group: setup and hold needed at an input before
# and after the clock pin, the clock to output delay at an output
proc slack_of {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
foreach {prefix clock} $groups {
  set period [get_property [get_clocks $clock] period]
  set figures {}
  set inputs [get_ports -quiet -filter "direction == input" $prefix*]
  if {[llength $inputs]} {
    set setup [slack_of max -from $inputs]
    set hold [slack_of min -from $inputs]
    lappend figures input_setup [expr {$setup eq "" ? "none" : $period - $setup}] \
      input_hold [expr {$hold eq "" ? "none" : -$hold}]
  }
  set outputs [get_ports -quiet -filter "direction == output" $prefix*]
  if {[llength $outputs]} {
    set late [slack_of max -to $outputs]
    set early [slack_of min -to $outputs]
    lappend figures output_late [expr {$late eq "" ? "none" : $period - $late}] \
      output_early [expr {$early eq "" ? "none" : $early}]
  }
  foreach {name value} $figures {
    if {$value ne "none"} { set value [format %.4f $value] }
    puts $out [join [list $prefix $name $value] \t]
  }
}

# largest input capacitance of each group in the model, which holds the
# wires from the pins
if {$view ne "flat"} {
  foreach {prefix clock} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $prefix*]
    if {![llength $inputs]} continue
    set caps [lmap port $inputs {
      get_property [get_property [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] liberty_port] capacitance
    }]
    puts $out [join [list $prefix input_capacitance_model [format %.4f [tcl::mathfunc::max {*}$caps]]] \t]
  }
}

# Clock insertion from each clock pin, nominal, because the model's clock
# tree paths take no derate: the flat view to every register, SRAM and tile
# register, the model by its clock tree paths. The flat view gives it with
# the derates too.
proc insertion {clock} {
  set port [get_ports $clock]
  if {$::view ne "flat"} {
    with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 4 }
    if {![regexp {rise -> rise.*?\n\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency\n} $text -> early late]} {
      error "clock latency report of $clock not understood:\n$text"
    }
    return [list $early $late]
  }
  set memories [lmap pin [get_pins -of_objects [get_cells -quiet -hierarchical -filter "is_memory == 1" *]] {
    if {![get_property $pin is_register_clock] || $clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    set pin
  }]
  set sinks [lsort -unique [concat [all_registers -clock [get_clocks $clock] -clock_pins] $memories]]
  set earliest [lmap pin $sinks { get_property $pin arrival_min_rise }]
  set latest [lmap pin $sinks { get_property $pin arrival_max_rise }]
  set early [expr {[tcl::mathfunc::min {*}$earliest] - [get_property $port arrival_min_rise]}]
  set late [expr {[tcl::mathfunc::max {*}$latest] - [get_property $port arrival_max_rise]}]
  set middle [expr {([tcl::mathop::+ {*}$earliest] + [tcl::mathop::+ {*}$latest]) / (2.0 * [llength $sinks])
    - ([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2.0}]
  return [list $early $late [llength $sinks] $middle]
}
set clocks [dict keys $::env(CLOCKS)]
if {$view eq "flat"} {
  foreach clock $clocks {
    lassign [insertion $clock] early late sinks middle
    puts $out [join [list $clock insertion_sinks $sinks] \t]
    puts $out [join [list $clock insertion_early_ocv [format %.4f $early]] \t]
    puts $out [join [list $clock insertion_late_ocv [format %.4f $late]] \t]
    puts $out [join [list $clock insertion_mean_ocv [format %.4f $middle]] \t]
  }
}
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
foreach clock $clocks {
  lassign [insertion $clock] early late
  puts $out [join [list $clock insertion_early [format %.4f $early]] \t]
  puts $out [join [list $clock insertion_late [format %.4f $late]] \t]
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
