include = ["signoff/vpa_tile.common.toml", "signoff/vpa_tile.ports150.toml"]
# release 1.8's tile in the 150 MHz grade (6.666 ns)
[vars]
source = "build/r1.8"
tile = "build/tile18"
tile_fill = "build/tile18_fill"
period = "6.666"

# the grade's functional period
[[goal]]
figure = "period_ns"
max = 6.666

# power on the workload run at the grade's period, on its window of sustained
# work: three 64-block strips convolved, drained and loaded in turn
[power]
workload = "test=workload +period_ns=6.666"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
