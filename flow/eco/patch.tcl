source flow/common.tcl
source flow/corners.tcl
source flow/eco/settings.tcl
source flow/eco/common.tcl
set ::clock_tree_built 1

# the routed frozen release, with the extraction that its views came from
read_db $::env(FROZEN)/11_final.odb
read_corners {slow fast} $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FROZEN)/final.spef
set db [ord::get_db]
set block [ord::get_db_block]
set eco_cells {}
set eco_spares {}
set eco_nets {}
set eco_removed {}
set eco_kept {}

# fill goes back in at the end
remove_fillers
set frozen_cells [cell_names]
global_route -start_incremental

source flow/eco/cones.tcl
source flow/eco/ports.tcl
source flow/eco/spares.tcl
global_connect

# new cells into free sites, with every cell of the frozen layout held
place_added $frozen_cells

# The new cones load register outputs that the frozen layout had buffered
# to the fanout limit, so repair buffers them again and sizes the new cells.
# Frozen cells are held as they are, since a resized cell would be moved.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach inst [concat $eco_spares $eco_kept] {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set repaired [cell_names]
repair_design {*}$design_margins
place_added $repaired
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $repaired [$inst getName]]} { lappend eco_cells $inst }
}
foreach inst $eco_cells {
  $inst setDoNotTouch 1
}
check_placement -verbose

# nets whose pins changed are routed again
foreach inst [concat $eco_cells $eco_spares] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_nets $net }
  }
}
set rerouted 0
foreach net [lsort -unique $eco_nets] {
  if {[catch {$net getName}]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

puts "eco: [llength $eco_cells] cells added, [llength $eco_spares] spare cells, [llength $eco_removed] removed, $rerouted nets to route"
estimate_parasitics -global_routing
source flow/report.tcl
save_stage eco_1_patch
