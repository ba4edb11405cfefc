include = ["signoff/vpa_top.common.toml"]
# release 1.7's top at 7.5 ns (133 MHz), idle, for the integration notes
[vars]
source = "build/r1.7"
top = "build/top17"
top_fill = "build/top17_fill"
tile_fill = "build/tile17_fill"
tile_run = "build/signoff/vpa_tile_idle"
frozen_top = "build/top16_fill"
period = "7.5"

# power on the workload run's idle window: the clock running, no operation or
# stream transfer
[power]
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
