include = "signoff/vpa_top.common.toml"
# release 1.6's top with the kit's extra rules, in a run of its own
[vars]
source = "build/r1.6"
top = "build/top16"
top_fill = "build/top16_fill"
tile_fill = "build/tile16_fill"
tile_run = "build/signoff/vpa_tile"
frozen_top = "build/top15_fill"
period = "7.5"

[decks]
extra_rules = true
