# the functional patch: new cones, the registers moved onto them, and the
# routed cells that then drive nothing
set patch [open $::env(CONES)]
set lines [split [string trim [read $patch]] \n]
close $patch

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "patch: no instance $name" }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  return $iterm
}

set endpoints {}
set cone_cells {}
set dead {}
foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    endpoint {
      lappend endpoints [find_inst [lindex $words 1]]
    }
    cell {
      lassign $words - name master_name
      set master [$::db findMaster $master_name]
      if {$master eq "NULL"} { error "patch: no master $master_name" }
      set inst [odb::dbInst_create $::block $master $name]
      lappend cone_cells $inst
      if {[string match sg13g2_tie* $master_name]} { lappend ::eco_kept $inst }
    }
    net {
      lappend ::eco_nets [odb::dbNet_create $::block [lindex $words 1]]
    }
    connect {
      lassign $words - name pin net_name
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} { error "patch: no net $net_name" }
      [find_iterm [find_inst $name] $pin] connect $net
    }
    reconnect {
      lassign $words - name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      lappend ::eco_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [$::block findNet $net_name]
    }
    remove {
      lappend dead [find_inst [lindex $words 1]]
    }
    default {
      error "patch: unknown line '$line'"
    }
  }
}

# removed cells, with the nets that they leave empty
foreach inst $dead {
  lappend ::eco_removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend ::eco_nets $net }
  }
  odb::dbInst_destroy $inst
}

# new cells start at the middle of the registers that they feed
set x 0
set y 0
foreach inst $endpoints {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set x [expr {$x / [llength $endpoints]}]
set y [expr {$y / [llength $endpoints]}]
foreach inst $cone_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
}
puts "patch: [llength $cone_cells] cells added, [llength $dead] removed, [llength $endpoints] registers moved"
