source flow/common.tcl
source flow/corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
load_corners 8_clock_tree {slow fast}
set_propagated_clock [all_clocks]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "at global route:"
report_corners $build/reports/corners_9_before.txt

# repair on the routes, which follow the moved cells
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup {*}$setup_margins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# cells that the level adds to the repaired nets, such as diodes at block pins
if {[llength [info procs after_repair]]} {
  global_route -start_incremental
  after_repair
  detailed_placement
  global_route -end_incremental
}

# the level's own work on the repaired global routes, such as the clock tree's balance
if {[llength [info procs after_global_route]]} { after_global_route }

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/antennas_9.txt

estimate_parasitics -global_routing
puts "after repair:"
source flow/report.tcl
report_clock_tree $build/reports/clock_tree_9.txt
report_corners $build/reports/corners_9.txt
report_hold_cells $build/reports/hold_cells_9.txt
save_stage 9_global_route
