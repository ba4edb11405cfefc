set top $::env(TOP)
set build $::env(BUILD)

# libraries and wire estimate
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
set_thread_count $::env(THREADS)

# scan flops go in after the floorplan, delay cells are left to hold repair and
# clock gates come only from vpa_clock_gate
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# every register stays under its own name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set blackboxes {}
foreach module $::env(BLACKBOXES) { lappend blackboxes -blackbox $module }
set_reset_inputs $::env(RESETS)
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# a release may ask synthesis for a larger late derate than layout's, so that
# the netlist keeps time for what layout and fill lose
if {[info exists ::env(SYNTH_LATE_DERATE)] && $::env(SYNTH_LATE_DERATE) ne ""} {
  set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay -net_delay
}

synthesize -effort high -stages $build/synth_stages

# results
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_stat.txt
report_checks -path_count 20 -format end > $build/synth_paths.txt
write_netlist $build/synth.v
