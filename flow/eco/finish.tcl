source flow/common.tcl
source flow/corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
load_corners eco_2_route {slow fast}
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 11_final
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
puts "extracted:"
source flow/report.tcl
report_clock_tree $build/reports/clock_tree_11.txt
report_corners $build/reports/corners_11.txt
report_hold_cells $build/reports/hold_cells_11.txt
check_antennas -report_file $build/reports/antennas_11.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/reports/limits_11.txt
