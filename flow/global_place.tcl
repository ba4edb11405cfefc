source flow/common.tcl
load_stage 4_grid

# level settings for placement, such as regions that the scan swap dropped
if {[file exists flow/$level/place.tcl]} { source flow/$level/place.tcl }

# nets that the level holds as they are through placement and every repair
if {[llength [info procs hold_nets]]} { hold_nets }

global_placement -timing_driven -density $place_density

# the level's own work once the cells are placed
if {[llength [info procs after_placement]]} { after_placement }

# Placement groups steer the global placement alone. Legalization keeps every
# cell out of a group's region but its own, which would push the later repair
# buffers away from the pins that they serve.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

save_stage 5_global_place
