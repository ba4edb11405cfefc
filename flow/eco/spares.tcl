# each group starts at the middle of its units' cells
proc group_middle {patterns} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "spares: no cell matches $patterns" }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

set tie_master [$::db findMaster $spare_tie]
foreach {group patterns} $spare_groups {
  lassign [group_middle $patterns] x y
  set cells {}
  set inputs {}
  foreach {kind cell count} $spare_mix {
    set master [$::db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set spare [odb::dbInst_create $::block $master spare_${group}_${kind}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
      }
      lappend cells $spare
    }
  }

  # inputs tied low, a tie cell for each few inputs
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $::block $tie_master spare_${group}_tie_$index]
    set net [odb::dbNet_create $::block spare_${group}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_spares $inst
  }
  puts "spares $group: [llength $cells] cells at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}
