include = ["signoff/vpa_top.common.toml"]
# release 1.8's top in the 150 MHz grade (6.666 ns), idle, for the integration
# notes
[vars]
source = "build/r1.8"
top = "build/top18"
top_fill = "build/top18_fill"
tile_fill = "build/tile18_fill"
tile_run = "build/signoff/vpa_tile.150_idle"
frozen_top = "build/top17_fill"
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
