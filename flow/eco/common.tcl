# names of the cells now in the layout
proc cell_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# detailed placement of cells added since the names were taken, with every
# other cell held where it is
proc place_added {names} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
