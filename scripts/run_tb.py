#!/usr/bin/env python3
"""Top-level testbench runner."""

import argparse
import concurrent.futures
import fcntl
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STOP = threading.Event()
BUILD = os.path.join(ROOT, "build", "testbench")
TB_FILES = ["tb/tb_pkg.sv", "tb/boot_model.sv", "tb/flash_model.sv", "tb/tb_port.sv",
            "tb/tb_mdio_phy.sv", "tb/dpf_tb.sv"]
TB_INCLUDES = ["tb/flash_board.svh"]

# Clock offsets in ppm: oscillator, then RXC of ports 0 to 3
NOMINAL = (0, 0, 0, 0, 0)
SPREAD = (-60, 100, -100, 37, -81)
R1 = (-100, 100, 100, 100, 100)

# name: (model case, seed, clock offsets, simulated time limit in us)
CASES = {
    "smoke": ("smoke", 1, NOMINAL, 2000),
    "all_ports": ("all_ports", 1, SPREAD, 5000),
    "widths": ("widths", 1, SPREAD, 10000),
    "strings": ("strings", 1, NOMINAL, 10000),
    "long_runs": ("long_runs", 1, SPREAD, 10000),
    "early_dictionary": ("early_dictionary", 1, NOMINAL, 10000),
    "lost_frame": ("lost_frame", 1, SPREAD, 10000),
    "fcs_error": ("fcs_error", 1, NOMINAL, 10000),
    "skipped_chunk": ("skipped_chunk", 1, NOMINAL, 5000),
    "flush_two_lost": ("flush_two_lost", 1, SPREAD, 5000),
    "credit_violation": ("credit_violation", 1, NOMINAL, 5000),
    "r3_predicate_order": ("r3_predicate_order", 1, NOMINAL, 5000),
    "r4_in_integers": ("r4_in_integers", 1, NOMINAL, 5000),
    "r9_late_abort": ("r9_late_abort", 1, NOMINAL, 5000),
    "r10_layouts": ("r10_layouts", 1, NOMINAL, 10000),
    "lane_reset": ("lane_reset", 1, SPREAD, 5000),
    "link_loss": ("link_loss", 1, SPREAD, 5000),
    "restart_epoch": ("restart_epoch", 1, NOMINAL, 5000),
    "malformed_chunks": ("malformed_chunks", 1, NOMINAL, 5000),
    "r1_drift": ("all_ports", 2, R1, 5000),
    # Reset cases
    "board_reset_in_traffic": ("board_reset_in_traffic", 1, NOMINAL, 5000),
    "board_reset_status": ("board_reset_status", 1, NOMINAL, 5000),
    "pll_loss_in_traffic": ("pll_loss_in_traffic", 1, NOMINAL, 5000),
    "core_reset_alone": ("core_reset_alone", 1, SPREAD, 5000),
    "lane_reset_mid_frame": ("lane_reset_mid_frame", 1, SPREAD, 5000),
    "lane_reset_first_frame": ("lane_reset_first_frame", 1, SPREAD, 5000),
    "spi_cs_cut": ("spi_cs_cut", 1, SPREAD, 5000),
    "rxc_stop_one_port": ("rxc_stop_one_port", 1, SPREAD, 5000),
    "inband_link_loss": ("inband_link_loss", 1, SPREAD, 5000),
    "tx_reset_mid_frame": ("tx_reset_mid_frame", 1, SPREAD, 5000),
    # Port 1's DDR cells in the other edge order, receive and transmit
    "edge_order_port1": ("all_ports", 1, SPREAD, 5000),

    # Nullable pages, IS NULL and the NULL result
    "nullable_widths": ("nullable_widths", 1, SPREAD, 5000),
    "nullable_all_null": ("nullable_all_null", 1, SPREAD, 5000),
    "nullable_no_null": ("nullable_no_null", 1, SPREAD, 5000),
    "nullable_alternating_runs": ("nullable_alternating_runs", 1, NOMINAL, 5000),
    "nullable_boundaries": ("nullable_boundaries", 1, SPREAD, 5000),
    "is_null_predicates": ("is_null_predicates", 1, NOMINAL, 5000),
    "null_flag_violations": ("null_flag_violations", 1, NOMINAL, 5000),
    "nullable_alternating_chunks": ("nullable_alternating_chunks", 1, NOMINAL, 5000),
    "nullable_code_range": ("nullable_code_range", 1, NOMINAL, 5000),
    "nullable_malformed": ("nullable_malformed", 1, NOMINAL, 5000),
    "nullable_lane_reset": ("nullable_lane_reset", 1, SPREAD, 5000),

    # Cut-through result frames and the chunk frame limit
    "mixed_pages_line_rate": ("mixed_pages_line_rate", 1, R1, 5000),
    "cut_through_split_frame": ("cut_through_split_frame", 1, NOMINAL, 5000),
    "chunk_frame_limit": ("chunk_frame_limit", 1, NOMINAL, 8000),
    # A stall of port 1's data stream that runs a cut-through frame dry
    "tx_underrun": ("tx_underrun", 1, SPREAD, 5000),
    # The same stall in a long frame, then a result frame that only an early close sends
    "underrun_early_close": ("underrun_early_close", 1, SPREAD, 5000),

    # Chunk closes next to cut-through bytes, small cut-through pages, 5-byte level
    # varints and run-page latency
    "cut_through_short_frame": ("cut_through_short_frame", 1, NOMINAL, 600),
    "cut_through_closes": ("cut_through_closes", 1, NOMINAL, 600),
    "cut_through_close_after_run": ("cut_through_close_after_run", 1, NOMINAL, 600),
    "cut_through_gather_abort": ("cut_through_gather_abort", 1, NOMINAL, 600),
    "cut_through_small_pages": ("cut_through_small_pages", 1, NOMINAL, 600),
    "nullable_long_level_varints": ("nullable_long_level_varints", 1, NOMINAL, 600),
    "latency_after_run_pages": ("latency_after_run_pages", 1, NOMINAL, 3000),
    # RGMII_CONTROL[0] written while result frames stream out of ports 0 and 1
    "tx_order_change_gap": ("tx_order_change_gap", 1, NOMINAL, 3000),
    # Host frames whose cut-through bytes a run page or a 3-bit page splits, at line rate
    "mixed_host_frames": ("mixed_host_frames", 1, NOMINAL, 3000),
    "mixed_host_frames_small_pages": ("mixed_host_frames_small_pages", 1, NOMINAL, 3000),
    "mixed_host_frames_boundaries": ("mixed_host_frames_boundaries", 1, NOMINAL, 3000),
    "mixed_host_frames_cut_header": ("mixed_host_frames_cut_header", 1, NOMINAL, 3000),
    "mixed_host_frames_cut_tail": ("mixed_host_frames_cut_tail", 1, NOMINAL, 3000),
    "mixed_host_frames_long": ("mixed_host_frames_long", 1, NOMINAL, 3000),

    # Full-length and throughput cases
    "line_rate_1bit_full": ("line_rate_1bit_full", 1, R1, 400000),
    "string_dictionary_full": ("string_dictionary_full", 1, NOMINAL, 400000),
    "narrow_pages_full": ("narrow_pages_full", 1, R1, 400000),
    "throughput_early_third": ("throughput_early_third", 1, NOMINAL, 2000),
    "throughput_short_chunks": ("throughput_short_chunks", 1, NOMINAL, 2000),
    "latency_after_line_rate": ("latency_after_line_rate", 1, NOMINAL, 2000),
    "latency_after_long_line_rate": ("latency_after_long_line_rate", 1, NOMINAL, 3000),
    "latency_after_long_line_rate_2bit": ("latency_after_long_line_rate_2bit", 1, R1, 3000),
    "latency_after_long_line_rate_nullable": ("latency_after_long_line_rate_nullable", 1, R1, 3000),
    "latency_after_long_line_rate_nullable_groups": ("latency_after_long_line_rate_nullable_groups",
                                                     1, R1, 3000),
    "latency_after_longest_chunk_full": ("latency_after_longest_chunk_full", 1, R1, 80000),
    "latency_after_long_nullable_full": ("latency_after_long_nullable_full", 1, R1, 8000),
    "latency_after_longest_nullable_full": ("latency_after_longest_nullable_full", 1, R1, 80000),
    "nullable_1bit_full": ("nullable_1bit_full", 1, R1, 40000),
    "nullable_strings_full": ("nullable_strings_full", 1, NOMINAL, 100000),
    "latency_after_run_pages_full": ("latency_after_run_pages_full", 1, NOMINAL, 3000),
    "mixed_host_frames_full": ("mixed_host_frames_full", 1, NOMINAL, 12000),

    # Flash cases
    "flash_update": ("flash_traffic", 1, SPREAD, 10000),
    "flash_board_reset": ("flash_late_traffic", 1, NOMINAL, 20000),
    "flash_protection": ("flash_traffic", 2, NOMINAL, 10000),
}

