source flow/common.tcl
load_stage 3_scan_swap

source flow/$level/grid.tcl
pdngen

save_stage 4_grid
