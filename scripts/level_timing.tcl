set top $::env(TOP)
set out [open $::env(REPORT).part w]
set failed 0

proc say {text} {
  puts $::out $text
  puts $text
}
proc verdict {ok text} {
  if {$ok} {
    say "timing pass  $text"
  } else {
    say "timing FAIL  $text"
    set ::failed 1
  }
}

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top
say "design $top, mode $::env(MODE), corner $::env(CORNER)"
foreach note [split $::env(NOTES) ";"] { if {[string trim $note] ne ""} { say "note: [string trim $note]" } }

# The port budgets follow the built tree, measured on the parasitics, and a
# set_load in the constraints is timed right only once the SPEF is read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
read_spef $::env(SPEF)

# every driver with a load has parasitics; an unread input and a spare
# cell's open output have no wire
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counted 0
set listed 0
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
    incr counted $count
    continue
  }
  if {$name eq ""} continue
  incr listed
  set driver [get_ports -quiet $name]
  if {$driver eq ""} { set driver [get_pins -quiet $name] }
  if {$driver eq ""} { error "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend bare $name
  }
}
if {$counted != $listed} { error "parasitic annotation report not understood:\n$text" }
verdict [expr {![llength $bare]}] "[llength $bare] loaded drivers lack parasitics [lrange $bare 0 9]"

foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  verdict [expr {$slack >= 0}] [format "worst %s slack %.3f ns" $name $slack]
  with_output_to_variable text [list report_checks -path_delay $side -digits 3 -fields {capacitance slew}]
  puts $out [string trimright $text]
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -format end -digits 3]
  puts $out [string trimright $text]
}

say "timing verdict: [expr {$failed ? "FAIL" : "pass"}]"
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
