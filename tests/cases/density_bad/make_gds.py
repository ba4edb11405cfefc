import sys

import klayout.db as db

# a 100 um die whose Metal2 covers 90% of it, over the kit's 60% and 75%
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vpa_top")
top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 100000, 100000))
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100000, 40000))
top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 90000, 100000))
layout.write(sys.argv[1])
