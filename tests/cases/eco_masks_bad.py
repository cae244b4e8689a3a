# Bad fix GDS: one tie cell moved by a site

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Move the first tie-high cell of the top by one 0.48 um site
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("sg13g2_tiehi"):
        inst.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
        print(f"eco-masks-bad: moved one {layout.cell(inst.cell_index).name} by 0.48 um")
        break
else:
    sys.exit("eco-masks-bad: no tie-high cell in the top cell")
layout.write(target)
