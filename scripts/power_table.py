"""Power of the block by group and by unit, from the sign-off power check's files.

Reads report.json (the power check's figures by group), power/instances.tsv (each leaf
instance's internal, switching and leakage power, as the sign-off run computed it on the
workload) and activity/activity.tcl (the workload's toggle rate of each pin) from a sign-off
run folder, and prints two reStructuredText tables:

- by group, as the sign-off run gives them: clock network, sequential cells, combinational
  cells, SRAM macros and leakage;
- by unit: each instance's power summed by its hierarchy (units of the engine one level
  deeper), with clock buffers, dummy loads and clock gates on a row of their own, and the
  unit's flops and those behind a clock gate.

A flop is behind a clock gate when its clock pin toggles at neither clock port's rate.
Usage: python3 scripts/power_table.py RUN_FOLDER
"""
import collections
import json
import re
import sys

folder = sys.argv[1]
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
activity = {}
with open(f"{folder}/activity/activity.tcl") as lines:
    for line in lines:
        found = pattern.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = float(found.group(2))
for port in ("clk", "ring_clk"):
    if port not in activity:
        sys.exit(f"FAIL power_table: no activity for the clock port {port}")
clock_rates = (activity["clk"], activity["ring_clk"])


def group_of(cell, parts):
    if cell.startswith("RM_"):
        return "sram"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "sequential"
    if "lgcp" in cell or any(part.startswith(("clkbuf", "clkload")) for part in parts):
        return "clock"
    return "combinational"


units = collections.defaultdict(collections.Counter)
rows = 0
with open(f"{folder}/power/instances.tsv") as lines:
    header = next(lines).rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"FAIL power_table: unexpected header {header}")
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL power_table: unparsed line {line!r}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = map(float, fields[2:])
        rows += 1
        parts = name.split("/")
        group = group_of(cell, parts)
        unit = "clock buffers and gates" if group == "clock" else "/".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "top level"
        if unit.startswith("u_core/u_engine") and len(parts) > 3:
            unit = "/".join(parts[:3])
        counts = units[unit]
        counts["total"] += total
        counts[group] += internal + switching
        if group == "sequential":
            counts["flops"] += 1
            pin = name.replace("/", ".") + ".CLK"
            if pin not in activity:
                sys.exit(f"FAIL power_table: no activity for {pin}")
            if all(abs(activity[pin] - rate) > 0.01 * rate for rate in clock_rates):
                counts["gated"] += 1
if rows == 0:
    sys.exit("FAIL power_table: no instances")

figures = json.load(open(f"{folder}/report.json")).get("figures", {})
keys = [("clock network", "clock_power_mw"), ("sequential cells", "sequential_power_mw"),
        ("combinational cells", "combinational_power_mw"), ("SRAM macros", "macro_power_mw"),
        ("leakage", "leakage_power_mw")]
missing = [key for _, key in keys + [("total", "power_mw")] if key not in figures]
if missing:
    sys.exit(f"FAIL power_table: report.json has no {', '.join(missing)}")
total = figures["power_mw"]
print(f"Power by group, {total:.2f} mW\n")
print("=======================  ========  =======")
print("group                    mW        share")
print("=======================  ========  =======")
for name, key in keys:
    print(f"{name:23s}  {figures[key]:8.2f}  {100 * figures[key] / total:6.1f}%")
print(f"{'total':23s}  {total:8.2f}  {100.0:6.1f}%")
print("=======================  ========  =======\n")
summed = sum(unit["total"] for unit in units.values()) * 1e3
if abs(summed - total) > 0.001 * total:
    sys.exit(f"FAIL power_table: the instances sum to {summed:.2f} mW, the run gives {total:.2f}")
flops = sum(unit["flops"] for unit in units.values())
gated = sum(unit["gated"] for unit in units.values())
print(f"Power by unit; {gated:,} of {flops:,} flops ({100 * gated / flops:.1f}%) are behind a clock gate\n")
width = max(len(name) for name in units)
rule = f"{'=' * width}  ========  ==========  =============  ======  =======  ======="
print(rule)
print(f"{'unit':{width}s}  total mW  sequential  combinational  SRAM    flops    gated")
print(rule)
for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
    print(f"{name:{width}s}  {unit['total'] * 1e3:8.2f}  {unit['sequential'] * 1e3:10.2f}  {unit['combinational'] * 1e3:13.2f}  {unit['sram'] * 1e3:6.2f}  {unit['flops']:7,d}  {unit['gated']:7,d}")
print(rule)
