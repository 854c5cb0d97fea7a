# Wall-clock limits of the release's full-length stages, run with a stand-in testbench runner

import os
import re
import subprocess

from conftest import ROOT

STUB = r'''#!/usr/bin/env python3
import os, sys, time
cases = os.environ["STUB_CASES"].split()
if "--list" in sys.argv:
    for name in cases + ["smoke"]:
        print(f"{name:24s} model case {name}, seed 1, clocks (0, 0, 0, 0, 0), 1000 us")
    sys.exit(0)
name = sys.argv[1]
limit = sys.argv[sys.argv.index("--wall-limit") + 1]
with open(os.environ["STUB_LOG"], "a") as log:
    log.write(f"start {name} {limit} {time.time()}\n")
time.sleep(3)
with open(os.environ["STUB_LOG"], "a") as log:
    log.write(f"end {name} {limit} {time.time()}\n")
sys.exit(1 if name in os.environ.get("STUB_FAIL", "").split() else 0)
'''


def release_parts():
    """The stage helpers, the limit table and the full-length stage of flow/release.sh."""
    with open(os.path.join(ROOT, "flow/release.sh")) as handle:
        text = handle.read()
    helpers = re.search(r"# Run one stage, log it.*?(?=# Implementation)", text, re.DOTALL)
    limits = re.search(r"# Wall-clock limit of each full-length case.*?(?=# Simulation)", text, re.DOTALL)
    assert helpers and limits, "flow/release.sh no longer has its stage helpers and limit table"
    return helpers.group(0) + limits.group(0)


def run_full_stage(tmp_path, cases, fail=()):
    (tmp_path / "scripts").mkdir()
    stub = tmp_path / "scripts" / "run_tb.py"
    stub.write_text(STUB)
    stub.chmod(0o755)
    harness = tmp_path / "harness.sh"
    harness.write_text("set -uo pipefail\nbuild=build\nresults=build/release/results\n"
                       "mkdir -p \"$results\"\n" + release_parts() + "full_runs\n")
    environment = dict(os.environ, STUB_CASES=" ".join(cases), STUB_LOG=str(tmp_path / "runs.log"),
                       STUB_FAIL=" ".join(fail))
    result = subprocess.run(["bash", str(harness)], cwd=tmp_path, capture_output=True, text=True,
                            env=environment, timeout=60)
    print(result.stdout, result.stderr)
    results = {path.name: path.read_text().strip() for path in (tmp_path / "build/release/results").iterdir()}
    log = (tmp_path / "runs.log").read_text().split("\n") if (tmp_path / "runs.log").exists() else []
    events = [line.split() for line in log if line]
    return result.stdout, results, events


def test_each_case_runs_with_its_own_limit_longest_first(tmp_path):
    cases = ["narrow_pages_full", "string_dictionary_full", "line_rate_1bit_full", "nullable_pages_full",
             "nullable_strings_full", "latency_after_longest_chunk_full"]
    output, results, events = run_full_stage(tmp_path, cases)
    limits = {name: int(limit) for kind, name, limit, _ in events if kind == "start"}
    assert limits == {"string_dictionary_full": 20900, "line_rate_1bit_full": 3000, "narrow_pages_full": 1300,
                      "nullable_pages_full": 20900, "nullable_strings_full": 14000,
                      "latency_after_longest_chunk_full": 13300}

    # Check that the case left to the end is the shortest one, started once a slot was free
    ordered = sorted(events, key=lambda event: float(event[3]))
    first_end = next(index for index, event in enumerate(ordered) if event[0] == "end")
    assert [name for kind, name, _, _ in ordered[first_end:] if kind == "start"] == ["narrow_pages_full"]
    assert "nullable_pages_full has no measured time, so it runs with the largest limit, 20900 s" in output
    assert results == {f"full-{name}": "passed" for name in cases}

    # Check that no more than five cases run at once
    running, most = 0, 0
    for kind, *_ in sorted(events, key=lambda event: float(event[3])):
        running += 1 if kind == "start" else -1
        most = max(most, running)
    assert most == 5


def test_failing_case_fails_its_own_stage(tmp_path):
    _, results, _ = run_full_stage(tmp_path, ["narrow_pages_full", "line_rate_1bit_full"],
                                   fail=["narrow_pages_full"])
    assert results == {"full-narrow_pages_full": "FAILED", "full-line_rate_1bit_full": "passed"}


def test_no_full_length_case_fails(tmp_path):
    _, results, events = run_full_stage(tmp_path, [])
    assert results == {"full-runs": "FAILED (scripts/run_tb.py lists no full-length case)"}
    assert events == []
