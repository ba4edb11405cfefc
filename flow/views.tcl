source flow/common.tcl

# the parent drives the ports, so the views are written without a driving cell
set timing_view 1
load_stage 7_detail_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_slow $build/${level}_slow.lib
