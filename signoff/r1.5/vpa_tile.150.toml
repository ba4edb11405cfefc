include = ["signoff/vpa_tile.common.toml", "signoff/vpa_tile.ports150.toml"]
# release 1.5's tile timed in the 150 MHz grade, the baseline of release 1.6
[vars]
source = "build/r1.5"
tile = "build/tile15"
tile_fill = "build/tile15_fill"
period = "6.666"

[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[goal]]
figure = "period_ns"
max = 6.666
