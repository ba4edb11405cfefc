# sourced by the layout stages once libraries, constraints and wire values are read

# estimates follow the kit's extraction rules, which read about 0.1 ns
# slower than the wire values alone on the tile's worst path
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the tree builder spends skew on timing unless -max_skew bounds it
set ::clock_tree_options {}
if {[info exists ::clock_skew]} { set ::clock_tree_options [list -max_skew $::clock_skew] }
