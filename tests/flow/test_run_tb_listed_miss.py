# The verdict of a listed miss, run with stand-in simulators

import os
import stat

import pytest

from conftest import ROOT, load

run_tb = load("scripts/run_tb.py", "run_tb")

CASE = "latency_after_long_line_rate_nullable"
LATENCY = "[   704.569 us] port 2 FAIL: chunk 1 result leaves 24.102 us after its last frame, above 20 us"
DATA = ("[   703.001 us] port 1 FAIL: chunk 0 of epoch 1 differs in 1 bytes, first at byte 17: "
        "0x04, expected 0x05")
FRAMING = "[   702.000 us] port 3 FAIL: chunk 0 starts while chunk 7 is open"
TIME_OUT = "[  3000.000 us] board FAIL: time-out after 3000.0 us of simulated time"
HIDDEN = "[   704.569 us] port 2: further failures are counted, not shown"

# Each stand-in prints its lines, then ends as the real testbench does, or not at all
STAND_INS = {
    "latency_only": ([LATENCY, LATENCY.replace("port 2", "port 3")], "TESTBENCH FAIL with 2 failures at 750.000 us"),
    "data": ([DATA], "TESTBENCH FAIL with 1 failures at 750.000 us"),
    "data_and_latency": ([LATENCY, DATA], "TESTBENCH FAIL with 2 failures at 750.000 us"),
    "framing_and_latency": ([FRAMING, LATENCY], "TESTBENCH FAIL with 2 failures at 750.000 us"),
    "simulated_time_out": ([LATENCY, TIME_OUT], "TESTBENCH FAIL with 2 failures at 3000.000 us"),
    "hidden_failures": ([LATENCY, HIDDEN], "TESTBENCH FAIL with 3 failures at 750.000 us"),
    "no_verdict": ([LATENCY], None),
    "passes": ([], "TESTBENCH PASS at 750.000 us"),
}


def stand_in(tmp_path, lines, closing, hang=False):
    text = "#!/bin/sh\n" + "".join(f"echo '{line}'\n" for line in lines)
    if hang:
        # Print a heartbeat for far longer than the wall limit
        text += "for step in $(seq 100); do echo '[ 100.000 us] frames sent'; sleep 0.2; done\n"
    if closing:
        text += f"echo '{closing}'\n"
    text += "exit 0\n" if closing and "PASS" in closing else "exit 1\n"
    path = tmp_path / "dpf_tb"
    path.write_text(text)
    path.chmod(path.stat().st_mode | stat.S_IEXEC)
    return str(path)


def judge(tmp_path, lines, closing, hang=False):
    run_tb.STOP.clear()
    verdict, _, _, failures, _ = run_tb.run_case(
        "listed_miss_stand_in", "verilator", stand_in(tmp_path, lines, closing, hang), str(tmp_path),
        run_tb.NOMINAL, 10, False, 2, 1, [], "flow-test")
    state, verdict = run_tb.judge_listed_miss(CASE, verdict, failures)
    print(state, verdict)
    return state, verdict


def test_latency_line_alone_is_a_miss(tmp_path):
    state, verdict = judge(tmp_path, *STAND_INS["latency_only"])
    assert state == "MISS"
    assert verdict.startswith("listed miss, nullable pages are store-and-forward: FAIL with 2")


@pytest.mark.parametrize("name", ["data", "data_and_latency", "framing_and_latency",
                                  "simulated_time_out", "hidden_failures", "no_verdict", "passes"])
def test_any_other_end_fails(tmp_path, name):
    state, _ = judge(tmp_path, *STAND_INS[name])
    assert state == "FAIL"


def test_wall_clock_time_out_fails(tmp_path):
    state, verdict = judge(tmp_path, [LATENCY], "TESTBENCH FAIL with 1 failures at 750.000 us",
                           hang=True)
    assert state == "FAIL"
    assert "wall-clock time-out" in verdict


@pytest.mark.parametrize("verdict", ["simulator did not exit", "stopped after another case failed"])
def test_a_run_cut_short_fails(verdict):
    state, _ = run_tb.judge_listed_miss(CASE, verdict, [LATENCY])
    assert state == "FAIL"


def test_latency_pattern_matches_the_testbench():
    # The latency failure as tb_port.sv formats it
    with open(os.path.join(ROOT, "tb/tb_port.sv")) as stream:
        source = stream.read()
    assert '"chunk %0d result leaves %0.3f us after its last frame, above 20 us"' in source
    assert '"[%10.3f us] port %0d FAIL: %s"' in source
    assert run_tb.LATENCY_LINE.match(LATENCY)
    assert run_tb.LATENCY_LINE.match("[ 40960.125 us] port 0 FAIL: chunk 12 result leaves "
                                     "20.001 us after its last frame, above 20 us")
    for line in (DATA, FRAMING, TIME_OUT, HIDDEN):
        assert not run_tb.LATENCY_LINE.match(line)
    for _, allowed in run_tb.LISTED_MISSES.values():
        assert allowed is run_tb.LATENCY_LINE
