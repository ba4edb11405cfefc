# release 1.6: the top laid out again for the 150 MHz grade in its outline,
# with release 1.5's pins
source flow/r1.5/vpa_top.tcl
source flow/r1.6/reset_tree.tcl
source flow/r1.6/ties.tcl
source flow/r1.6/route_balance.tcl

# repair
# At 6.666 ns the setup repair stopped where one percent of the period
# cost more than 1.4% of area, and left the load engine's write data to
# bank 4 on chains of 1x and 2x buffers: +0.058 ns with the fill grounded
# and -0.190 ns at 10% more wire capacitance. The top had 1.12 mm2 free,
# 176% of its cell area, so a percent of the period is taken as worth up to
# 20% of cell area.
set repair_area_per_period 20

# pins as in release 1.5, from the table that scripts/pin_table.py writes
# from its routed top
set pin_table flow/r1.6/vpa_top.pins

# compute reset
# The last stage of the compute reset is copied by region and by tile. Each
# copy that drives more pins than the fanout limit gets a balanced tree of
# its own, in place of the buffers that placement strung on its net.
proc after_balance {} {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_reset\.[a-z]+_stage(\\?\[[0-9]+\\?\])?\$} [$inst getName]] && ![string match u_reset.mem_stage* [$inst getName]]} {
      lappend copies $inst
    }
  }
  if {[llength $copies] != 19} { error "reset tree: [llength $copies] copies of the compute reset's last stage, not 19" }
  foreach copy $copies {
    build_reset_tree [reset_root $copy] {sg13g2_buf_8 sg13g2_buf_16}
  }
}

# the tile-to-tile nets of release 1.5, and the tie nets
rename hold_nets hold_channel_nets
proc hold_nets {} {
  hold_channel_nets
  hold_ties
}
proc after_placement {} { release_ties }
proc before_repair {} { split_ties }

# clock balance on the global routes towards the latest sink of its first
# round (flow/r1.6/route_balance.tcl), with a leaf that a buffer took more
# than 0.02 ns past it set back
set route_balance_tolerance 0.02
proc after_global_route {} {
  buffer_inputs
  source flow/vpa_top/clock.tcl
  set ::sram_clocks [instances_of $::sram_master]
  route_balance $::balance_rounds $::route_balance_window $::route_balance_tolerance

  global_route -start_incremental
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  global_route -end_incremental
}
