#!/usr/bin/env python3
"""Trace the scan chains of a skara_ttcm netlist and shift a pattern through each in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9
PASS_THROUGH = {"sg13g2_buf_": ("A", "X", 0), "sg13g2_dlygate": ("A", "X", 0), "sg13g2_inv_": ("A", "Y", 1)}


class CheckError(Exception):
    pass


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on the path")


def require_icarus():
    """Icarus 12 left the models' delayed timing-check nets undriven, so every output read x."""
    require_tool("iverilog")
    require_tool("vvp")
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.search(r"version (\d+)", banner)
    if not version or int(version.group(1)) < 13:
        raise CheckError(f"Icarus 13 or later is needed, found: {banner.splitlines()[0] if banner else 'nothing'}")


def netlist_from(path, work):
    """A Verilog netlist for path, written by OpenROAD when path is a database."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    if path.suffix != ".odb":
        return path
    require_tool("openroad")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / (path.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


def cell_models(work):
    """Run-time copies of the kit's models in which every flop and latch output has 1 ns of delay.

    With zero-delay outputs, Icarus lets a flop deep in the clock tree capture the new value of a
    flop nearer the root in the same edge, so scan bits are lost. The SRAMs use their functional models.
    """
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v",
               srams / "RM_IHPSG13_1P_512x16_c2_bm_bist.v", srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               srams / "RM_IHPSG13_2P_512x32_c2_bm_bist.v", srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"{source} not found")
    text = sources[0].read_text()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
    if count < 20:
        raise CheckError(f"only {count} flop outputs found in {sources[0]}")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(delayed)
    return [copy] + sources[1:]


def parse_netlist(netlist):
    """Instances as {name: (cell, {pin: net})} and the loads of each net as {net: [(name, pin)]}."""
    text = Path(netlist).read_text()
    if not re.search(r"^\s*module\s+skara_ttcm\b", text, re.M):
        raise CheckError(f"{netlist} holds no module skara_ttcm")
    instances = {}
    loads = defaultdict(list)
    body = text[text.index(");", text.index("module skara_ttcm")) + 2:]
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    if not instances:
        raise CheckError(f"no cells read from {netlist}")
    return instances, loads


def pass_through(cell):
    for prefix, pins in PASS_THROUGH.items():
        if cell.startswith(prefix):
            return pins
    return None


def scan_ends(net, instances, loads):
    """The scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            ends.append(("port", int(port.group(1)), parity))
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if pin == "SCD":
                ends.append(("flop", name, parity))
                continue
            through = pass_through(cell)
            if through and pin == through[0] and pins.get(through[1]):
                stack.append((pins[through[1]], parity ^ through[2]))
    return ends


def trace_chains(instances, loads):
    """Each chain as (flops, inverted) from scan_in[k] to scan_out[k], and the scan flops off the chains.

    Spare flops (spare_ names) are meant to be off the chains and are returned apart from the stray ones.
    """
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    on_chain = set()
    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        if not loads.get(net):
            raise CheckError(f"chain {index}: port scan_in[{index}] drives nothing")
        flops = []
        parity = 0
        while True:
            ends = scan_ends(net, instances, loads)
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                found = ", ".join(str(end[1]) for end in ends[:4]) or "nothing"
                raise CheckError(f"chain {index}: after {where} the chain reaches {found}")
            kind, target, step = ends[0]
            parity ^= step
            if kind == "port":
                if target != index:
                    raise CheckError(f"chain {index} ends on scan_out[{target}]")
                break
            if target in on_chain:
                raise CheckError(f"chain {index}: {target} is reached twice")
            if target in spares:
                raise CheckError(f"chain {index} reaches spare flop {target}")
            on_chain.add(target)
            flops.append(target)
            pins = instances[target][1]
            if pins.get("Q"):
                net = pins["Q"]
            elif pins.get("Q_N"):
                net = pins["Q_N"]
                parity ^= 1
            else:
                raise CheckError(f"chain {index}: {target} has no output connected")
        chains.append((flops, parity))
    stray = sorted(scan_flops - on_chain - spares)
    return chains, stray, spares


def simulate(netlist, chains, work, seed):
    require_icarus()
    binary = work / "scan_shift.vvp"
    testbench = ROOT / "tb/scan/scan_shift_tb.v"
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(binary),
                       str(testbench), str(netlist)] + [str(model) for model in cell_models(work)]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=1200)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed:\n{result.stderr[-3000:]}")
    lengths = ",".join(str(len(flops)) for flops, _ in chains)
    invert = "".join(str(parity) for _, parity in reversed(chains))
    run_command = ["vvp", "-n", str(binary), f"+lengths={lengths}", f"+invert={invert}", f"+seed={seed}"]
    (work / "scan_shift.cmd").write_text(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=3600)
    (work / "scan_shift.log").write_text(result.stdout + result.stderr)
    rows = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", line.strip())
        if match:
            rows[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if result.returncode != 0 or "DONE" not in result.stdout.split() or len(rows) != CHAINS:
        raise CheckError(f"the simulation did not finish, see {work / 'scan_shift.log'}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed database (.odb) or Verilog netlist")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    work = Path(options.work)
    start = time.time()

    try:
        netlist = netlist_from(options.design, work)
        instances, loads = parse_netlist(netlist)
        chains, stray, spares = trace_chains(instances, loads)
        rows = simulate(netlist, chains, work, options.seed)
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"scan shift: {error}")
        print("scan shift: 0 of 9 chains pass")
        return 1

    passed = 0
    print(f"{'chain':>5} {'clock':>8} {'length':>7} {'checked':>8} {'errors':>7}  result")
    for index, (flops, parity) in enumerate(chains):
        length, checked, errors, first = rows[index]
        good = errors == 0 and checked > length and length == len(flops)
        passed += good
        clock = "ring_clk" if index == 8 else "clk"
        note = "" if good else f" (first mismatch at shift {first})"
        inverted = ", inverting" if parity else ""
        print(f"{index:>5} {clock:>8} {length:>7} {checked:>8} {errors:>7}  {'pass' if good else 'FAIL'}{inverted}{note}")
    if stray:
        print(f"scan shift: {len(stray)} scan flops lie on no chain, first {stray[0]}")
    print(f"scan shift: {len(spares)} spare flops left off the chains")
    print(f"scan shift: {sum(len(flops) for flops, _ in chains)} flops traced, {time.time() - start:.0f} s")
    print(f"scan shift: {passed} of {CHAINS} chains pass")
    return 0 if passed == CHAINS and not stray else 1


if __name__ == "__main__":
    sys.exit(main())
