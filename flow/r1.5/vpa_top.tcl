# release 1.5: the top laid out again from release 1.5's sources in its
# outline and pins, with its clock tree built for power

# spare cells as in release 1.4, in the groups and mix of its ECO
source flow/eco/settings.tcl

# pins as in release 1.4, from the table that scripts/pin_table.py writes
# from its routed top
set pin_table flow/r1.5/vpa_top.pins

# clock tree
# The tree of release 1.4 aimed at the libraries' clock slew of 0.1 ns with
# 4x to 16x buffers, and with its clock gates took 9.3 mW of the top's own
# 30.5 mW on the power window. It keeps that aim here, since slower edges
# left the top's leaves up to 0.37 ns apart in sign-off's extraction and
# the skew over the domain at 0.73 ns (run 40), but its clusters may span
# 200 um and it takes no 16x buffers.
set clock_tree_extra {-buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_max_diameter 200 -max_slew 0.1}

# The balance at the tree stage works on the placement's estimate, so it
# only brings the leaves into 0.2 ns, and the balance on the global routes
# (below) does the rest.
set balance_window 0.2

# The tiles' clock pins came out 0.1 ns apart, so the tiles are balanced
# into a window of 0.05 ns. Their latency from the clock pin is taken at
# 1.15 ns, against the 1.17 to 1.30 ns that flat timing of the routed tile
# gives, because in sign-off's extraction the top's own leaves come out
# later against the tiles' pins than at the placement's estimate. With
# 1.25 ns the tiles' registers were the earliest sinks of the domain, and
# with the slow view's 1.52 ns the skew came to 0.687 ns.
set tile_balance_window 0.05
set tile_latency 1.15

# compute reset
# The last stage of the compute reset drives the reset pins of every
# register of the domain and of the tiles, 5,786 loads. The placer and the
# repairs buffered it into a tree up to 25 buffers deep, some 5 ns across
# the die, and its recovery paths had the least margin of the top: +0.304 ns
# with the fill grounded, lasting to 7.1% more wire capacitance. Once the
# clock tree is built, that tree is taken out and the tree builder builds a
# balanced one on the reset net, at most 8 loads a buffer and 5 levels deep.
# Its nets are then signal nets again, timed and repaired as the rest.
proc reset_tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set nets $next
  }
  return $buffers
}

proc after_balance {} {
  set block [ord::get_db_block]
  set stage [$block findInst {u_reset.logic_stage$_DFF_P_}]
  if {$stage eq "NULL"} { error "reset tree: no register u_reset.logic_stage" }

  # the reset net is the one behind the stage that loads the most pins
  set root ""
  set candidates [list [[$stage findITerm Q] getNet]]
  foreach term [[[$stage findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal]} {
      foreach out [[$term getInst] getITerms] { if {[$out isOutputSignal]} { lappend candidates [$out getNet] } }
    }
  }
  set buffers {}
  foreach net $candidates { lappend buffers {*}[reset_tree_buffers $net] }
  remove_buffers {*}[lmap inst $buffers { get_cells [string map {[ \\[ ] \\]} [$inst getName]] }]
  foreach net $candidates {
    if {$root eq "" || [llength [$net getITerms]] > [llength [$root getITerms]]} { set root $net }
  }
  puts "reset tree: [llength $buffers] buffers taken out, [expr {[llength [$root getITerms]] - 1}] loads on [$root getName]"

  clock_tree_synthesis -clk_nets [list [$root getName]] -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::clock_fanout -apply_ndr none
  set built 0
  foreach inst [reset_tree_buffers $root] {
    [[$inst findITerm X] getNet] setSigType SIGNAL
    incr built
  }
  $root setSigType SIGNAL
  puts "reset tree: $built buffers built"
}

# Balanced at the placement's estimate alone, the top's own registers came
# out 0.22 ns apart in sign-off's extraction. Their clock arrivals at the
# placement's estimate follow sign-off's with a correlation of 0.54, those
# on the global routes with 0.976, so the top's own leaves are balanced
# again on the global routes, a round at a time, into a window of 0.15 ns,
# and hold is repaired after them. The tiles keep the balance of the tree
# stage. A window of 0.1 ns took three times the buffers and left the skew
# larger.
set route_balance_window 0.15

# Inputs whose pin carries more than the port load limit take a buffer beside
# the pin, as release 1.1's ECO gave them. The ports' own buffers went in
# at placement and were legalized away from the pins, which left up to
# 272 fF of wire on the pixel inputs.
proc buffer_inputs {} {
  global port_buffer port_load_limit clock_port_load_limit
  set ::db [ord::get_db]
  set ::block [ord::get_db_block]
  set ::eco_nets {}
  set ::eco_cells {}
  set ::eco_kept {}
  estimate_parasitics -global_routing
  global_route -start_incremental
  source flow/eco/ports.tcl
  foreach inst $::eco_cells { $inst setDoNotTouch 1 }
  detailed_placement
  global_route -end_incremental
}

proc after_global_route {} {
  buffer_inputs
  source flow/vpa_top/clock.tcl
  set ::sram_clocks [instances_of $::sram_master]
  set ::balance_window $::route_balance_window
  set ::tile_balance_window 1.0
  set rounds $::balance_rounds
  set ::balance_rounds 1
  for {set round 0} {$round < $rounds} {incr round} {
    global_route -start_incremental
    balance_leaves -global_routing route_balance_$round
    detailed_placement
    global_route -end_incremental
  }
  set ::balance_rounds $rounds

  global_route -start_incremental
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  global_route -end_incremental
}

# placement
# Nets from tile to tile cross only their channel. With release 1.5's tile
# models, the timing-driven placement cut four of them with a buffer at the
# channel's north end, 136 um from both pins, and their diodes then fell
# into the channels' placement blockages. These nets are held as they are.
proc hold_nets {} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set tiles 0
    set others 0
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] getName] eq "vpa_tile"} { incr tiles } else { incr others }
    }
    if {$tiles >= 2 && $others == 0} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "placement: $held nets from tile to tile held as they are"
}
