set mode $::env(MODE)
set corner $::env(CORNER)
set out [open $::env(REPORT).part w]
set failures {}

proc say {text} {
  puts $::out $text
  puts $text
}
proc verdict {check ok text} {
  if {$ok} {
    say "$check pass  $text"
  } else {
    say "$check FAIL  $text"
    dict lappend ::failures $check $text
  }
}
proc with_prefix {objects prefix} {
  lmap object $objects { if {[string match $prefix* [get_full_name $object]]} { set object } else continue }
}

# netlists of both levels, linked flat
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)
set parts [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(PART)" *] { get_full_name $cell }]]
if {[llength $parts] < 2} { error "fewer than two instances of $::env(PART) in $::env(TOP)" }
say "design $::env(TOP) with [llength $parts] instances of $::env(PART), mode $mode, corner $corner"

# an input port that the design leaves unread, and a spare cell's open
# output, have no wire
proc unloaded_driver {name} {
  set driver [get_ports -quiet $name]
  if {$driver eq ""} { set driver [get_pins -quiet $name] }
  if {$driver eq ""} { return 0 }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} { return 1 }
  set pins [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }]
  return [expr {[llength [lsearch -all -inline -not -exact $pins [get_full_name $driver]]] == 0}]
}

# parasitics, the top's own and one file for every copy of the part
read_spef $::env(TOP_SPEF)
foreach part $parts { read_spef -path $part $::env(PART_SPEF) }
foreach note [split $::env(NOTES) ";"] { if {[string trim $note] ne ""} { say "note: [string trim $note]" } }
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set inside 0
set outside 0
set unloaded 0
set counted 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
    incr counted $count
  } elseif {$name ne ""} {
    if {[unloaded_driver $name]} {
      incr unloaded
      incr counted -1
    } elseif {[lsearch -glob $parts [lindex [split $name /] 0]] >= 0} {
      incr inside
    } else {
      incr outside
      if {$outside <= 10} { say "unannotated: $name" }
    }
  }
}
if {$counted != $inside + $outside} { error "parasitic annotation report not understood" }
say "note: $unloaded drivers drive no pin, such as spare cells' outputs, so they have no wire to annotate"
verdict timing [expr {$inside == 0}] "$inside drivers inside the [llength $parts] parts lack parasitics"
if {$::env(CLOCK_TREE) eq "built"} {
  verdict timing [expr {$outside == 0}] "$outside drivers of $::env(TOP) lack parasitics"
} else {
  say "note: $outside drivers of $::env(TOP) lack parasitics in the placement estimate"
}

# constraints of the mode; the port budgets follow the tree only once it is built
set ::clock_tree_built [expr {$::env(CLOCK_TREE) eq "built"}]
read_sdc $::env(SDC)

# 5% on-chip variation, whatever the constraints give
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# first cell of each part's clock tree
set roots {}
foreach part $parts {
  set root [lindex [lmap pin [get_pins -of_objects [get_nets $part/$::env(CLOCK_PORT)]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set pin
  }] 0]
  if {$root eq ""} { error "no cell takes the clock inside $part" }
  dict set roots $part $root
}

# before the top has its tree, its clocks stay ideal and each part's tree is
# propagated from its first cell, which gets the clock at once and with the
# ideal slew, because the unbuffered clock nets of a placed top would add
# several nanoseconds
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  say "note: $::env(TOP) has no clock tree yet, so its clocks are ideal up to the first cell of each part's tree"
  set port [get_ports $::env(CLOCK_PORT)]
  set_assigned_transition 0.0 $port
  dict for {part root} $roots {
    set_propagated_clock $root
    set_assigned_delay -net -from $port -to $root 0.0
    set_assigned_transition 0.0 $root
    if {[get_property $root arrival_max_rise] != 0.0} { error "the clock reaches [get_full_name $root] through cells of $::env(TOP)" }
  }
}

# worst setup and hold
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  verdict timing [expr {$slack >= 0}] [format "worst %s slack %.3f ns" $name $slack]
  with_output_to_variable text [list report_checks -path_delay $side -digits 3]
  puts $out [string trimright $text]
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 5 -format end -digits 3]
  puts $out [string trimright $text]
}

# hops between neighbouring parts: eastward ones must exist, westward ones
# are reported where the parts have them
set registers [all_registers -cells]
foreach part $parts { dict set members $part [with_prefix $registers $part/] }
foreach from [lrange $parts 0 end-1] to [lrange $parts 1 end] {
  foreach {launch capture direction} [list $from $to east $to $from west] {
    foreach {side name} {max setup min hold} {
      with_output_to_variable text [list report_checks -path_delay $side -digits 3 \
        -from [dict get $members $launch] -to [dict get $members $capture]]
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        if {$direction eq "east"} {
          verdict timing 0 "no $name path from $launch to $capture"
        } else {
          say "note: no $name path from $launch to $capture"
        }
        continue
      }
      regexp {Startpoint: (\S+)} $text -> start
      regexp {Endpoint: (\S+)} $text -> end
      verdict timing [expr {$slack >= 0}] [format "hop %s to %s %s slack %.3f ns (%s to %s)" $launch $capture $name $slack $start $end]
    }
  }
}

