# Host frames whose cut-through bytes other pages split

import random

import pytest

from dpf_model.cases_mixed import (BOUNDARY_FRAMES, BOUNDARY_INSIDE, CUT_HEADER_FRAMES,
                                   CUT_HEADER_IN, CUT_TAIL_FRAMES, CUT_TAIL_SEPARATORS, DROPPED,
                                   FIRST_CHUNK, LONG_FRAMES, MIXED_FRAMES, MIXED_FRAMES_FULL,
                                   OVERFLOWS, RUNS, SMALL_CHUNK_FRAMES, SMALL_PAGE_BYTES,
                                   WIDE_BODY_BYTES, boundary_chunk, cut_header_chunk,
                                   cut_tail_chunk, mixed_chunk, mixed_head, small_mixed_chunk)
from dpf_model.chunk import ChunkParser, evaluate_stream
from dpf_model.constants import (FRAME_CHUNK, HOST_PAGE_LIMIT, PAGE_HEADER_BYTES,
                                 PAGE_PACKED, PAGE_RUNS, STATUS_OK)
from dpf_model.frames import parse_header
from dpf_model.pages import unpack_codes
from dpf_model.replay import chunk_streams, frames_of, read_case
from dpf_model.stimulus import CASES, write_case

MIXED_CASES = ["mixed_host_frames", "mixed_host_frames_small_pages",
               "mixed_host_frames_boundaries", "mixed_host_frames_full",
               "mixed_host_frames_cut_header", "mixed_host_frames_cut_tail",
               "mixed_host_frames_long"]


def data_pages(stream):
    parser = ChunkParser()
    assert parser.feed(stream) == 0 and parser.finish() == 0
    return parser.pages[2:]


def run_pages(stream):
    return [page for page in data_pages(stream) if page.page_type == PAGE_RUNS]


def test_cases_are_registered():
    assert all(name in CASES for name in MIXED_CASES)


def test_code_zero_alone_qualifies():
    rng = random.Random(1)
    predicate, values = mixed_head(rng)
    assert [predicate.evaluate(value) for value in values] == [True, False, False, False]


