include = ["signoff/vpa_tile.common.toml", "signoff/vpa_tile.ports.toml"]
# release 1.7's tile at 7.5 ns (133 MHz)
[vars]
source = "build/r1.7"
tile = "build/tile17"
tile_fill = "build/tile17_fill"
period = "7.5"

# power on the workload run's window of sustained work: three 64-block strips
# convolved, drained and loaded in turn
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