# clock insertion and skew over every register and memory of the domain,
# from the clock pin of the block
if {$::env(CHECK_CLOCK)} {
  set clock [get_clocks $::env(CLOCK_PORT)]
  set memories [lmap pin [get_pins -of_objects [get_cells -quiet -hierarchical -filter "is_memory == 1" *]] {
    if {![get_property $pin is_register_clock] || [get_name $clock] ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    set pin
  }]
  set sinks [concat [all_registers -clock $clock -clock_pins] $memories]
  set source [get_property [get_ports $::env(CLOCK_PORT)] arrival_max_rise]
  set late {}
  set early {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {![string is double -strict $latest] || ![string is double -strict $earliest]} {
      verdict clock 0 "no clock arrival at $name"
      continue
    }
    dict set late $name [expr {$latest - $source}]
    dict set early $name [expr {$earliest - $source}]
  }
  say "clock [dict size $late] sinks, [llength $memories] of them memory clock pins"
  set insertion [tcl::mathfunc::max {*}[dict values $late]]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}[dict values $early]]}]

  foreach part $parts {
    set root [dict get $roots $part]
    set at [expr {[get_property $root arrival_max_rise] - $source}]
    set times [lmap {name time} $late { if {[string match $part/* $name]} { expr {$time - $at} } else continue }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "clock %s: pin at %.3f ns, %d sinks, internal latency %.3f to %.3f ns, spread %.3f ns" \
      $part $at [llength $times] $low $high [expr {$high - $low}]]
  }
  set own [lmap {name time} $late { if {[lsearch -glob $parts [lindex [split $name /] 0]] < 0} { set time } else continue }]
  if {[llength $own] && $::clock_tree_built} {
    say [format "clock %s own sinks: %d, late arrival %.3f to %.3f ns" $::env(TOP) [llength $own] \
      [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
  }

  if {$::clock_tree_built} {
    verdict clock [expr {$insertion <= $::env(INSERTION_LIMIT)}] [format "insertion %.3f ns, limit %.1f ns" $insertion $::env(INSERTION_LIMIT)]
    verdict clock [expr {$skew <= $::env(SKEW_LIMIT)}] [format "skew %.3f ns, limit %.1f ns" $skew $::env(SKEW_LIMIT)]
  } else {
    verdict clock 0 "$::env(TOP) has no clock tree, so insertion and skew over the whole domain cannot be judged yet"
  }
}

# slew on clock paths, where the constraints set a limit for them
proc clock_slew_limits {file} {
  set limits {}
  foreach line [split [read [open $file]] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file exists $sourced]} {
      lappend limits {*}[clock_slew_limits $sourced]
    } elseif {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {\s([0-9]*\.?[0-9]+)\s} "$line " -> value]} { error "clock slew limit not understood: $line" }
      set clocks [expr {[regexp {get_clocks\s+\{?([^]\}]+)} $line -> names] ? $names : "*"}]
      lappend limits [list $value $clocks]
    }
  }
  return $limits
}

# the part's own constraints of the mode count too
set limits {}
set files [concat $::env(SDC) $::env(PART_SDC)]
foreach file $files { lappend limits {*}[clock_slew_limits $file] }
if {![llength $limits]} {
  say "slew pass  [join [lmap file $files { file tail $file }] " and "] set no slew limit on clock paths, so none is measured"
}
foreach limit $limits {
  lassign $limit value names
  foreach clock [get_clocks $names] {
    set seen {}
    set visited {}
    set worst 0.0
    set worst_pin ""
    set over 0
    set nets [lmap port [get_property $clock sources] { get_nets -of_objects $port }]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $visited [get_full_name $net]]} continue
      dict set visited [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
          lappend nets {*}[get_nets -quiet [get_full_name $pin]] {*}[get_nets -of_objects $pin]
          continue
        }
        if {[dict exists $seen [get_full_name $pin]]} continue
        dict set seen [get_full_name $pin] 1
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $value} { incr over }
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          if {[llength [get_property $output clocks]]} { lappend nets [get_nets -of_objects $output] }
        }
      }
    }
    verdict slew [expr {$over == 0}] [format "clock %s: %d pins, worst slew %.3f ns at %s, limit %.3f ns, %d over" \
      [get_name $clock] [dict size $seen] $worst $worst_pin $value $over]
  }
}

foreach check {timing clock slew} {
  if {$check eq "clock" && !$::env(CHECK_CLOCK)} continue
  say "$check verdict: [expr {[dict exists $failures $check] ? "FAIL" : "pass"}]"
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
