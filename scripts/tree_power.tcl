# Power of a level at a layout stage, at the placement's estimate, with the
# activity of sign-off's power window on every pin that it names. The tree's
# own cells change names from layout to layout, so each takes the activity
# of the register, gate or port that drives its branch.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }

# the activity file of sign-off's power check, read with the layout tool's command
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} { set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty }
proc ::sta::set_power_input_port_activity {port density duty} { set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty }
source $::env(ACTIVITY)

set block [ord::get_db_block]

# buffers and inverters that drive a clock net
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {sg13g2_(buf|inv)_} $master]} { return 0 }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc key {name} { string map {\\ {} / .} $name }

# activity of an output pin: annotated, else that of the tree cell's input
proc output_activity {term} {
  set inst [$term getInst]
  set name [key "[$inst getName].[[$term getMTerm] getName]"]
  if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
  if {[info exists ::memo($name)]} { return $::memo($name) }
  if {![is_tree_cell $inst]} { return {} }
  set up {}
  foreach in [$inst getITerms] {
    if {[$in isInputSignal] && [$in getNet] ne "NULL"} { set up [net_activity [$in getNet]] }
  }
  if {[llength $up] && [string match *inv* [[$inst getMaster] getName]]} { set up [list [lindex $up 0] [expr {1.0 - [lindex $up 1]}]] }
  set ::memo($name) $up
  return $up
}
proc net_activity {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [output_activity $term] }
  }
  foreach bterm [$net getBTerms] {
    set name [key [$bterm getName]]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
  }
  return {}
}

# instances by group, with the tree's own pins annotated
set groups [dict create tree {} gate {} register {} sram {} rest {}]
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *fill* $master] || [string match *tap* $master] || [string match *antenna* $master]} continue
  set g rest
  if {[string match RM_* $master]} { set g sram } elseif {[string match *lgcp* $master]} { set g gate } \
  elseif {[regexp {sdfr|dfrbp|dllr} $master]} { set g register } elseif {[is_tree_cell $inst]} { set g tree }
  dict lappend groups $g [$inst getName]
  if {$g ne "tree"} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    set act [expr {[$term isOutputSignal] ? [output_activity $term] : [net_activity [$term getNet]]}]
    if {![llength $act]} { incr missing; continue }
    set_power_activity -pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$term getMTerm] getName]] \
      -density [expr {[lindex $act 0] * 1e-9}] -duty [lindex $act 1]
  }
}

# tree cells in front of the clock gates, which run at the full clock rate
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict get $groups tree] {
    if {[info exists ::ungated($name)]} continue
    set inst [$block findInst $name]
    foreach in [$inst getITerms] {
      if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
      set net [$in getNet]
      set driver ""
      foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
      if {($driver eq "" && [llength [$net getBTerms]]) || ($driver ne "" && [info exists ::ungated([$driver getName])])} {
        set ::ungated($name) 1
        set changed 1
      }
    }
  }
}
set out [open $::env(OUT)/ungated.txt w]
foreach name [array names ::ungated] { puts $out $name }
close $out

if {$missing} { error "tree power: $missing pins of tree cells without activity" }
puts "tree power: [llength [dict get $groups tree]] tree cells, [array size ::ungated] in front of the clock gates"
dict for {g names} $groups {
  if {![llength $names]} continue
  report_power -instances [get_cells [lmap n $names { string map {[ \\[ ] \\]} $n }]] -format json > $::env(OUT)/power_$g.json
}
