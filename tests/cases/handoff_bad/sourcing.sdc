create_clock -name clk -period 7.5 [get_ports {clk}]
source constraints/vpa_tile.func.sdc