# The port testbench's failure line for a chunk over the 20 us latency limit
LATENCY_LINE = re.compile(r"^\[\s*[0-9.]+ us\] port [0-3] FAIL: chunk [0-9]+ result leaves "
                          r"[0-9.]+ us after its last frame, above 20 us$")

# Listed misses: cases that fail for a known reason in the design, each with the failure
# line that the reason allows. Each one still runs, and it is a miss only when it reaches
# its own verdict and every failure that it counts is shown and matches that line. Any
# other end, and a pass, fails the suite.
LISTED_MISSES = {
    # Nullable pages are store-and-forward: a 73-byte chunk behind 24 to 4,096 line-rate
    # frames of one nullable 1-bit page, whose results are as long as its input, leaves
    # 20.736 to 24.635 us after its last frame (run record "Nullable latency")
    "latency_after_long_line_rate_nullable": ("nullable pages are store-and-forward",
                                              LATENCY_LINE),
    "latency_after_long_nullable_full": ("nullable pages are store-and-forward", LATENCY_LINE),
    "latency_after_longest_nullable_full": ("nullable pages are store-and-forward",
                                            LATENCY_LINE),
    # Run-page results leave in store-and-forward frames as long on the wire as their host
    # frames: a 73-byte chunk behind 12 to 60 line-rate frames of 2-byte run records
    # leaves 20.297 to 23.752 us after its last frame (run record "Run-page latency")
    "latency_after_run_pages": ("run-page results are store-and-forward", LATENCY_LINE),
    "latency_after_run_pages_full": ("run-page results are store-and-forward", LATENCY_LINE),
}

