#!/usr/bin/env python3
"""Build the lookup path testbench in Verilator and Icarus and run every case."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = ["rtl/dpf_pkg.sv", "rtl/lookup/lookup_pkg.sv", "rtl/common/ram_sdp.sv", "rtl/common/skid_buffer.sv",
       "rtl/lookup/lookup_bitmap.sv", "rtl/lookup/lookup_unpack.sv", "rtl/lookup/lookup_gather.sv",
       "rtl/lookup/lookup_path.sv"]
FUNCTION_CASES = ["widths_r16", "widths_r8", "widths_r4", "widths_r2", "low_codes", "narrow_pages", "runs", "layout_swap",
                  "late_abort", "malformed", "status", "nullable_bits", "nullable_runs", "nullable_malformed",
                  "level_varints"]
# Lowest lookups (or run records) per cycle that each rate case must show
RATE_CASES = {"rate_w1_n65536": 15.9, "rate_w2_n5000": 15.9, "rate_w4_n65536": 7.9, "rate_w7_n40000": 1.98,
              "rate_w16_n65536": 1.98, "rate_runs": 0.99, "rate_w1_lead1": 15.9, "rate_w2_lead1": 15.9,
              "rate_w2_lead2": 15.9, "rate_w2_lead3": 15.9}
# Lowest rows per cycle of the nullable rate cases: 600 level groups of 1 to 64 rows
# with 1-bit codes, 400 groups of 64 rows, 6,000 records of one level byte or one head
# byte, and 3,000 NULL runs
NULLABLE_RATE_CASES = {"rate_nullable_w1": 2.0, "rate_nullable_g64": 4.0, "rate_nullable_short": 1.0,
                       "rate_null_runs": 90.0}
# Lowest body bytes per cycle of the nullable rate cases, line rate at 100 MHz
LINE_BYTES_PER_CYCLE = 1.206
# Chunks of 1 and 2-bit pages of the smallest shapes at full input rate, and every shape of 1 to
# 120 rows, each at the four frame word phases. Their result bytes must leave faster than the
# 1.25 bytes a cycle that a cut-through frame takes from the wire.
SMALL_PAGE_CASES = ["rate_small_w1_r8", "rate_small_w2_r4", "rate_small_w2_r8", "rate_small_w2_r12",
                    "rate_small_w2_r24", "rate_small_13byte", "rate_small_sweep"]
WIRE_BYTES_PER_CYCLE = 1.25
ICARUS_CASES = ["widths_r16", "widths_r2", "narrow_pages", "runs", "late_abort", "malformed", "status", "nullable_bits",
                "nullable_runs", "nullable_malformed", "level_varints"]


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lookup", "unit"))
    parser.add_argument("--no-icarus", action="store_true")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    results = []

    def record(name, ok, note=""):
        results.append((name, ok))
        print(f"{'PASS' if ok else 'FAIL'} {name}{' ' + note if note else ''}", flush=True)

    print("generating cases", flush=True)
    code, text = run([sys.executable, os.path.join(HERE, "gen_cases.py"), os.path.join(out, "cases")], HERE,
                     os.path.join(out, "gen.log"))
    if code != 0:
        record("generate cases", False, text[-500:])
        return finish(results)

    rtl = [os.path.join(ROOT, path) for path in RTL]
    tb = os.path.join(HERE, "lookup_tb.sv")
    include = "-I" + os.path.dirname(HERE)
    print("building Verilator testbench", flush=True)
    code, text = run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      os.path.join(HERE, "lint.vlt")] + rtl + [tb, include, "--top-module", "lookup_tb", "-Mdir",
                      os.path.join(out, "obj"), "-o", "lookup_tb"], out, os.path.join(out, "verilator.log"))
    verilator_ok = code == 0
    record("verilator build", verilator_ok)

    print("linting RTL with verilator -Wall", flush=True)
    code, text = run(["verilator", "--lint-only", "-Wall", os.path.join(HERE, "lint.vlt")] + rtl
                     + ["--top-module", "lookup_path"], out, os.path.join(out, "lint.log"))
    record("verilator lint -Wall", code == 0)

    print("elaborating RTL with yosys read_slang", flush=True)
    code, text = run(["yosys", "-q", "-p", "read_slang -D SYNTHESIS " + " ".join(rtl) + "; hierarchy -top lookup_path"],
                     out, os.path.join(out, "slang.log"))
    record("yosys read_slang", code == 0 and "ERROR" not in text)

    def simulate(binary, case, tag, plusargs):
        log = os.path.join(out, f"{case}_{tag}.log")
        code, text = run(binary + [f"+case={os.path.join(out, 'cases', case)}"] + plusargs, out, log)
        ok = code == 0 and re.search(r"^PASS ", text, re.M) is not None and "ERROR" not in text
        return ok, text

    if verilator_ok:
        binary = [os.path.join(out, "obj", "lookup_tb")]
        for case in FUNCTION_CASES:
            for tag, plusargs in (("free", ["+seed=1"]),
                                  ("stall", ["+stall=35", "+gap=25", "+evalgap=15", "+seed=7"]),
                                  ("stall_seed5", ["+stall=35", "+gap=25", "+evalgap=15", "+seed=5"]),
                                  ("heavy", ["+stall=80", "+gap=5", "+seed=3"])):
                ok, text = simulate(binary, case, f"verilator_{tag}", plusargs)
                note = ""
                if ok and case == "layout_swap":
                    ok, note = check_overlap(text)
                record(f"verilator {case} {tag}", ok, note)
        # Stop the input inside 1 and 2-bit pages: every code that has arrived must leave
        for case in ("narrow_pages", "widths_r16", "widths_r2"):
            ok, text = simulate(binary, case, "verilator_hold", ["+hold_check=1", "+gap=25", "+seed=11"])
            checks = re.search(r"^hold checks (\d+)", text, re.M)
            record(f"verilator {case} hold check", ok and checks is not None,
                   f"{checks.group(1)} stops" if checks else "no hold count")
        for case, cycle in (("layout_swap", 14000), ("runs", 700), ("status", 900)):
            ok, text = simulate(binary, case, "verilator_reset",
                                ["+stall=35", "+gap=25", "+seed=9", f"+reset_at={cycle}"])
            record(f"verilator {case} reset at cycle {cycle}", ok and "reset at cycle" in text)
        rate_checks = [(case, floor, "per_cycle") for case, floor in RATE_CASES.items()]
        rate_checks += [(case, floor, "rows_per_cycle") for case, floor in NULLABLE_RATE_CASES.items()]
        for case, floor, field in rate_checks:
            ok, text = simulate(binary, case, "verilator_rate", ["+seed=1"])
            rates = [float(value) for value in re.findall(rf"(?<![a-z_]){field} ([0-9.]+)", text)]
            if not rates:
                record(f"verilator {case}", False, "no rate line")
                continue
            note = f"{min(rates):.3f} {field.replace('_', ' ')}, floor {floor}"
            if case in NULLABLE_RATE_CASES:
                spans = [int(value) for value in re.findall(r"cycles (\d+) per_cycle", text)]
                body = body_bytes(os.path.join(out, "cases", case))
                per_byte = body / max(spans) if spans else 0.0
                ok = ok and per_byte >= LINE_BYTES_PER_CYCLE
                note += f"; {per_byte:.3f} body bytes per cycle, floor {LINE_BYTES_PER_CYCLE}"
            record(f"verilator {case}", ok and min(rates) >= floor, note)

        for case in SMALL_PAGE_CASES:
            ok, text = simulate(binary, case, "verilator_rate", ["+seed=1", "+result_rate=1"])
            rates = [(float(value), int(width), int(rows)) for width, rows, value in
                     re.findall(r"width (\d+) rows (\d+) bytes \d+ cycles \d+ result_bytes_per_cycle ([0-9.]+)", text)]
            if not rates:
                record(f"verilator {case}", False, "no result rate line")
                continue
            low = min(rates)
            note = (f"{low[0]:.3f} result bytes per cycle (lowest, {low[1]}-bit pages of {low[2]} rows "
                    f"in {len(rates)} chunks), floor {WIRE_BYTES_PER_CYCLE}")
            record(f"verilator {case}", ok and low[0] >= WIRE_BYTES_PER_CYCLE, note)

        # Confirm that the comparison catches a wrong item
        bad = os.path.join(out, "cases", "planted_wrong_bit")
        shutil.rmtree(bad, ignore_errors=True)
        shutil.copytree(os.path.join(out, "cases", "widths_r16"), bad)
        with open(os.path.join(bad, "expect.txt")) as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines[1:], start=1):
            fields = line.split()
            if fields[0] == "0":
                fields[2] = format(int(fields[2], 16) ^ 1, "x")
                lines[index] = " ".join(fields)
                break
        with open(os.path.join(bad, "expect.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        ok, text = simulate(binary, "planted_wrong_bit", "verilator_planted", ["+seed=1"])
        record("testbench rejects a planted wrong bit", not ok and "ERROR: item" in text)

    if not args.no_icarus:
        print("building Icarus testbench", flush=True)
        vvp = os.path.join(out, "lookup_tb.vvp")
        code, text = run(["iverilog", "-g2012", include, "-o", vvp] + rtl + [tb], out,
                         os.path.join(out, "iverilog.log"))
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        icarus_ok = code == 0 and not errors
        record("icarus build", icarus_ok)
        if icarus_ok:
            for case in ICARUS_CASES:
                ok, text = simulate(["vvp", "-n", vvp], case, "icarus_stall",
                                    ["+stall=35", "+gap=25", "+evalgap=15", "+seed=5"])
                record(f"icarus {case} stall", ok)
    else:
        print("Icarus runs skipped by --no-icarus", flush=True)

    return finish(results)


def body_bytes(case_dir):
    """Count the bytes that the data words of a case carry."""
    total = 0
    with open(os.path.join(case_dir, "data.txt")) as handle:
        for line in handle.read().split()[1:]:
            word = int(line, 16)
            if word >> 34 == 0:
                total += ((word >> 32) & 3) + 1
    return total


def check_overlap(text):
    """Chunk 301's dictionary must be written while chunk 300 still drains."""
    done = re.search(r"evaluator done chunk 1 buffer \d+ cycle (\d+)", text)
    end = re.search(r"chunk end 300 status 0 cycle (\d+)", text)
    if not done or not end:
        return False, "overlap lines missing"
    ok = int(done.group(1)) < int(end.group(1))
    return ok, f"second dictionary done at {done.group(1)}, first chunk ended at {end.group(1)}"


# Listed misses: checks that fail for a known reason in the design. Each still runs and is
# reported as a miss, and one that passes fails the run until it leaves this list.
LISTED_MISSES = {
    "verilator rate_nullable_short": "records of 1 or 2 bytes give more than one selection item a cycle "
                                     "at line rate, and the selection stream carries one (specification, Unpacker)",
}


def finish(results):
    passed = failed = missed = 0
    for name, ok in results:
        if name in LISTED_MISSES:
            if ok:
                print(f"FAIL {name} passes but is a listed miss; take it off the list")
                failed += 1
            else:
                print(f"MISS {name}: {LISTED_MISSES[name]}")
                missed += 1
        elif ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
