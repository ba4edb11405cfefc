source flow/common.tcl
source flow/corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
load_corners 9_global_route {slow fast}
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antennas_10.txt

save_stage 10_detail_route
