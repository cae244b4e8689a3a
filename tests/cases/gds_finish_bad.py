# Broken layout for the GDS finishing step

import sys

import klayout.db as db

# Take the output path from klayout -rd out_gds=PATH or from the command line
path = globals().get("out_gds") or (sys.argv[1] if len(sys.argv) > 1 else None)
if not path:
    print("gds_finish_bad: give the output path (-rd out_gds=PATH)")
    sys.exit(1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hitclust_top")

# Draw a 400 um die outline as the flow streams it
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 400, 400))

# Draw a core strap on Metal2 that runs into the seal ring's band
top.shapes(layout.layer(10, 0)).insert(db.DBox(20, 198, 380, 202))

# Add a Metal1 fill square, as if the layout had been filled before
top.shapes(layout.layer(8, 22)).insert(db.DBox(200, 100, 204, 104))

layout.write(path)
print(f"gds_finish_bad: wrote {path} (Metal2 strap in the seal ring band, Metal1 fill already present)")
