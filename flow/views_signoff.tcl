source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)

# The parent drives the ports, so set_driving_cell is left out of a copy of
# the constraints and of each file that they source. A driving cell would be
# counted into every arc of the view and again by the parent.
proc drop_drivers {from folder} {
  set copy $folder/[file tail $from]
  set in [open $from]
  set lines [split [read $in] \n]
  close $in
  set out [open $copy w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> head sourced]} {
      set line $head[drop_drivers $sourced $folder]
    }
    puts $out $line
  }
  close $out
  return $copy
}
set constraints $views/constraints_$corner
file mkdir $constraints
set sdc [drop_drivers $::env(SDC) $constraints]

# one corner a session, on sign-off's extraction of that corner: with
# several loaded, every view would get the slow corner's clock to output
set ::clock_tree_built 1
read_db $::env(DESIGN)
read_corners [list $corner] $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# A SPEF of another layout leaves nets to the estimate without an error, so
# the view is refused while a driver with a load has no wire. Sign-off's
# extraction writes no net for an unread input or an unconnected tile output.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set found 0
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
    incr found $count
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
    lappend loaded $name
  }
}
if {$found != $listed} { error "parasitic annotation report not understood:\n$annotation" }
puts "$found drivers without parasitics, [llength $loaded] of them with a load"
if {[llength $loaded]} {
  error "$::env(SPEF) leaves [llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
