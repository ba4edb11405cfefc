set top $::env(TOP)
set threshold $::env(THRESHOLD)

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
read_spef $::env(SPEF)

# every net on a setup path under the threshold, the clock nets of both
# registers included, since fill beside any of them slows the path
set paths [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 100000 -endpoint_path_count 1]
set nets {}
foreach path $paths {
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] 1 }
  }
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects [get_pins -quiet [get_full_name $end]]]
    if {$cell eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
  }
}

set out [open $::env(OUT).part w]
foreach net [lsort [dict keys $nets]] { puts $out $net }
close $out
file rename -force $::env(OUT).part $::env(OUT)
puts "[llength $paths] setup paths under $threshold ns, [dict size $nets] nets"
