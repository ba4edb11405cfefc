source flow/common.tcl
source flow/corners.tcl
source flow/eco/settings.tcl
source flow/eco/common.tcl
set ::clock_tree_built 1

# The routed level, timed as sign-off times it: the slow corner alone, the
# sign-off constraints of the grade, 5% derates, and the extraction of the
# filled layout with the fill grounded. The layout tool's own extraction and
# constraints gave the worst path of release 1.8's top 0.48 ns, where
# sign-off found it 0.0001 ns short.
read_db $::env(START)/11_final.odb
read_corners {slow} $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
read_spef $::env(TIMING_SPEF)
set block [ord::get_db_block]
puts "before sizing:"
report_worst_slack -max -digits 3

# fill goes back in at the end
remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Cells on the paths under the margin take a larger size, and nothing else
# changes: no buffer, no clock tree cell, no smaller size, since that could
# cost hold.
repair_timing -setup -sequence size -setup_margin $::env(MARGIN) -skip_size_down -skip_last_gasp
detailed_placement
check_placement -verbose

# nets of resized or moved cells are routed again
set changed {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco: $name was added by sizing" }
  set sized [expr {[dict get $masters $name] ne [[$inst getMaster] getName]}]
  set shifted [expr {[dict get $places $name] ne [$inst getLocation]}]
  if {$sized} { incr resized }
  if {$shifted} { incr moved }
  if {$sized || $shifted} { lappend changed $inst }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
}
set rerouted 0
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
puts "eco: $resized cells resized, $moved moved, $rerouted nets to route"

puts "after sizing, on the wires before the change:"
report_worst_slack -max -digits 3
save_stage eco_1_patch
