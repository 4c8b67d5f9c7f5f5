"""XOR of two GDS files on every layer below Metal1, Cont included: exit 0 only when all are empty."""
import sys

import klayout.db as db

# Metal1 and above in the kit's layer map: metals, vias and top metals with every datatype
BACK_END = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    if len(sys.argv) != 3:
        print("usage: gds_xor.py BASE.gds CHANGED.gds")
        return 2
    base, changed = db.Layout(), db.Layout()
    try:
        base.read(sys.argv[1])
        changed.read(sys.argv[2])
    except RuntimeError as error:
        print(f"FAIL base_layers - {error}")
        return 1
    base_top, changed_top = base.top_cell(), changed.top_cell()
    if base_top is None or changed_top is None or base_top.name != changed_top.name:
        print("FAIL base_layers - the files do not share one top cell")
        return 1

    base_layers, changed_layers = layers(base), layers(changed)
    front = sorted(key for key in set(base_layers) | set(changed_layers) if key[0] not in BACK_END)
    if not front:
        print("FAIL base_layers - no layer below Metal1 found")
        return 1
    store_base, store_changed = db.DeepShapeStore(), db.DeepShapeStore()
    failed = 0
    for key in front:
        a = db.Region(base_top.begin_shapes_rec(base_layers[key]), store_base) if key in base_layers else db.Region()
        b = db.Region(changed_top.begin_shapes_rec(changed_layers[key]), store_changed) if key in changed_layers else db.Region()
        difference = (a.flatten() ^ b.flatten()).merged()
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        status = "differs" if count else "equal"
        print(f"layer {key[0]}/{key[1]}: {a.count()} and {b.count()} shapes, XOR {count} shapes, {area:.3f} um2, {status}")
        failed += bool(count)
    if failed:
        print(f"FAIL base_layers {failed} of {len(front)} layers below Metal1 differ")
        return 1
    print(f"PASS base_layers {len(front)} layers below Metal1 equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
