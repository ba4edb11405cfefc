source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)

# The parent drives the ports, so the views are timed from a copy of the
# constraints without set_driving_cell. A driving cell would be counted into
# every arc of the view and again by the parent.
proc copy_without_drivers {from to} {
  set in [open $from]
  set out [open $to w]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> head sourced]} {
      set copy [file dirname $to]/[file tail $sourced]
      copy_without_drivers $sourced $copy
      set line $head$copy
    }
    puts $out $line
  }
  close $in
  close $out
}
file mkdir $build/views
set sdc $build/views/[file tail $::env(SDC)]
copy_without_drivers $::env(SDC) $sdc

# one corner a session: with several loaded, every view would get the slow
# corner's clock to output
set ::clock_tree_built 1
read_db $build/11_final.odb
read_corners [list $corner] $sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
