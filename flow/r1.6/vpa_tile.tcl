# release 1.6: release 1.5's tile laid out again for the 150 MHz grade in
# the same outline and pins
source flow/r1.5/vpa_tile.tcl
source flow/r1.6/reset_tree.tcl

# Repair aims 0.3 ns past the period, which the fill and 10% more wire
# capacitance took from release 1.5's tile (+0.560 ns in sign-off, +0.323 ns
# with both).
set setup_margins {-setup_margin 0.3}

# reset tree
# rst_n reached the MAC product registers through a chain of 13 buffers
# (3.24 ns), and their recovery was the tile's worst path in the grade.
rename after_tree clock_entry
proc after_tree {} {
  clock_entry
  build_reset_tree [[[ord::get_db_block] findBTerm rst_n] getNet] {sg13g2_buf_4 sg13g2_buf_8}
}

source flow/r1.6/ties.tcl
proc before_repair {} { split_ties }
proc hold_nets {} { hold_ties }
proc after_placement {} { release_ties }
