#!/usr/bin/env python3
"""Hold the hand-off views to one port list: LEF, netlist and each corner's Liberty model, with their arcs and antenna areas."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP = "skara_ttcm"
CLOCKS = {"clk", "ring_clk"}
RESETS = {"rst_n", "ring_rst_n"}
HELD = {"scan_en", "test_mode"}
SUPPLIES = {"VDD", "VSS"}
# delays that must grow from the fast corner through typical to slow
DELAY_KINDS = {"rising_edge", "max_clock_tree_path", "min_clock_tree_path"}
CORNER_ORDER = ("fast", "typ", "slow")


def bits(name, width_from, width_to):
    low, high = sorted((width_from, width_to))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def lef_ports(text, problems, metal):
    ports = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError(f"LEF pin {name} has no direction")
        ports[name] = direction.group(1).lower()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        wanted = {"input": "ANTENNAGATEAREA", "output": "ANTENNADIFFAREA"}.get(ports[name])
        if wanted and not re.search(rf"{wanted}\s+[\d.]+", body):
            problems.append(f"LEF pin {name} has no {wanted}")
        areas = re.findall(r"ANTENNAPARTIALMETALAREA\s+([\d.]+)\s+LAYER\s+(\S+)\s*;", body)
        port_layer = re.search(r"^\s*PORT\s*$.*?LAYER\s+(\S+)\s*;", body, re.M | re.S)
        if not areas:
            problems.append(f"LEF pin {name} has no ANTENNAPARTIALMETALAREA")
        elif not port_layer or port_layer.group(1) not in {layer for _, layer in areas}:
            problems.append(f"LEF pin {name} has no ANTENNAPARTIALMETALAREA on its port layer")
        for area, layer in areas + re.findall(r"ANTENNAPARTIALCUTAREA\s+([\d.]+)\s+LAYER\s+(\S+)\s*;", body):
            if float(area) > metal.get(layer, ("", 0.0))[1]:
                metal[layer] = (name, float(area))
    if not ports:
        raise ValueError("LEF has no pins")
    return ports


def netlist_ports(text):
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"netlist has no module {TOP}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", module.group(2), re.M):
        direction, high, low, name = match.groups()
        names = bits(name, int(high), int(low)) if high is not None else [name]
        for bit in names:
            ports[bit] = direction
    if not ports:
        raise ValueError("netlist module has no port declarations")
    return ports


def group_body(text, start, what):
    """The text of a Liberty group whose opening brace ends just before start."""
    depth, index = 1, start
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise ValueError(f"Liberty group {what} is not closed")
    return text[start:index - 1]


def liberty_pins(text):
    """{pin: (direction, [(related_pin, timing_type)])} for the cell TOP."""
    cell = re.search(rf'cell\s*\(\s*"?{TOP}"?\s*\)\s*\{{', text)
    if not cell:
        raise ValueError(f"Liberty has no cell {TOP}")
    cell_text = group_body(text, cell.end(), TOP)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', cell_text):
        body = group_body(cell_text, match.end(), match.group(1))
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if not direction:
            raise ValueError(f"Liberty pin {match.group(1)} has no direction")
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = group_body(body, timing.end(), f"timing of {match.group(1)}")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            # the first entry of each table: no load for delays, scalar for constraints
            values = [float(v.split(",")[0]) for v in re.findall(
                r'\b(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', arc)]
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, values))
        pins[match.group(1)] = (direction.group(1), arcs)
    if not pins:
        raise ValueError("Liberty cell has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()
    folder = args.folder
    corners = args.corners
    problems = []

    def present(path):
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing or empty: {path}")
            return False
        return True

    def read(path):
        return path.read_text() if present(path) else None

    for extra in [f"{TOP}.gds", f"{TOP}_func.sdc", f"{TOP}_shift.sdc"] + [f"{TOP}_{c}.spef" for c in corners]:
        present(folder / extra)

    try:
        lef_text = read(folder / f"{TOP}.lef")
        netlist_text = read(folder / f"{TOP}.v")
        if lef_text is None or netlist_text is None:
            raise ValueError("LEF or netlist missing")
        metal = {}
        lef = lef_ports(lef_text, problems, metal)
        netlist = netlist_ports(netlist_text)
    except ValueError as error:
        problems.append(str(error))
        lef, netlist = None, None

    if lef is not None:
        signals = {name: direction for name, direction in lef.items() if name not in SUPPLIES}
        for supply in sorted(SUPPLIES - set(lef)):
            problems.append(f"LEF lacks supply pin {supply}")
        for name in sorted(set(signals) | set(netlist)):
            if signals.get(name) != netlist.get(name):
                problems.append(f"port {name}: LEF {signals.get(name)}, netlist {netlist.get(name)}")
        print(f"LEF and netlist: {len(signals)} and {len(netlist)} signal ports")
        for layer, (name, area) in sorted(metal.items()):
            print(f"LEF: largest partial area on {layer}: {area:.4f} um2 ({name})")

        delays = {}
        for corner in corners:
            text = read(folder / f"{TOP}_{corner}.lib")
            if text is None:
                continue
            try:
                pins = liberty_pins(text)
            except ValueError as error:
                problems.append(f"{corner}: {error}")
                continue
            for supply in sorted(SUPPLIES - set(pins)):
                problems.append(f"{corner}: model lacks supply pin {supply}")
            checked = 0
            for name, direction in sorted(signals.items()):
                if name not in pins:
                    problems.append(f"{corner}: model lacks port {name}")
                    continue
                lib_direction, arcs = pins[name]
                if lib_direction != direction:
                    problems.append(f"{corner}: port {name} is {lib_direction} in the model, {direction} in the LEF")
                kinds = {kind for _, kind, _ in arcs}
                if name in CLOCKS or name in HELD:
                    pass
                elif direction == "output":
                    if "rising_edge" not in kinds:
                        problems.append(f"{corner}: output {name} has no clock-to-output arc")
                elif name in RESETS:
                    if not kinds & {"setup_rising", "recovery_rising"}:
                        problems.append(f"{corner}: reset {name} has no recovery arc")
                elif not {"setup_rising", "hold_rising"} <= kinds:
                    problems.append(f"{corner}: input {name} lacks a setup or hold arc ({sorted(k for k in kinds if k)})")
                checked += 1
            extra = sorted(set(pins) - set(signals) - SUPPLIES)
            for name in extra:
                problems.append(f"{corner}: model port {name} is not in the LEF")
            print(f"{corner}: {checked} ports with their arcs checked")
            figures = defaultdict(list)
            arc_delays = delays.setdefault(corner, {})
            for name, (_, arcs) in pins.items():
                for related, kind, values in arcs:
                    if values:
                        figures[(related or name, kind)].extend(values)
                    if kind in DELAY_KINDS and values:
                        key = (name, related, kind)
                        arc_delays[key] = max(arc_delays.get(key, values[0]), *values)
            for (clock, kind), values in sorted(figures.items()):
                print(f"{corner}: {clock} {kind}: {min(values):.3f} to {max(values):.3f} ns")

        # A model written with several corners loaded takes another corner's delays, which hides
        # hold misses at the top, so every delay arc must order the corners as their process does.
        ranked = []
        for process in CORNER_ORDER:
            named = [corner for corner in corners if corner.split("_")[0] == process]
            if len(named) != 1:
                problems.append(f"corner order: expected one {process} corner among {corners}")
            elif named[0] in delays:
                ranked.append(named[0])
        if len(ranked) == len(CORNER_ORDER):
            keys = set().union(*(delays[corner] for corner in ranked))
            ordered = 0
            for key in sorted(keys, key=str):
                values = [delays[corner].get(key) for corner in ranked]
                if None in values:
                    problems.append(f"arc {key} is missing at {ranked[values.index(None)]}")
                elif not values[0] < values[1] < values[2]:
                    problems.append(f"arc {key}: " + ", ".join(f"{c} {v:.3f}" for c, v in zip(ranked, values)) + " ns out of corner order")
                else:
                    ordered += 1
            print(f"corner order: {ordered} of {len(keys)} delay arcs grow from {ranked[0]} to {ranked[2]}")

    for problem in problems:
        print(f"FAIL {problem}")
    print("views: pass" if not problems else f"views: FAIL ({len(problems)} findings)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
