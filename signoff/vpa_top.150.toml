include = ["signoff/vpa_top.common.toml"]
# release 1.8's top in the 150 MHz grade (6.666 ns)
[vars]
source = "build/r1.8"
top = "build/top18"
top_fill = "build/top18_fill"
tile_fill = "build/tile18_fill"
tile_run = "build/signoff/vpa_tile.150"
frozen_top = "build/top17_fill"
period = "6.666"

# the grade's functional period
[[goal]]
figure = "period_ns"
max = 6.666

# power on the workload run at the grade's period, on its window of sustained
# work, with each tile at the power of its own run in the grade
[power]
workload = "test=workload +period_ns=6.666"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
