#!/usr/bin/env python3
"""Spare cells of a skara_ttcm database against the list that flow/spares.tcl wrote."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
MAX_TIE_LOADS = 8
FIXED = {"LOCKED", "FIRM"}
PLACED = {"PLACED", "LOCKED", "FIRM", "COVER"}
PASS_THROUGH = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
SCAN_PORTS = re.compile(r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en")
SHOWN = 3


class CheckError(Exception):
    pass


def first(names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# reference list

def read_list(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"spare list {path} not found")
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or not fields[0].startswith("spare_"):
            raise CheckError(f"{path}:{number}: expected name master x_um y_um orient group kind, found '{line}'")
        name, master, x, y, orient, group, kind = fields
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        try:
            spares[name] = {"master": master, "x": float(x), "y": float(y), "orient": orient,
                            "group": int(group), "kind": kind}
        except ValueError:
            raise CheckError(f"{path}:{number}: bad number in '{line}'")
    if not spares:
        raise CheckError(f"spare list {path} holds no spare cells")
    return spares


def read_used(options, spares):
    text = options.used or ""
    if options.used_file:
        try:
            text += "," + Path(options.used_file).read_text()
        except OSError as error:
            raise CheckError(f"cannot read the used list: {error}")
    used = {name for name in re.split(r"[\s,]+", text) if name}
    unknown = used - set(spares)
    if unknown:
        raise CheckError(f"used spare cells not in the list: {first(unknown)}")
    return used


# database dump

def dump_database(database, work):
    database = Path(database)
    if not database.is_file():
        raise CheckError(f"database {database} not found")
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on the path")
    work.mkdir(parents=True, exist_ok=True)
    dump = work / "spare_dump.txt"
    log = work / "spare_dump.log"
    dump.unlink(missing_ok=True)
    environment = dict(os.environ, SPARE_DB=str(database.resolve()), SPARE_DUMP=str(dump.resolve()))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(ROOT / "scripts/spare_dump.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200,
                                env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError("openroad did not finish the dump within 20 minutes")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not dump.is_file():
        raise CheckError(f"openroad could not dump {database} (exit {result.returncode}, see {log})")
    return dump


class Design:
    def __init__(self):
        self.dbu = None
        self.instances = {}
        self.spare_pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.ports = defaultdict(list)
        self.pins = defaultdict(dict)


def read_dump(path):
    design = Design()
    net = None
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if finished:
                    raise ValueError("text after the end line")
                record = fields[0]
                if record == "block":
                    design.dbu = int(fields[2])
                elif record == "inst":
                    name, master, kind, status = fields[1:5]
                    x, y = int(fields[5]), int(fields[6])
                    box = [int(value) for value in fields[8:12]]
                    design.instances[name] = {"master": master, "type": kind, "status": status, "x": x, "y": y,
                                              "orient": fields[7], "box": box, "dont_touch": fields[12] == "1"}
                elif record == "spin":
                    design.spare_pins[fields[1]][fields[2]] = (fields[3], fields[4])
                elif record == "net":
                    net = fields[1]
                    design.nets[net] = []
                elif record in ("pin", "port") and net is None:
                    raise ValueError(f"{record} before the first net")
                elif record == "pin":
                    design.nets[net].append((fields[1], fields[2], fields[3]))
                    design.pins[fields[1]][fields[2]] = net
                elif record == "port":
                    design.ports[net].append((fields[1], fields[2]))
                elif record == "end":
                    finished = True
                else:
                    raise ValueError(f"unknown record {record}")
            except (IndexError, ValueError, KeyError) as error:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if not finished or design.dbu is None:
        raise CheckError(f"{path} is cut short")
    if not design.instances:
        raise CheckError(f"{path} holds no instances")
    return design


# checks

def tie_nets(spares, used, design):
    """The nets on the outputs of the unused tie cells, by group."""
    nets = defaultdict(set)
    for name, spare in spares.items():
        if spare["kind"] != "tie" or name in used:
            continue
        for direction, net in design.spare_pins.get(name, {}).values():
            if direction == "OUTPUT" and net != "-":
                nets[spare["group"]].add(net)
    return nets


def check_present(spares, design):
    missing = [name for name in spares if name not in design.instances]
    extra = [name for name in design.instances if name.startswith("spare_") and name not in spares]
    figure = f"{len(spares) - len(missing)}/{len(spares)}"
    reasons = []
    if missing:
        reasons.append(f"{len(missing)} listed spare cells missing ({first(missing)})")
    if extra:
        reasons.append(f"{len(extra)} spare_ instances not in the list ({first(extra)})")
    return figure, "; ".join(reasons)


def check_place(spares, used, design):
    resized, moved, loose, bare = [], [], [], []
    checked = 0
    for name, spare in spares.items():
        inst = design.instances.get(name)
        if inst is None:
            continue
        checked += 1
        origin = (round(spare["x"] * design.dbu), round(spare["y"] * design.dbu))
        if inst["master"] != spare["master"]:
            resized.append(f"{name} {inst['master']}")
        if (inst["x"], inst["y"]) != origin or inst["orient"] != spare["orient"]:
            moved.append(f"{name} at {inst['x'] / design.dbu:.3f} {inst['y'] / design.dbu:.3f} {inst['orient']}")
        if name in used:
            continue
        if inst["status"] not in FIXED:
            loose.append(f"{name} {inst['status']}")
        if spare["kind"] != "flop" and not name.endswith("_tie0") and not inst["dont_touch"]:
            bare.append(name)
    reasons = []
    for cells, words in ((resized, "resized"), (moved, "moved"), (loose, "not fixed")):
        if cells:
            reasons.append(f"{len(cells)} {words} ({first(cells)})")
    wrong = {entry.split()[0] for entry in resized + moved + loose}
    notes = [f"{len(bare)} spare cells without dont_touch ({first(bare)})"] if bare else []
    return f"{checked - len(wrong)}/{checked}", "; ".join(reasons), notes


def check_inputs(spares, used, design):
    ties = tie_nets(spares, used, design)
    wrong = []
    pins = 0
    for name, spare in spares.items():
        if name in used or name not in design.instances or spare["kind"] == "tie":
            continue
        for pin, (direction, net) in design.spare_pins.get(name, {}).items():
            if direction != "INPUT":
                continue
            pins += 1
            if net not in ties[spare["group"]]:
                wrong.append(f"{name}/{pin} on {net if net != '-' else 'no net'}")
    reason = f"{len(wrong)} inputs off their group's tie nets ({first(wrong)})" if wrong else ""
    return f"{pins}", reason


def check_outputs(spares, used, design):
    wrong = []
    pins = 0
    for name, spare in spares.items():
        if name in used or name not in design.instances or spare["kind"] == "tie":
            continue
        for pin, (direction, net) in design.spare_pins.get(name, {}).items():
            if direction != "OUTPUT":
                continue
            pins += 1
            if net == "-":
                continue
            others = [entry for entry in design.nets[net] if entry[:2] != (name, pin)] + design.ports[net]
            if others:
                wrong.append(f"{name}/{pin} on {net} with {len(others)} other pins")
    reason = f"{len(wrong)} outputs not open ({first(wrong)})" if wrong else ""
    return f"{pins}", reason


def check_ties(spares, used, design):
    problems = []
    cells = [name for name, spare in spares.items()
             if spare["kind"] == "tie" and name not in used and name in design.instances]
    driven = set()
    for name in cells:
        outputs = [net for direction, net in design.spare_pins.get(name, {}).values() if direction == "OUTPUT"]
        if outputs in ([], ["-"]):
            problems.append(f"{name} drives no net")
        driven.update(net for net in outputs if net != "-")

    # Tie nets keep the names that the flow gave them (spare_gNN_lowK, or spare_gNN_tieK in older
    # layouts), so one that lost its tie cell is still found.
    named = {net for net in design.nets if re.fullmatch(r"spare_g\d+_(low|tie)\d+", net) and design.nets[net]}
    for net in sorted(named - driven):
        drivers = [entry[0] for entry in design.nets[net] if entry[2] == "OUTPUT"]
        if not any(driver in used for driver in drivers):
            problems.append(f"{net} not driven by an unused spare tie cell")

    most = 0
    for net in sorted(driven):
        drivers = [entry for entry in design.nets[net] if entry[2] == "OUTPUT"]
        loads = [entry for entry in design.nets[net] if entry[2] != "OUTPUT"]
        strangers = [entry[0] for entry in design.nets[net] if not entry[0].startswith("spare_")]
        most = max(most, len(loads))
        if len(drivers) != 1:
            problems.append(f"{net} has {len(drivers)} drivers")
        if strangers:
            problems.append(f"{net} reaches {len(strangers)} functional pins ({first(strangers)})")
        if design.ports[net]:
            problems.append(f"{net} reaches port {design.ports[net][0][0]}")
        if len(loads) > MAX_TIE_LOADS:
            problems.append(f"{net} drives {len(loads)} pins")
    if not cells:
        problems.append("no unused spare tie cells found")
    reason = f"{len(problems)} problems: {first(problems)}" if problems else ""
    return f"{len(driven)}", reason, [f"{len(driven)} tie nets, at most {most} loads each (limit {MAX_TIE_LOADS})"]


def scan_reach(net, design, origin):
    """Flop scan inputs and scan ports on net or behind buffers and inverters on it."""
    reached = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net == "-":
            continue
        seen.add(net)
        reached += [port for port, _ in design.ports[net] if SCAN_PORTS.fullmatch(port)]
        for inst, pin, _ in design.nets[net]:
            if inst == origin:
                continue
            if pin == "SCD":
                reached.append(f"{inst}/SCD")
                continue
            master = design.instances[inst]["master"] if inst in design.instances else ""
            for prefix, (input_pin, output_pin) in PASS_THROUGH.items():
                if master.startswith(prefix) and pin in (input_pin, output_pin):
                    other = output_pin if pin == input_pin else input_pin
                    stack.append(design.pins[inst].get(other, "-"))
    return reached


def check_scan(spares, design):
    chained = []
    flops = 0
    for name, spare in spares.items():
        if spare["kind"] != "flop" or name not in design.instances:
            continue
        flops += 1
        for pin in ("SCD", "SCE", "Q"):
            net = design.spare_pins.get(name, {}).get(pin, (None, "-"))[1]
            reached = scan_reach(net, design, name)
            if reached:
                chained.append(f"{name}/{pin} reaches {reached[0]}")
    reason = f"{len(chained)} spare flop pins on a scan path ({first(chained)})" if chained else ""
    return f"{flops}", reason


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def reach(spares, used, design):
    """For each kind: the farthest functional cell from its nearest unused spare, as (um, cell, spare, left)."""
    functional = [name for name, inst in design.instances.items()
                  if inst["status"] in PLACED and not name.startswith("spare_")
                  and not inst["type"].startswith("BLOCK") and inst["type"] not in ("CORE_SPACER", "CORE_WELLTAP")]
    kinds = list(dict.fromkeys(spare["kind"] for spare in spares.values()))
    if not functional:
        return kinds, {}, 0
    cells = numpy.array([centre(design.instances[name]["box"]) for name in functional])
    result = {}
    for kind in kinds:
        left = [name for name, spare in spares.items()
                if spare["kind"] == kind and name not in used and name in design.instances]
        if not left:
            result[kind] = None
            continue
        points = numpy.array([centre(design.instances[name]["box"]) for name in left])
        nearest = numpy.empty(len(cells))
        which = numpy.empty(len(cells), dtype=int)
        for start in range(0, len(cells), 4096):
            block = cells[start:start + 4096]
            distance = numpy.abs(block[:, None, 0] - points[None, :, 0]) + numpy.abs(block[:, None, 1] - points[None, :, 1])
            which[start:start + len(block)] = distance.argmin(axis=1)
            nearest[start:start + len(block)] = distance.min(axis=1)
        worst = int(nearest.argmax())
        result[kind] = (nearest[worst] / design.dbu, functional[worst], left[which[worst]], len(left))
    return kinds, result, len(functional)


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="database (.odb) with spare cells")
    parser.add_argument("--list", required=True, help="spares.txt written by flow/spares.tcl")
    parser.add_argument("--used", default="", help="spare cells taken by an ECO, comma-separated")
    parser.add_argument("--used-file", help="file naming the spare cells taken by an ECO")
    parser.add_argument("--work", default=str(ROOT / "build/checks/spare_check"))
    options = parser.parse_args()
    passed = failed = 0

    def item(name, figure, reason="", notes=()):
        nonlocal passed, failed
        if reason:
            failed += 1
            print(f"FAIL {name} {figure} {reason}")
        else:
            passed += 1
            print(f"PASS {name} {figure}")
        for note in notes:
            print(f"     {note}")

    try:
        spares = read_list(options.list)
        used = read_used(options, spares)
        design = read_dump(dump_database(options.database, Path(options.work)))
    except (CheckError, OSError) as error:
        item("spare_input", "-", str(error))
        print(f"spare_check: {passed} passed, {failed} failed")
        return 1

    # spare cells by kind
    kinds = list(dict.fromkeys(spare["kind"] for spare in spares.values()))
    print(f"{'kind':<6} {'master':<18} {'count':>6} {'groups':>7} {'used':>5}")
    for kind in kinds:
        members = [name for name, spare in spares.items() if spare["kind"] == kind]
        masters = sorted({spares[name]["master"] for name in members})
        groups = len({spares[name]["group"] for name in members})
        print(f"{kind:<6} {','.join(masters):<18} {len(members):>6} {groups:>7} {len(used.intersection(members)):>5}")
    present = [design.instances[name] for name in spares if name in design.instances]
    area = sum((inst["box"][2] - inst["box"][0]) * (inst["box"][3] - inst["box"][1]) for inst in present)
    groups = len({spare["group"] for spare in spares.values()})
    print(f"spare cells: {len(present)} in {groups} groups, {area / design.dbu ** 2:.1f} um2, {len(used)} used")
    print()

    item("spare_present", *check_present(spares, design))
    item("spare_place", *check_place(spares, used, design))
    item("spare_inputs", *check_inputs(spares, used, design))
    item("spare_outputs", *check_outputs(spares, used, design))
    item("spare_ties", *check_ties(spares, used, design))
    item("spare_scan", *check_scan(spares, design))

    # distance to the nearest unused spare of each kind
    kinds, result, count = reach(spares, used, design)
    print()
    if not count:
        print("reach: no placed functional cells, distances not measured")
    else:
        print(f"reach from {count} placed functional cells, Manhattan between cell centres")
        width = max([4] + [len(entry[1]) for entry in result.values() if entry])
        print(f"{'kind':<6} {'left':>5} {'longest um':>11}  {'cell':<{width}}  nearest spare")
        for kind in kinds:
            if result[kind] is None:
                print(f"{kind:<6} {0:>5} {'-':>11}  none left")
                continue
            distance, cell, spare, left = result[kind]
            print(f"{kind:<6} {left:>5} {distance:>11.1f}  {cell:<{width}}  {spare}")

    print(f"spare_check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
