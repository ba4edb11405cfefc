source scripts/grid_drop.tcl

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

set out [open $::env(REPORT).part w]
puts $out "$level power [format %.6f $watts] W, [expr {$routed ? "routed" : "placed"}], default activity, parts: [llength $parts]"
foreach {net voltage} [list VDD $volts VSS 0.0] {
  lassign [grid_drop $net $voltage $::env(REPORT).$net.vsrc $::env(REPORT).$net.csv] worst where rows
  puts $out [format "%s %s drop %.4f %% (%.2f mV at %s) over %d pins" $level $net [expr {100.0 * $worst / $volts}] [expr {1000.0 * $worst}] $where $rows]
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
