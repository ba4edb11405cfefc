# The top's own leaves balanced on the global routes towards one aim.
#
# Release 1.5's balance on the global routes took the latest sink of each
# round as its aim. In release 1.6 a buffer in front of one clock gate,
# u_kernel_pipe.u_halo_head.g_stage[8].u_valid.u_gate, whose leaf buffer
# stands 400 um away, took its registers from 2.607 to 2.979 ns, past the
# latest sink of 2.811 ns. The next two rounds chased that one gate with
# 1,917 buffers, and the tiles' registers, which that balance leaves as the
# tree stage placed them, ended up to 0.3 ns before the top's latest sinks:
# skew 0.625 ns on sign-off's extraction without fill, against 0.6 ns.
#
# Here the latest sink of the first round stays the aim of every round. A
# leaf that a buffer of this balance took more than the tolerance past the
# aim loses that buffer again, and is not buffered after that. The last
# round only measures and takes such buffers out.

# arrivals at the sinks of each of the top's own leaf drivers, and at each
# tile's registers from its clock pin and the tile's own latency
proc leaf_arrivals {clock} {
  set groups [dict create]
  foreach pin [concat [all_registers -clock $clock -clock_pins] [lmap sram $::sram_clocks { get_pins [$sram getName]/A_CLK }]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::tile_master} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
  }
  set tiles [dict create]
  foreach tile [instances_of $::tile_master] {
    dict set tiles [$tile getName] [expr {[get_property [get_pins [$tile getName]/clk] arrival_max_rise] + $::tile_latency}]
  }
  list $groups $tiles
}

# the buffer of this balance that drives the clock input of a leaf driver, or ""
proc balance_buffer_of {inst prefix} {
  set net [[clock_input $inst] getNet]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[string match ${prefix}_* [$driver getName]]} { return $driver }
  }
  return ""
}

proc route_balance {rounds window tolerance {prefix leaf_balance}} {
  set block [ord::get_db_block]
  set clock [get_clocks clk]
  set held {}
  set total_added 0
  set total_removed 0
  for {set round 0} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    lassign [leaf_arrivals $clock] groups tiles
    if {$round == 0} {
      set aim [tcl::mathfunc::max {*}[concat {*}[dict values $groups]] {*}[dict values $tiles]]
      set target [expr {$aim - $window}]
    }
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $groups]] {*}[dict values $tiles]]

    set report [open $::build/reports/clock_${prefix}_$round.txt w]
    dict for {name times} $groups {
      puts $report [format "%s %.4f %.4f" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    dict for {name time} $tiles { puts $report [format "%s %.4f %.4f" $name $time $time] }
    close $report

    # leaves that this balance took past the aim lose their buffer
    set removed {}
    dict for {name times} $groups {
      if {[tcl::mathfunc::max {*}$times] <= $aim + $tolerance} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set buffer [balance_buffer_of $inst $prefix]
      if {$buffer eq ""} continue
      set cell [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]]
      if {[llength $cell] != 1} { error "clock balance: buffer [$buffer getName] not found" }
      lappend removed $cell
      lappend held $name
      puts [format "clock tree: %s at %.3f ns, past the aim, loses %s" $name [tcl::mathfunc::max {*}$times] [$buffer getName]]
    }
    if {[llength $removed]} {
      set names [lmap cell $removed { get_full_name $cell }]
      remove_buffers {*}$removed
      foreach name $names {
        if {[$block findInst $name] ne "NULL"} { error "clock balance: $name was not taken out" }
      }
    }

    # buffers in front of the early leaves that stay within the aim
    set added 0
    if {$round < $rounds} {
      dict for {name times} $groups {
        if {$name in $held} continue
        if {[tcl::mathfunc::min {*}$times] >= $target} continue
        if {[tcl::mathfunc::max {*}$times] + $::balance_step > $aim - $::balance_headroom} continue
        set inst [$block findInst $name]
        buffer_pin $inst [[[clock_input $inst] getMTerm] getName] $::balance_buffer ${prefix}_${round}_$added 1
        incr added
      }
    }
    incr total_added $added
    incr total_removed [llength $removed]
    puts [format "clock tree: %s round %d, latest sink %.3f ns, aim %.3f ns, window from %.3f ns, %d buffers added, %d taken out" \
      $prefix $round $latest $aim $target $added [llength $removed]]
    detailed_placement
    global_route -end_incremental
    if {!$added && ![llength $removed]} break
  }
  puts "clock tree: $prefix added $total_added buffers and took $total_removed out again"
}
