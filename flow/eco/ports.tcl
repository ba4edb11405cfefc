# inputs over the load limit on the frozen layout's extraction
set corner [sta::cmd_corner]
set master [$::db findMaster $port_buffer]
set core [$::block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set load [[sta::find_net $name] capacitance $corner max]
  set limit [expr {$name in $clock_ports ? $clock_port_load_limit : $port_load_limit}]
  if {$load <= $limit} continue

  # the buffer takes every load of the pin's net
  set net [$::block findNet $name]
  set label [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $::block $master port_buffer_$label]
  set out [odb::dbNet_create $::block ${label}_buffered]
  $out setSigType [$net getSigType]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $net setDoNotTouch $kept
  lappend ::eco_nets $net
  lappend ::eco_cells $buffer
  lappend ::eco_kept $buffer

  # beside the pin, just inside the core
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 4000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "port buffer %s: %.1f fF" $name [expr {$load * 1e15}]]
  incr buffered
}
puts "port buffers: $buffered"
