# reset trees
# Placement and repair string a high-fanout reset net into chains of
# buffers. Once the clock tree is built, those buffers are taken out and the
# tree builder builds a balanced tree on the net, within the fanout limit.
# Its nets are then signal nets again, timed and repaired as the rest.

proc reset_tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set nets $next
  }
  return $buffers
}

proc build_reset_tree {root buffer_cells} {
  set buffers [reset_tree_buffers $root]
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers { get_cells [string map {[ \\[ ] \\]} [$inst getName]] }]
  }
  set loads [expr {[llength [$root getITerms]] - 1}]
  if {$loads <= $::clock_fanout} {
    puts "reset tree: [llength $buffers] buffers taken out, $loads loads on [$root getName] need none"
    return
  }
  clock_tree_synthesis -clk_nets [list [$root getName]] -buf_list $buffer_cells \
    -sink_clustering_size $::clock_fanout -apply_ndr none
  set built 0
  foreach inst [reset_tree_buffers $root] {
    [[$inst findITerm X] getNet] setSigType SIGNAL
    incr built
  }
  $root setSigType SIGNAL
  puts "reset tree: [llength $buffers] buffers taken out, $built built for $loads loads on [$root getName]"
}

# the reset net of a copy of the last stage: the output of the gate that
# joins it with test_mode, past any buffer and apart from the scan chain
proc reset_root {register} {
  set nets [list [[$register findITerm Q] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(s?df|dl)} $master]} continue
        set output [lindex [lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }] 0]
        if {[regexp {^sg13g2_buf_} $master]} {
          lappend next [$output getNet]
        } else {
          return [$output getNet]
        }
      }
    }
    set nets $next
  }
  error "reset tree: no gate behind [$register getName]"
}
