source flow/common.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set domains {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [string range [get_full_name $pin] 0 end-4]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend domains [get_name $clock] [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr all_scan }
}
set in_domains [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]
if {$in_domains != $all_scan} { error "scan stitch: $all_scan scan flops, but only $in_domains have a clock" }

# order of one chain: down the west half of its strip and back up the east
# half, in rows of 15 um that alternate direction
proc serpentine {flops going_down} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / 15.0)}]
    if {$going_down} { set band [expr {-$band}] }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc chain_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 $half-1] 1] [serpentine [lrange $flops $half end] 0]
}

# a synchronizer's first stage is followed at once by its second, so that its
# output feeds nothing else and no chain ends on it
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} { return $load }
    if {$pin eq "A" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      return [second_stage_behind $load]
    }
  }
  error "scan stitch: no second stage behind [$inst getName]"
}
proc second_stage_behind {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
  }
  error "scan stitch: no second stage behind [$buffer getName]"
}

set seconds {}
if {[info exists sync_first_stage]} {
  foreach inst [$block getInsts] {
    if {[string match $sync_first_stage [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set seconds $inst [second_stage $inst]
    }
  }
}

proc with_second_stages {order} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $::seconds $inst]} { lappend result [dict get $::seconds $inst] }
  }
  return $result
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  return $bterm
}

# the scan outputs are tied low in the RTL: the port moves onto the last
# flop's output, and the tie with any buffers behind it goes
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_driver $input }
  }
  odb::dbNet_destroy $net
}

proc drive_port {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  $bterm connect $net
}

# chains of each clock over strips of equal count from west to east, a
# synchronizer's two stages counting together
set new_nets 0
set chains {}
set is_second {}
foreach inst [dict values $seconds] { dict set is_second $inst 1 }
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} { error "scan stitch: no chain is planned for clock $clock" }
  set ports [dict get $scan_chains $clock]
  set flops [lmap flop $flops { if {[dict exists $is_second [lindex $flop 0]]} continue; set flop }]
  set flops [lsort -real -index 1 $flops]
  set total 0
  foreach flop $flops { incr total [expr {[dict exists $seconds [lindex $flop 0]] ? 2 : 1}] }
  set strips {}
  set strip {}
  set weight 0
  foreach flop $flops {
    lappend strip $flop
    incr weight [expr {[dict exists $seconds [lindex $flop 0]] ? 2 : 1}]
    if {$weight >= round(double($total) * ([llength $strips] + 1) / [llength $ports]) && [llength $strips] < [llength $ports] - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  foreach index $ports strip $strips {
    set order [with_second_stages [chain_order $strip]]

    set scan_in [port_net "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    drive_port [port_net "scan_out\[$index\]"] $net

    lappend chains [list $index $clock [lmap inst $order { string map {\\ ""} [$inst getName] }]]
    puts "scan stitch: chain $index on $clock, [llength $order] flops"
  }
}

# chain record for the shift simulation and the checks
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set file [open $build/chains.json w]
puts $file "\{\"level\": [json_string $level], \"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain index clock names
  puts $file "$separator  \{\"scan_in\": [json_string scan_in\[$index\]], \"scan_out\": [json_string scan_out\[$index\]],"
  puts $file "   \"clock\": [json_string $clock], \"length\": [llength $names],"
  puts $file "   \"flops\": \[[join [lmap name $names { json_string $name }] {, }]\]\}"
  set separator ","
}
puts $file "\]\}"
close $file

save_stage 6_scan_stitch
