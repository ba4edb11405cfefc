# timing at the slow corner with the derates of the constraints
set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -format end > $reports/endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $reports/worst_path.txt
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# worst paths by start, end and depth, with buffers and inverters counted apart
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3
}
set file [open $reports/worst_paths.txt w]
puts $file [format "%-8s %-6s %-6s %-50s %s" slack levels buffers startpoint endpoint]
set start ""
foreach line [split $paths \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set levels 0
    set buffers 0
    set in_data 1
  } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
  } elseif {[string match "*data arrival time*" $line]} {
    set in_data 0
  } elseif {$start ne "" && $in_data && [regexp {\S+/\S+ \((sg13g2_\w+)\)} $line -> cell]} {
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} { incr buffers } elseif {![regexp {^sg13g2_s?df} $cell]} { incr levels }
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    puts $file [format "%-8s %-6d %-6d %-50s %s" $slack $levels $buffers $start $end]
    set start ""
  }
}
close $file
