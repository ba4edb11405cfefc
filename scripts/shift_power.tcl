# power of a routed level in scan shift at the typical corner, without a
# simulation: every scan flip-flop's output changes in half of the shift
# cycles, as random patterns make it, every clock gate is open under
# scan_en, and the logic behind the flip-flops takes the activity that the
# timer propagates from them
set level $::env(LEVEL_NAME)
read_db $::env(DESIGN)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# flip-flops of the chains: their outputs change in half the cycles
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set_power_activity -pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/Q] -activity 0.5 -duty 0.5
  incr flops
}
if {$flops == 0} { error "shift power: no scan flip-flop in $::env(DESIGN)" }
set_power_activity -input -activity 0.5 -duty 0.5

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