# Cases whose log must also pass scripts/throughput_check.py, with its options
THROUGHPUT_CHECKS = {
    "throughput_early_third": ["--single-stall"],
    "throughput_short_chunks": [],
    "mixed_host_frames": [],
    "mixed_host_frames_small_pages": [],
    "mixed_host_frames_boundaries": [],
    "mixed_host_frames_cut_header": [],
    "mixed_host_frames_cut_tail": [],
    "mixed_host_frames_long": [],
    "mixed_host_frames_full": [],
}

# Flash scenarios, with program and erase times cut from the data sheet's
# 0.7 ms and 45 ms to keep the cases short
FLASH_TIMES = ["+flash_program_us=20", "+flash_erase_us=200"]
PLUSARGS = {
    "flash_update": ["+flash=update"] + FLASH_TIMES,
    "flash_board_reset": ["+flash=board_reset"] + FLASH_TIMES,
    "flash_protection": ["+flash=protection"] + FLASH_TIMES,
    "edge_order_port1": ["+edge_order_port=1", "+ddr_other_order=lane[1]."],
    "underrun_early_close": ["+underrun_close"],
}

# Planted faults that the testbench must report: (model case, seed, fault,
# plusargs, text that a failure line must hold)
NEGATIVE = {
    "planted_result_byte": ("smoke", 1, "flip", [], "differs in 1 bytes"),
    "planted_extra_chunk": ("all_ports", 1, "drop", [], "no more chunks are expected"),
    "planted_time_out": ("smoke", 1, None, ["+timeout_us=40"], "time-out after"),
    "planted_late_probe": ("lane_reset_first_frame", 1, "late_probe", [],
                           "from a frame that the reset should have lost"),
    "planted_cut_length": ("latency_after_line_rate", 1, "cut_length", [],
                           "cut-through frame 1 ends at result byte"),
    "planted_end_flag": ("latency_after_line_rate", 1, "end_flag", [],
                         "without the chunk end flag"),
    "planted_edge_order": ("all_ports", 1, None, ["+ddr_other_order=lane[1]."],
                           "port 1 RGMII_STATUS reads 0x00000003 at the end of the run"),
    "planted_cut_short": ("smoke", 1, None, ["+expect_cut_short=1"],
                          "TX_CUT_SHORT reads 0 at the end of the run, expected 1 to 1"),
    "planted_counter_offset": ("smoke", 1, None, ["+counter_offset=1"],
                               "RX_FRAMES reads 0 at the end of the run, expected 1 to 1"),
}
for name, (model_case, seed, _, _, _) in NEGATIVE.items():
    CASES[name] = (model_case, seed, NOMINAL, 2000)

# The longest CI cases, started before the rest so that the last of them does
# not run alone at the end of the suite, and so that a planted bug found only
# by a flash case is found sooner. Seconds are those of the CI run of b30929a
# (run record "CI on a clean clone"); every other case took 160 s or less.
START_FIRST = {
    "flash_board_reset": 958,
    "flash_update": 530,
    "flash_protection": 486,
    "r10_layouts": 403,
    "widths": 327,
    "chunk_frame_limit": 310,
    "long_runs": 307,
    "mixed_pages_line_rate": 251,
    "planted_edge_order": 189,
    "nullable_alternating_runs": 177,
}

SUITES = {
    "ci": [name for name in CASES if not name.endswith("_full")],
    "full": [name for name in CASES if name.endswith("_full")],
    "icarus": ["smoke"],
}


def log(message):
    print(message, flush=True)


