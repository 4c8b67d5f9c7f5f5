#!/usr/bin/env python3
"""Usage: layer_rc_fit.py DEF SPEF"""
import re
import sys

# platform setRC.tcl values, fF/um
PLATFORM_FF_UM = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    lengths = {}
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"{path}: no NETS section")
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            fail(f"{path}: unread net statement: {statement[:80]}")
        name = unescape(statement.split()[1])
        per_layer = lengths.setdefault(name, {})
        routed = re.search(r"\+ (ROUTED|FIXED|COVER)\b(.*?)(?=\n\s*\+ (?!ROUTED|FIXED|COVER)|\Z)", statement, re.S)
        if not routed:
            continue
        body = routed.group(2)
        for wire in re.split(r"\bNEW\b", body):
            tokens = re.findall(r"\(\s*[^)]*\)|RECT|VIRTUAL|[A-Za-z_][\w]*|\S+", wire.strip())
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            skip_next = False
            for token in tokens[1:]:
                if skip_next:
                    skip_next = False
                    continue
                if token in ("RECT", "VIRTUAL"):
                    skip_next = True
                    continue
                if token.startswith("("):
                    fields = token.strip("()").split()
                    if len(fields) < 2:
                        fail(f"{path}: unread point {token} on net {name}")
                    last = points[-1] if points else (None, None)
                    x = last[0] if fields[0] == "*" else float(fields[0])
                    y = last[1] if fields[1] == "*" else float(fields[1])
                    if x is None or y is None:
                        fail(f"{path}: '*' without a point before it on net {name}")
                    points.append((x, y))
                elif token.startswith("TAPER") or token == "STYLE" or token.isdigit():
                    continue
                # anything else is a via name, which adds no length on the layer
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def read_spef(path):
    # the extraction writes wire capacitance only (PIN_CAP NONE)
    names = {}
    caps = {}
    scale_pf = None
    in_map = False
    with open(path) as spef_file:
        for line in spef_file:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
                if unit is None:
                    fail(f"{path}: unread unit {line.strip()}")
                scale_pf = float(fields[1]) * unit
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = unescape(name)
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                key = fields[1]
                name = names.get(key, unescape(key))
                caps[name] = float(fields[2])
    if scale_pf is None:
        fail(f"{path}: no *C_UNIT")
    return {name: value * scale_pf * 1000.0 for name, value in caps.items()}


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 3:
        fail("usage: layer_rc_fit.py DEF SPEF")
    lengths = read_def(sys.argv[1])
    caps = read_spef(sys.argv[2])
    routed = {name: layers for name, layers in lengths.items() if layers}
    missing = sorted(set(routed) - set(caps))
    if missing:
        fail(f"{len(missing)} routed nets have no extraction, such as {missing[0]}")
    totals = {}
    for layers in routed.values():
        for layer, length in layers.items():
            totals[layer] = totals.get(layer, 0.0) + length
    wire = sum(totals.values())
    if wire <= 0:
        fail("no routed wire in the DEF")
    fitted = sorted(layer for layer, length in totals.items() if length >= 0.01 * wire)
    for layer in sorted(totals):
        share = 100.0 * totals[layer] / wire
        print(f"{layer:10s} {totals[layer]:12.0f} um  {share:5.1f}%{'' if layer in fitted else '  (not fitted)'}")
    size = len(fitted)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for name, layers in routed.items():
        row = [layers.get(layer, 0.0) for layer in fitted]
        for i in range(size):
            right[i] += row[i] * caps[name]
            for j in range(size):
                normal[i][j] += row[i] * row[j]
    coefficients = solve(normal, right)
    print(f"nets fitted: {len(routed)}")
    print(f"{'layer':10s} {'fit fF/um':>10s} {'platform':>10s}")
    for layer, value in zip(fitted, coefficients):
        platform = PLATFORM_FF_UM.get(layer)
        print(f"{layer:10s} {value:10.4f} {platform if platform is not None else float('nan'):10.4f}")
    for label, model in (("fit", dict(zip(fitted, coefficients))), ("platform", PLATFORM_FF_UM)):
        errors = []
        for name, layers in routed.items():
            estimate = sum(model.get(layer, 0.0) * length for layer, length in layers.items())
            errors.append(estimate - caps[name])
        mean = sum(errors) / len(errors)
        mean_abs = sum(abs(e) for e in errors) / len(errors)
        print(f"{label:10s} mean error {mean:+.3f} fF, mean absolute error {mean_abs:.3f} fF")


if __name__ == "__main__":
    main()
