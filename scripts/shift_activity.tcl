# every scan flip-flop's output changes in half of the shift cycles, as
# random patterns make it, and every clock gate is open under scan_en. The
# logic behind the flip-flops takes the activity that the timer propagates.
proc set_shift_activity {} {
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set_power_activity -pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/Q] -activity 0.5 -duty 0.5
    incr flops
  }
  if {$flops == 0} { error "shift power: no scan flip-flop in $::env(DESIGN)" }
  set_power_activity -input -activity 0.5 -duty 0.5
  return $flops
}
