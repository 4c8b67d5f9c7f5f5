import json
import multiprocessing
import sys
import time

import klayout.db as db

source, target, report, workers = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
critical_wires = sys.argv[5] if len(sys.argv) > 5 else None
started = time.time()
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# fill rules by layer: box sizes tried in turn, fill-to-fill space, space to drawn metal, edge margin
# Metal2 and Metal3 carry most of the routing, so their fill comes closer to the wires.
metal = {"boxes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (1.0, 1.0)],
         "space": 0.45, "clearance": 1.0, "edge": 1.0, "banks": True, "outlines": False}
layers = {
    "Metal1": dict(metal, gds=8, clearance=0.5, outlines=True),
    "Metal2": dict(metal, gds=10, clearance=0.6),
    "Metal3": dict(metal, gds=30, clearance=0.6),
    "Metal4": dict(metal, gds=50),
    "Metal5": dict(metal, gds=67, banks=False),
    "TopMetal1": {"gds": 126, "boxes": [(8.0, 8.0), (8.0, 5.0), (5.0, 8.0), (5.0, 5.0)],
                  "space": 3.0, "clearance": 3.0, "edge": 3.0, "banks": False, "outlines": False},
}
density_only = {"Activ": 1, "GatPoly": 5}
tile_size = um(100.0)
die = top.bbox()

# keep-outs
# The banks draw Metal1 to Metal4 themselves. On Metal1 only the plain fill cells leave room,
# so every other cell outline is kept clear there.
banks = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        banks.insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill_"):
        cells.insert(instance.bbox())
banks = banks.sized(um(1.0))
pins = {name: db.Region(top.begin_shapes_rec(layout.layer(rule["gds"], 2))) for name, rule in layers.items()}

# Wires of near-critical nets keep fill 2 um away on their own layer and 1 um away on the
# layers above and below, because fill beside or over them slows the paths with least slack.
critical = {name: db.Region() for name in layers}
order = list(layers)
if critical_wires:
    with open(critical_wires) as stream:
        for line in stream:
            name, left, bottom, right, upper = line.split()
            if name not in critical:
                continue
            box = db.Box(int(left), int(bottom), int(right), int(upper))
            position = order.index(name)
            critical[name].insert(box.enlarged(um(2.0), um(2.0)))
            for neighbour in order[max(position - 1, 0):position + 2]:
                if neighbour != name:
                    critical[neighbour].insert(box.enlarged(um(1.0), um(1.0)))
    for name in critical:
        critical[name].merge()

# fill cells by layer and box size
holder = layout.create_cell("fill_holder")
owner = {}
for name, rule in layers.items():
    rule["cells"] = []
    half = um(rule["space"]) // 2
    for width, height in rule["boxes"]:
        cell = layout.create_cell(f"fill_{name}_{width}x{height}")
        box = db.Box(0, 0, um(width), um(height))
        cell.shapes(layout.layer(rule["gds"], 22)).insert(box)
        rule["cells"].append((cell.cell_index(), box.enlarged(half, half)))
        owner[cell.cell_index()] = name


def drawn(gds, box):
    region = db.Region()
    for datatype in (0, 2):
        region.insert(db.Region(top.begin_shapes_rec_touching(layout.layer(gds, datatype), box)))
    return region


def fill_column(x):
    holder.clear_insts()
    areas = {name: 0 for name in list(layers) + list(density_only)}
    for y in range(die.bottom, die.top, tile_size):
        tile = db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
        tile_region = db.Region(tile)
        for name, gds in density_only.items():
            areas[name] += (db.Region(top.begin_shapes_rec_touching(layout.layer(gds, 0), tile)) & tile_region).area()

        for name, rule in layers.items():
            reach = um(rule["clearance"]) + um(5.0)
            near = db.Region(tile.enlarged(reach, reach))
            shapes = drawn(rule["gds"], tile.enlarged(reach, reach))
            areas[name] += (shapes & tile_region).area()

            # room for fill, kept half a space inside the tile so that neighbouring tiles stay apart
            half = um(rule["space"]) // 2
            allowed = db.Region(db.Box(x + half, y + half, tile.right - half, tile.top - half))
            allowed &= db.Region(die.enlarged(-um(rule["edge"]), -um(rule["edge"])))
            allowed -= shapes.sized(um(rule["clearance"]))
            allowed -= (pins[name] & near).sized(um(2.0))
            allowed -= critical[name] & near
            if rule["banks"]:
                allowed -= banks & near
            if rule["outlines"]:
                allowed -= cells & near

            # largest boxes first, then smaller ones in what is left
            remaining = allowed.sized(half)
            for cell_index, footprint in rule["cells"]:
                if remaining.is_empty():
                    break
                left = db.Region()
                untouched = db.Region()
                holder.fill_region(remaining, cell_index, footprint,
                                   db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                                   None, left, db.Vector(0, 0), untouched)
                remaining = left + untouched

    boxes = []
    for instance in holder.each_inst():
        cell_box = layout.cell(instance.cell_index).bbox()
        for trans in instance.cell_inst.each_trans():
            box = cell_box.transformed(trans)
            boxes.append((owner[instance.cell_index], box.left, box.bottom, box.right, box.top))
    return areas, boxes


with multiprocessing.get_context("fork").Pool(workers) as pool:
    columns = pool.map(fill_column, range(die.left, die.right, tile_size))

# fill into the top cell
area_before = {name: 0 for name in list(layers) + list(density_only)}
area_fill = {name: 0 for name in layers}
counts = {name: 0 for name in layers}
for areas, boxes in columns:
    for name, area in areas.items():
        area_before[name] += area
    for name, left, bottom, right, upper in boxes:
        box = db.Box(left, bottom, right, upper)
        top.shapes(layout.layer(layers[name]["gds"], 22)).insert(box)
        area_fill[name] += box.area()
        counts[name] += 1
for cell_index in [holder.cell_index()] + list(owner):
    layout.delete_cell(cell_index)
# written without time stamps, so that the same database and fill give the same GDS file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)

# densities before and after
die_area = die.area()
figures = {"die_area_um2": round(die_area * dbu * dbu, 2), "seconds": round(time.time() - started, 1),
           "workers": workers, "tile_um": tile_size * dbu, "layers": {}}
for name in list(density_only) + list(layers):
    before = area_before[name] / die_area
    after = (area_before[name] + area_fill.get(name, 0)) / die_area
    figures["layers"][name] = {"before_pct": round(100 * before, 2), "after_pct": round(100 * after, 2),
                               "fill_shapes": counts.get(name, 0)}
    print(f"{name:10s} {100 * before:6.2f}% -> {100 * after:6.2f}%  {counts.get(name, 0)} fill shapes")
print(f"fill: {figures['seconds']} s on {workers} workers")
with open(report, "w") as stream:
    json.dump(figures, stream, indent=1)
