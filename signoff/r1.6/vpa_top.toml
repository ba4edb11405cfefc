include = ["signoff/vpa_top.common.toml"]
# release 1.6's top at 7.5 ns (133 MHz)
[vars]
source = "build/r1.6"
top = "build/top16"
top_fill = "build/top16_fill"
tile_fill = "build/tile16_fill"
tile_run = "build/signoff/vpa_tile"
frozen_top = "build/top15_fill"
period = "7.5"

# the release's own target: the block's power on the window at most 3% above
# release 1.5's 59.729 mW on the same window
[[goal]]
figure = "power_mw"
max = 61.52

# power on the workload run's window of sustained work, with each tile at
# the power of its own run at 7.5 ns
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

