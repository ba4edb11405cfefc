set top $::env(TOP)

# a level with its units as black boxes, every register kept under its own
# name and polarity, for a comparison of the level's own logic between releases
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_lef $::env(TECH_LEF)
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module $::env(BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top -ignore_assertions -boxes_by_parameters {*}$blackboxes {*}$::env(RTL_FILES)
synthesize -effort high
write_netlist $::env(NETLIST)
