set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# snap down to a pitch, in microns
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# tiles and banks by master, in column order from the data flow
source flow/vpa_top/columns.tcl
set column_tiles [column_tiles]
lassign [bank_columns $column_tiles] column_banks weight_banks
set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
if {[llength $tiles] != 6 || [llength $srams] != 8} {
  error "expected 6 $tile_master and 8 $sram_master, found [llength $tiles] and [llength $srams]"
}
foreach tile $column_tiles bank $column_banks column {0 1 2 3 4 5} {
  puts "floorplan: column $column tile [$tile getName] bank [$bank getName]"
}
puts "floorplan: weight banks [lmap inst $weight_banks {$inst getName}]"

# site and block sizes
set db [ord::get_db]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set master [[lindex $tiles 0] getMaster]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]

# tile row, with the pitch snapped down so that no channel is wider than allowed
lassign $core_margin margin_x margin_y
set west [snap $west_strip $site_width]
set east [snap $east_strip $site_width]
set tile_pitch [snap [expr {$tile_width + $channel_max}] $site_width]
set channel [expr {$tile_pitch - $tile_width}]
set row_width [expr {5 * $tile_pitch + $tile_width}]
set core_width [expr {$west + $row_width + $east}]
set tile_x0 [expr {$margin_x + $west}]

# each stack is centred over its two tiles and then moved by its stack offset
set stack_gap [expr {2 * $tile_pitch - $sram_width + min([lindex $stack_offsets 1] - [lindex $stack_offsets 0], [lindex $stack_offsets 2] - [lindex $stack_offsets 1])}]
if {$stack_gap < 20.0} {
  error "SRAM stacks of [format %.2f $sram_width] um leave a gap of [format %.2f $stack_gap] um over two tiles"
}

# cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area [expr {8 * $sram_width * $sram_height}]

# height from utilization over the top's own area, which leaves out the tiles
# and the channels between them
set own_area [expr {($cell_area * (1.0 + $growth) + $sram_area) / $utilization}]
set core_height [expr {($own_area + $row_width * $tile_height) / $core_width}]

# tile band, back-to-back stacks, upper band and weight banks from the south
set sram_gap $row_height
set lower_y [expr {$margin_y + ceil(($tile_height + $tile_band) / $row_height - 1e-6) * $row_height}]
set upper_y [expr {$lower_y + $sram_height + $sram_gap}]
set stack_top [expr {$upper_y + $sram_height}]
set least_height [expr {$stack_top - $margin_y + $upper_band_min + $sram_height}]
if {$core_height < $least_height} {
  puts [format "floorplan: the bands set the height, utilization alone gives %.2f um" $core_height]
  set core_height $least_height
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# a frozen outline keeps its height, whatever the growth now gives
if {[info exists frozen_die_height]} {
  puts [format "floorplan: utilization gives a core of %.2f um, the frozen outline %.2f um" \
    $core_height [expr {$frozen_die_height - 2 * $margin_y}]]
  set core_height [expr {$frozen_die_height - 2 * $margin_y}]
}
set core_top [expr {$margin_y + $core_height}]
set weight_y [expr {$core_top - $sram_height}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]

# tiles along the south edge
foreach tile $column_tiles column {0 1 2 3 4 5} {
  place_macro -macro_name [$tile getName] -location [list [expr {$tile_x0 + $column * $tile_pitch}] $margin_y] -orientation R0 -exact
}

# stack k over tiles 2k and 2k+1, lower bank facing down and upper bank mirrored to face up
set stack_x {}
foreach stack {0 1 2} {
  set centre [expr {$tile_x0 + 2 * $stack * $tile_pitch + ($tile_pitch + $tile_width) / 2.0 + [lindex $stack_offsets $stack]}]
  lappend stack_x [snap [expr {$centre - $sram_width / 2.0}] $site_width]
}
foreach column {0 1 2 3 4 5} {
  set x [lindex $stack_x [expr {$column / 2}]]
  set bank [lindex $column_banks $column]
  if {$column % 2 == 0} {
    place_macro -macro_name [$bank getName] -location [list $x $lower_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$bank getName] -location [list $x $upper_y] -orientation MX -exact
  }
}

# weight banks over stacks 1 and 2 face down into the upper band, leaving the
# north-west to the sequencer and the APB bridge
foreach bank $weight_banks stack {1 2} {
  place_macro -macro_name [$bank getName] -location [list [lindex $stack_x $stack] $weight_y] -orientation R0 -exact
}
foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# rows
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# the channels between tiles carry only the crossing nets
for {set column 0} {$column < 5} {incr column} {
  set x [expr {$tile_x0 + $column * $tile_pitch + $tile_width}]
  create_blockage -region [list $x $margin_y [expr {$x + $channel}] [expr {$margin_y + $tile_height}]]
}

# the side strips are routing channels that keep room for a few buffers
set strip_density 30
set tile_top [expr {$margin_y + $tile_height}]
create_blockage -region [list $margin_x $margin_y $tile_x0 $tile_top] -max_density $strip_density
set east_x [expr {$tile_x0 + $row_width}]
create_blockage -region [list $east_x $margin_y [expr {$east_x + $east}] $tile_top] -max_density $strip_density

# Cells crowding the mouths of the strips and gaps would take the vertical tracks
# that the nets leaving the bands need there.
source flow/vpa_top/mouths.tcl
foreach mouth [band_mouths] {
  create_blockage -region $mouth -max_density $mouth_density
}

# Every signal between the two bands crosses the stack row in the gaps beside the
# stacks, on Metal2 and Metal4 alone. The rows there go, so that neither cells nor
# rails and their vias take those tracks.
set gap_bottom [expr {round(($lower_y - 2.0) * $dbu)}]
set gap_top [expr {round(($stack_top + 2.0) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $gap_bottom && [$box yMin] < $gap_top} {
    odb::dbRow_destroy $row
  }
}

set top_area [expr {$core_width * $core_height - $row_width * $tile_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: tile %.2f x %.2f um, channel %.2f um, tile band %.2f um, upper band %.2f um" \
  $tile_width $tile_height $channel [expr {$lower_y - $tile_top}] [expr {$weight_y - $stack_top}]]
puts [format "floorplan: cells %.0f um2, SRAM %.0f um2, own area %.0f um2, utilization %.1f%% now, %.1f%% with growth" \
  $cell_area $sram_area $top_area [expr {100.0 * ($cell_area + $sram_area) / $top_area}] \
  [expr {100.0 * ($cell_area * (1.0 + $growth) + $sram_area) / $top_area}]]