def design_files(design_dir):
    """Packages first, then every other source, in a stable order."""
    list_file = os.path.join(design_dir, "files.f")
    if os.path.exists(list_file):
        with open(list_file) as stream:
            names = [line.split("#")[0].strip() for line in stream]
        return [os.path.join(design_dir, name) for name in names if name]
    sources = []
    for folder, _, names in os.walk(design_dir):
        sources += [os.path.join(folder, name) for name in names if name.endswith(".sv")]
    sources.sort(key=lambda path: (not path.endswith("_pkg.sv"), path))
    return sources


def source_key(files, *extra):
    digest = hashlib.sha256()
    for item in extra:
        digest.update(str(item).encode())
    for path in files:
        digest.update(path.encode())
        with open(path, "rb") as stream:
            digest.update(stream.read())
    return digest.hexdigest()[:16]


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    return (result.stdout + result.stderr).strip().splitlines()[0], None


def ordered_sources(design):
    # The RTL instantiates the DDR and delay cells, so an RTL run reads their models too
    cells = os.path.join(ROOT, "tb/ecp5_cells.sv")
    models = [] if cells in design else [cells]
    return [os.path.join(ROOT, "tb/tb_pkg.sv")] + models + design + \
        [os.path.join(ROOT, name) for name in TB_FILES[1:]]


def yosys_cells():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    return os.path.join(result.stdout.strip(), "ecp5")


def synthesize(design):
    """Synthesize the design for the device and write the netlist."""
    version, error = tool_version(["yosys", "-V"])
    if version is None:
        return None, f"yosys is not available: {error}"
    key = source_key(design, version, "gate")
    folder = os.path.join(BUILD, f"gate-{key}")
    netlist = os.path.join(folder, "dpf_top_gate.v")
    if os.path.exists(netlist):
        log(f"netlist {key} is up to date")
        return netlist, None
    os.makedirs(folder, exist_ok=True)
    log(f"synthesizing the design with synth_ecp5 ({len(design)} sources, key {key})")
    blackboxes = os.path.join(yosys_cells(), "cells_bb.v")
    script = (f"read_slang -D SYNTHESIS -G POWER_ON_CYCLES=64 --top dpf_top -v {blackboxes} "
              f"{' '.join(design)}; "
              f"synth_ecp5 -nowidelut -top dpf_top; write_verilog -noattr {netlist}.part")
    started = time.time()
    with open(os.path.join(folder, "synth.log"), "w") as stream:
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(netlist + ".part"):
        tail = open(os.path.join(folder, "yosys.log")).read().splitlines()[-10:]
        return None, "synthesis failed:\n  " + "\n  ".join(tail)
    os.rename(netlist + ".part", netlist)
    log(f"synthesis done in {time.time() - started:.0f} s")
    return netlist, None


def split_library(folder):
    """Write the library's fabric cells without TRELLIS_FF, and its TRELLIS_FF
    renamed for the cell check, because tb/ecp5_cells.sv has its own."""
    with open(os.path.join(yosys_cells(), "common_sim.vh")) as stream:
        text = stream.read()
    flop = re.compile(r"(`ifdef YOSYS\n[^\n]*\n`endif\n)?(module TRELLIS_FF\(.*?\nendmodule\n)", re.S)
    found = flop.findall(text)
    if len(found) != 1:
        return None, None, f"common_sim.vh holds {len(found)} TRELLIS_FF modules, expected 1"
    os.makedirs(folder, exist_ok=True)
    fabric = os.path.join(folder, "fabric_sim.vh")
    with open(fabric, "w") as stream:
        stream.write(flop.sub("", text))
    library_flop = os.path.join(folder, "trellis_ff_library.v")
    with open(library_flop, "w") as stream:
        stream.write(found[0][1].replace("module TRELLIS_FF(", "module TRELLIS_FF_LIBRARY(", 1))
    return fabric, library_flop, None


def gate_sources(netlist):
    # The library's cells_sim.v declares DP16KD as an empty black box, so only
    # its cell files are read, and tb/ecp5_cells.sv models the block RAM and
    # replaces the library's flip-flop
    fabric, _, error = split_library(os.path.dirname(netlist))
    if error:
        return None, error
    return [os.path.join(ROOT, "tb/ecp5_cells.sv"), fabric,
            os.path.join(yosys_cells(), "ccu2c_sim.vh"), netlist], None


