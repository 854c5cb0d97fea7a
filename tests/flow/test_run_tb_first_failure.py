# The planted-bug check's stop at a case's first failure line, run with a stand-in simulator

import os
import stat
import time

from conftest import ROOT, load

run_tb = load("scripts/run_tb.py", "run_tb")

# Prints one failure line in the testbench's format, then runs on for 20 s
SIMULATOR = """#!/bin/sh
echo "[     1.250 us] port 2 FAIL: data word 1, expected 2"
sleep 20
echo "TESTBENCH FAIL with 1 failures at 9.000 us"
exit 1
"""


def stand_in(tmp_path):
    path = tmp_path / "dpf_tb"
    path.write_text(SIMULATOR)
    path.chmod(path.stat().st_mode | stat.S_IEXEC)
    return str(path)


def run(tmp_path, stop_at_failure):
    run_tb.STOP.clear()
    started = time.time()
    verdict, _, _, failures, _ = run_tb.run_case(
        "first_failure_stand_in", "verilator", stand_in(tmp_path), str(tmp_path),
        run_tb.NOMINAL, 10, False, 60, 1, [], "flow-test", stop_at_failure=stop_at_failure)
    return verdict, failures, time.time() - started


def test_stops_at_first_failure(tmp_path):
    verdict, failures, elapsed = run(tmp_path, True)
    assert verdict.startswith("stopped at its first failure: [     1.250 us] port 2 FAIL:")
    assert elapsed < 10
    assert failures


def test_runs_to_end_without_the_stop(tmp_path):
    verdict, _, elapsed = run(tmp_path, False)
    assert verdict == "FAIL with 1 failures at 9.000 us"
    assert elapsed >= 19


def test_pattern_matches_the_testbench_formats():
    # The two failure formats of the testbench, as their $display writes them
    sources = {
        "tb/dpf_tb.sv": '"[%10.3f us] board FAIL: %s"',
        "tb/tb_port.sv": '"[%10.3f us] port %0d FAIL: %s"',
    }
    for name, text in sources.items():
        with open(os.path.join(ROOT, name)) as stream:
            assert text in stream.read(), f"{name} no longer writes {text}"
    assert run_tb.FAILURE_LINE.match("[  4711.000 us] board FAIL: flash model: error")
    assert run_tb.FAILURE_LINE.match("[     0.008 us] port 3 FAIL: frame 2 is short")
    assert not run_tb.FAILURE_LINE.match("[     0.008 us] port 3: further failures are counted")
    assert not run_tb.FAILURE_LINE.match("TESTBENCH FAIL with 2 failures at 1.000 us")
