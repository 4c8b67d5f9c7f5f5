#!/usr/bin/env python3
"""Give the signal pins of the block's LEF abstract the antenna areas of their nets: the gate and diffusion areas of the cell pins, and the block's own metal and cuts."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def cell_antennas(text):
    """{(master, pin): (gate area, diffusion area)} from a cell library LEF."""
    found = {}
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
            body = pin.group(2)
            gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", body))
            diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", body))
            if gate or diff:
                found[(macro.group(1), pin.group(1))] = (gate, diff)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="rewritten in place, or left as it was on any failure")
    parser.add_argument("port_pins", type=Path, help="lines of 'port master pin' from flow/views.tcl")
    parser.add_argument("port_metal", type=Path, help="lines of 'port ROUTING|CUT layer area' from flow/port_metal.tcl")
    parser.add_argument("cell_lefs", type=Path, nargs="+")
    args = parser.parse_args()
    abstract = args.abstract
    text = abstract.read_text()
    cells = {}
    for path in args.cell_lefs:
        cells.update(cell_antennas(path.read_text()))
    if not cells:
        print("FAIL no antenna values in the cell LEFs")
        return 1

    areas = defaultdict(lambda: [0.0, 0.0])
    problems = []
    for number, line in enumerate(args.port_pins.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            problems.append(f"line {number} of the port pins is not 'port master pin': {line!r}")
            continue
        port, master, pin = fields
        if (master, pin) not in cells:
            problems.append(f"{port}: {master}/{pin} has no antenna value in the cell LEFs")
            continue
        gate, diff = cells[(master, pin)]
        areas[port][0] += gate
        areas[port][1] += diff

    metal = defaultdict(list)
    keywords = {"ROUTING": "ANTENNAPARTIALMETALAREA", "CUT": "ANTENNAPARTIALCUTAREA"}
    for number, line in enumerate(args.port_metal.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in keywords or not re.fullmatch(r"\d+\.\d+", fields[3]):
            problems.append(f"line {number} of the port metal is not 'port ROUTING|CUT layer area': {line!r}")
            continue
        port, kind, layer, area = fields
        metal[port].append(f"    {keywords[kind]} {area} LAYER {layer} ;")

    annotated = 0

    def annotate(match):
        nonlocal annotated
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            return match.group(0)
        lines = metal.pop(name, [])
        if name not in areas:
            problems.append(f"pin {name} of the abstract has no cell pin on its net")
            return match.group(0)
        gate, diff = areas.pop(name)
        if "ANTENNA" in body:
            problems.append(f"pin {name} of the abstract already has antenna values")
            return match.group(0)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        if not layer:
            problems.append(f"pin {name} of the abstract has no port layer")
            return match.group(0)
        if not any("ANTENNAPARTIALMETALAREA" in line for line in lines):
            problems.append(f"pin {name} of the abstract has no metal area on its net")
            return match.group(0)
        if diff:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer.group(1)} ;")
        if gate:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer.group(1)} ;")
        annotated += 1
        head, port = body.split("    PORT", 1)
        return f"  PIN {name}{head}" + "\n".join(lines) + "\n    PORT" + port + f"  END {name}"

    result = re.sub(r"^  PIN\s+(\S+)(.*?)^  END\s+\1$", annotate, text, flags=re.M | re.S)
    for port in sorted(areas):
        problems.append(f"port {port} has cell pins but no pin in the abstract")
    for port in sorted(metal):
        problems.append(f"port {port} has metal areas but no pin in the abstract")
    if annotated == 0:
        problems.append("no pin of the abstract was annotated")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    abstract.write_text(result)
    print(f"lef_antenna: {annotated} pins annotated in {abstract}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
