#!/usr/bin/env python3
"""The worst setup paths of the functional mode at the slow corner and the worst hold path of a sign-off run, with the stages that dominate them."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)*)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
TIMED = re.compile(r"^\s*(?:-?\d+(?:\.\d+)?\s+)*?(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?(?P<what>[a-z].*)$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(text):
    lines = text.splitlines()
    start = re.search(r"^Startpoint:\s+(\S+)", text, re.M)
    end = re.search(r"^Endpoint:\s+(\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack\s+\((\w+)\)", text, re.M)
    arrival_at = next((index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time")), None)
    if not (start and end and slack) or arrival_at is None:
        return None

    # launch side: the clock up to the startpoint, then the data path
    points = []
    edge_time = None
    for line in lines[:arrival_at]:
        pin = PIN.match(line)
        if pin:
            numbers = pin.group("numbers").split()
            if len(numbers) < 2:
                continue
            points.append((pin.group("pin"), pin.group("cell"), float(numbers[-2]), float(numbers[-1])))
        elif edge_time is None and (timed := TIMED.match(line)) and timed.group("what").startswith("clock "):
            edge_time = float(timed.group("time"))
    name = start.group(1)
    first = next((index for index, point in enumerate(points) if instance(point[0]) == name or point[0] == name), None)
    if first is None:
        return None
    launch_clock = points[first][3] - (edge_time or 0.0) if points[first][1] != "in" else None
    stages = points[first + 1:]
    shows_inputs = any(instance(a[0]) == instance(b[0]) for a, b in zip(stages, stages[1:]))

    # capture side: the clock at the endpoint, and the check that the path ends in
    capture_clock, capture_edge = None, None
    for line in lines[arrival_at + 1:]:
        pin = PIN.match(line)
        timed = TIMED.match(line)
        if pin and instance(pin.group("pin")) == end.group(1):
            numbers = pin.group("numbers").split()
            if len(numbers) >= 2 and capture_edge is not None:
                capture_clock = float(numbers[-1]) - capture_edge
        elif timed and capture_edge is None and timed.group("what").startswith("clock "):
            capture_edge = float(timed.group("time"))
    external = {side: float(found.group(1)) for side in ("input", "output")
                if (found := re.search(rf"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[\^v]\s+)?{side} external delay", text, re.M))}
    check = re.search(r"library (\w+) time", text)
    if check:
        kind = check.group(1)
    elif "output external delay" in text:
        kind = "output"
    else:
        kind = "max_delay" if "max_delay" in text or "path delay" in text else "path"
    return {"start": name, "end": end.group(1), "slack": float(slack.group(1)), "state": slack.group(2), "kind": kind,
            "launch_clock": launch_clock, "capture_clock": capture_clock, "external": external, "stages": stages, "shows_inputs": shows_inputs}


def read_paths(path):
    if not path.is_file():
        raise FileNotFoundError(f"no report {path}")
    text = path.read_text()
    chunks = re.split(r"(?m)^(?=Startpoint:)", text)[1:]
    paths = [parse_path(chunk) for chunk in chunks]
    if not chunks or None in paths:
        held = "no path" if not chunks else f"{paths.count(None)} of {len(chunks)} paths without a data arrival or slack"
        raise ValueError(f"{path} holds {held}, so the worst paths cannot be read from it")
    return paths


def describe(path, stages_shown):
    notes = []
    if path["launch_clock"] is not None:
        notes.append(f"launch clock {path['launch_clock']:.3f}")
    if path["capture_clock"] is not None:
        notes.append(f"capture clock {path['capture_clock']:.3f}")
    notes += [f"{side} delay {abs(delay):.3f}" for side, delay in path["external"].items()]
    count = len(path["stages"])
    notes.append(f"{count} stage{'s' if count != 1 else ''}")
    head = f"  {path['slack']:+.4f} ns {path['kind']:8s} {path['start']} -> {path['end']} ({', '.join(notes)})"
    stages = sorted(path["stages"], key=lambda stage: -stage[2])[:stages_shown]
    return [head, "      " + ", ".join(f"{pin} ({cell}) {delay:.4f}" for pin, cell, delay, _ in stages)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, nargs="?", default=Path("build/signoff/skara_ttcm"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--setup", type=int, default=3, help="setup paths to show")
    parser.add_argument("--stages", type=int, default=3, help="largest stage delays to show on each path")
    args = parser.parse_args()
    timing = args.run / "timing"

    try:
        setup_report = timing / args.mode / args.corner / "setup.rpt"
        setup = sorted(read_paths(setup_report), key=lambda path: path["slack"])
        hold_reports = sorted(timing.glob("*/*/hold.rpt"))
        if not hold_reports:
            raise FileNotFoundError(f"no hold.rpt under {timing}")
        hold = sorted(((path["slack"], report, path) for report in hold_reports for path in read_paths(report)),
                      key=lambda item: item[0])
    except (OSError, ValueError) as error:
        print(f"FAIL worst_paths {error}")
        return 1

    print(f"setup, {args.mode} mode, {args.corner}: {min(args.setup, len(setup))} worst of the "
          f"{len(setup)} paths in {setup_report.relative_to(args.run)}")
    for path in setup[:args.setup]:
        print("\n".join(describe(path, args.stages)))
    _, report, worst = hold[0]
    mode, corner = report.parent.parent.name, report.parent.name
    print(f"hold, worst of {len(hold_reports)} reports of every mode and corner: {mode} mode, {corner} ({report.relative_to(args.run)})")
    print("\n".join(describe(worst, args.stages)))
    if not any(path["shows_inputs"] for path in setup[:args.setup] + [worst]):
        print("Each stage delay is taken at a cell's output and includes the wire into that cell, because the reports "
              "leave out input pins; the endpoint's own delay is its input wire.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
