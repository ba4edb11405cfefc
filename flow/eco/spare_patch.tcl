source flow/common.tcl
source flow/eco/settings.tcl

# the routed release before, without fill
if {[file normalize $build] eq [file normalize $::env(START)]} { error "spares: the stage would write over its start" }
read_db $::env(START)/11_final.odb
read_timing
set_routing_layers -signal $::signal_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "spares: no instance $name" }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "spares: [$inst getName] drives no net" }
      return $net
    }
  }
  error "spares: [$inst getName] has no output"
}

# a register by its RTL name, whatever kind synthesis gave it
proc register {name} {
  set pattern "[string map [list {[} {\\\[} {]} {\\\]}] $name]\$_DFF_*_"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "spares: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc register_output {name} {
  return [output_net [register $name]]
}

# the output of the one gate of a kind whose inputs are exactly these nets
proc gate_output {master nets} {
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs [[$pin getNet] getName] }
    }
    set wanted {}
    foreach net $nets { lappend wanted [$net getName] }
    if {[lsort $inputs] eq [lsort $wanted]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "spares: [llength $found] $master gates read [llength $nets] given nets" }
  return [output_net [lindex $found 0]]
}

# spares are taken in name order within their group and kind
set spares_used {}
set touched {}
proc spare {group kind} {
  foreach inst [lsort -dictionary -index 1 [lmap inst [$::block getInsts] {list $inst [$inst getName]}]] {
    set name [lindex $inst 1]
    if {![string match spare_${group}_${kind}_* $name]} continue
    if {[dict exists $::spares_used $name]} continue
    dict set ::spares_used $name $group
    return [lindex $inst 0]
  }
  error "spares: no $kind left in group $group"
}

# a pin of a spare or of a load moved onto a net; the old net is routed again
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend ::touched $old }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::touched $net
  puts "spares: [$inst getName]/$pin to [$net getName]"
}

# a spare's output onto a new net
proc drive {inst net_name} {
  set net [odb::dbNet_create $::block $net_name]
  if {$net eq "NULL"} { error "spares: net $net_name exists" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $net
      return $net
    }
  }
  error "spares: [$inst getName] has no output"
}

# every load of a net moved to another
proc move_loads {from to} {
  set loads {}
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { error "spares: [$from getName] has no load" }
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $to
  }
}

set moves_file [open $::env(MOVES)]
set moves [split [string trim [read $moves_file]] \n]
close $moves_file
if {[llength $moves] == 0} { error "spares: nothing to change" }

global_route -start_incremental

# revision bits: each bit's loads from one tie cell of its pair to the other
set released {}
foreach line $moves {
  lassign [split $line] word from to
  switch -- $word {
    move {
      move_loads [output_net [find_inst $from]] [output_net [find_inst $to]]
    }
    release {
      lappend released [find_inst $from]
    }
    default {
      error "spares: unknown line '$line'"
    }
  }
}

# Registers that lose their reset get a constant one on their reset pin, from
# spare gates of their unit's group whose inputs stay tied low. Each gate
# drives a run of nearby registers, no more than the tie cells do.
if {[llength $released]} {
  set group $::env(RELEASE_GROUP)
  set ordered [lsort -real -index 1 [lmap inst $released {
    lassign [$inst getLocation] x y
    list $inst [expr {$x + 4 * $y}]
  }]]
  set kinds {inv nand2 nor2}
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first $::tie_fanout} {
    set gate [spare $group [lindex $kinds [expr {$count % [llength $kinds]}]]]
    set high [drive $gate spare_${group}_high_$count]
    foreach entry [lrange $ordered $first [expr {$first + $::tie_fanout - 1}]] {
      connect [lindex $entry 0] RESET_B $high
    }
    incr count
  }
  puts "spares: [llength $released] registers released from reset by $count gates"
}

# the release's own change in logic
if {$::env(PATCH) ne ""} { source $::env(PATCH) }

# the touched nets lose their wires and are routed again, alone
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/spares_congestion.rpt
detailed_route -output_drc $build/reports/spares_route_drc.rpt -verbose 1

# A diode would add a cell, so an antenna fault fails the stage.
set antennas [check_antennas -report_file $build/reports/spares_antennas.txt]
puts "spares: [llength $moves] lines, [dict size $spares_used] spares used, [llength $touched] nets routed again, $antennas antenna nets"
if {$antennas != 0} { error "spares: $antennas nets break the antenna rules" }
if {[llength [$block getInsts]] != $cells_before} { error "spares: the cell count changed" }

# each spare group: what is used, what each used spare drives, what is left
set table [open $build/reports/spares.txt w]
foreach group [dict keys $::spare_groups] {
  set left [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${group}_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> kind] || $kind eq "tie"} continue
    if {[dict exists $spares_used $name]} {
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [[$iterm getNet] getName] }
      }
      puts $table "used $group $name [[$inst getMaster] getName] drives [join $outputs ,]"
    } else {
      dict incr left $kind
    }
  }
  puts $table "left $group [join [lmap {kind count} $left {list $kind $count}] { }]"
}
close $table

save_stage 11_final
write_def $build/final.def
write_verilog $build/final.v
