# Crossing report on small routed designs

import pytest

from conftest import Netlist, run_script, write_json

SCRIPT = "scripts/crossing_report.py"
FAST = "$glbnet$fast_clk$TRELLIS_IO_IN"
SLOW = "$glbnet$slow_clk$TRELLIS_IO_IN"


RESET_SOURCE = "rtl/common/reset_sync.sv:14.3"


def reset_flop(netlist, name, clock, data, output, reset, srmode="ASYNC", regset="SET", source=True):
    netlist.cell(name, "TRELLIS_FF", {"CLK": clock, "LSR": reset, "DI": data}, {"Q": output},
                 {"CLKMUX": "CLK", "LSRMUX": "LSR", "CEMUX": "1", "REGSET": regset, "SRMODE": srmode})
    if source:
        netlist.cells[name]["attributes"]["src"] = RESET_SOURCE


def reset_synchronizer(netlist, prefix="lane[0].filter.mac.stop_sync", clock=FAST, request="stop_request"):
    """Three flops of a reset synchronizer, its output on the net <prefix>.rst."""
    reset_flop(netlist, f"{prefix}.chain0", clock, "constant_zero", f"{prefix}.chain0_q", request)
    reset_flop(netlist, f"{prefix}.chain1", clock, f"{prefix}.chain0_q", f"{prefix}.chain1_q", request)
    reset_flop(netlist, f"{prefix}.chain2", clock, f"{prefix}.chain1_q", f"{prefix}.rst", request)
    netlist.cells[f"{prefix}.chain0"]["connections"]["DI"] = ["0"]
    return f"{prefix}.rst"


def two_clock_netlist():
    netlist = Netlist()
    reset = reset_synchronizer(netlist)
    reset_flop(netlist, "lane[0].filter.mac.held", FAST, "in_data", "held_q", reset, regset="RESET",
               source=False)
    netlist.flop("lane[0].filter.mac.launch", FAST, "in_data", "launch_q")
    netlist.lut("lane[0].filter.mac.gate", ["launch_q"], "gated")
    netlist.flop("lane[0].filter.parse.capture", SLOW, "gated", "capture_q")
    netlist.flop("lane[0].filter.parse.local", SLOW, "capture_q", "local_q")
    return netlist


def path(source, sink, delays, start="lane[0].filter.mac.launch", end="lane[0].filter.parse.capture"):
    steps = []
    kinds = ["clk-to-q"] + ["routing"] * (len(delays) - 2) + ["setup"]
    for kind, delay in zip(kinds, delays):
        steps.append({"type": kind, "delay": delay, "from": {"cell": start, "port": "Q", "loc": [1, 1]},
                      "to": {"cell": end, "port": "M", "loc": [2, 2]}})
    return {"from": source, "to": sink, "path": steps}


def report(crossing_delays, sections=("fmax", "critical_paths", "detailed_net_timings")):
    data = {
        "fmax": {FAST: {"achieved": 300.0, "constraint": 125.0}, SLOW: {"achieved": 200.0, "constraint": 100.0}},
        "critical_paths": [
            path(f"posedge {SLOW}", f"posedge {SLOW}", [0.4, 2.0, 0.1]),
            path("<async>", f"posedge {FAST}", [0.0, 1.5, 0.1]),
        ] + [path(f"posedge {FAST}", f"posedge {SLOW}", delays) for delays in crossing_delays],
        "detailed_net_timings": [
            {"driver": "lane[0].filter.mac.launch", "event": f"posedge {FAST}", "net": "launch_q", "port": "Q",
             "endpoints": [{"cell": "lane[0].filter.mac.gate", "port": "A", "event": f"posedge {SLOW}",
                            "delay": [1.0, 1.2]}]},
        ],
        "utilization": {},
    }
    return {key: value for key, value in data.items() if key in sections or key == "utilization"}


LISTED = [["fast_clk", "slow_clk", r"^lane\[0\]\.filter\.parse\.", "", "test crossing into the parser"]]


def run(tmp_path, netlist, report_data, log=None, listed=LISTED):
    arguments = ["--report", write_json(tmp_path / "report.json", report_data),
                 "--netlist", write_json(tmp_path / "routed.json", netlist.data()),
                 "--listed", write_json(tmp_path / "listed.json", listed),
                 "--output", tmp_path / "crossings.txt"]
    if log is not None:
        (tmp_path / "pnr.log").write_text(log)
        arguments += ["--log", tmp_path / "pnr.log"]
    return run_script(SCRIPT, *arguments)


def routed_log(lines):
    return "Info: Routing complete.\n" + "".join(f"Info: Max delay {line}\n" for line in lines)


