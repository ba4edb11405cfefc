# power of a routed level in scan shift at the typical corner, without a
# simulation
source scripts/shift_activity.tcl

set level $::env(LEVEL_NAME)
read_db $::env(DESIGN)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set flops [set_shift_activity]

# hardened parts add their own shift power, which their views do not carry
set part_watts 0.0
set parts 0
foreach {master watts} $::env(PART_POWER) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set part_watts [expr {$part_watts + $watts}]
    incr parts
  }
}
if {[llength $::env(PART_POWER)] && $parts == 0} { error "shift power: no instance of [lindex $::env(PART_POWER) 0]" }

with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} { error "shift power: no total in the power report" }
set out [open $::env(REPORT) w]
puts $out $text
puts $out [format "%s shift power %.6f W: own %.6f W with %d scan flip-flops, %d parts %.6f W" $level \
  [expr {$watts + $part_watts}] $watts $flops $parts $part_watts]
close $out
