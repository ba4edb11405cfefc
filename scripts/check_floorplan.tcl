set level $::env(LEVEL)
source flow/$level/settings.tcl
set limits [read [open signoff/$level.limits.toml]]

# a placed database, or a DEF read with the kit's LEF
if {[file extension $::env(DESIGN)] eq ".def"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
  read_lef $kit/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell.lef
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $::env(DESIGN)
} else {
  read_db $::env(DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc um {value} { expr {double($value) / $::dbu} }

# utilization, standard cells without fill and decap plus macros over the core
# a level whose rule differs sets utilization_rule to own and checks it in its
# own part
set core [$block getCoreArea]
if {![info exists utilization_rule] || $utilization_rule ne "own"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {$cell_area / $core_area}]
  check [expr {$used <= $utilization && $used >= $utilization - $utilization_tolerance}] \
    [format "utilization %.3f, target at most %.2f and at least %.2f" $used $utilization [expr {$utilization - $utilization_tolerance}]]
}

# aspect of the outline
set die [$block getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
lassign $aspect_range low high
check [expr {$ratio >= $low && $ratio <= $high}] \
  [format "outline %.2f x %.2f um, aspect %.3f within %s to %s" [um [$die dx]] [um [$die dy]] $ratio $low $high]

# routing layers: the flow's setting and every signal pin under the limit
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
check [expr {$highest <= $top_level}] "signal layers $signal_layers end at or under $top_layer"

# pins: placed on their side, signals under the limit, supplies on the supply layer
set misplaced {}
set too_high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend too_high $name }
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} { set side $wanted; break }
  }
  set edge [expr {
    [$box xMin] <= [$die xMin] ? "west" :
    [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" :
    [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$side ne "" && $edge ne $side} { lappend misplaced "$name ($edge, not $side)" }
}
check [expr {[llength $misplaced] == 0}] "pins on their sides [lrange $misplaced 0 4]"
check [expr {[llength $too_high] == 0}] "signal pins at or under $top_layer [lrange $too_high 0 4]"
check [expr {[llength $supply_pins] > 0 && [llength [lsort -unique $supply_pins]] == 1 && [lindex $supply_pins 0] eq $supply_layer}] \
  "supply pins on $supply_layer ([lsort -unique $supply_pins])"

# pins of one crossing net face each other across the channel
proc pin_center_y {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return "" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set unaligned {}
set pairs 0
foreach {west east} $pin_pairs {
  foreach bterm [$block getBTerms] {
    if {![regexp "^${west}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} continue
    incr pairs
    set west_y [pin_center_y [$bterm getName]]
    set east_y [pin_center_y "$east\[$bit\]"]
    if {$east_y eq "" || $west_y != $east_y} { lappend unaligned "$west\[$bit\]" }
  }
}
if {[llength $pin_pairs]} {
  check [expr {$pairs > 0 && [llength $unaligned] == 0}] "$pairs west and east pins at equal offsets [lrange $unaligned 0 4]"
}

if {[file exists scripts/check_floorplan.$level.tcl]} { source scripts/check_floorplan.$level.tcl }

# scan chains: the planned count on each clock, balanced, each in one domain
# the layout tool starts with an empty auto_path
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}
set record [json::json2dict [read [open $::env(CHAINS)]]]
set by_clock {}
foreach chain [dict get $record chains] { dict lappend by_clock [dict get $chain clock] [dict get $chain length] }
dict for {clock ports} $scan_chains {
  set lengths [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  check [expr {[llength $lengths] == [llength $ports]}] "[llength $lengths] chains on $clock, planned [llength $ports]"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check [expr {$spread <= 2}] "chains on $clock balanced within 2 flops ($lengths)"
  }
}
check [expr {[dict size $by_clock] == [dict size $scan_chains]}] "chains only on planned clocks ([dict keys $by_clock])"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set recorded 0
foreach chain [dict get $record chains] { incr recorded [dict get $chain length] }
check [expr {$scan_flops > 0 && $recorded == $scan_flops}] "$recorded flops in chains, $scan_flops scan flops placed"

# each chain is wired as recorded, through buffers and pairs of inverters at most
proc loads_through_buffers {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {!$inverted} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
      set flip [expr {[string match sg13g2_inv* $cell] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet] $flip]
        }
      }
    } elseif {!$inverted} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc escaped {name} { regsub -all {([][])} $name {\\\1} }
set broken {}
foreach chain [dict get $record chains] {
  set from [[$block findBTerm [dict get $chain scan_in]] getNet]
  foreach flop [dict get $chain flops] {
    set inst [$block findInst [escaped $flop]]
    if {$inst eq "NULL"} { set inst [$block findInst $flop] }
    if {$from eq "NULL" || $inst eq "NULL" || "[$inst getName]/SCD" ni [loads_through_buffers $from]} {
      lappend broken "[dict get $chain scan_in] at $flop"
      break
    }
    set from [[$inst findITerm Q] getNet]
  }
  if {$from eq "NULL" || [dict get $chain scan_out] ni [loads_through_buffers $from]} {
    lappend broken "[dict get $chain scan_out]"
  }
}
check [expr {[llength $broken] == 0}] "chains wired as recorded [lrange $broken 0 3]"

# every flop of a chain is clocked by the chain's clock
foreach lib [concat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SDC)
set foreign {}
foreach chain [dict get $record chains] {
  foreach flop [dict get $chain flops] {
    set pin [get_pins -quiet "[escaped $flop]/CLK"]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clocks ne [list [dict get $chain clock]]} { lappend foreign "$flop ($clocks)" }
  }
}
check [expr {[llength $foreign] == 0}] "each chain in its own clock domain [lrange $foreign 0 3]"
if {[info exists sync_first_stage]} {
  set bad {}
  foreach chain [dict get $record chains] {
    set last [lindex [dict get $chain flops] end]
    if {[string match $sync_first_stage $last]} { lappend bad [dict get $chain scan_out] }
  }
  check [expr {[llength $bad] == 0}] "no chain ends on a synchronizer's first stage $bad"
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
