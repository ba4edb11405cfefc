source flow/common.tcl
if {[info exists ::env(DESIGN)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $::env(DESIGN)
} else {
  read_db $build/$::env(STAGE).odb
}
foreach lib $slow_libs { read_liberty $lib }

set failures {}

# constraints that match nothing
tee -variable log -quiet [list read_sdc $::env(SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING STA-[0-9]+\].*not found} $line]} { lappend failures "constraint matches nothing: $line" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# A spare flop is unclocked by design, its clock pin tied low until an ECO
# uses it, and is counted apart.
proc spare_clock_pin {text} {
  set pin [get_pins -quiet $text]
  if {$pin eq "" || ![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { return 0 }
  }
  return 1
}

# unconstrained endpoints, unclocked registers and loops
# an input without a delay passes only if a maximum delay bounds its paths, as
# for asynchronous resets
tee -variable log -quiet { check_setup -verbose }
set listed 0
set kind ""
set spare_flops 0
foreach line [split $log \n] {
  set text [string trim $line]
  if {$text eq ""} continue
  if {[string match Warning* $text]} {
    if {[string match "*missing set_input_delay*" $text]} {
      set kind input
    } elseif {[string match "*unclocked register/latch pins*" $text]} {
      set kind unclocked
    } else {
      set kind other
    }
    set listed 0
    if {$kind eq "other"} { lappend failures "constraints: $text" }
  } elseif {$kind eq "unclocked"} {
    if {[spare_clock_pin $text]} {
      incr spare_flops
    } elseif {[incr listed] <= 5} {
      lappend failures "constraints: unclocked register pin $text"
    }
  } elseif {$kind eq "input"} {
    if {[llength [find_timing_paths -from [get_ports $text] -path_delay max]] == 0} {
      lappend failures "constraints: input $text has neither a delay nor a bound"
    }
  } elseif {[incr listed] <= 5} {
    lappend failures "constraints:   $text"
  }
}

# macros: placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$macro getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is rotated ([$macro getOrient])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on a net, and every net joined to the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.rpt} message]} {
    lappend failures "supply $net is not connected: $message"
  }
}

puts "flow checks: $spare_flops clock pins of spare flops tied low"
set file [open $build/reports/checks_[file rootname [file tail $::env(SDC)]].txt w]
foreach failure $failures { puts $file $failure }
close $file
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: constraints, macros and supplies pass"
