# the tile's constraints without its clock, so that every register is unclocked
set_load 0.02 [all_outputs]
