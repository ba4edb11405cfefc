"""Stream a DEF of this folder to GDS, so that the GDS reader of the check
sees the same shapes."""
import sys

import klayout.db as db

definition, lefs, layer_map, gds = sys.argv[1], sys.argv[2:-2], sys.argv[-2], sys.argv[-1]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(definition, options)
layout.write(gds)