def test_crossing_below_the_faster_period_passes(tmp_path):
    code, output = run(tmp_path, two_clock_netlist(), report([[0.4, 3.0, 0.1]]))
    assert code == 0
    assert "fast_clk                 slow_clk                     3.500    8.000     4.500  pass" in output
    assert "listed: test crossing into the parser, 1 inputs in lane[0].filter.parse" in output
    assert "1 passed, 0 failed" in (tmp_path / "crossings.txt").read_text()


def test_crossing_over_one_period_fails(tmp_path):
    code, output = run(tmp_path, two_clock_netlist(), report([[0.4, 7.6, 0.1]]))
    assert code == 1
    assert "FAIL" in output and "0 passed, 1 failed" in output


def test_crossing_that_nextpnr_did_not_report_is_unchecked(tmp_path):
    code, output = run(tmp_path, two_clock_netlist(), report([]))
    assert code == 1
    assert "UNCHECKED" in output


def test_missing_report_section_fails(tmp_path):
    code, output = run(tmp_path, two_clock_netlist(), report([[0.4, 3.0, 0.1]], sections=("fmax",)))
    assert code == 1
    assert "no critical_paths section" in output


def test_log_that_agrees_passes(tmp_path):
    log = routed_log([f"posedge {FAST} -> posedge {SLOW} : 3.50 ns", f"<async> -> posedge {FAST}: 1.60 ns"])
    code, _ = run(tmp_path, two_clock_netlist(), report([[0.4, 3.0, 0.1]]), log)
    assert code == 0


def test_log_that_disagrees_fails(tmp_path):
    log = routed_log([f"posedge {FAST} -> posedge {SLOW} : 4.50 ns"])
    code, output = run(tmp_path, two_clock_netlist(), report([[0.4, 3.0, 0.1]]), log)
    assert code == 1
    assert "log gives 4.5 ns" in output


def test_unparsed_log_line_fails(tmp_path):
    log = routed_log([f"posedge {FAST} => posedge {SLOW} 3.50"])
    code, output = run(tmp_path, two_clock_netlist(), report([[0.4, 3.0, 0.1]]), log)
    assert code == 1
    assert "log line" in output


def test_unknown_cell_type_fails(tmp_path):
    netlist = two_clock_netlist()
    netlist.cell("lane[0].filter.mac.mystery", "MYSTERY_CELL", {"A": "launch_q"}, {"Z": "mystery_out"})
    code, output = run(tmp_path, netlist, report([[0.4, 3.0, 0.1]]))
    assert code == 1
    assert "MYSTERY_CELL" in output


def test_lut_ram_written_in_one_domain_and_read_in_another_is_traced(tmp_path):
    netlist = Netlist()
    reset_synchronizer(netlist)
    netlist.flop("lane[0].filter.mac.write_data", FAST, "in_data", "write_q")
    netlist.cell("lane[0].filter.mac.ram", "TRELLIS_COMB", {"WCK": FAST, "WD": "write_q", "A": "read_address"},
                 {"F": "ram_out"}, {"MODE": "DPRAM"})
    netlist.flop("lane[0].filter.parse.read_data", SLOW, "ram_out", "read_q")
    code, output = run(tmp_path, netlist, report([]))
    assert code == 1
    assert "UNCHECKED" in output and "listed: test crossing into the parser, 1 inputs in lane[0].filter.parse" in output


@pytest.mark.parametrize("pin", ["DIA0", "ADB3"])
def test_block_ram_ports_take_their_own_clocks(tmp_path, pin):
    netlist = Netlist()
    reset_synchronizer(netlist)
    netlist.flop("lane[0].filter.mac.source", FAST, "in_data", "source_q")
    netlist.cell("lane[0].filter.parse.ram", "DP16KD", {"CLKA": SLOW, "CLKB": FAST, pin: "source_q"},
                 {"DOB0": "ram_b"})
    code, output = run(tmp_path, netlist, report([]), listed=[] if pin == "ADB3" else LISTED)
    if pin == "DIA0":
        assert code == 1 and "UNCHECKED" in output
    else:
        assert code == 0 and "0 failed" in output


def test_worse_edge_of_a_clock_is_kept(tmp_path):
    data = report([[0.4, 3.0, 0.1]])
    data["critical_paths"].append(path(f"posedge {FAST}", f"negedge {SLOW}", [0.4, 8.0, 0.1]))
    code, output = run(tmp_path, two_clock_netlist(), data)
    assert code == 1
    assert "8.500    8.000    -0.500  FAIL" in output


def test_unlisted_crossing_fails(tmp_path):
    netlist = two_clock_netlist()
    netlist.flop("lane[0].filter.lookup.stray", SLOW, "gated", "stray_q")
    code, output = run(tmp_path, netlist, report([[0.4, 3.0, 0.1]]))
    assert code == 1
    assert "FAIL unlisted crossing captured in lane[0].filter.lookup (1 inputs)" in output


