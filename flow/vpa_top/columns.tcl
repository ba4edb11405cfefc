set tile_master vpa_tile
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# tiles west to east along the op chain, where e_op_out of each tile drives
# w_op_in of the next
proc column_tiles {} {
  set tiles [instances_of $::tile_master]
  set next_tile [dict create]
  set fed {}
  foreach tile $tiles {
    set net [[$tile findITerm {e_op_out[0]}] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq {w_op_in[0]}} {
        dict set next_tile $tile [$iterm getInst]
        lappend fed [$iterm getInst]
      }
    }
  }
  set heads [lmap tile $tiles {expr {$tile in $fed ? [continue] : $tile}}]
  if {[llength $heads] != 1} {
    error "the op chain has [llength $heads] heads among [llength $tiles] tiles"
  }
  set order $heads
  while {[dict exists $next_tile [lindex $order end]] && [llength $order] <= [llength $tiles]} {
    lappend order [dict get $next_tile [lindex $order end]]
  }
  if {[llength $order] != [llength $tiles]} {
    error "the op chain links [llength $order] of [llength $tiles] tiles"
  }
  return $order
}

# the column bank of a tile is the SRAM whose DOUT reaches most of its n_rdata
# pins, searched backwards through the read data and band registers. A register
# is followed through its D pin alone, so that scan, clock and reset paths are not.
proc column_bank {tile} {
  set nets {}
  foreach iterm [$tile getITerms] {
    if {[string match {n_rdata*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set hits [dict create]
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::sram_master} {
          dict incr hits $inst
          continue
        }
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            if {[$inst findITerm CLK] eq "NULL" || [[$input getMTerm] getName] eq "D"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    if {[dict size $hits] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $hits] 0]
    }
    set nets [lsort -unique $next]
  }
  error "no SRAM reaches n_rdata of [$tile getName]"
}

# column banks in column order, then the weight banks by name
proc bank_columns {tiles} {
  set banks [lmap tile $tiles {column_bank $tile}]
  if {[llength [lsort -unique $banks]] != [llength $tiles]} {
    error "the column banks are not distinct: [lmap inst $banks {$inst getName}]"
  }
  set weights {}
  foreach sram [instances_of $::sram_master] {
    if {$sram ni $banks} {
      lappend weights [list [$sram getName] $sram]
    }
  }
  return [list $banks [lmap pair [lsort -index 0 $weights] {lindex $pair 1}]]
}
