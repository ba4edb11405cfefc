source flow/common.tcl
load_stage 4_grid

# level settings for placement, such as regions that the scan swap dropped
if {[file exists flow/$level/place.tcl]} { source flow/$level/place.tcl }

global_placement -timing_driven -density $place_density

save_stage 5_global_place
