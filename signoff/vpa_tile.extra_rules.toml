include = ["signoff/vpa_tile.common.toml", "signoff/vpa_tile.ports.toml"]
# release 1.8's tile with the kit's extra rules, in a run of its own
[vars]
source = "build/r1.8"
tile = "build/tile18"
tile_fill = "build/tile18_fill"
period = "7.5"

[decks]
extra_rules = true
