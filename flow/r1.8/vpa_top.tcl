# release 1.8: release 1.7's top settings on release 1.8's sources and tiles,
# in the same outline and pins
source flow/r1.7/vpa_top.tcl

# tiles' clock latency
# Release 1.8's tile clocks its registers about 0.12 ns earlier than release
# 1.7's, on the filled tile's slow view 1.14 to 1.31 ns after its clock pin
# against 1.26 to 1.42 ns. With release 1.7's figures the top clocked the
# tiles' registers early against its own, and its hold repair on the global
# routes rose from 700 to 2,000 buffers. Both stages take the tiles that
# much earlier.
set tile_latency 1.03
set route_tile_latency 1.21
