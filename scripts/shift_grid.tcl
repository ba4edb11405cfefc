source scripts/shift_activity.tcl
source scripts/grid_drop.tcl

set level $::env(LEVEL_NAME)
read_db $::env(DESIGN)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set flops [set_shift_activity]

# hardened parts draw their own shift power, which their views do not carry
set block [ord::get_db_block]
set parts 0
set part_watts 0.0
foreach {master watts} $::env(PART_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr parts
    set part_watts [expr {$part_watts + $watts}]
  }
}
if {[llength $::env(PART_POWER)] && !$parts} { error "no instance of [lindex $::env(PART_POWER) 0]" }

with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} { error "no total in the power report" }

# the supply of the corner, from the name of its cell library
if {![regexp {_([0-9]+)p([0-9]+)V_} [file tail [lindex $::env(LIBS) 0]] -> units decimals]} { error "no supply in the name [lindex $::env(LIBS) 0]" }
set volts $units.$decimals

# drop and currents of each supply
file mkdir $::env(OUT)/ir
set out [open $::env(REPORT).part w]
puts $out [format "%s shift power %.6f W: own %.6f W with %d scan flip-flops, %d parts %.6f W" $level \
  [expr {$watts + $part_watts}] $watts $flops $parts $part_watts]
foreach {net voltage} [list VDD $volts VSS 0.0] {
  set stem $::env(OUT)/ir/$net
  lassign [grid_drop $net $voltage $stem.vsrc $stem.voltage.csv $stem.current.csv] worst where rows
  puts $out [format "%s %s drop %.4f %% (%.2f mV at %s) over %d pins" $level $net [expr {100.0 * $worst / $volts}] [expr {1000.0 * $worst}] $where $rows]
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
