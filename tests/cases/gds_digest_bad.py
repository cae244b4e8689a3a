# Bad release GDS: one fill shape removed, one wire moved

import sys

import klayout.db as db

METAL2, METAL3_FILL = (10, 0), (30, 22)

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def first_shape(layer):
    index = layout.find_layer(*layer)
    shapes = top.shapes(index) if index is not None else None
    if shapes is None or shapes.is_empty():
        sys.exit(f"gds-digest-bad: no shapes on {layer[0]}/{layer[1]} in the top cell")
    return shapes, next(iter(shapes.each()))


# Remove the first Metal3 fill shape of the top cell
shapes, shape = first_shape(METAL3_FILL)
print(f"gds-digest-bad: removing Metal3 fill {shape.bbox().to_dtype(layout.dbu)}")
shapes.erase(shape)

# Move the first Metal2 shape of the top cell by 5 nm, which keeps the count
shapes, shape = first_shape(METAL2)
print(f"gds-digest-bad: moving Metal2 {shape.bbox().to_dtype(layout.dbu)} by 0.005 um")
shape.transform(db.Trans(db.Vector(int(round(0.005 / layout.dbu)), 0)))

layout.write(target)
print(f"gds-digest-bad: wrote {target}")
