# tie cells within reach
# The tie groups may span 90 um, and a tie cell stands at the mean of its
# loads, so a group with an outlier left it up to 78 um from a load, past the
# 60 um that the tie check allows. Once the top is repaired on the global
# routes, the loads of each tie cell that lie farther than the reach, macro
# pins apart, move to a tie cell of their own at the middle of their
# bounding box.
proc reach_ties {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set made 0
  set moved 0
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} continue
    set output [tie_output $tie]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$tie getLocation] x y
    set far {}
    foreach term [$net getITerms] {
      if {$term eq $output || ![string match sg13g2_* [[[$term getInst] getMaster] getName]]} continue
      lassign [[$term getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit} { lappend far $term }
    }
    if {![llength $far]} continue
    set xs [lmap term $far { lindex [[$term getInst] getLocation] 0 }]
    set ys [lmap term $far { lindex [[$term getInst] getLocation] 1 }]
    set name [$tie getName]_reach
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term $far {
      $term disconnect
      $term connect $copy_net
    }
    $net setDoNotTouch $held
    $copy_net setDoNotTouch $held
    $copy setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $copy setPlacementStatus PLACED
    incr made
    incr moved [llength $far]
  }
  global_connect
  puts "ties: $moved loads beyond $reach um moved to $made tie cells of their own"
}
