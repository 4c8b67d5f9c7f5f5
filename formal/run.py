#!/usr/bin/env python3

import concurrent.futures
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
OUT = ROOT / "build" / "formal"
JOBS = 4
LIMIT = 900

# sby file, task, expected status
TASKS = [
    ("copy.sby", "bmc", "PASS"),
    ("copy.sby", "prove", "PASS"),
    ("copy.sby", "hold", "FAIL"),
    ("metric.sby", "forward", "PASS"),
    ("metric.sby", "backward", "PASS"),
    ("core.sby", "forward", "PASS"),
    ("core.sby", "forward_cover", "PASS"),
    ("core.sby", "backward", "PASS"),
    ("core.sby", "backward_cover", "PASS"),
    ("core.sby", "descending", "FAIL"),
    ("ring.sby", "original", "PASS"),
    ("ring.sby", "mutant", "FAIL"),
    ("ring.sby", "reset_mutant", "FAIL"),
    ("ring.sby", "cover", "PASS"),
    ("gate_permute.sby", "prove", "PASS"),
    ("gate_permute.sby", "cover", "PASS"),
    ("gate_permute.sby", "narrow", "FAIL"),
    ("gate_input.sby", "prove", "PASS"),
    ("gate_input.sby", "cover", "PASS"),
    ("gate_input.sby", "narrow", "FAIL"),
    ("gate_output.sby", "prove", "PASS"),
    ("gate_output.sby", "cover", "PASS"),
    ("gate_output.sby", "narrow", "FAIL"),
    ("gate_groups.sby", "prove", "PASS"),
    ("gate_groups.sby", "cover", "PASS"),
    ("gate_groups.sby", "narrow", "FAIL"),
    ("gate_engine.sby", "cover", "PASS"),
    ("gate_engine.sby", "narrow", "FAIL"),
]


def run(sby, task, expected):
    name = f"{pathlib.Path(sby).stem}_{task}"
    workdir = OUT / name
    start = time.monotonic()
    with open(OUT / f"{name}.log", "w") as log:
        result = subprocess.run(
            ["timeout", "--kill-after=30", str(LIMIT), "sby", "-f", "-d", str(workdir), sby, task],
            cwd=FORMAL, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # a time-out, a crash or a missing status file is never taken as the expected result
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() and status_file.read_text().strip() else "NONE"
    if result.returncode == 124:
        status = "TIMEOUT"
    good = result.returncode == 0 and status == expected
    return name, expected, status, seconds, good


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(lambda entry: run(*entry), TASKS))

    lines = [f"{'task':<22} {'expected':<9} {'status':<9} {'seconds':>8}  verdict"]
    for name, expected, status, seconds, good in results:
        lines.append(f"{name:<22} {expected:<9} {status:<9} {seconds:8.1f}  {'ok' if good else 'WRONG'}")
    failed = sum(1 for result in results if not result[4])
    lines.append(f"proofs: {len(results) - failed} as expected, {failed} not")
    report = "\n".join(lines) + "\n"
    (OUT / "summary.txt").write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