def check_cells(design):
    """Run the directed check of the block RAM and flip-flop models in Icarus,
    against ram_sdp synthesized at 16K x 1 and 512 x 36."""
    models = os.path.join(ROOT, "tb/ecp5_cells.sv")
    memory = [path for path in design if os.path.basename(path) == "ram_sdp.sv"]
    if len(memory) != 1:
        return "cell check: the design has no single ram_sdp.sv"
    versions = []
    for command in (["yosys", "-V"], ["iverilog", "-V"]):
        version, error = tool_version(command)
        if version is None:
            return f"cell check: {command[0]} is not available: {error}"
        versions.append(version)
    key = source_key([models, memory[0], os.path.join(yosys_cells(), "common_sim.vh")], *versions)
    folder = os.path.join(BUILD, f"cells-{key}")
    passed = os.path.join(folder, "passed")
    if os.path.exists(passed):
        log(f"cell check {key} passed before")
        return None
    os.makedirs(folder, exist_ok=True)
    log(f"checking the DP16KD and TRELLIS_FF models (key {key})")

    # Map ram_sdp as the design uses it
    for name, width, depth in (("gate_bit", 1, 16384), ("gate_word", 36, 512)):
        script = (f"read_slang -D SYNTHESIS -G WIDTH={width} -G DEPTH={depth} --top ram_sdp "
                  f"{memory[0]}; synth_ecp5 -nowidelut -top ram_sdp; rename ram_sdp {name}; "
                  f"write_verilog -noattr {name}.v")
        result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", "-p", script],
                                capture_output=True, text=True, cwd=folder)
        if result.returncode != 0 or not os.path.exists(os.path.join(folder, f"{name}.v")):
            return f"cell check: synthesis of {name} failed, see {folder}/{name}.log"

    # Build and run the check
    fabric, library_flop, error = split_library(folder)
    if error:
        return "cell check: " + error
    sources = [models, fabric, library_flop, os.path.join(yosys_cells(), "ccu2c_sim.vh"),
               "gate_bit.v", "gate_word.v", memory[0]]
    result = subprocess.run(["iverilog", "-g2012", "-DECP5_CELLS_CHECK", "-DNO_INCLUDES",
                             "-s", "ecp5_cells_check", "-o", "check.vvp"] + sources,
                            capture_output=True, text=True, cwd=folder)
    if result.returncode != 0:
        return "cell check: build failed:\n  " + "\n  ".join(
            (result.stdout + result.stderr).splitlines()[-10:])
    result = subprocess.run(["vvp", "-n", "check.vvp"], capture_output=True, text=True,
                            cwd=folder)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "check.log"), "w") as stream:
        stream.write(output)
    for line in output.splitlines():
        if line.startswith("cell check:") or line.startswith("FAIL"):
            log("  " + line)
    if result.returncode != 0 or "CELL CHECK PASS" not in output.splitlines():
        return f"cell check failed, see {os.path.relpath(folder, ROOT)}/check.log"
    open(passed, "w").close()
    return None


def build_verilator(design, jobs, gate=False, coverage=False):
    version, error = tool_version(["verilator", "--version"])
    if version is None:
        return None, f"verilator is not available: {error}"
    sources = ordered_sources(design)
    flags = ["--binary", "--timing", "--top-module", "dpf_tb", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
             "--x-assign", "unique", "--x-initial", "unique", "-O3"]
    if gate:
        flags += ["-DGATE_LEVEL", "-DNO_INCLUDES", "-I" + yosys_cells()]
    if coverage:
        flags += ["--coverage-line"]
    key = source_key(sources + [os.path.join(ROOT, name) for name in TB_INCLUDES], version, flags)
    folder = os.path.join(BUILD, f"verilator-{key}")
    binary = os.path.join(folder, "dpf_tb")
    if os.path.exists(binary):
        log(f"verilator build {key} is up to date")
        return binary, None
    log(f"building the testbench in verilator ({len(sources)} sources, key {key})")
    os.makedirs(folder, exist_ok=True)
    command = ["verilator"] + flags + ["-j", str(jobs), "-Mdir", folder, "-o", "dpf_tb"] + sources
    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(binary):
        tail = open(os.path.join(folder, "build.log")).read().splitlines()[-15:]
        shutil.move(folder, folder + "-failed")
        return None, "verilator build failed:\n  " + "\n  ".join(tail)
    log(f"verilator build done in {time.time() - started:.0f} s")
    return binary, None


