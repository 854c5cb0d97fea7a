# Cut-through result frames and the chunk frame limit

import random

import pytest

from dpf_model.constants import (CUT_HEADER_BYTES, FLAG_END, FLAG_START, FRAME_CHUNK,
                                 FRAME_CUT, FRAME_RESULT, HEADER_BYTES, KIND_INT8,
                                 MAX_CHUNK_FRAMES, RETURN_PAGE_LIMIT, STATUS_CODE_RANGE,
                                 STATUS_MALFORMED, STATUS_OK, STATUS_UNDERRUN, TRAILER_BYTES)
from dpf_model.cases_full import even_sizes
from dpf_model.chunk import ChunkParser
from dpf_model.cut_through import UNKNOWN, cut_runs
from dpf_model.frames import build_frame, page_bytes, parse_header
from dpf_model.generator import (ChunkSpec, random_dictionary, random_nullable, random_packed,
                                 random_runs)
from dpf_model.host import HostError, HostPort, cut_stream
from dpf_model.pages import PackedPage, RunPage
from dpf_model.replay import check_expect, group_expect
from dpf_model.returns import ReturnFramer
from helpers import HOST, PORT, Wire, simple_chunk

HEAD = len(simple_chunk().stream()) - 12 - 2


def chunk_with(pages, values=(-5, 0, 7, 100)):
    spec = simple_chunk(values=values)
    spec.pages = list(pages)
    return spec


def answer_of(spec, sizes):
    wire = Wire()
    wire.start(10)
    wire.chunk(10, spec.stream(), sizes=sizes)
    return wire.model.answers[-1]


def test_one_bit_page_owned_byte_by_byte():
    # 100 rows: 12 header bytes and 13 body bytes; the result has 8 and 13
    spec = chunk_with([PackedPage.from_codes(1, [row % 2 for row in range(100)])])
    head = len(spec.stream()) - 25
    answer = answer_of(spec, [head + 6, 11, 100])

    # Frame 0 holds input header bytes 0 to 5, which own no result byte. Frame 1 holds
    # header bytes 6 to 11 and body bytes 0 to 4: the whole result header and bytes 8 to 12.
    assert [(cut.frame, cut.offset, cut.length) for cut in answer.cut] == \
        [(1, 0, 13), (2, 13, 8)]


def test_two_bit_page_owns_byte_2j_plus_1():
    # 20 rows: body of 5 bytes, result body of 3 bytes owned by body bytes 1, 3 and 4
    spec = chunk_with([PackedPage.from_codes(2, [row % 4 for row in range(20)])])
    head = len(spec.stream()) - 17
    answer = answer_of(spec, [head + 12 + 3, 100])
    assert [(cut.frame, cut.length) for cut in answer.cut] == [(0, 8 + 1), (1, 2)]
    answer = answer_of(spec, [head + 12 + 4, 100])
    assert [(cut.frame, cut.length) for cut in answer.cut] == [(0, 8 + 2), (1, 1)]


def test_other_pages_are_not_cut_through():
    pages = [PackedPage.from_codes(3, [1, 2, 3]), RunPage([(1, 40)]),
             random_nullable(random.Random(1), 1, 300, 2)]
    answer = answer_of(chunk_with(pages), [30, 30, 30, 1000])
    assert answer.status == STATUS_OK and answer.cut == []


def test_split_frame_holds_the_first_run():
    # A 1-bit page, a 3-bit page and a 2-bit page all in one host frame: the first run
    # joins the open result frame, and the frame of the second run may carry it
    pages = [PackedPage.from_codes(1, [1] * 16), PackedPage.from_codes(3, [2] * 8),
             PackedPage.from_codes(2, [3] * 8)]
    answer = answer_of(chunk_with(pages), None)
    assert [(cut.frame, cut.offset, cut.length) for cut in answer.cut] == [(0, 19, 9)]


def test_run_before_a_cut_header_is_not_held():
    # The 3-bit page's header straddles the host frame end, so the parser decides on it in
    # the next frame and pushes the 1-bit run at the frame end
    pages = [PackedPage.from_codes(1, [1] * 16), PackedPage.from_codes(3, [2] * 8),
             PackedPage.from_codes(2, [3] * 8)]
    spec = chunk_with(pages)
    stream = spec.stream()
    wide_header = len(stream) - (12 + 3) - (12 + 2)
    answer = answer_of(spec, [wide_header + 6, len(stream) - wide_header - 6])
    assert [(cut.frame, cut.length) for cut in answer.cut] == [(0, 10), (1, 9)]


