# worst setup slack into each of the MAC's registers in every PE
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design vpa_tile
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
read_spef $::env(SPEF)

set out [open $::env(REPORT) w]
foreach register $::env(REGISTERS) {
  set pins [get_pins -quiet "*u_mac.${register}\\\[*\\\]\$_DFF_PN0_/D"]
  if {![llength $pins]} { error "no register u_mac.$register in $::env(NETLIST)" }
  set path [find_timing_paths -to $pins -group_path_count 1 -path_delay max]
  set line [format "%-8s %3d endpoints, worst slack %.3f ns from %s to %s" $register [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts $line
}
close $out
