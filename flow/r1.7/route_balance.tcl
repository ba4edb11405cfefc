# The balance on the global routes of release 1.6, with the tiles' pins
# among its leaves. The tree stage brings the tiles within 0.05 ns of the
# latest sink at the placement's estimate, but on the global routes they
# came out 0.1 to 0.3 ns before the top's own registers, which no buffer
# then moved. A tile whose registers, at its pin's arrival and the tile's
# latency, lie more than the window before the aim takes a buffer in front
# of its pin, unless that buffer's delay would take it past the aim.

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

    # buffers in front of the early leaves and tiles that stay within the aim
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
      dict for {name time} $tiles {
        if {$time >= $aim - $::route_tile_window || $time + $::route_tile_step > $aim} continue
        buffer_pin [$block findInst $name] clk $::tile_balance_buffer ${prefix}_${round}_$added 1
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
