include = ["signoff/vpa_top.common.toml"]
# release 1.8's top at 7.5 ns (133 MHz)
[vars]
source = "build/r1.8"
top = "build/top18"
top_fill = "build/top18_fill"
tile_fill = "build/tile18_fill"
tile_run = "build/signoff/vpa_tile"
frozen_top = "build/top17_fill"
period = "7.5"

# power on the workload run's window of sustained work, with each tile at
# the power of its own run at 7.5 ns
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

