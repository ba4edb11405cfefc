include = ["signoff/vpa_tile.common.toml", "signoff/vpa_tile.ports.toml"]
# release 1.8's tile at 7.5 ns (133 MHz), idle, for the integration notes
[vars]
source = "build/r1.8"
tile = "build/tile18"
tile_fill = "build/tile18_fill"
period = "7.5"

# power on the workload run's idle window: the clock running, no operation or
# stream transfer
[power]
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
