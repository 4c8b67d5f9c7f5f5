import sys

import klayout.db as db

# TopMetal2 (134) and TopVia2 (133) belong to the chip, which brings TopMetal2 to the kit's
# density over the block with its own straps and fill.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (133, 134):
        continue
    shapes = db.Region(top.begin_shapes_rec(index))
    if not shapes.is_empty():
        found.append(f"{info.layer}/{info.datatype}: {shapes.count()} shapes, first at {shapes.bbox().to_dtype(layout.dbu)}")
if top.bbox().empty():
    print(f"FAIL topmetal2 {sys.argv[1]} holds no layout")
    sys.exit(1)
if found:
    for line in found:
        print(f"FAIL topmetal2 {line}")
    sys.exit(1)
print(f"PASS topmetal2 no shape on TopVia2 or TopMetal2 in {top.name}")
