source flow/vpa_top/columns.tcl

# The tree builder would give the SRAMs a branch of their own, which OCV then
# parts from their pin registers. Their clock pins leave the clock net while
# the tree is built, and then join the leaf net of their own bank's clock gates.
# Buffers go in front of each clock pin until it is clocked within half a
# buffer's delay of its registers, which sit behind those gates.
proc before_tree {} {
  set ::sram_clocks {}
  foreach sram [instances_of $::sram_master] {
    set pin [$sram findITerm A_CLK]
    lappend ::sram_clocks $sram
    $pin disconnect
  }
}

proc mean_arrival {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# a buffer in front of a clock pin, placed beside it on the side away from its block
proc buffer_pin {inst pin_name cell name above} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$above ? [$box yMax] / double($dbu) + 4.0 : [$box yMin] / double($dbu) - 8.0}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin_name] \
    -buffer_name $name -net_name $name -location [list $x $y]
}

proc after_tree {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach sram $::sram_clocks {
    regexp {^(.*)\.u_sram\.u_macro$} [$sram getName] -> bank
    set best ""
    foreach gate {u_addr_gate u_control_gate u_din_gate} {
      set inst [$block findInst $bank.$gate.u_cell]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm CLK] getNet]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$best eq "" || $loads < [lindex $best 1]} { set best [list $net $loads] }
    }
    if {$best eq ""} { error "clock tree: no clock gate of $bank for [$sram getName]" }
    lassign $best net loads
    if {$loads >= $::clock_fanout} {
      error "clock tree: the leaf net [$net getName] of $bank already drives $loads pins"
    }
    [$sram findITerm A_CLK] connect $net
    dict set registers $sram [get_pins -of_objects [get_cells [list $bank.addr* $bank.din* $bank.men* $bank.wen* $bank.ren*]] -filter "name == CLK"]
    puts "clock tree: [$sram getName] joins [$net getName] beside its bank's gates"
  }


  set stages [dict create]
  for {set round 0} {$round < $::sram_clock_stages} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach sram $::sram_clocks {
      set pin [get_pins [$sram getName]/A_CLK]
      set early [expr {[mean_arrival [dict get $registers $sram]] - [get_property $pin arrival_max_rise]}]
      if {$early < $::sram_clock_step / 2} continue
      dict incr stages $sram
      buffer_pin $sram A_CLK $::sram_clock_buffer [string map {. _} [$sram getName]]_clock [expr {[$sram getOrient] eq "MX"}]
      incr added
    }
    if {!$added} break
  }
  estimate_parasitics -placement
  foreach sram $::sram_clocks {
    set pin [get_pins [$sram getName]/A_CLK]
    puts [format "clock tree: %s through %d buffers, %.3f ns before its registers" [$sram getName] \
      [expr {[dict exists $stages $sram] ? [dict get $stages $sram] : 0}] \
      [expr {[mean_arrival [dict get $registers $sram]] - [get_property $pin arrival_max_rise]}]]
  }
  balance_leaves
  if {[llength [info procs after_balance]]} { after_balance }
}

# the input of a leaf driver that its clock enters by
proc clock_input {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return $term }
  }
  error "clock tree: no clock input on [$inst getName]"
}

# The tree leaves the top's own leaves about 0.2 ns apart and the tile pins
# 0.06 ns, and with 5% OCV on 2.6 ns of insertion that spread sets the skew.
# A leaf driver, or a tile pin with the tile's own latency added, that is
# clocked more than a window before the latest sink gets a buffer in front of
# its clock input, unless the buffer would take it past the latest sink. The
# tiles take a stronger buffer, since their pins load the trunk most.
proc balance_leaves {{estimate -placement} {prefix balance}} {
  set block [ord::get_db_block]
  set clock [get_clocks clk]
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    estimate_parasitics $estimate

    # arrivals at the sinks of each leaf driver, and of each tile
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
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $groups]] {*}[dict values $tiles]]
    if {$round == 0} {
      set target [expr {$latest - $::balance_window}]
      set tile_window [expr {[info exists ::tile_balance_window] ? $::tile_balance_window : $::balance_window}]
      set tile_target [expr {$latest - $tile_window}]
    }

    set report [open $::build/reports/clock_${prefix}_$round.txt w]
    dict for {name times} $groups {
      puts $report [format "%s %.4f %.4f" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    dict for {name time} $tiles { puts $report [format "%s %.4f %.4f" $name $time $time] }
    close $report

    # buffers in front of the early leaves
    set added 0
    dict for {name times} $groups {
      if {[tcl::mathfunc::min {*}$times] >= $target} continue
      if {[tcl::mathfunc::max {*}$times] + $::balance_step > $latest - $::balance_headroom} continue
      set inst [$block findInst $name]
      buffer_pin $inst [[[clock_input $inst] getMTerm] getName] $::balance_buffer ${prefix}_${round}_$added 1
      incr added
    }
    dict for {name time} $tiles {
      if {$time >= $tile_target} continue
      buffer_pin [$block findInst $name] clk $::tile_balance_buffer ${prefix}_${round}_$added 1
      incr added
    }
    puts [format "clock tree: %s round %d, latest sink %.3f ns, window from %.3f ns, %d buffers added" \
      $prefix $round $latest $target $added]
    if {!$added} break
  }
}
