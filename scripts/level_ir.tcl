set level $::env(LEVEL_NAME)
read_db $::env(DESIGN)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }

# the supply of the corner, from the name of its cell library
if {![regexp {_([0-9]+)p([0-9]+)V_} [file tail [lindex $::env(LIBS) 0]] -> units decimals]} { error "no supply in the name [lindex $::env(LIBS) 0]" }
set volts $units.$decimals
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wires of a routed level are extracted, a placed one is estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# hardened parts get the power of their own analysis, which their timing
# views do not carry
set parts {}
set part_watts 0.0
foreach {master watts} $::env(PART_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    lappend parts [$inst getName]
    set part_watts [expr {$part_watts + $watts}]
  }
}
if {[llength $::env(PART_POWER)] && ![llength $parts]} { error "no instance of [lindex $::env(PART_POWER) 0]" }

with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} { error "no total in the power report" }
set watts [expr {$watts + $part_watts}]

# each supply is fed along its block pins on their highest layer, at one
# source every 10 um
set out [open $::env(REPORT).part w]
puts $out "$level power [format %.6f $watts] W, [expr {$routed ? "routed" : "placed"}], default activity, parts: [llength $parts]"
foreach {net voltage} [list VDD $volts VSS 0.0] {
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
  set sources [open $::env(REPORT).$net.vsrc w]
  foreach shape $shapes {
    lassign [lmap value $shape { expr {double($value) / $dbu} }] x0 y0 x1 y1
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    set along [expr {max($x1 - $x0, $y1 - $y0)}]
    for {set at [expr {$size / 2}]} {$at <= $along - $size / 2} {set at [expr {$at + 10.0}]} {
      if {$x1 - $x0 >= $y1 - $y0} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {$x0 + $at}] [expr {($y0 + $y1) / 2}] $size $voltage]
      } else {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] [expr {$y0 + $at}] $size $voltage]
      }
    }
  }
  close $sources

  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::env(REPORT).$net.vsrc -voltage_file $::env(REPORT).$net.csv
  set worst 0.0
  set where ""
  set rows 0
  set file [open $::env(REPORT).$net.csv]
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
  puts $out [format "%s %s drop %.4f %% (%.2f mV at %s) over %d pins" $level $net [expr {100.0 * $worst / $volts}] [expr {1000.0 * $worst}] $where $rows]
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
