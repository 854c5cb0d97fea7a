# Stimulus cases and file format

import os
import subprocess
import sys

import pytest

from conftest import ROOT
from dpf_model.chunk import ChunkParser, decode_dictionary
from dpf_model.predicate import decode_predicate
from dpf_model.constants import (ETHERTYPE, FRAME_CHUNK, HOST_PAGE_LIMIT, KIND_INT64, KIND_STRING,
                                 PAGE_PACKED, PAGE_RUNS, STATUS_CODE_RANGE,
                                 STATUS_CREDIT, STATUS_FLUSHED,
                                 STATUS_IN_UNSORTED, STATUS_LOST_FRAME,
                                 STATUS_MALFORMED, STATUS_SKIPPED, STATUS_UNDERRUN,
                                 STATUS_UNSORTED,
                                 VERSION)
from dpf_model import varint
from dpf_model.frames import parse_header
from dpf_model.replay import (FormatError, check_expect, chunk_streams,
                              frames_of, read_case, replay)
from dpf_model.stimulus import CASES, write_case

REQUIRED = ["malformed_chunks", "smoke", "all_ports", "widths", "strings", "long_runs", "early_dictionary",
            "lost_frame", "fcs_error", "skipped_chunk", "flush_two_lost", "credit_violation",
            "r3_predicate_order", "r4_in_integers", "r9_late_abort", "r10_layouts",
            "lane_reset", "link_loss", "restart_epoch"]
CI_CASES = [name for name in CASES if not name.endswith("_full")]
# Wire time of 300 full frames, about 3.7 ms
WIRE_BUDGET = 300 * 1538


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    for name in CI_CASES:
        write_case(name, 1, str(root / name), report=lambda line: None)
    return root


def load(written, name):
    return [read_case(str(written / name), port) for port in range(4)]


def statuses(expect_lines):
    return [int(line.split()[3]) for line in expect_lines if line[0] == "X"]


def test_cli_lists_cases_with_empty_home():
    environment = dict(os.environ, HOME="", PYTHONPATH=os.path.join(ROOT, "model"))
    output = subprocess.run([sys.executable, "-m", "dpf_model.stimulus", "--list"],
                            capture_output=True, text=True, env=environment, check=True).stdout
    names = output.split()
    assert all(name in names for name in REQUIRED)
    assert any(name.endswith("_full") for name in names)


def test_cli_writes_a_case(tmp_path):
    environment = dict(os.environ, HOME="", PYTHONPATH=os.path.join(ROOT, "model"))
    subprocess.run([sys.executable, "-m", "dpf_model.stimulus", "--case", "smoke", "--seed", "3",
                    "--out", str(tmp_path)], capture_output=True, env=environment, check=True)
    assert sorted(os.listdir(tmp_path)) == sorted(
        [f"port{port}_{kind}.txt" for port in range(4) for kind in ("host", "expect")])


@pytest.mark.parametrize("name", CI_CASES)
def test_case_format_and_replay(written, name):
    for port, (host, expect) in enumerate(load(written, name)):
        frames = list(frames_of(host))
        assert sum(max(len(frame), 60) + 24 for _, frame in frames) < WIRE_BUDGET
        sequence = None
        for _, frame in frames:
            header = parse_header(frame)
            assert len(frame) >= 60
            assert (header.ethertype, header.version) == (ETHERTYPE, VERSION)
            assert header.page_count <= HOST_PAGE_LIMIT
            if sequence is not None:
                assert header.sequence == (sequence + 1) & 0xFFFF
            sequence = header.sequence
        assert check_expect(host, expect, port) == []
        if frames:
            assert host[-1] == "Q"


def test_replay_detects_a_changed_expect_line(written):
    host, expect = load(written, "smoke")[0]
    fields = expect[0].split()
    fields[4] = str(int(fields[4]) + 1)
    assert check_expect(host, [" ".join(fields)], 0) != []


def test_reader_rejects_a_bad_line(tmp_path):
    (tmp_path / "port0_host.txt").write_text("F 12 1 0g\n")
    (tmp_path / "port0_expect.txt").write_text("")
    with pytest.raises(FormatError):
        read_case(str(tmp_path), 0)


def test_cases_are_repeatable(tmp_path):
    write_case("strings", 5, str(tmp_path / "a"), report=lambda line: None)
    write_case("strings", 5, str(tmp_path / "b"), report=lambda line: None)
    write_case("strings", 6, str(tmp_path / "c"), report=lambda line: None)
    first = (tmp_path / "a" / "port2_expect.txt").read_text()
    assert first == (tmp_path / "b" / "port2_expect.txt").read_text()
    assert first != (tmp_path / "c" / "port2_expect.txt").read_text()


def test_smoke_is_one_chunk_on_port_zero(written):
    ports = load(written, "smoke")
    assert len(ports[0][1]) == 1 and statuses(ports[0][1]) == [0]
    assert all(host == [] and expect == [] for host, expect in ports[1:])


