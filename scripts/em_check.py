#!/usr/bin/env python3
"""Electromigration of the supply grid, from the sign-off IR run's segment currents and the technology LEF's DC limits."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 4.0
WORST = 10


class CheckError(Exception):
    pass


# technology LEF

def lef_layers(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)", text)
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        statements = [statement.split() for statement in body.split(";") if statement.split()]
        layer = {"name": name, "type": None, "width": None, "pitch": None, "limit": None, "table": None, "problem": None}
        for index, words in enumerate(statements):
            keyword = words[0]
            if keyword == "TYPE":
                layer["type"] = words[1]
            elif keyword == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif keyword == "PITCH":
                layer["pitch"] = float(words[1])
            elif keyword == "DCCURRENTDENSITY":
                if words[1:2] != ["AVERAGE"]:
                    layer["problem"] = f"DCCURRENTDENSITY {' '.join(words[1:])} is not understood"
                elif len(words) == 3:
                    layer["limit"] = float(words[2])
                elif words[2] == "WIDTH" and layer["type"] == "ROUTING":
                    entries = statements[index + 1] if index + 1 < len(statements) else []
                    widths = [float(value) for value in words[3:]]
                    values = [float(value) for value in entries[1:]]
                    if entries[:1] != ["TABLEENTRIES"] or len(widths) != len(values) or not widths:
                        layer["problem"] = "its DCCURRENTDENSITY width table has no matching TABLEENTRIES"
                    else:
                        layer["table"] = list(zip(widths, values))
                else:
                    # A table by cut area gives mA per um2, where the scalar form of the kit gives mA per cut.
                    layer["problem"] = f"DCCURRENTDENSITY AVERAGE {words[2]} tables are not supported"
        layers[name] = layer
        order.append(name)
    if not units or not layers:
        raise CheckError(f"{path} holds no units or no layers")

    # cut layers between consecutive routing layers
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    for level, name in enumerate(routing):
        layers[name]["level"] = level
    for position, name in enumerate(order):
        if layers[name]["type"] != "CUT":
            continue
        below = [other for other in order[:position] if layers[other]["type"] == "ROUTING"]
        above = [other for other in order[position + 1:] if layers[other]["type"] == "ROUTING"]
        if below and above:
            layers[name]["between"] = (below[-1], above[0])
    cuts = {layer["between"]: name for name, layer in layers.items() if "between" in layer}
    return layers, cuts, int(units.group(1))


def wire_limit(layer, width):
    """mA per um of width."""
    if layer["table"]:
        table = layer["table"]
        if width <= table[0][0]:
            return table[0][1]
        for (low, low_value), (high, high_value) in zip(table, table[1:]):
            if width <= high:
                return low_value + (high_value - low_value) * (width - low) / (high - low)
        return table[-1][1]
    return layer["limit"]


# supply wiring from the database

DUMP = r"""
read_db $::env(EM_DB)
set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach name $::env(EM_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $out "missing $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            lassign [$box getViaXY] x y
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                } else {
                    puts $out "wire $name [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
                }
            }
            dict for {layer count} $cuts { puts $out "via $name $layer $x $y $count" }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne "NULL"} {
                    puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    # the solver takes the supply pins of cells and banks as part of the grid
    foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $out "wire $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
}
close $out
"""


class Grid:
    def __init__(self, units):
        self.size = BIN_UM * units
        self.bins = {}

    def keys(self, x0, y0, x1, y1):
        for i in range(math.floor(x0 / self.size), math.floor(x1 / self.size) + 1):
            for j in range(math.floor(y0 / self.size), math.floor(y1 / self.size) + 1):
                yield i, j

    def add(self, box, item):
        for key in self.keys(*box):
            self.bins.setdefault(key, []).append(item)

    def near(self, x0, y0, x1, y1):
        found = {}
        for key in self.keys(x0, y0, x1, y1):
            for item in self.bins.get(key, ()):
                found[id(item)] = item
        return found.values()


def supply_wiring(database, nets, work):
    shapes_file = Path(work) / "supply_shapes.tsv"
    script = Path(work) / "supply_shapes.tcl"
    script.write_text(DUMP)
    environment = dict(os.environ, EM_DB=str(database), EM_SHAPES=str(shapes_file), EM_NETS=" ".join(nets))
    try:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=1800, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad could not read the supply wiring: {error}")
    if result.returncode != 0 or not shapes_file.exists():
        raise CheckError("openroad could not read the supply wiring:\n" + (result.stdout + result.stderr)[-2000:])
    wires, vias, units = {}, {}, None
    for line in shapes_file.read_text().splitlines():
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "missing":
            raise CheckError(f"{database} has no net {words[1]}")
        elif words[0] == "wire":
            wires.setdefault((words[1], words[2]), []).append(tuple(int(value) for value in words[3:7]))
        elif words[0] == "via":
            vias.setdefault((words[1], words[2]), []).append(tuple(int(value) for value in words[3:6]))
    if units is None:
        raise CheckError("the supply wiring dump is empty")
    wire_grids, via_grids = {}, {}
    for key, boxes in wires.items():
        grid = wire_grids[key] = Grid(units)
        for box in boxes:
            grid.add(box, box)
    for key, points in vias.items():
        grid = via_grids[key] = Grid(units)
        for point in points:
            grid.add((point[0], point[1], point[0], point[1]), point)
    return wire_grids, via_grids, units


def clip(box, start, end):
    """The part of the segment start-end (0 to 1) that lies in the box, or None."""
    low, high = 0.0, 1.0
    for axis in (0, 1):
        delta = end[axis] - start[axis]
        first, last = box[axis], box[axis + 2]
        if delta == 0:
            if not first <= start[axis] <= last:
                return None
            continue
        entry, leave = (first - start[axis]) / delta, (last - start[axis]) / delta
        if entry > leave:
            entry, leave = leave, entry
        low, high = max(low, entry), min(high, leave)
        if low > high:
            return None
    return low, high


def narrowest(grid, start, end):
    """Narrowest drawn width along the segment, in database units, and whether all of it lies on drawn metal.
    Each shape counts with its narrower side, which never overstates the section that the current passes."""
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    spans = []
    for shape in grid.near(*box) if grid else ():
        span = clip(shape, start, end)
        if span:
            spans.append((span[0], span[1], min(shape[2] - shape[0], shape[3] - shape[1])))
    if start == end:
        return (max(width for _, _, width in spans), True) if spans else (None, False)
    cuts = sorted({0.0, 1.0} | {value for low, high, _ in spans for value in (low, high) if 0.0 < value < 1.0})
    narrow, covered = None, True
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        widths = [width for first, last, width in spans if first <= middle <= last]
        if not widths:
            covered = False
            continue
        narrow = max(widths) if narrow is None else min(narrow, max(widths))
    return narrow, covered


# segment currents

def segments(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(HEADER)}")
        count = 0
        for row in reader:
            if not row:
                continue
            try:
                if len(row) != 7:
                    raise ValueError
                first, x0, y0, second, x1, y1, amperes = row
                values = [float(value) for value in (x0, y0, x1, y1, amperes)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {reader.line_num} cannot be parsed: {','.join(row)}")
            count += 1
            yield first.strip(), values[0:2], second.strip(), values[2:4], abs(values[4])
        if count == 0:
            raise CheckError(f"{path} holds no segments")


def fewest_cuts(grid, start, end, layers, pair, units):
    """The fewest cuts among the drawn vias in reach of either end, or None.
    The solver merges nodes closer than its node pitch (ten tracks, at most 10 um),
    so a via's segment can end that far from the via itself."""
    if grid is None:
        return None
    reach = max(min(10.0, 10 * (layers[name]["pitch"] or 1.0)) for name in pair) * units
    found = []
    for x, y in (start, end):
        for via_x, via_y, count in grid.near(x - reach, y - reach, x + reach, y + reach):
            if max(abs(via_x - x), abs(via_y - y)) <= reach:
                found.append(count)
    return min(found) if found else None


