import sys

import klayout.db as db

# the metal fill of a GDS as one box a line: layer, then corners in database units
layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
count = 0
with open(sys.argv[2], "w") as stream:
    for number, name in layers.items():
        index = layout.find_layer(number, 22)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
if count == 0:
    sys.exit(f"FAIL no metal fill in {sys.argv[1]}")
print(f"{count} fill boxes")
