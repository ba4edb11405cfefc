source flow/common.tcl
source flow/corners.tcl
source flow/report_corners.tcl
load_corners 7_detail_place {slow fast}

# tree, with the level's own rules for sinks that join it afterwards
if {[file exists flow/$level/clock.tcl]} { source flow/$level/clock.tcl }
if {[llength [info procs before_tree]]} { before_tree }
lappend clock_tree_options {*}$clock_tree_extra
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_fanout {*}$clock_tree_options
if {[llength [info procs after_tree]]} { after_tree }
report_cts -out_file $build/reports/clock_tree.txt

# the port budgets move with the mean arrival of the built tree
follow_tree
estimate_parasitics -placement
puts "after the tree:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair:"
source flow/report.tcl
report_clock_tree $build/reports/clock_tree_8.txt
report_corners $build/reports/corners_8.txt
report_hold_cells $build/reports/hold_cells_8.txt
save_stage 8_clock_tree
