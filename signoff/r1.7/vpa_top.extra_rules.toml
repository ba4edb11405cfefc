include = "signoff/vpa_top.common.toml"
# release 1.7's top with the kit's extra rules, in a run of its own
[vars]
source = "build/r1.7"
top = "build/top17"
top_fill = "build/top17_fill"
tile_fill = "build/tile17_fill"
tile_run = "build/signoff/vpa_tile"
frozen_top = "build/top16_fill"
period = "7.5"

[decks]
extra_rules = true
