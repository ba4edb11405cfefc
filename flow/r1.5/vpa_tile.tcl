# release 1.5: release 1.3's tile laid out again in the same outline and pins,
# with its clock tree built for power
source flow/r1.3/vpa_tile.tcl

# clock tree
# The tree of release 1.3 aimed at the libraries' clock slew of 0.1 ns with
# inverters and 16x buffers, and with its clock gates took 1.61 mW of the
# tile's 6.08 mW on the power window. Leaves aim at 0.3 ns here, well inside
# the cells' limit of 2.5 ns, and the tree takes 2x and 4x buffers alone,
# without rules for wider wires. The registers' own power hardly moves with
# the slew.
set clock_tree_extra {-no_inverters -apply_ndr none -buf_list {sg13g2_buf_2 sg13g2_buf_4}
  -sink_clustering_max_diameter 120 -max_slew 0.3}

# clock entry
# The tree builder leaves up to eleven loads on the root net, where no limit
# binds it, and a single buffer at the clk pin would then drive them all.
# The loads are split by position into groups within the fanout limit, and
# each group takes its own buffer beside the pin.
proc after_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 3.78}]
  set loads {}
  foreach term [[$block findNet clk] getITerms] {
    set pin [$term getBBox]
    lappend loads [list [get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]] \
      [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $::clock_fanout - 1) / $::clock_fanout}]
  for {set index 0} {$index < $groups} {incr index} {
    set first [expr {$index * [llength $loads] / $groups}]
    set last [expr {($index + 1) * [llength $loads] / $groups - 1}]
    set at [expr {$x + ($index - ($groups - 1) / 2.0) * 4.8}]
    insert_buffer -buffer_cell $::clock_entry_cell -load_pins [lmap load [lrange $loads $first $last] { lindex $load 0 }] \
      -location [list $at $y] -buffer_name clock_entry_$index -net_name clock_entry_$index
    puts [format "clock entry: %s at (%.2f, %.2f) with %d loads" $::clock_entry_cell $at $y [expr {$last - $first + 1}]]
  }
}
