# Metal2 keeps most of its tracks in the strips, the stack row and the mouths,
# which hold few cells, and gives up band_adjustment more among the cells of
# the bands for pin access.
source flow/vpa_top/mouths.tcl
set block [ord::get_db_block]
set mouths [band_mouths]
set pieces 0
foreach band [bands] {
  lassign $band band_x1 band_y1 band_x2 band_y2
  set xs [list $band_x1 $band_x2]
  set ys [list $band_y1 $band_y2]
  foreach mouth $mouths {
    lassign $mouth x1 y1 x2 y2
    if {$y2 <= $band_y1 || $y1 >= $band_y2} continue
    lappend xs $x1 $x2
    lappend ys [expr {max($y1, $band_y1)}] [expr {min($y2, $band_y2)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set open 0
      foreach mouth $mouths {
        lassign $mouth mx1 my1 mx2 my2
        if {$x > $mx1 && $x < $mx2 && $y > $my1 && $y < $my2} { set open 1 }
      }
      if {!$open} {
        set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer Metal2 -adjustment $band_adjustment
        incr pieces
      }
    }
  }
}
puts "route: Metal2 cut by a further $band_adjustment in $pieces pieces of the bands"

# The tiles' views carry the antenna areas of their pins, but a wire on a
# tile's input still reaches the gate inside through the tile's own metal,
# which no check at this level sees whole. A diode sits beside each tile input
# that the top wires, and beside each gate that a tile drives. Nets from tile to
# tile cross only their channel and need none. The diodes go in after the
# repairs on the global routes, which would leave them on a net that a new
# buffer has cut off from the tile.
#
# The detailed placer takes the side strips' density limit as a blockage, so it
# moved the diodes of the tiles' side inputs out of the strips, up to 900 um
# away into the tile band, where they no longer guarded the pins (sign-off
# found u_tile_0/w_x_in[43] at a Metal3 ratio of 247 in the first layout of the
# 52% outline). Those diodes take a free site in the strip, in the row of their
# pin, and are held there. The strips' density blockages, which served the
# global placement, go first: the placement check fails a held cell under one.

# cells of each row, by the row's lower edge, for strip_site
proc row_spans {block} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  set spans [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set row_y [expr {$origin + (([$cell yMin] - $origin) / $row_height) * $row_height}]
    for {} {$row_y < [$cell yMax]} {incr row_y $row_height} {
      dict lappend spans $row_y [list [$cell xMin] [$cell xMax]]
    }
  }
  return $spans
}

# a free site for a diode in the row at y, from x outwards by step (+1 or -1);
# the site is then marked taken in the spans
proc strip_site {block diode x y step spans_name} {
  upvar $spans_name spans
  set width [$diode getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    # rows stop short of the tiles by a halo: take the row beside the pin
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] - $reach || $x > [$box xMax] + $reach} continue
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set taken [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]
    set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set x0 [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
    for {set at $x0} {$at >= [$box xMin] && $at <= [$box xMax] - $width} {incr at [expr {$step * $site}]} {
      set free 1
      foreach span $taken {
        if {$at < [lindex $span 1] && $at + $width > [lindex $span 0]} { set free 0; break }
      }
      if {$free} {
        dict lappend spans $row_y [list $at [expr {$at + $width}]]
        return [list $at $row_y [$row getOrient]]
      }
    }
  }
  return {}
}

proc after_repair {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set count 0
  set held 0
  set spans [row_spans $block]
  set tiles [instances_of $::tile_master]
  set west_edge [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
  set east_edge [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
  set tile_top [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
  set removed 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMax] <= $tile_top && ([$area xMax] <= $west_edge || [$area xMin] >= $east_edge)} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "route: $removed strip blockages removed"
  foreach tile [instances_of $::tile_master] {
    set box [$tile getBBox]
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
      set others {}
      set protected 0
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master getName] eq [$diode getName]} { set protected 1 }
        if {[$master getName] ne $::tile_master} { lappend others $other }
      }
      if {$protected || (![llength $others] && ![llength [$net getBTerms]])} continue
      set places {}
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$y >= [$box yMax] - $gap} {
          lappend places [list [expr {$x}] [expr {[$box yMax] + $gap}]]
        } else {
          if {$x <= [$box xMin] + $gap} {
            set site [strip_site $block $diode [expr {[$box xMin] - $gap - [$diode getWidth]}] $y -1 spans]
          } else {
            set site [strip_site $block $diode [expr {[$box xMax] + $gap}] $y 1 spans]
          }
          if {![llength $site]} {
            error "route: no free site in the strip for the diode of [$tile getName]/[[$iterm getMTerm] getName]"
          }
          lappend places $site
        }
      } else {
        foreach other $others {
          if {[$other isInputSignal]} { lappend places [[$other getInst] getLocation] }
        }
      }
      foreach place $places {
        set inst [odb::dbInst_create $block $diode "tile_diode_$count"]
        incr count
        if {[llength $place] == 3} { $inst setOrient [lindex $place 2] }
        $inst setLocation [lindex $place 0] [lindex $place 1]
        if {[llength $place] == 3} {
          $inst setPlacementStatus FIRM
          incr held
        } else {
          $inst setPlacementStatus PLACED
        }
        [$inst findITerm A] connect $net
      }
    }
  }
  global_connect
  puts "route: $count diodes beside the tiles' inputs and the gates that the tiles drive, $held of them held in the side strips"
}

# Every input port keeps a buffer of its own. Repair may fold a port's buffer
# into the logic behind it, so each port net is held as it is from here on.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set buffered [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}]
  if {!$buffered} {
    set name [string map {[ _ ] _} [$port getName]]_port
    insert_buffer -buffer_cell sg13g2_buf_2 -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_name $name -net_name $name
    incr port_buffers
  }
  [$port getNet] setDoNotTouch 1
}
if {$port_buffers} { detailed_placement }
puts "route: $port_buffers input ports took a buffer again"
