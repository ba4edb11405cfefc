# sourced by the layout stages once libraries, constraints and wire values are read

# estimates follow the kit's extraction rules, which read about 0.1 ns
# slower than the wire values alone on the tile's worst path
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the tree builder spends skew on timing unless -max_skew bounds it
set ::clock_tree_options {}
if {[info exists ::clock_skew]} { set ::clock_tree_options [list -max_skew $::clock_skew] }

# A release that sets repair_area_per_period trades that many percent of
# area for one percent of the period, where the stock price stops the setup
# repair short of the clock, and has the repair close every end in reach.
if {[info exists ::repair_area_per_period]} {
  set_opt_config -area_per_period $::repair_area_per_period -close_reachable 1 -effort high
}
