# release 1.8: release 1.7's tile settings on release 1.8's sources, whose
# PEs add a CNN sum register, in the same outline and pins
source flow/r1.7/vpa_tile.tcl
