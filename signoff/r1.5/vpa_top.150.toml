include = "signoff/vpa_top.common.toml"
# release 1.5's top timed in the 150 MHz grade, the baseline of release 1.6
[vars]
source = "build/r1.5"
top = "build/top15"
top_fill = "build/top15_fill"
tile_fill = "build/tile15_fill"
tile_run = "build/signoff/r1.5_tile"
frozen_top = "build/top14_fill"
period = "6.666"

[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[goal]]
figure = "period_ns"
max = 6.666
