source flow/vpa_top/columns.tcl

# which edge of a macro its signal pins lie on, after its orientation
proc pin_edge {inst} {
  set pins [odb::Rect]
  $pins mergeInit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $pins merge [$iterm getBBox]
    }
  }
  set box [$inst getBBox]
  if {[$pins yMax] - [$box yMin] < [$box dy] / 4} {
    return south
  }
  if {[$box yMax] - [$pins yMin] < [$box dy] / 4} {
    return north
  }
  return none
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
if {[llength $tiles] != 6 || [llength $srams] != 8} {
  error "expected 6 $tile_master and 8 $sram_master, found [llength $tiles] and [llength $srams]"
}

# tile row: west to east in the order of the op chain, unturned, on the core's south edge
set by_x [lmap pair [lsort -integer -index 0 [lmap tile $tiles {list [[$tile getBBox] xMin] $tile}]] {lindex $pair 1}]
set chain [column_tiles]
set in_row [expr {$by_x eq $chain}]
foreach tile $tiles {
  if {[$tile getOrient] ne "R0" || [[$tile getBBox] yMin] != [$core yMin]} {
    set in_row 0
  }
}
check $in_row "tiles west to east in op chain order, R0 on the core's south edge ([lmap tile $by_x {$tile getName}])"

# channels between neighbouring tiles
set widths {}
set channels {}
foreach west [lrange $by_x 0 end-1] east [lrange $by_x 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend widths [format %.2f [um [expr {[$east_box xMin] - [$west_box xMax]}]]]
  lappend channels [odb::Rect [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}
check [expr {[tcl::mathfunc::min {*}$widths] > 0 && [tcl::mathfunc::max {*}$widths] <= 20.0}] \
  "channels between tiles of at most 20 um ($widths)"

# every crossing net runs straight from an east pin to the west pin at the same height
set crossings 0
set bent {}
foreach west [lrange $by_x 0 end-1] east [lrange $by_x 1 end] {
  foreach iterm [$west getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match {e_*} [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $east || ![string match {w_*} [[$other getMTerm] getName]]} continue
      incr crossings
      set west_box [$iterm getBBox]
      set east_box [$other getBBox]
      if {[$west_box yMin] + [$west_box yMax] != [$east_box yMin] + [$east_box yMax]} {
        lappend bent [$net getName]
      }
    }
  }
}
check [expr {$crossings > 0 && [llength $bent] == 0}] "$crossings crossing nets straight across their channels [lrange $bent 0 4]"

# the channels hold no cells
set in_channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  foreach channel $channels {
    if {[overlap [$inst getBBox] $channel]} {
      lappend in_channels [$inst getName]
    }
  }
}
check [expr {[llength $in_channels] == 0}] "no cells in the channels between tiles [lrange $in_channels 0 4]"

# stack k over tiles 2k and 2k+1: even column banks face down into the tile band,
# odd ones are mirrored back to back above them, weight banks on top face down
lassign [bank_columns $chain] banks weights
set wrong {}
foreach bank $banks column {0 1 2 3 4 5} {
  set box [$bank getBBox]
  set pair [list [lindex $chain [expr {$column & ~1}]] [lindex $chain [expr {$column | 1}]]]
  set pair_west [tcl::mathfunc::min {*}[lmap tile $pair {[$tile getBBox] xMin}]]
  set pair_east [tcl::mathfunc::max {*}[lmap tile $pair {[$tile getBBox] xMax}]]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set over [expr {$centre > $pair_west && $centre < $pair_east}]
  if {$column % 2 == 0} {
    set stacked [expr {[pin_edge $bank] eq "south" && [$box yMin] > [[[lindex $pair 0] getBBox] yMax]}]
  } else {
    set lower [[lindex $banks [expr {$column - 1}]] getBBox]
    set stacked [expr {[pin_edge $bank] eq "north" && [$box yMin] >= [$lower yMax] && [$box xMin] == [$lower xMin]}]
  }
  if {!$over || !$stacked} {
    lappend wrong "[$bank getName] [$bank getOrient]"
  }
}
foreach bank $weights {
  set highest 1
  foreach column_bank $banks {
    if {[[$bank getBBox] yMin] <= [[$column_bank getBBox] yMax]} {
      set highest 0
    }
  }
  if {[pin_edge $bank] ne "south" || !$highest} {
    lappend wrong "[$bank getName] [$bank getOrient]"
  }
}
check [expr {[llength $wrong] == 0}] "banks stacked over their tiles and facing their bands [join $wrong {, }]"

# utilization over the top's own area: the core less the tiles and the channels
# between them, which are sized at the tile's own level
set own_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_master || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set own_cells [expr {$own_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set first [[lindex $by_x 0] getBBox]
set last [[lindex $by_x end] getBBox]
set own_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$last xMax] - [$first xMin]}]] * [um [$first dy]]}]
set own_used [expr {$own_cells / $own_area}]
check [expr {$own_used <= $utilization && $own_used >= $utilization - $utilization_tolerance}] \
  [format "utilization over the top's own area %.3f, target at most %.2f and at least %.2f" $own_used $utilization \
    [expr {$utilization - $utilization_tolerance}]]

# stream pins in the south corners outside the tile row, clk at the tile band
set sram_bottom [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set astray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} continue
  set box [$bterm getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match {pix_*} $name] && [$box xMax] > [$first xMin]
      || [string match {res_*} $name] && [$box xMin] < [$last xMax]
      || $name eq "clk" && ($middle < [$first yMax] || $middle > $sram_bottom)} {
    lappend astray $name
  }
}
check [expr {[llength $astray] == 0}] "stream pins beside the tile row, clk at the tile band [lrange $astray 0 4]"

# TopMetal2 stays free for the chip: no wire, via, pin or block shape on it
set top_layers {TopMetal2 TopVia2}
set on_top 0
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    lappend shapes {*}[$swire getWires]
  }
  foreach shape $shapes {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $top_layers} { incr on_top }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $top_layers} { incr on_top }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $top_layers} { incr on_top }
    }
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      lappend boxes {*}[$pin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers} { incr on_top }
  }
}
check [expr {$on_top == 0}] "no shape on TopMetal2 ($on_top)"
