#!/usr/bin/env python3
"""Full-length run tables"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from throughput_check import check_port, parse_log  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "testbench", "logs")
CASES = ["line_rate_1bit_full", "string_dictionary_full", "narrow_pages_full",
         "latency_after_longest_chunk_full", "latency_after_long_nullable_full",
         "nullable_1bit_full", "nullable_strings_full",
         "throughput_early_third", "throughput_short_chunks", "latency_after_line_rate",
         "latency_after_long_line_rate", "latency_after_long_line_rate_2bit",
         "latency_after_long_line_rate_nullable", "latency_after_long_line_rate_nullable_groups",
         "mixed_pages_line_rate", "latency_after_run_pages", "latency_after_run_pages_full"]
THROUGHPUT = {"throughput_early_third": ["--single-stall"], "throughput_short_chunks": []}
BEGIN = "<!-- Tables written by scripts/full_runs_record.py from the run logs; do not edit by hand -->"
END = "<!-- End of the written tables -->"
VERDICT_TIME = re.compile(r"^TESTBENCH (PASS|FAIL)(?: with (\d+) failures)? at ([\d.]+) us", re.M)
BUSY_RUN = re.compile(r"^port (\d): longest back-to-back run (\d+) wire bytes in (\d+) frames", re.M)
CUT_DELAY = re.compile(r"^port (\d): (\d+) cut-through frames, \d+ with earlier result bytes, largest start after the host frame ([\d.]+) us",
                       re.M)
FIFO_PEAK = re.compile(r"^board: TX FIFO peak level in words, ports 0 to 3: (\d+) (\d+) (\d+) (\d+)$", re.M)


def queue_figures(text):
    """Per port: TX FIFO peak in words, longest back-to-back run in wire bytes, and the
    cut-through frame count with its largest start after its host frame, each None if absent."""
    figures = {port: {"fifo": None, "run": None, "cut": None, "delay": None} for port in range(4)}
    found = FIFO_PEAK.search(text)
    if found:
        for port in range(4):
            figures[port]["fifo"] = int(found.group(port + 1))
    for found in BUSY_RUN.finditer(text):
        figures[int(found.group(1))]["run"] = int(found.group(2))
    for found in CUT_DELAY.finditer(text):
        figures[int(found.group(1))]["cut"] = int(found.group(2))
        figures[int(found.group(1))]["delay"] = float(found.group(3))
    return figures


def case_table(name, text):
    ports, summary = parse_log(text)
    found = VERDICT_TIME.search(text)
    verdict = "no verdict"
    simulated = "unknown"
    if found:
        verdict = found.group(1) if found.group(1) == "PASS" else f"FAIL, {found.group(2)} failures"
        simulated = f"{float(found.group(3)) / 1000:.2f} ms"
    if summary["wall"] and summary["speed"]:
        timing = f"{simulated} simulated in {summary['wall']:.0f} s of wall time ({summary['speed']:.1f} us/s)"
    else:
        # A failing run ends with $fatal, before Verilator prints its wall time
        timing = f"{simulated} simulated, no wall time in the log"
    lines = [f"### {name}", "", f"Verdict {verdict}, {timing}.", "",
             "| Port | Page bytes | Rate (MB/s) | Window rate (MB/s) | Credit wait (us) | Chunks | Largest latency (us) |",
             "|---|---|---|---|---|---|---|"]
    for port in range(4):
        rate = ports[port]["rate"]
        window = ports[port]["window"]
        latency = ports[port]["latency"]
        lines.append("| {} | {} | {} | {} | {} | {} | {} |".format(
            port,
            f"{rate['bytes']:,}" if rate else "none",
            f"{rate['rate']:.2f}" if rate else "none",
            f"{window['rate']:.2f}" if window else "none",
            f"{rate['credit_wait']:.1f}" if rate else "none",
            latency["chunks"] if latency else 0,
            f"{latency['max']:.3f}" if latency else "none"))
    lines.append("")

    # Transmit queue: the TX FIFO's peak level, the longest run of frames at the minimum
    # gap, and how long after its host frame a cut-through frame started at most
    queue = queue_figures(text)
    lines += ["| Port | TX FIFO peak (words) | Longest back-to-back run (wire bytes) | Cut-through frames | "
              "Largest cut-through start after its host frame (us) |",
              "|---|---|---|---|---|"]
    for port in range(4):
        figures = queue[port]
        lines.append("| {} | {} | {} | {} | {} |".format(
            port,
            figures["fifo"] if figures["fifo"] is not None else "none",
            f"{figures['run']:,}" if figures["run"] is not None else "none",
            figures["cut"] if figures["cut"] is not None else "none",
            f"{figures['delay']:.3f}" if figures["delay"] is not None else "none"))
    lines.append("")
    return lines


def throughput_lines(name, text):
    """The throughput check's summary for a case, run afresh on its log."""
    ports, summary = parse_log(text)
    captured = []
    single = "--single-stall" in THROUGHPUT[name]
    problems = [] if summary["verdict"] else ["the log has no testbench verdict"]
    for port in range(4):
        problems += check_port(port, ports[port]["chunks"], single, captured.append)
    verdict = "THROUGHPUT CHECK PASS" if not problems else f"THROUGHPUT CHECK FAIL: {len(problems)} problems"
    kept = [line for line in captured if "window of chunks" in line or (single and "waited" in line
                                                                         and "chunks" not in line)]
    kept += problems + [verdict]
    return ["Throughput check:", "", "```"] + kept + ["```", ""]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the run record tables from testbench logs")
    parser.add_argument("--logs", default=LOGS, help="folder of CASE-verilator.log files")
    parser.add_argument("--commit", help="commit the runs ran on (default: HEAD)")
    parser.add_argument("--record", help="run record to update between its table markers")
    arguments = parser.parse_args(argv)

    commit = arguments.commit or subprocess.run(
        ["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT).stdout.strip()
    out = [BEGIN, "", f"Runs on commit {commit}, logs from `python3 scripts/run_tb.py` in Verilator.", ""]
    missing = []
    for name in CASES:
        path = os.path.join(arguments.logs, f"{name}-verilator.log")
        if not os.path.exists(path):
            missing.append(name)
            out += [f"### {name}", "", "Not run: no log.", ""]
            continue
        print(f"reading {path}")
        with open(path) as stream:
            text = stream.read()
        out += case_table(name, text)
        if name in THROUGHPUT:
            out += throughput_lines(name, text)
    out.append(END)
    block = "\n".join(out) + "\n"

    if arguments.record:
        with open(arguments.record) as stream:
            record = stream.read()
        if BEGIN not in record or END not in record:
            print(f"{arguments.record} has no table markers")
            return 1
        head = record[:record.index(BEGIN)]
        tail = record[record.index(END) + len(END):].lstrip("\n")
        with open(arguments.record, "w") as stream:
            stream.write(head + block + ("\n" + tail if tail else ""))
        print(f"wrote the tables of {arguments.record}")
    else:
        sys.stdout.write(block)
    if missing:
        print(f"no log for {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
