set level $::env(LEVEL_NAME)
set corners $::env(CORNERS)

# routed netlist with every corner's libraries and parasitics
foreach lef $::env(LEFS) { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_verilog $::env(NETLIST)
link_design $level

# The port budgets follow the built tree, measured on the parasitics. They
# are read again after the constraints, because the timer keeps each net's
# reduced model from before a set_load until then.
foreach corner $corners { read_spef -corner $corner $::env(SPEF_$corner) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(SPEF_$corner) }

set out [open $::env(REPORT).part w]
puts $out "# $level [file tail $::env(SDC)]"
proc figure {corner side kind name paths} {
  set slacks [lmap path $paths { get_property $path slack }]
  set value none
  if {[llength $slacks]} { set value [format %.4f [tcl::mathfunc::min {*}$slacks]] }
  puts $::out [join [list $corner $side $kind $name $value] \t]
}

# worst slack per clock and per path group, and the worst endpoints of each
# group and of the ports
foreach corner $::env(REPORT_CORNERS) {
  foreach {side delay} {setup max hold min} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      figure $corner $side clock $clock \
        [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -group_path_count 1]
    }
    foreach group [lsort [sta::path_group_names]] {
      if {$group eq "unconstrained"} continue
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
        -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
      figure $corner $side group $group $paths
      foreach path $paths {
        figure $corner $side endpoint [get_full_name [get_property $path endpoint]] [list $path]
      }
    }
    foreach {kind ports} [list from_input [list -from [all_inputs]] to_output [list -to [all_outputs]]] {
      set paths [find_timing_paths -path_delay $delay -corner $corner {*}$ports \
        -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
      foreach path $paths {
        set name "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        figure $corner $side $kind $name [list $path]
      }
    }
  }
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)

# the constraints as the timer holds them, every value resolved
if {[info exists ::env(WRITE_SDC)] && $::env(WRITE_SDC) ne ""} {
  write_sdc -no_timestamp -digits 6 $::env(WRITE_SDC)
}
