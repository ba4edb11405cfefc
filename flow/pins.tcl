source flow/common.tcl
load_stage 1_floorplan

source flow/$level/pins.tcl

save_stage 2_pins