def test_all_ports_run_several_chunks_each(written):
    for host, expect in load(written, "all_ports"):
        assert len(expect) >= 4 and set(statuses(expect)) == {0}


def pages_of(host):
    for _, stream in chunk_streams(host):
        parser = ChunkParser()
        assert parser.feed(stream) == 0 and parser.finish() == 0
        for page in parser.pages[2:]:
            yield page, stream[page.body_start:page.body_end], parser.pages[1].count


def test_widths_cover_every_width_and_runs(written):
    widths = set()
    narrow = runs = 0
    for host, expect in load(written, "widths"):
        assert set(statuses(expect)) == {0}
        for page, _, entries in pages_of(host):
            if page.page_type == PAGE_PACKED:
                widths.add(page.parameter)
                narrow += page.parameter < (entries - 1).bit_length()
            runs += page.page_type == PAGE_RUNS
    assert widths == set(range(1, 17))
    assert narrow > 0 and runs > 0


def test_long_runs_hold_runs_of_a_million_rows(written):
    longest = 0
    for host, expect in load(written, "long_runs"):
        assert set(statuses(expect)) == {0}
        for page, body, _ in pages_of(host):
            if page.page_type != PAGE_RUNS:
                continue
            position = 0
            while position < len(body):
                _, position = varint.decode(body, position, 3)
                length, position = varint.decode(body, position)
                longest = max(longest, length)
    assert longest >= 1 << 20


def test_strings_use_like_and_in(written):
    for host, _ in load(written, "strings"):
        for _, stream in chunk_streams(host):
            assert stream[1] == 0x05
            body = stream[12:12 + int.from_bytes(stream[4:8], "big")]
            assert 0x02 in body and 0x03 in body


@pytest.mark.parametrize("name, wanted", [
    ("lost_frame", {STATUS_LOST_FRAME, STATUS_SKIPPED}),
    ("fcs_error", {STATUS_LOST_FRAME, STATUS_SKIPPED}),
    ("skipped_chunk", {STATUS_SKIPPED}),
    ("flush_two_lost", {STATUS_SKIPPED, STATUS_FLUSHED}),
    ("credit_violation", {STATUS_CREDIT}),
    ("r9_late_abort", {STATUS_CODE_RANGE}),
    ("malformed_chunks", {STATUS_MALFORMED, STATUS_UNSORTED, STATUS_IN_UNSORTED}),
])
def test_abort_cases_hold_their_reasons(written, name, wanted):
    found = set()
    for _, expect in load(written, name):
        found |= set(statuses(expect))
    assert wanted <= found
    assert 0 in found


def test_fcs_error_case_sends_bad_frames(written):
    host, _ = load(written, "fcs_error")[0]
    assert any(line.startswith("F ") and line.split()[2] == "0" for line in host)
    assert not any(line.startswith("D ") for line in host)


def test_early_dictionary_waits_on_credit(written):
    for port, (host, _) in enumerate(load(written, "early_dictionary")):
        _, waits = replay(host, port)
        assert waits >= 2


@pytest.mark.parametrize("port", [0, 1])
def test_credit_violation_follows_an_unretired_chunk(written, port):
    host, expect = load(written, "credit_violation")[port]
    violation = [line for line in expect if line.split()[3] == str(STATUS_CREDIT)][0]
    number = int(violation.split()[2])
    assert f"C {number}" not in host

    # The first chunk ends in a full frame of dictionary bytes, and two short frames follow
    frames = [parse_header(frame) for _, frame in frames_of(host)
              if parse_header(frame).frame_type == FRAME_CHUNK]
    first_end = [header.flags & 2 for header in frames].index(2)
    assert frames[first_end].page_count == HOST_PAGE_LIMIT
    assert [header.page_count < 70 for header in frames[first_end + 1:first_end + 3]] == [True, True]
    assert frames[first_end + 2].chunk == number
    first_number, stream = chunk_streams(host)[0]
    parser = ChunkParser()
    parser.feed(stream)
    assert parser.pages[1].body_end - (len(stream) - HOST_PAGE_LIMIT) >= 1400


@pytest.mark.parametrize("name, action", [("lane_reset", "R"), ("link_loss", "L")])
def test_reset_cases_mark_chunks_in_flight(written, name, action):
    ports = load(written, name)
    affected = [port for port, (host, _) in enumerate(ports)
                if any(line.split()[0] == action for line in host)]
    assert len(affected) == 1
    host, expect = ports[affected[0]]
    assert any(line[0] == "M" for line in expect)
    epochs = [int(line.split()[1]) for line in host if line[0] == "S"]
    assert len(set(epochs)) == 2
    for other in set(range(4)) - set(affected):
        assert all(line[0] in "XT" for line in ports[other][1])


def test_restart_epoch_uses_a_new_epoch_every_time(written):
    host, expect = load(written, "restart_epoch")[0]
    epochs = [int(line.split()[1]) for line in host if line[0] == "S"]
    assert len(epochs) == 3
    assert all(first != second for first, second in zip(epochs, epochs[1:]))
    assert {int(line.split()[1]) for line in expect} == set(epochs)
    assert set(statuses(expect)) == {0}