def test_cut_frame_layout():
    frame = build_frame(HOST, PORT, FRAME_CUT, 0x81, 7, 5, 10, 11, bytes(range(40)))
    assert len(frame) == CUT_HEADER_BYTES + 40
    assert frame[24:26] == (40).to_bytes(2, "big") and frame[26] == 0
    host_frame = build_frame(PORT, HOST, FRAME_CHUNK, 0, 7, 5, 10, 0, bytes(40))
    assert len(host_frame) - len(frame) == 4
    assert page_bytes(frame) == bytes(range(40))
    assert len(build_frame(HOST, PORT, FRAME_CUT, 0x80, 7, 5, 10, 11, bytes(20))) == 60


def test_return_frames_of_a_line_rate_chunk():
    rng = random.Random(5)
    pages = [random_packed(rng, 1, 30000, 2), random_packed(rng, 16, 700, 4),
             random_runs(rng, 30, 4), random_packed(rng, 2, 9000, 4)]
    spec = chunk_with(pages)
    stream = spec.stream()
    sizes = [1468] * (len(stream) // 1468 + 1)
    answer = answer_of(spec, sizes)
    frames = ReturnFramer(PORT, HOST).result_frames(7, 10, answer.stream, 11, answer.cut)
    headers = [parse_header(frame) for frame in frames]

    # Stream order, flags and sizes
    assert b"".join(page_bytes(frame) for frame in frames) == answer.stream
    assert [header.flags & FLAG_START for header in headers] == [1] + [0] * (len(frames) - 1)
    assert [header.flags & FLAG_END for header in headers] == [0] * (len(frames) - 1) + [2]
    assert headers[-1].frame_type == FRAME_RESULT
    cut = [header for header in headers if header.frame_type == FRAME_CUT]
    assert [header.page_count for header in cut] == [entry.length for entry in answer.cut]
    assert all(header.page_count <= RETURN_PAGE_LIMIT for header in headers)

    # Every run is no longer than its host frame's page bytes, and the held runs and the
    # runs that end frames together hold every cut-through byte
    parser = ChunkParser()
    parser.feed(stream)
    boundaries = list(range(0, len(stream), 1468)) + [len(stream)]
    runs = cut_runs(parser.pages, boundaries, len(boundaries) - 1)
    for entry in runs:
        assert entry.length <= min(sizes[entry.frame], len(stream) - 1468 * entry.frame)
    owned = 8 + 30000 // 8 + 8 + 9000 // 8
    assert sum(entry.length for entry in runs) == owned
    assert [entry.length for entry in runs if not entry.held] == [entry.length for entry in answer.cut]


def test_aborted_chunk_lists_walked_frames_without_offsets():
    codes = [1] * 200
    codes[-1] = 7
    spec = chunk_with([PackedPage.from_codes(1, [1] * 800), PackedPage.from_codes(3, codes)],
                      values=(-5, 0, 7, 100))
    answer = answer_of(spec, [40, 60, 1000])
    assert answer.status == STATUS_CODE_RANGE
    assert answer.cut and all(entry.offset == UNKNOWN for entry in answer.cut)

    # A fault that the parser finds leaves out the frame that holds it
    stream = spec.stream()
    bad = bytearray(stream)
    third_page = len(stream) - (12 + 75)
    bad[third_page + 1] = 0
    wire = Wire()
    wire.start(10)
    wire.chunk(10, bytes(bad), sizes=[HEAD + 20, third_page - HEAD - 10, 1000])
    answer = wire.model.answers[-1]
    assert answer.status == STATUS_MALFORMED
    assert {entry.frame for entry in answer.cut} == {0, 1}


@pytest.mark.parametrize("frames, status", [(MAX_CHUNK_FRAMES, STATUS_OK),
                                            (MAX_CHUNK_FRAMES + 1, STATUS_MALFORMED)])
def test_chunk_frame_limit(frames, status):
    assert MAX_CHUNK_FRAMES == 4096
    spec = chunk_with([random_packed(random.Random(2), 1, 8 * 12000, 2)])
    stream = spec.stream()
    wire = Wire()
    wire.start(10)
    wire.chunk(10, stream, sizes=even_sizes(len(stream), frames))
    assert wire.statuses() == [(10, status)]
    assert len(wire.model.answers[-1].cut) <= MAX_CHUNK_FRAMES

    # A frame after the 4,097th is dropped, and the next chunk is good
    dropped = wire.model.dropped
    wire.frame(FRAME_CHUNK, 0, 10, b"\x00" * 8)
    assert wire.model.dropped == dropped + 1
    wire.chunk(11, simple_chunk().stream())
    assert wire.statuses()[-1] == (11, STATUS_OK)


def test_host_refuses_a_chunk_beyond_the_limit_unless_asked():
    host = HostPort(0)
    host.start(3, 100)
    stream = chunk_with([random_packed(random.Random(2), 1, 8 * 5000, 2)]).stream()
    with pytest.raises(HostError):
        host.chunk(stream, sizes=[1] * len(stream))
    host.chunk(stream, sizes=[1] * len(stream), beyond_limit=True)


def test_expect_file_t_lines_follow_their_x_line_and_replay():
    host = HostPort(0)
    host.start(3, 100)
    rng = random.Random(9)
    values = random_dictionary(rng, KIND_INT8, 2)
    spec = ChunkSpec(simple_chunk().predicate, values, [random_packed(rng, 1, 30000, 2)])
    head = len(spec.stream()) - 12 - 30000 // 8
    host.chunk(spec.stream())
    host_text, expect_text = host.finish()
    host_lines = host_text.splitlines()
    expect_lines = expect_text.splitlines()
    groups = group_expect(expect_lines)
    assert len(groups) == 1 and len(groups[0][1]) == 3
    assert groups[0][1][0].split() == ["T", "3", "100", "0", "0", str(8 + 1468 - head - 12)]
    assert check_expect(host_lines, expect_lines, 0) == []

    # A T line with one length changed is caught
    broken = list(expect_lines)
    fields = broken[2].split()
    fields[5] = str(int(fields[5]) - 1)
    broken[2] = " ".join(fields)
    assert check_expect(host_lines, broken, 0) != []


def test_header_offsets():
    assert HEADER_BYTES - CUT_HEADER_BYTES == 4


def stalled_host(underrun, rows=8 * 1468 * 3):
    host = HostPort(0)
    host.start(3, 100)
    rng = random.Random(4)
    values = random_dictionary(rng, KIND_INT8, 2)
    spec = ChunkSpec(simple_chunk().predicate, values, [random_packed(rng, 1, rows, 2)])
    host.chunk(spec.stream(), underrun=underrun)
    return host, spec


def test_stalled_chunk_expects_status_11_and_its_whole_stream():
    host, spec = stalled_host(1)
    host_text, expect_text = host.finish()
    host_lines = host_text.splitlines()
    expect_lines = expect_text.splitlines()
    assert "G 100 1" in host_lines
    assert host_lines.index("G 100 1") < next(index for index, line in enumerate(host_lines)
                                              if line.startswith("F ") and index > host_lines.index("S 3"))
    good = answer_of(spec, [len(piece) for piece in cut_stream(spec.stream())])
    fields = expect_lines[0].split()
    stream = bytes.fromhex(fields[6])
    assert int(fields[3]) == STATUS_UNDERRUN
    assert (int(fields[4]), int(fields[5])) == (good.rows, good.qualifying)
    assert stream[-TRAILER_BYTES + 1] == STATUS_UNDERRUN
    assert stream[:-TRAILER_BYTES + 1] == good.stream[:-TRAILER_BYTES + 1]
    assert stream[-TRAILER_BYTES + 2:] == good.stream[-TRAILER_BYTES + 2:]
    assert expect_lines[1:] == [f"T 3 100 {cut.frame} {cut.offset} {cut.length}" for cut in good.cut]
    assert check_expect(host_lines, expect_lines, 0) == []

    # The replay takes the G line into account, so a status of 0 no longer matches
    plain = [line for line in host_lines if not line.startswith("G ")]
    assert check_expect(plain, expect_lines, 0) != []


@pytest.mark.parametrize("underrun", [0, 5])
def test_stall_needs_a_later_cut_through_frame(underrun):
    with pytest.raises(HostError):
        stalled_host(underrun)


def test_stall_needs_a_long_frame():
    with pytest.raises(HostError):
        stalled_host(1, rows=8 * 1468 + 8 * 300)