def test_listed_crossing_missing_from_the_netlist_fails(tmp_path):
    listed = LISTED + [["slow_clk", "fast_clk", r"^lane\[0\]\.filter\.mac\.", "", "return toggle"]]
    code, output = run(tmp_path, two_clock_netlist(), report([[0.4, 3.0, 0.1]]), listed=listed)
    assert code == 1
    assert "FAIL listed crossing slow_clk -> fast_clk not found in the netlist: return toggle" in output


def test_wide_block_ram_writes_both_halves_on_port_a(tmp_path):
    netlist = Netlist()
    reset_synchronizer(netlist)
    netlist.flop("lane[0].filter.mac.source", FAST, "in_data", "source_q")
    netlist.cell("lane[0].filter.mac.ram", "DP16KD", {"CLKA": FAST, "CLKB": SLOW, "DIB3": "source_q"},
                 {"DOA0": "ram_a"}, {"DATA_WIDTH_A": "00000000000000000000000000100100",
                                     "DATA_WIDTH_B": "00000000000000000000000000100100"})
    netlist.flop("lane[0].filter.parse.read", SLOW, "ram_a", "read_q")
    code, output = run(tmp_path, netlist, report([]), listed=[])
    assert code == 0 and "0 failed" in output


# Truth tables on inputs A to D: B and not A, and C when A is set, else B
AND_NOT_A = format(sum(1 << i for i in range(16) if not i & 1 and i & 2), "016b")
MUX_A = format(sum(1 << i for i in range(16) if (i >> 2 & 1 if i & 1 else i >> 1 & 1)), "016b")


def reset_uses(tmp_path, netlist):
    return run_script(SCRIPT, "--netlist", write_json(tmp_path / "routed.json", netlist.data()), "--resets-only")


def lut(netlist, name, inputs, output, table):
    netlist.lut(name, inputs, output)
    netlist.cells[name]["parameters"]["INITVAL"] = table


def test_reset_synchronizer_as_resets_passes(tmp_path):
    netlist = Netlist()
    reset = reset_synchronizer(netlist)
    # Asynchronous reset pin, synchronous reset through a LUT, and a flop held in reset
    reset_flop(netlist, "lane[0].filter.mac.state", FAST, "next_state", "state_q", reset, regset="RESET",
               source=False)
    lut(netlist, "lane[0].filter.mac.clear", [reset, "data"], "cleared_data", AND_NOT_A)
    netlist.flop("lane[0].filter.mac.count", FAST, "cleared_data", "count_q")
    lut(netlist, "lane[0].filter.mac.hold", [reset, "load", "hold_q"], "hold_data", MUX_A)
    netlist.flop("lane[0].filter.mac.hold_register", FAST, "hold_data", "hold_q")
    code, output = reset_uses(tmp_path, netlist)
    assert code == 0
    assert "1 asynchronous reset, 1 synchronous reset, 1 held in reset" in output
    assert "1 reset synchronizers, 0 used as data" in output


def test_reset_synchronizer_as_data_fails(tmp_path):
    netlist = Netlist()
    reset = reset_synchronizer(netlist)
    # The output steps a state machine, which moves to a state that depends on its other inputs
    lut(netlist, "lane[0].filter.mac.transmit.next", [reset, "state_q", "other_q"], "next_state", MUX_A)
    netlist.flop("lane[0].filter.mac.transmit.state", FAST, "next_state", "state_q")
    code, output = reset_uses(tmp_path, netlist)
    assert code == 1
    assert "FAIL reset synchronizer output used as data by 1 flops in lane[0].filter.mac.transmit" in output


def test_reset_synchronizer_as_data_fails_the_full_report(tmp_path):
    netlist = two_clock_netlist()
    lut(netlist, "lane[0].filter.mac.transmit.next", ["lane[0].filter.mac.stop_sync.rst", "state_q", "launch_q"],
        "next_state", MUX_A)
    netlist.flop("lane[0].filter.mac.transmit.state", FAST, "next_state", "state_q")
    code, output = run(tmp_path, netlist, report([[0.4, 3.0, 0.1]]))
    assert code == 1
    assert "used as data by 1 flops in lane[0].filter.mac.transmit" in output


def test_netlist_without_reset_synchronizers_fails(tmp_path):
    netlist = Netlist()
    netlist.flop("lane[0].filter.mac.launch", FAST, "in_data", "launch_q")
    code, output = reset_uses(tmp_path, netlist)
    assert code == 1
    assert "no reset synchronizer is found" in output