def test_r10_layouts_back_to_back(written):
    host, _ = load(written, "r10_layouts")[0]
    sizes = []
    for _, stream in chunk_streams(host):
        parser = ChunkParser()
        parser.feed(stream)
        sizes.append(parser.pages[1].count)
    assert sizes == [9000, 2]
    traffic = host[host.index(next(line for line in host if line[0] == "C")):]
    assert all(line[0] in "CF" for line in traffic[:-1]) and traffic[-1] == "Q"


def test_r4_in_list_lies_between_two_entries_of_the_last_frame(written):
    for port, (host, expect) in enumerate(load(written, "r4_in_integers")):
        assert statuses(expect) == [0, 0]
        frames = [frame for _, frame in frames_of(host)
                  if parse_header(frame).frame_type == FRAME_CHUNK]
        last_frame_bytes = parse_header(frames[[parse_header(frame).flags & 2 for frame in frames]
                                              .index(2)]).page_count
        _, stream = chunk_streams(host)[0]
        parser = ChunkParser()
        parser.feed(stream)
        predicate = decode_predicate(stream[12:parser.pages[0].body_end], KIND_INT64)
        in_values = predicate.terms[0].values
        assert len(in_values) == 512
        dictionary = parser.pages[1]
        values = decode_dictionary(stream[dictionary.body_start:dictionary.body_end],
                                   KIND_INT64, dictionary.count)
        upper = next(index for index, value in enumerate(values) if value > in_values[-1])
        assert values[upper - 1] < in_values[0]
        assert dictionary.body_start + 8 * upper >= len(stream) - last_frame_bytes


def test_r3_in_windows_all_step_in_the_last_frame(written):
    for port, (host, expect) in enumerate(load(written, "r3_predicate_order")):
        assert statuses(expect) == [0, 0]
        frames = [frame for _, frame in frames_of(host)
                  if parse_header(frame).frame_type == FRAME_CHUNK]
        first_end = [parse_header(frame).flags & 2 for frame in frames].index(2)
        last_frame_bytes = parse_header(frames[first_end]).page_count
        (_, stream_a), (_, stream_b) = chunk_streams(host)
        parser = ChunkParser()
        parser.feed(stream_a)
        predicate = decode_predicate(stream_a[12:parser.pages[0].body_end], KIND_STRING)
        in_values = predicate.terms[0].values
        assert len(in_values) == 64
        dictionary = parser.pages[1]
        values = decode_dictionary(stream_a[dictionary.body_start:dictionary.body_end],
                                   KIND_STRING, dictionary.count)

        # Find the entries that arrive in the last frame
        frame_start = len(stream_a) - last_frame_bytes
        position = dictionary.body_start
        late = []
        for value in values:
            if position >= frame_start:
                late.append(value)
            position += 1 + len(value)
        stepped = [window for window in range(16)
                   if late and late[0] <= in_values[4 * window + 3] < late[-1]]
        assert len(stepped) == 16
        assert stream_b[12:parser.pages[0].body_end] != stream_a[12:parser.pages[0].body_end]


def test_only_the_stall_case_expects_a_transmit_underrun(written):
    for name in CI_CASES:
        for port, (host, expect) in enumerate(load(written, name)):
            stalls = [line for line in host if line.startswith("G ")]
            underruns = statuses(expect).count(STATUS_UNDERRUN)
            if name in ("tx_underrun", "underrun_early_close") and port == 1:
                assert len(stalls) == 1 and underruns == 1
            else:
                assert stalls == [] and underruns == 0, (name, port)


def test_early_close_case_stalls_a_long_frame_before_a_3bit_page(written):
    for port, (host, expect) in enumerate(load(written, "underrun_early_close")):
        stalls = [line for line in host if line.startswith("G ")]
        chunk = int(stalls[0].split()[1]) if stalls else None
        streams = dict(chunk_streams(host))
        assert (len(stalls) == 1) == (port == 1)
        if chunk is None:
            continue

        # The stalled frame is the second cut-through frame, 1,468 page bytes long
        cuts = [line.split() for line in expect if line.startswith("T ") and int(line.split()[2]) == chunk]
        assert stalls[0].split()[2] == "1" and len(cuts) == 2
        assert (cuts[1][3], cuts[1][5]) == ("1", "1468")

        # The 3-bit page starts in the short frame after it and runs on past that frame
        parser = ChunkParser()
        parser.feed(streams[chunk])
        narrow, wide = parser.pages[2:]
        assert (narrow.parameter, wide.parameter) == (1, 3)
        assert wide.header_start == 2 * HOST_PAGE_LIMIT == narrow.body_end
        early = 2 * HOST_PAGE_LIMIT + 12 + 120
        assert wide.body_end > early + HOST_PAGE_LIMIT

        # Its rows in the short frame give the 8-byte result header and at least 32 bytes more
        assert (early - wide.body_start) * 8 // 3 >= 8 * 32