def build_icarus(design, gate=False):
    version, error = tool_version(["iverilog", "-V"])
    if version is None:
        return None, f"iverilog is not available: {error}"
    sources = ordered_sources(design)
    flags = ["-g2012", "-s", "dpf_tb"]
    if gate:
        flags += ["-DGATE_LEVEL", "-DNO_INCLUDES", "-I" + yosys_cells()]
    key = source_key(sources + [os.path.join(ROOT, name) for name in TB_INCLUDES], version, flags)
    folder = os.path.join(BUILD, f"icarus-{key}")
    image = os.path.join(folder, "dpf_tb.vvp")
    if os.path.exists(image):
        log(f"icarus build {key} is up to date")
        return image, None
    log(f"building the testbench in icarus ({len(sources)} sources, key {key})")
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(["iverilog"] + flags + ["-o", image] + sources,
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(image):
        return None, "icarus build failed:\n  " + "\n  ".join(
            (result.stdout + result.stderr).splitlines()[-15:])
    return image, None


def generate(name, model_case, seed, label):
    folder = os.path.join(BUILD, "cases", label, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    result = subprocess.run([sys.executable, "-m", "dpf_model.stimulus", "--case", model_case,
                             "--seed", str(seed), "--out", folder],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    if result.returncode != 0:
        return None, "model failed: " + (result.stdout + result.stderr).strip().splitlines()[-1]
    for port in range(4):
        for kind in ("host", "expect"):
            if not os.path.exists(os.path.join(folder, f"port{port}_{kind}.txt")):
                return None, f"model wrote no port{port}_{kind}.txt"
    return folder, None


def plant(folder, fault):
    """Change port 0's expect file so that a correct design must fail."""
    if fault == "late_probe":
        delay_probes(folder)
        return
    path = os.path.join(folder, "port0_expect.txt")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if fault == "flip":
        fields = lines[0].split(" ")
        position = 2 * (len(bytes.fromhex(fields[6])) // 2)
        fields[6] = fields[6][:position] + "%x" % (int(fields[6][position], 16) ^ 1) + \
            fields[6][position + 1:]
        lines[0] = " ".join(fields)
    elif fault == "drop":
        # Drop the last chunk with its T lines
        last = max(number for number, line in enumerate(lines) if line[0] in "XM")
        lines = lines[:last]
    elif fault == "cut_length":
        # Expect one more page byte in the first cut-through frame
        index = next(number for number, line in enumerate(lines) if line.startswith("T "))
        fields = lines[index].split(" ")
        fields[5] = str(int(fields[5]) + 1)
        lines[index] = " ".join(fields)
    elif fault == "end_flag":
        # End the first chunk's stream where its first cut-through frame ends
        index = next(number for number, line in enumerate(lines) if line.startswith("T "))
        _, _, _, _, offset, length = lines[index].split(" ")
        fields = lines[index - 1].split(" ")
        fields[6] = fields[6][:2 * (int(offset) + int(length))]
        lines[index - 1] = " ".join(fields)
    with open(path, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))


def delay_probes(folder):
    """Send every probe frame 3 us late, when the port is out of reset and adopts it."""
    for port in range(4):
        path = os.path.join(folder, f"port{port}_host.txt")
        with open(path) as stream:
            lines = stream.read().splitlines()
        delayed = []
        for index, line in enumerate(lines):
            if line.startswith("F ") and index + 1 < len(lines) and lines[index + 1].startswith("N "):
                delayed.append("W 3000")
            delayed.append(line)
        with open(path, "w") as stream:
            stream.write("".join(line + "\n" for line in delayed))


# A failure line of the board or of a port testbench; each one counts as an error
FAILURE_LINE = re.compile(r"^\[\s*[0-9.]+ us\] (board|port [0-9]) FAIL: ")


def run_case(name, simulator, image, case_dir, clocks, limit_us, verbose, wall_limit, seed,
             extra, label, coverage_dir=None, stop_at_failure=False):
    osc, *rx = clocks
    # Put the extra plusargs first, because the first match of a name wins
    plusargs = extra + [f"+case={case_dir}", f"+osc_ppm={osc}", f"+timeout_us={limit_us}"]
    plusargs += [f"+rx_ppm{port}={ppm}" for port, ppm in enumerate(rx)]
    if simulator == "verilator":
        command = [image] + plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        if coverage_dir:
            command.append(f"+verilator+coverage+file+{os.path.join(coverage_dir, name + '.dat')}")
    else:
        command = ["vvp", "-n", image] + plusargs
    # Ask for line buffering, so progress shows while the simulator runs
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    log_path = os.path.join(BUILD, "logs", f"{name}-{label}.log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    started = time.time()
    verdict = None
    lines = []
    # Write the log a line at a time, so a long run shows its progress there
    with open(log_path, "w", buffering=1) as log_stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        try:
            for line in process.stdout:
                log_stream.write(line)
                lines.append(line.rstrip())
                if verbose:
                    log(f"  {name}: {line.rstrip()}")
                if time.time() - started > wall_limit:
                    process.kill()
                    verdict = f"wall-clock time-out after {wall_limit} s"
                    break
                if STOP.is_set():
                    process.kill()
                    verdict = "stopped after another case failed"
                    break
                # Every failure line counts as an error, so the case can only fail from here
                if stop_at_failure and FAILURE_LINE.match(line):
                    process.kill()
                    verdict = f"stopped at its first failure: {line.rstrip()}"
                    break
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            process.kill()
            verdict = "simulator did not exit"
    elapsed = time.time() - started
    passed = [line for line in lines if line.startswith("TESTBENCH PASS")]
    failed = [line for line in lines if line.startswith("TESTBENCH FAIL")]
    if verdict is None:
        if process.returncode == 0 and passed and not failed:
            verdict = "PASS"
        elif failed:
            verdict = failed[-1][len("TESTBENCH "):]
        else:
            verdict = f"no verdict, exit code {process.returncode}"
    failures = [line for line in lines if " FAIL" in line]
    details = failures[:12]
    details += [line for line in lines if line.startswith("port ") and
                ("latency" in line or "early close" in line)]
    return verdict, elapsed, details, failures, log_path


def judge_listed_miss(name, verdict, failures):
    """Return the state and verdict of a listed case."""
    reason, allowed = LISTED_MISSES[name]
    if verdict == "PASS":
        return "FAIL", "listed miss now passes, take it off LISTED_MISSES"

    # It must reach the testbench's own verdict, since a time-out or a crash hides the rest
    closings = [line for line in failures if line.startswith("TESTBENCH FAIL")]
    closing = re.fullmatch(r"FAIL with ([0-9]+) failures at [0-9.]+ us", verdict)
    if closing is None or len(closings) != 1:
        return "FAIL", f"listed miss without its own verdict: {verdict}"

    # Every failure it counts must be shown and be the listed line
    shown = [line for line in failures if not line.startswith("TESTBENCH FAIL")]
    others = [line for line in shown if not allowed.match(line)]
    if others:
        return "FAIL", f"listed miss fails on more than its listed line: {others[0]}"
    if len(shown) != int(closing.group(1)):
        return "FAIL", (f"listed miss counts {closing.group(1)} failures and shows "
                        f"{len(shown)}, all of them its listed line")
    return "MISS", f"listed miss, {reason}: {verdict}"


def throughput_check(log_path, options):
    """Run the throughput check on a passing log; a check that cannot run fails."""
    command = [sys.executable, os.path.join(ROOT, "scripts", "throughput_check.py")] + options
    result = subprocess.run(command + [log_path], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    with open(log_path, "a") as stream:
        stream.write("".join(line + "\n" for line in lines))
    if result.returncode == 0 and lines and lines[-1] == "THROUGHPUT CHECK PASS":
        return "PASS", "PASS, throughput check passed", [line for line in lines if "window" in line]
    return "FAIL", (lines[-1] if lines else f"throughput check exit code {result.returncode}"), lines[-12:]


def main():
    parser = argparse.ArgumentParser(description="Build and run the top-level testbench")
    parser.add_argument("cases", nargs="*", help="case names (default: the suite)")
    parser.add_argument("--suite", default="ci", choices=sorted(SUITES))
    parser.add_argument("--sim", default="verilator", choices=("verilator", "icarus"))
    parser.add_argument("--design", default=os.path.join(ROOT, "rtl"),
                        help="design source folder, or one with files.f")
    parser.add_argument("--extra", action="append", default=[],
                        help="folder of sources that replace design files of the same name")
    parser.add_argument("--case-dir", help="run a stimulus folder that already exists")
    parser.add_argument("--seed", type=int, help="model seed for every case")
    parser.add_argument("--parallel", type=int, default=max(1, min(8, (os.cpu_count() or 2) - 1)))
    # flash_board_reset, the longest CI case, took 889 s alone and 1,484 s beside the rest of CI
    parser.add_argument("--wall-limit", type=int, default=2700, help="seconds per case")
    parser.add_argument("--verbose", action="store_true", help="show the testbench output")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra simulator plusarg, without the +")
    parser.add_argument("--gate", action="store_true",
                        help="simulate the synth_ecp5 netlist instead of the RTL")
    parser.add_argument("--coverage", metavar="DIR",
                        help="build with line coverage and write each case's counts to DIR")
    parser.add_argument("--fail-fast", action="store_true",
                        help="stop every case at the first failing case, and a case at its first "
                             "failure line unless it must fail, as the planted-bug check needs")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args()
    if arguments.coverage and (arguments.sim != "verilator" or arguments.gate):
        parser.error("--coverage needs the Verilator RTL build")

    if arguments.list:
        for name, (model_case, seed, clocks, limit) in CASES.items():
            log(f"{name:24s} model case {model_case}, seed {seed}, clocks {clocks}, {limit} us")
        return 0

    names = arguments.cases or SUITES[arguments.suite]
    if (arguments.sim == "icarus" or arguments.gate) and not arguments.cases:
        names = SUITES["icarus"]
    unknown = [name for name in names if name not in CASES]
    if unknown and not arguments.case_dir:
        parser.error(f"unknown cases {unknown}, see --list")
    os.makedirs(BUILD, exist_ok=True)

    # Build one image at a time, because runs of the same build share its folder
    with open(os.path.join(BUILD, "build.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        design = design_files(os.path.abspath(arguments.design))
        for folder in arguments.extra:
            extra = design_files(os.path.abspath(folder))
            replaced = {os.path.basename(path) for path in extra}
            design = [path for path in design if os.path.basename(path) not in replaced] + extra
        image, error = None, None
        if arguments.gate:
            error = check_cells(design)
            netlist = None
            if error is None:
                netlist, error = synthesize(design)
            design = None
            if netlist:
                design, error = gate_sources(netlist)
        if design is not None and arguments.sim == "verilator":
            image, error = build_verilator(design, arguments.parallel, arguments.gate,
                                           coverage=bool(arguments.coverage))
        elif design is not None:
            image, error = build_icarus(design, arguments.gate)

    results = []
    if image is None:
        log(error)
        for name in names:
            results.append((name, "FAIL", "build failed"))
    else:
        # Label each build's stimulus and logs, so that runs of several builds can share the folder
        label = arguments.sim + ("-gate" if arguments.gate else "") + \
            ("-coverage" if arguments.coverage else "")
        jobs = []
        if arguments.case_dir:
            jobs.append((names[0] if names else "case", os.path.abspath(arguments.case_dir),
                         CASES.get(names[0] if names else "", (None, 1, NOMINAL, 20000))))
        else:
            for name in names:
                model_case, seed, clocks, limit = CASES[name]
                seed = arguments.seed if arguments.seed is not None else seed
                folder, error = generate(name, model_case, seed, label)
                if folder is None:
                    results.append((name, "FAIL", error))
                    log(f"FAIL {name}: {error}")
                    continue
                if name in NEGATIVE and NEGATIVE[name][2]:
                    plant(folder, NEGATIVE[name][2])
                log(f"generated {name} (model case {model_case}, seed {seed})")
                jobs.append((name, folder, (model_case, seed, clocks, limit)))

        # Run, the longest cases first
        jobs.sort(key=lambda job: -START_FIRST.get(job[0], 0))
        coverage_dir = os.path.abspath(arguments.coverage) if arguments.coverage else None
        if coverage_dir:
            os.makedirs(coverage_dir, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
            futures = {}
            for name, folder, (model_case, seed, clocks, limit) in jobs:
                seed_value = random.Random(name).randrange(1, 1 << 30)
                extra = ["+" + item for item in arguments.plusarg] + PLUSARGS.get(name, [])
                if name in NEGATIVE:
                    extra += NEGATIVE[name][3]
                # With --fail-fast a case that must fail, a listed miss or a planted fault,
                # runs to its end; any other case stops at its first failure
                stop_at_failure = arguments.fail_fast and name not in NEGATIVE and \
                    name not in LISTED_MISSES
                futures[pool.submit(run_case, name, arguments.sim, image, folder, clocks, limit,
                                    arguments.verbose, arguments.wall_limit, seed_value,
                                    extra, label, coverage_dir, stop_at_failure)] = name
                log(f"started {name}, clocks {clocks} ppm, limit {limit} us")
            for future in concurrent.futures.as_completed(futures):
                name = futures[future]
                verdict, elapsed, details, failures, log_path = future.result()
                state = "PASS" if verdict == "PASS" else "FAIL"

                # A planted fault passes only when the testbench reports it, among
                # any failures that the design itself has
                if name in NEGATIVE:
                    expected = NEGATIVE[name][4]
                    caught = verdict.startswith("FAIL") and any(expected in line for line in failures)
                    state = "PASS" if caught else "FAIL"
                    verdict = (f"planted fault reported ({expected})" if caught else
                               f"planted fault not reported as '{expected}': {verdict}")
                if state == "PASS" and name in THROUGHPUT_CHECKS:
                    state, verdict, lines = throughput_check(log_path, THROUGHPUT_CHECKS[name])
                    details += lines
                if name in LISTED_MISSES:
                    state, verdict = judge_listed_miss(name, verdict, failures)
                log(f"{state} {name} ({label}, {elapsed:.0f} s): {verdict}")
                if state == "FAIL" and arguments.fail_fast:
                    STOP.set()
                for line in details:
                    log(f"    {line}")
                if state == "FAIL":
                    log(f"    log: {os.path.relpath(log_path, ROOT)}")
                results.append((name, state, verdict))

    passed = sum(1 for _, state, _ in results if state == "PASS")
    misses = [name for name, state, _ in results if state == "MISS"]
    failed = len(results) - passed - len(misses)
    for name in misses:
        log(f"MISS {name}: {LISTED_MISSES[name][0]}")
    log(f"{passed} passed, {failed} failed, {len(misses)} listed misses")
    return 0 if failed == 0 and results else 1


if __name__ == "__main__":
    sys.exit(main())
