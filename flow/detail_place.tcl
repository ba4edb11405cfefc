source flow/common.tcl
load_stage 6_scan_stitch

# spare cells, after the scan chains are stitched so that none joins them
if {[llength $spare_groups]} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set eco_spares {}
  source flow/eco/spares.tcl
  foreach inst $eco_spares {
    $inst setDoNotTouch 1
  }
  global_connect
}

# the level's own work before any repair, such as its tie cells
if {[llength [info procs before_repair]]} { before_repair }

# ports and electrical rules
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair on placed wires with ideal clocks
estimate_parasitics -placement
puts "before setup repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/endpoints_before_repair.txt
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after setup repair:"
source flow/report.tcl
write_verilog $build/7_detail_place.v
write_def $build/7_detail_place.def
save_stage 7_detail_place
