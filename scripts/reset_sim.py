#!/usr/bin/env python3
"""Four-state reset simulation of a skara_ttcm netlist in Icarus, every flop starting at x."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import ROOT, CheckError, cell_models, netlist_from, require_icarus


def simulate(netlist, work):
    require_icarus()
    binary = work / "reset_sim.vvp"
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "reset_tb", "-o", str(binary),
                       str(ROOT / "tb/scan/reset_tb.v"), str(netlist)] + [str(model) for model in cell_models(work)]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=1200)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed:\n{result.stderr[-3000:]}")
    run_command = ["vvp", "-n", str(binary)]
    (work / "reset_sim.cmd").write_text(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=1800)
    (work / "reset_sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout.split():
        raise CheckError(f"the simulation did not finish, see {work / 'reset_sim.log'}")
    return result.stdout


def field(output, pattern):
    match = re.search(pattern, output, re.M)
    if not match:
        raise CheckError(f"no line matching '{pattern}' in the simulation output")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) or Verilog netlist")
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_sim"))
    options = parser.parse_args()
    work = Path(options.work)
    start = time.time()

    try:
        netlist = netlist_from(options.design, work)
        output = simulate(netlist, work)
        power_up = field(output, r"^POWERUP in_ready (\S) out_valid (\S) ring_out (\S)$")
        asserted = field(output, r"^ASSERTED in_ready (\S) out_valid (\S)$")
        samples = int(field(output, r"^SAMPLES (\d+)$")[0])
        unknown = int(field(output, r"^UNKNOWN (\d+)$")[0])
        wrong = int(field(output, r"^WRONG (\d+)$")[0])
        ready, limit = (float(value) for value in field(output, r"^READY (-?[\d.]+) LIMIT ([\d.]+)$"))
        final = field(output, r"^FINAL in_ready (\S) out_valid (\S) out_data (\S+) ring_out (\S) scan_out (\S+)$")
        data_unknown = int(field(output, r"^DATA_UNKNOWN (\d+)$")[0])
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"reset sim: {error}")
        print("reset sim: FAIL")
        return 1

    failures = []
    if asserted != ("0", "0"):
        failures.append(f"in_ready {asserted[0]}, out_valid {asserted[1]} after the reset was asserted and before a clock edge")
    if samples < 100:
        failures.append(f"only {samples} samples taken")
    if unknown:
        failures.append(f"in_ready or out_valid x or z at {unknown} of {samples} samples after the reset")
    if wrong:
        failures.append(f"in_ready or out_valid wrong at {wrong} samples (high in reset, out_valid high, or in_ready falling while idle)")
    if ready < 0:
        failures.append("in_ready never rose after the reset")
    elif ready > limit:
        failures.append(f"in_ready rose {ready:.1f} ns after the release, later than {limit:.1f} ns")

    print(f"power-up, before the reset: in_ready {power_up[0]}, out_valid {power_up[1]}, ring_out {power_up[2]}")
    print(f"with the reset asserted, before a clock edge: in_ready {asserted[0]}, out_valid {asserted[1]}")
    print(f"control outputs sampled at {samples} falling clk edges from the reset on: {unknown} x or z, {wrong} wrong")
    if ready >= 0:
        print(f"in_ready rose {ready:.1f} ns after the reset release (limit {limit:.1f} ns)")
    print(f"at the end: in_ready {final[0]}, out_valid {final[1]}, out_data {final[2]}, ring_out {final[3]}, scan_out {final[4]}")
    print("ring_out and out_data are data: ring_out follows the unreset ring chain, out_data is not judged while out_valid is 0"
          + (f", and was x at {data_unknown} valid samples" if data_unknown else ""))
    if data_unknown:
        failures.append(f"out_data x while out_valid was high at {data_unknown} samples")
    for failure in failures:
        print(f"reset sim: {failure}")
    print(f"reset sim: {time.time() - start:.0f} s")
    print(f"reset sim: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