def judge(folder, nets, layers, cuts, units, wiring):
    wire_grids, via_grids = wiring[:2] if wiring else ({}, {})
    results, notes = [], []
    for net in nets:
        path = Path(folder) / f"{net}.current.csv"
        tally = {"wire": 0, "via": 0, "bare": 0, "unmatched": 0}
        for first, start_um, second, end_um, amperes in segments(path):
            for name in (first, second):
                if name not in layers or layers[name]["type"] != "ROUTING":
                    raise CheckError(f"{path}: layer {name} is no routing layer of the technology LEF")
            start = tuple(round(value * units) for value in start_um)
            end = tuple(round(value * units) for value in end_um)
            milliamperes = 1e3 * amperes
            where = f"({start_um[0]:.3f} {start_um[1]:.3f}) to ({end_um[0]:.3f} {end_um[1]:.3f})"

            # wire
            if first == second:
                layer = layers[first]
                if layer["limit"] is None and not layer["table"]:
                    raise CheckError(f"{first} has no usable DC current limit in the LEF" + (f": {layer['problem']}" if layer["problem"] else ""))
                width = layer["width"] * units
                if wiring:
                    drawn, covered = narrowest(wire_grids.get((net, first)), start, end)
                    if not covered:
                        tally["bare"] += 1
                    if drawn is not None:
                        width = drawn if covered else min(drawn, width)
                width_um = width / units
                limit = wire_limit(layer, width_um) * width_um
                tally["wire"] += 1
                results.append((milliamperes / limit, net, first, milliamperes, f"{width_um:.2f} um", limit, where))
                continue

            # via
            pair = tuple(sorted((first, second), key=lambda name: layers[name]["level"]))
            if pair not in cuts:
                raise CheckError(f"{path}: a segment joins {first} and {second}, which no single via joins, at {where}")
            cut = cuts[pair]
            layer = layers[cut]
            if layer["limit"] is None:
                raise CheckError(f"{cut} has no usable DC current limit in the LEF" + (f": {layer['problem']}" if layer["problem"] else ""))
            count = 1
            if wiring:
                count = fewest_cuts(via_grids.get((net, cut)), start, end, layers, pair, units)
                if count is None:
                    tally["unmatched"] += 1
                    count = 1
            # The kit's LEF holds the process specification's current per via (SG13G2 Process
            # Specification, section 2.15), so the value is taken per cut and not per um2.
            limit = layer["limit"] * count
            tally["via"] += 1
            results.append((milliamperes / limit, net, cut, milliamperes, f"{count} cut" + "s" * (count != 1), limit, where))
        notes.append(f"{net}: {tally['wire']} wire and {tally['via']} via segments judged")
        if tally["bare"]:
            notes.append(f"{net}: {tally['bare']} wire segments leave the drawn supply metal in part, judged at the LEF's minimum width there")
        if tally["unmatched"]:
            notes.append(f"{net}: {tally['unmatched']} via segments have no drawn via in reach, judged at one cut")
    return results, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the sign-off run's ir folder, holding NET.current.csv")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--db", help="the database that the IR run analysed (default: ../layout/final.odb beside the ir folder)")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets, with commas between them")
    arguments = parser.parse_args()

    failed = False
    try:
        folder = Path(arguments.ir)
        nets = [net for net in arguments.nets.split(",") if net]
        found = sorted(path.name[:-len(".current.csv")] for path in folder.glob("*.current.csv"))
        nets += [net for net in found if net not in nets]
        missing = [net for net in nets if not (folder / f"{net}.current.csv").is_file()]
        if missing:
            raise CheckError(f"{folder} has no {', '.join(f'{net}.current.csv' for net in missing)}")
        layers, cuts, units = lef_layers(arguments.lef)

        database = Path(arguments.db) if arguments.db else folder.resolve().parent / "layout" / "final.odb"
        wiring = None
        if database.is_file():
            with tempfile.TemporaryDirectory() as work:
                wiring = supply_wiring(database, nets, work)
            if wiring[2] != units:
                raise CheckError(f"the database has {wiring[2]} units a micron, the LEF {units}")
        elif arguments.db:
            raise CheckError(f"{database} is not readable")

        results, notes = judge(folder, nets, layers, cuts, units, wiring)
        if not results:
            raise CheckError("no segment could be judged")
        if not wiring:
            notes.append(f"no database at {database}: every wire is taken at the LEF's minimum width and every via at one cut, "
                         "which bounds the density from above")

        # worst use by layer
        worst = {}
        for entry in results:
            if entry[2] not in worst or entry[0] > worst[entry[2]][0]:
                worst[entry[2]] = entry
        count = {}
        for entry in results:
            count[entry[2]] = count.get(entry[2], 0) + 1
        print(f"{'layer':<10} {'segments':>9} {'worst mA':>10} {'section':>10} {'limit mA':>9} {'use':>8}  net")
        for name in sorted(worst, key=lambda name: list(layers).index(name)):
            use, net, layer, milliamperes, section, limit, _ = worst[name]
            print(f"{layer:<10} {count[name]:>9} {milliamperes:>10.4f} {section:>10} {limit:>9.3f} {100 * use:>7.2f}%  {net}")

        print(f"\nworst {WORST} segments")
        print(f"{'use':>8}  {'net':<5} {'layer':<10} {'mA':>9} {'section':>10}  place (um)")
        results.sort(key=lambda entry: entry[0], reverse=True)
        for use, net, layer, milliamperes, section, limit, where in results[:WORST]:
            print(f"{100 * use:>7.2f}%  {net:<5} {layer:<10} {milliamperes:>9.4f} {section:>10}  {where}")
        print()
        for note in notes:
            print(note)

        over = [entry for entry in results if entry[0] > 1.0]
        use, net, layer = results[0][:3]
        figure = f"{100 * use:.2f}%"
        if over:
            failed = True
            layers_over = sorted({entry[2] for entry in over})
            print(f"FAIL em_density {figure} {len(over)} segments exceed their limit, on {', '.join(layers_over)}")
        else:
            print(f"PASS em_density {figure} of the LEF's limit at worst, on {layer} of {net}")
    except CheckError as error:
        failed = True
        print(f"FAIL em_input - {error}")
    print("em_check: fail" if failed else "em_check: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
