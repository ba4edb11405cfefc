source flow/vpa_top/columns.tcl

# the tile band and the upper band, {x1 y1 x2 y2} in microns
proc bands {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set tile_top [expr {[tcl::mathfunc::max {*}[lmap inst [instances_of $::tile_master] {[$inst getBBox] yMax}]] / $dbu}]
  set srams [instances_of $::sram_master]
  set sram_bottom [expr {[tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]] / $dbu}]
  set stack_top [expr {[tcl::mathfunc::max {*}[lmap inst $srams {
    expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] : 0}
  }]] / $dbu}]
  set west [expr {[$core xMin] / $dbu}]
  set east [expr {[$core xMax] / $dbu}]
  list [list $west $tile_top $east $sram_bottom] [list $west $stack_top $east [expr {[$core yMax] / $dbu}]]
}

# The openings through which nets leave the bands: the ends of the side strips
# at the tile band, and the gaps and row ends beside the SRAM stacks. Each
# mouth reaches mouth_depth into its band and mouth_overlap past the blocks
# beside the opening.
proc band_mouths {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [bands] tile_band upper_band
  lassign $tile_band west tile_top east sram_bottom
  set stack_top [lindex $upper_band 1]
  set depth $::mouth_depth
  set overlap $::mouth_overlap

  set tiles [lsort -real [lmap inst [instances_of $::tile_master] {expr {[[$inst getBBox] xMin] / $dbu}}]]
  set tile_width [expr {[[[lindex [instances_of $::tile_master] 0] getMaster] getWidth] / $dbu}]
  set mouths [list \
    [list $west $tile_top [expr {[lindex $tiles 0] + $overlap}] [expr {$tile_top + $depth}]] \
    [list [expr {[lindex $tiles end] + $tile_width - $overlap}] $tile_top $east [expr {$tile_top + $depth}]]]

  # the stacks by their lower banks
  set stacks {}
  foreach inst [instances_of $::sram_master] {
    set box [$inst getBBox]
    if {[$box yMin] / $dbu == $sram_bottom} {
      lappend stacks [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    }
  }
  set edges [list $west]
  foreach stack [lsort -real -index 0 $stacks] {
    lappend edges [expr {[lindex $stack 0] + $overlap}] [expr {[lindex $stack 1] - $overlap}]
  }
  lappend edges $east
  foreach {from to} $edges {
    lappend mouths [list $from [expr {$sram_bottom - $depth}] $to $sram_bottom]
    lappend mouths [list $from $stack_top $to [expr {$stack_top + $depth}]]
  }
  return $mouths
}
