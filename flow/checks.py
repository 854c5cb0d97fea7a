#!/usr/bin/env python3
"""Run the CI suite as named checks and count them."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import threading
import time

# Time-out of each check in seconds. CI alone on a clean clone of 4b825a9
# took 13 s for lint, 116 s for the model tests, 102 s for the flow scripts,
# 527 s for the slowest unit testbench (the lookup path's), 883 s for
# synthesis, 1,151 s for the top-level testbench and 701 s for the planted
# bugs. Every limit is at least three times the time of CI alone, and a check
# without a figure gets the largest.
TIMEOUT = 90 * 60
TIMEOUTS = {
    "lint": 600,
    "pins": 600,
    "model": 600,
    "flow-settings": 300,
    "flow-scripts": 900,
    "top": TIMEOUT,
    "planted-bugs": TIMEOUT,
    "unit-parser": 40 * 60,
    "synth": 45 * 60,
    "pack": 600,
    "board-reset": 600,
    "reset-uses": 300,
}
UNIT_TIMEOUT = 30 * 60
lock = threading.Lock()


def time_out(name):
    if name in TIMEOUTS:
        return TIMEOUTS[name]
    return UNIT_TIMEOUT if name.startswith("unit-") else TIMEOUT


def check_list(build, units):
    """Return (name, required files, command) for every check, in order."""
    checks = [
        ("lint", [], ["make", "-s", "lint", f"BUILD={build}"]),
        ("pins", ["scripts/pinplan.py", "scripts/check_lpf.py", "constraints/dpf.lpf"],
         ["bash", "flow/check_pins.sh", f"{build}/test/pins"]),
        ("model", ["tests/model"],
         [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/model"]),
        ("top", ["scripts/run_tb.py", "tb/dpf_tb.sv"],
         [sys.executable, "scripts/run_tb.py", "--suite", "ci"]),
        ("flow-settings", ["scripts/check_flow.py"],
         [sys.executable, "scripts/check_flow.py"]),
        ("flow-scripts", ["tests/flow"],
         [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/flow"]),
        ("planted-bugs", ["scripts/plant_bugs.py", "tests/planted_bugs.csv"],
         [sys.executable, "scripts/plant_bugs.py", "run"]),
        ("board-reset", ["tb/board_reset/run.sh"],
         ["bash", "tb/board_reset/run.sh", f"{build}/test/board_reset"]),
    ]
    for unit in units:
        script = f"tb/unit/{unit}/run.sh"
        checks.append((f"unit-{unit}", [script], ["bash", script]))
    return checks


def run(name, required, command, build, report):
    log_path = f"{build}/test/{name}.log"
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    missing = [path for path in required if not os.path.exists(path)]
    if missing:
        report(name, False, 0.0, f"missing {' '.join(missing)}")
        return False

    start = time.time()
    limit = time_out(name)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=limit)
            ok, note = result.returncode == 0, f"status {result.returncode}"
        except subprocess.TimeoutExpired:
            ok, note = False, f"timed out after {limit} s"
        except OSError as error:
            ok, note = False, str(error)
    report(name, ok, time.time() - start, f"{note}, log {log_path}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--units", default="mac parser evaluator lookup return mgmt flash")
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    checks = check_list(arguments.build, arguments.units.split())
    total = len(checks) + 3
    results = {}
    done = [0]

    def report(name, ok, seconds, note):
        with lock:
            done[0] += 1
            results[name] = ok
            print(f"[{done[0]}/{total}] {name}: {'PASS' if ok else 'FAIL'} "
                  f"({seconds:.0f} s, {note})", flush=True)
            if not ok:
                log_path = f"{arguments.build}/test/{name}.log"
                if os.path.exists(log_path):
                    with open(log_path, errors="replace") as handle:
                        tail = handle.read().splitlines()[-15:]
                    for line in tail:
                        print(f"    {name}| {line}", flush=True)

    # Synthesis then packing, beside the other checks, and the uses of the reset
    # synchronizers in the synthesized netlist
    def implementation():
        build = arguments.build
        ok = run("synth", [], ["make", "-s", "synth", f"BUILD={build}"], build, report)
        if ok:
            run("reset-uses", ["scripts/crossing_report.py"],
                [sys.executable, "scripts/crossing_report.py", "--netlist", f"{build}/synth/dpf_top.json",
                 "--resets-only"], build, report)
            run("pack", [], ["make", "-s", "pack", f"BUILD={build}"], build, report)
        else:
            report("reset-uses", False, 0.0, "synthesis failed")
            report("pack", False, 0.0, "synthesis failed")

    print(f"checks: {total} checks, build folder {arguments.build}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(implementation)]
        futures += [pool.submit(run, name, required, command, arguments.build, report)
                    for name, required, command in checks]
        for future in futures:
            future.result()

    passed = sum(results.values())
    failed = len(results) - passed
    for name in [c[0] for c in checks] + ["synth", "reset-uses", "pack"]:
        print(f"  {name:20} {'passed' if results.get(name) else 'FAILED'}")

    # Show the listed misses, which run in their checks but do not fail them
    for name in [c[0] for c in checks]:
        log_path = f"{arguments.build}/test/{name}.log"
        if os.path.exists(log_path):
            with open(log_path, errors="replace") as handle:
                for text in handle:
                    if text.startswith("MISS "):
                        print(f"  listed miss in {name}: {text[5:].rstrip()}")
    line = f"{passed} passed, {failed} failed"
    with open(f"{arguments.build}/test/summary.txt", "w") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
