# release 1.7: the top laid out again for area in its outline, with release
# 1.6's pins and the tiles among the leaves of the balance on the global
# routes
source flow/r1.6/vpa_top.tcl
source flow/r1.7/route_balance.tcl
source flow/r1.7/ties.tcl

# repair on the global routes
# Release 1.6 repaired setup on the global routes towards 0.9 ns of slack,
# which the SRAM read paths, at about 0.44 ns, never reach, so the repair
# spent area on every path under 0.9 ns. Sign-off then read 0.05 ns better
# than the global routes on the worst path (+0.414 against +0.359 ns). The
# repair keeps 0.3 ns, as the tile's does.
set setup_margins {-setup_margin 0.3}

# tie cells
# The check holds every tie cell within 60 um of its loads, and each tie
# stands at the middle of its group, so a group may span 90 um.
set tie_span 90

# tiles in the balance on the global routes, with a buf_8 of about 0.08 ns
# at a tile's clock pin
set route_tile_window 0.1
set route_tile_step 0.08

# The tree stage takes the tiles' registers 1.15 ns after their pins, early
# against the flat timing's 1.29 to 1.38 ns, to make up for the top's own
# leaves coming out later on sign-off's wires than at the placement's
# estimate. The global routes follow sign-off's wires closely, so their
# balance takes the tiles at 1.33 ns. At 1.15 ns it clocked the tiles' registers
# after the top's own, and with the fill grounded in the 150 MHz grade the op
# stream's inputs then failed by 0.084 ns against budgets that count from the
# mean arrival of every register.
set route_tile_latency 1.33

# tie loads that the groups left beyond the tie check's 60 um, with room
# for legalization
rename after_global_route balance_on_routes
proc after_global_route {} {
  set tree_latency $::tile_latency
  set ::tile_latency $::route_tile_latency
  balance_on_routes
  set ::tile_latency $tree_latency
  global_route -start_incremental
  reach_ties 50
  detailed_placement
  global_route -end_incremental
}
