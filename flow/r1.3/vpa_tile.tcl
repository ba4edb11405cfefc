# release 1.3: the tile revised for margin, in release 1.2's outline, so that
# its pins and the top's routing stay as they are
set die_size {420.00 888.30}

# spare cells beside each PE row, inputs tied low; the rows' names hold
# escaped brackets, which the patterns match with '?'
set spare_groups {
  row_0 g_row??0??.*
  row_1 g_row??1??.*
  row_2 g_row??2??.*
  row_3 g_row??3??.*
}
set spare_mix {
  inv sg13g2_inv_1 4
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  mux2 sg13g2_mux2_1 3
  buf sg13g2_buf_2 3
  flop sg13g2_dfrbp_1 3
}
set spare_tie sg13g2_tielo
set tie_fanout 8

# clock entry
# The tree's root lies near the middle of the tile, and the wire from the
# north pin to it loaded the pin with 66 fF, which a timing model can only
# lump into the pin. A buffer at the pin drives that wire instead.
set clock_entry_cell sg13g2_buf_8

proc after_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 3.78}]
  insert_buffer -buffer_cell $::clock_entry_cell -net clk -location [list $x $y] \
    -buffer_name clock_entry -net_name clock_entry
  puts [format "clock entry: %s at (%.2f, %.2f)" $::clock_entry_cell $x $y]
}

# hold repair after the tree
# The copies deepen the branch of the op register's gated clock, which left
# the op inputs 36 ps of hold against their budget at the fast corner, so
# repair keeps 0.1 ns where release 1.2 kept 0.05 ns.
set hold_margin 0.1
