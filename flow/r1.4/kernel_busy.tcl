# KBUSY no longer counts a kernel in the cycle of its last bank write, in
# which DONE already counts it: the busy net reads both contexts' valid bits
# in that cycle, and either of them otherwise
set first [register_output u_sequencer.g_context\[0\].u_valid.q]
set second [register_output u_sequencer.g_context\[1\].u_valid.q]
set ending [register_output u_kernel_pipe.u_done.q]
set either [gate_output sg13g2_or2_1 [list $first $second]]

# both contexts valid, with A0 left on its tie net
set both_gate [spare sequencer mux2]
connect $both_gate S $first
connect $both_gate A1 $second
set both [drive $both_gate eco14_contexts_both]

set busy_net [odb::dbNet_create $block eco14_kernel_busy]
move_loads $either $busy_net
set busy_gate [spare sequencer mux2]
connect $busy_gate S $ending
connect $busy_gate A0 $either
connect $busy_gate A1 $both
connect $busy_gate X $busy_net
