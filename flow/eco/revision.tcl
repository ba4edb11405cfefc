source flow/common.tcl

# the routed release before, fill included
if {[file normalize $build] eq [file normalize $::env(START)]} { error "revision: the stage would write over its start" }
read_db $::env(START)/11_final.odb
read_timing
set_routing_layers -signal $::signal_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc tie_net {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "revision: no instance $name" }
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { error "revision: $name is no tie cell" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "revision: $name drives no net" }
      return $net
    }
  }
  error "revision: $name has no output"
}

set moves_file [open $::env(MOVES)]
set moves [split [string trim [read $moves_file]] \n]
close $moves_file
if {[llength $moves] == 0} { error "revision: no revision bit to move" }

global_route -start_incremental

# each bit's loads from the net of one tie cell of its pair to the other's
set touched {}
set pins_moved 0
foreach line $moves {
  lassign [split $line] word from to
  if {$word ne "move"} { error "revision: unknown line '$line'" }
  set from_net [tie_net $from]
  set to_net [tie_net $to]
  set loads {}
  foreach iterm [$from_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { error "revision: $from drives no load, so the bit is not on it" }
  foreach iterm [$to_net getITerms] {
    if {![$iterm isOutputSignal]} { error "revision: $to already drives [[$iterm getInst] getName]" }
  }

  # the loads are don't-touch since the ECO that added them, which holds
  # their connections as well, so the mark is lifted around the move
  foreach iterm $loads {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to_net
    $inst setDoNotTouch $held
    puts "revision: [$inst getName]/[[$iterm getMTerm] getName] from [$from_net getName] ($from) to [$to_net getName] ($to)"
    incr pins_moved
  }
  lappend touched $from_net $to_net
}

# the touched nets lose their wires and are routed again, alone
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/revision_congestion.rpt
detailed_route -output_drc $build/reports/revision_route_drc.rpt -verbose 1

# A diode would add a cell, so an antenna fault fails the stage.
set antennas [check_antennas -report_file $build/reports/revision_antennas.txt]
puts "revision: [llength $moves] bits, $pins_moved pins moved, [llength $touched] nets routed again, $antennas antenna nets"
if {$antennas != 0} { error "revision: $antennas nets break the antenna rules" }
if {[llength [$block getInsts]] != $cells_before} { error "revision: the cell count changed" }

save_stage 11_final
write_def $build/final.def
write_verilog $build/final.v
