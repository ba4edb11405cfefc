include = "signoff/vpa_top.common.toml"
# release 1.8's top with the kit's extra rules, in a run of its own
[vars]
source = "build/r1.8"
top = "build/top18"
top_fill = "build/top18_fill"
tile_fill = "build/tile18_fill"
tile_run = "build/signoff/vpa_tile"
frozen_top = "build/top17_fill"
period = "7.5"

[decks]
extra_rules = true
