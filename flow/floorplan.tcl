source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)

source flow/$level/floorplan.tcl

make_tracks
cut_rows
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