@pytest.mark.parametrize("frames", sorted(set(MIXED_FRAMES + MIXED_FRAMES_FULL + LONG_FRAMES)))
def test_mixed_chunk_alternates_in_full_frames(frames):
    spec = mixed_chunk(random.Random(frames), frames)
    stream = spec.stream()
    assert len(stream) == frames * HOST_PAGE_LIMIT
    pages = data_pages(stream)
    assert [page.page_type for page in pages] == [PAGE_PACKED, PAGE_RUNS] * (len(pages) // 2)
    assert all(page.body_length == WIDE_BODY_BYTES and page.parameter == 1
               for page in pages[0:-2:2])
    assert all(page.count == 200 and page.body_length == 4 for page in pages[1::2])
    assert all(page.runs == list(RUNS) for page in spec.pages[1::2])

    # Every host frame but the last holds a run page byte between 1-bit bytes
    for frame in range(frames - 1):
        low, high = frame * HOST_PAGE_LIMIT, (frame + 1) * HOST_PAGE_LIMIT
        assert any(page.header_start < high and page.body_end > low for page in run_pages(stream))

    result = evaluate_stream(stream)
    assert result.status == STATUS_OK
    codes = [code for page in pages[0::2]
             for code in unpack_codes(1, stream[page.body_start:page.body_end], page.count)]
    assert result.qualifying == codes.count(0) + 100 * (len(pages) // 2)


def test_small_mixed_chunk_has_13_byte_pages():
    rng = random.Random(2)
    split = narrow = 0
    for widths in ((1,), (2,), (1, 2)):
        spec = small_mixed_chunk(rng, SMALL_CHUNK_FRAMES, widths)
        stream = spec.stream()
        assert len(stream) == SMALL_CHUNK_FRAMES * HOST_PAGE_LIMIT
        pages = data_pages(stream)
        assert all(page.page_type == PAGE_PACKED for page in pages)
        assert all(page.header_start + SMALL_PAGE_BYTES == page.body_end for page in pages[:-1])
        assert {page.parameter for page in pages if page.parameter != 3} <= set(widths)
        wide = [index for index, page in enumerate(pages) if page.parameter == 3]
        assert all(pages[index].count == 1 and pages[index - 1].parameter in (1, 2)
                   and pages[index + 1].parameter in (1, 2) for index in wide)
        split += len(wide)
        narrow += len(pages) - len(wide)
        assert evaluate_stream(stream).status == STATUS_OK
    assert 0.1 < split / narrow < 0.2


def frame_pages(spec, frames):
    """Check a chunk of full frames that ends with a run page and has one run page a
    frame and only 1-bit pages besides, and return its run pages and 1-bit pages."""
    stream = spec.stream()
    assert len(stream) == frames * HOST_PAGE_LIMIT
    runs = run_pages(stream)
    assert len(runs) == frames and runs[-1].body_end == len(stream)
    packed = [page for page in data_pages(stream) if page.page_type == PAGE_PACKED]
    assert all(page.parameter == 1 for page in packed)
    assert evaluate_stream(stream).status == STATUS_OK
    return runs, packed


@pytest.mark.parametrize("inside", BOUNDARY_INSIDE)
def test_boundary_chunk_places_the_run_page_at_each_frame_end(inside):
    spec = boundary_chunk(random.Random(inside), BOUNDARY_FRAMES, inside)
    runs, _ = frame_pages(spec, BOUNDARY_FRAMES)
    for frame, page in enumerate(runs[:-1]):
        assert page.header_start == (frame + 1) * HOST_PAGE_LIMIT - inside


@pytest.mark.parametrize("header_in", CUT_HEADER_IN)
def test_cut_header_chunk_ends_every_frame_in_a_page_header(header_in):
    spec = cut_header_chunk(random.Random(header_in), CUT_HEADER_FRAMES, header_in)
    runs, packed = frame_pages(spec, CUT_HEADER_FRAMES)
    for frame, page in enumerate(runs[:-1]):
        # The run page ends header_in bytes before the frame end, where the next 1-bit
        # page's header starts
        end = (frame + 1) * HOST_PAGE_LIMIT
        assert page.body_end == end - header_in
        assert packed[frame + 1].header_start == end - header_in


@pytest.mark.parametrize("port", range(4))
def test_cut_tail_chunk_ends_every_frame_in_11_header_bytes(port):
    frames, separator = CUT_TAIL_FRAMES[port], CUT_TAIL_SEPARATORS[port]
    spec = cut_tail_chunk(random.Random(port), frames, separator)
    stream = spec.stream()

    # Full frames of 1,468 page bytes, then the last header byte and 1,400 body bytes
    assert len(stream) == (frames - 1) * HOST_PAGE_LIMIT + 1 + 1400
    pages = data_pages(stream)
    packed, separators = pages[0::2], pages[1::2]
    assert len(packed) == frames and len(separators) == frames - 1
    assert all(page.page_type == PAGE_PACKED and page.parameter == 1 for page in packed)
    assert packed[-1].body_length == 1400 and packed[-1].body_end == len(stream)
    if separator == "runs":
        assert all(page.page_type == PAGE_RUNS and page.count == 200 and page.body_length == 4
                   for page in separators)
        assert all(page.runs == list(RUNS) for page in spec.pages[1::2])
    else:
        assert all(page.page_type == PAGE_PACKED and page.parameter == 3 and page.count == 1
                   and page.body_length == 1 for page in separators)

    # Host frame 1 holds the predicate and dictionary pages, a 1-bit page and a separator
    parser = ChunkParser()
    parser.feed(stream)
    assert parser.pages[1].body_end == packed[0].header_start

    # Every frame but the last ends with the first 11 header bytes of the next 1-bit page,
    # right after the separator
    for frame in range(frames - 1):
        end = (frame + 1) * HOST_PAGE_LIMIT
        assert separators[frame].header_start >= frame * HOST_PAGE_LIMIT
        assert separators[frame].body_end == end - (PAGE_HEADER_BYTES - 1)
        assert packed[frame + 1].header_start == end - (PAGE_HEADER_BYTES - 1)
        assert packed[frame + 1].body_start == end + 1

    # The 1-bit bodies of frames 2 to N-1 take the rest of their frames
    middle = 1440 if separator == "runs" else 1443
    assert all(page.body_length == middle for page in packed[1:-1])

    result = evaluate_stream(stream)
    assert result.status == STATUS_OK
    codes = [code for page in packed
             for code in unpack_codes(1, stream[page.body_start:page.body_end], page.count)]
    assert 0.45 < codes.count(0) / len(codes) < 0.55
    if separator == "runs":
        extra = 100 * len(separators)
    else:
        extra = sum(unpack_codes(3, stream[page.body_start:page.body_end], 1) == [0]
                    for page in separators)
    assert result.qualifying == codes.count(0) + extra


def chunk_frames(host):
    """Frame count of every chunk, in the order sent."""
    counts = []
    for _, frame in frames_of(host):
        header = parse_header(frame)
        if header.frame_type == FRAME_CHUNK:
            if not counts or counts[-1][0] != header.chunk:
                counts.append([header.chunk, 0])
            counts[-1][1] += 1
    return [count for _, count in counts]


@pytest.mark.parametrize("name, frames, last_bytes, rounds", [
    ("mixed_host_frames", MIXED_FRAMES, HOST_PAGE_LIMIT, 2),
    ("mixed_host_frames_boundaries", (BOUNDARY_FRAMES,) * 4, HOST_PAGE_LIMIT, 2),
    ("mixed_host_frames_cut_header", (CUT_HEADER_FRAMES,) * 4, HOST_PAGE_LIMIT, 2),
    ("mixed_host_frames_cut_tail", CUT_TAIL_FRAMES, 1401, 2),
    ("mixed_host_frames_long", LONG_FRAMES, HOST_PAGE_LIMIT, 2),
    ("mixed_host_frames_small_pages", (SMALL_CHUNK_FRAMES,) * 4, HOST_PAGE_LIMIT, 1)])
def test_case_sends_a_short_chunk_behind_the_mixed_ones(tmp_path, name, frames, last_bytes, rounds):
    write_case(name, 1, str(tmp_path), report=lambda line: None)
    for port in range(4):
        host, expect = read_case(str(tmp_path), port)
        streams = chunk_streams(host)
        per_round = len(streams) // rounds
        assert [number for number, _ in streams] == list(range(FIRST_CHUNK, FIRST_CHUNK + len(streams)))
        for index, (_, stream) in enumerate(streams):
            last = index % per_round == per_round - 1
            assert len(stream) == (73 if last else (frames[port] - 1) * HOST_PAGE_LIMIT + last_bytes)
        assert chunk_frames(host) == ([frames[port]] * (per_round - 1) + [1]) * rounds
        assert [line.split()[3] for line in expect if line[0] == "X"] == ["0"] * len(streams)

        # Every chunk frame follows the one before it at line rate
        gaps = {line.split()[1] for line in host if line[0] == "F"}
        assert gaps == {"12"}

        # The host reads OVERFLOWS and DROPPED once every chunk has returned
        checks = [line for line in host if line[0] == "V"]
        assert checks == [f"V {OVERFLOWS} 0xffffffff 0x00000000", f"V {DROPPED} 0xffffffff 0x00000000"]
        assert host[host.index(checks[0]) - 1] == "Q"
