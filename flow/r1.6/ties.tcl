# tie cells
# Synthesis gives each constant one tie cell, and the timing-driven placement
# then buffered the top's two into trees of 204 buffers up to 20 deep, across
# the die. Their nets are held through the global placement, and before
# any repair the loads of each tie cell are split by position into groups of
# at most tie_fanout pins and tie_span um across. Each group gets a tie cell
# of its own at its middle, on a net that every repair leaves as it is.

proc tie_output {tie} {
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc hold_ties {} {
  set held 0
  foreach tie [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName]]} continue
    set net [[tie_output $tie] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= $::tie_fanout + 1} continue
    $net setDoNotTouch 1
    incr held
  }
  set ::held_ties $held
  puts "ties: $held tie nets held through placement"
}

# the scan stitch that follows removes the scan outputs' ties and buffers
proc release_ties {} {
  set released 0
  foreach tie [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName]]} continue
    set net [[tie_output $tie] getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    incr released
  }
  if {$released != $::held_ties} { error "ties: $released tie nets released, $::held_ties held" }
}

# groups of at most tie_fanout loads within tie_span um across, split in
# halves along the longer side
set tie_span 40
proc tie_groups {loads span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::tie_fanout && $width + $height <= $span} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [tie_groups [lrange $sorted $half end] $span]
}

proc split_ties {} {
  set block [ord::get_db_block]
  set split 0
  set made 0
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} continue
    set output [tie_output $tie]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach term [$net getITerms] {
      if {$term eq $output} continue
      set box [$term getBBox]
      lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    set span [expr {$::tie_span * [$block getDbUnitsPerMicron]}]
    if {[llength [tie_groups $loads $span]] == 1} continue

    set index 0
    foreach group [tie_groups $loads $span] {
      set name [$tie getName]_$index
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      $copy_net setDoNotTouch 1
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr index
    }
    incr split
    incr made $index
    $net setDoNotTouch 0
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  global_connect
  puts "ties: $split tie cells split into $made, at most $::tie_fanout loads and $::tie_span um across each"
}
