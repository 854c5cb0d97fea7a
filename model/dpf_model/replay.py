# Stimulus file reader and replay

import os
import re

from .constants import (FLAG_END, FLAG_START, FRAME_CHUNK, HEADER_BYTES,
                        port_address)
from .frames import parse_header
from .port import PortModel, underrun_answer

HOST_LINE = re.compile(r"^(F \d+ [01] [0-9a-f]+|D [0-9a-f]+|S \d+|C \d+|W \d+|R|L \d+|Q|"
                       r"A [a-z_]+ \d+|B|P|N \d+ \d+|U [01]|[VH] \d+ 0x[0-9a-f]{8} 0x[0-9a-f]{8}|K|J|Z|"
                       r"G \d+ \d+|O [01])$")
CORE_RESET_EVENTS = ("board_reset", "pll_loss", "core_reset", "board_reset_status")
EXPECT_LINE = re.compile(r"^(X \d+ \d+ \d+ \d+ \d+ [0-9a-f]+|M \d+ \d+|T \d+ \d+ \d+ -?\d+ \d+)$")


class FormatError(ValueError):
    pass


def read_lines(path, pattern):
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not pattern.match(line) or len(line.split()[-1]) % 2 and line[0] in "FDX":
                raise FormatError(f"{path}:{number}: {line[:60]}")
            lines.append(line)
    return lines


def read_case(directory, port):
    host = read_lines(os.path.join(directory, f"port{port}_host.txt"), HOST_LINE)
    expect = read_lines(os.path.join(directory, f"port{port}_expect.txt"), EXPECT_LINE)
    return host, expect


def frames_of(host_lines):
    """(delivered, frame) for every F and D line."""
    for line in host_lines:
        fields = line.split()
        if fields[0] == "F":
            yield fields[2] == "1", bytes.fromhex(fields[3])
        elif fields[0] == "D":
            yield False, bytes.fromhex(fields[1])


def chunk_streams(host_lines):
    """Page streams of every chunk as the host sent them, lost frames included."""
    streams = []
    current = None
    for _, frame in frames_of(host_lines):
        header = parse_header(frame)
        if header.frame_type != FRAME_CHUNK:
            continue
        data = frame[HEADER_BYTES:HEADER_BYTES + header.page_count]
        if header.flags & FLAG_START:
            current = [header.chunk, bytearray()]
            streams.append(current)
        if current is not None:
            current[1] += data
        if header.flags & FLAG_END:
            current = None
    return [(number, bytes(stream)) for number, stream in streams]


def replay(host_lines, port):
    """Run host lines through a fresh port model.

    Returns the model and the number of credit waits that had to retire a chunk.
    """
    model = PortModel(port_address(port))
    waits = 0
    in_reset = False
    for index, line in enumerate(host_lines):
        fields = line.split()
        kind = fields[0]

        # A probe (an F line before N) and frames inside a reset window may be lost
        probe = index + 1 < len(host_lines) and host_lines[index + 1].startswith("N ")
        if kind == "F" and fields[2] == "1" and not (in_reset or probe):
            model.receive(bytes.fromhex(fields[3]))
        elif kind == "A" and fields[1] in CORE_RESET_EVENTS or kind == "K":
            in_reset = True
        elif kind == "B" and in_reset:
            in_reset = False
            model.core_reset()
        elif kind == "J":
            in_reset = False
            model.lane_reset()
        elif kind == "U" and fields[1] == "0":
            model.link_loss()
        elif kind == "C":
            retired = model.retired
            if not model.retire_until(int(fields[1])):
                raise FormatError(f"credit wait for {fields[1]} never ends")
            waits += model.retired > retired
        elif kind == "Q":
            model.settle()
        elif kind == "R":
            model.lane_reset()
        elif kind == "L":
            model.link_loss()
    return model, waits


def expect_line(answer):
    return (f"X {answer.epoch} {answer.chunk} {answer.status} {answer.rows} "
            f"{answer.qualifying} {answer.stream.hex()}")


def cut_lines(answer):
    return [f"T {answer.epoch} {answer.chunk} {cut.frame} {cut.offset} {cut.length}"
            for cut in answer.cut]


def chunk_lines(expect_lines):
    """The X and M lines, one per chunk."""
    return [line for line in expect_lines if line[0] != "T"]


def group_expect(expect_lines):
    """(X or M line, its T lines) for every chunk."""
    groups = []
    for line in expect_lines:
        if line[0] == "T":
            if not groups or groups[-1][0][0] != "X" or \
                    groups[-1][0].split()[1:3] != line.split()[1:3]:
                raise FormatError(f"T line without its X line: {line}")
            groups[-1][1].append(line)
        else:
            groups.append((line, []))
    return groups


def check_expect(host_lines, expect_lines, port):
    """Compare every X line and its T lines with a replay of the host lines. Returns faults."""
    model, _ = replay(host_lines, port)
    answers = {(answer.epoch, answer.chunk): answer for answer in model.answers}

    # Take a stalled chunk's answer as the port gives it after the underrun. A G line
    # belongs to the epoch of the S line before it.
    stalls = {}
    epoch = None
    for line in host_lines:
        fields = line.split()
        if fields[0] == "S":
            epoch = int(fields[1])
        elif fields[0] == "G":
            stalls[(epoch, int(fields[1]))] = int(fields[2])
    for key, index in stalls.items():
        if key in answers:
            answers[key] = underrun_answer(answers[key], index)
    faults = []
    for line, cuts in group_expect(expect_lines):
        fields = line.split()
        key = (int(fields[1]), int(fields[2]))
        if fields[0] == "M":
            continue
        answer = answers.get(key)
        if answer is None or expect_line(answer) != line or cut_lines(answer) != cuts:
            faults.append(line[:80])
    return faults

