source flow/common.tcl
source flow/corners.tcl
source flow/report_corners.tcl
source flow/eco/settings.tcl
source flow/eco/common.tcl
set ::clock_tree_built 1
load_corners eco_1_patch {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the router takes only the nets without wires, and mends what they cross
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# antennas on the new wires, repaired with diodes and routed again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build/reports/eco_antennas_$round.txt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  set placed [cell_names]
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  place_added $placed
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_route_drc_$round.rpt -verbose 1
}

save_stage eco_2_route
