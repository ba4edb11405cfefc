include = ["signoff/vpa_top.common.toml"]
# release 1.7's top in the 150 MHz grade (6.666 ns), idle, for the integration
# notes
[vars]
source = "build/r1.7"
top = "build/top17"
top_fill = "build/top17_fill"
tile_fill = "build/tile17_fill"
tile_run = "build/signoff/vpa_tile.150_idle"
frozen_top = "build/top16_fill"
period = "6.666"

# the grade's functional period
[[goal]]
figure = "period_ns"
max = 6.666

# power on the workload run at the grade's period, on its idle window: the
# clock running, no operation or stream transfer
[power]
workload = "test=workload +period_ns=6.666"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
