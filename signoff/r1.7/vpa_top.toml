include = ["signoff/vpa_top.common.toml"]
# release 1.7's top at 7.5 ns (133 MHz)
[vars]
source = "build/r1.7"
top = "build/top17"
top_fill = "build/top17_fill"
tile_fill = "build/tile17_fill"
tile_run = "build/signoff/vpa_tile"
frozen_top = "build/top16_fill"
period = "7.5"

# the release's own target: the block's power on the window at most 1% above
# release 1.6's 59.785 mW on the same window
[[goal]]
figure = "power_mw"
max = 60.38

# power on the workload run's window of sustained work, with each tile at
# the power of its own run at 7.5 ns
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

