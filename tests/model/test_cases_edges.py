# Chunk closes next to cut-through bytes, small pages, long level varints, run-page latency,
# transmit edge order changes

import random

import pytest

from dpf_model import varint
from dpf_model.cases_edges import (FIRST_CHUNK, SMALL_SHAPES, alternating_run_chunk,
                                   bad_run_page, bad_run_page_stream, is_null_head, long_packed_page, null_run_page, one_bit_chunk,
                                   padded_varint, small_pages_frame)
from dpf_model.chunk import ChunkParser, evaluate_stream
from dpf_model.constants import (HOST_PAGE_LIMIT, PAGE_PACKED, PAGE_RUNS, RESULT_HEADER_BYTES,
                                 STATUS_CODE_RANGE, STATUS_LOST_FRAME, STATUS_MALFORMED,
                                 STATUS_OK, TRAILER_BYTES)
from dpf_model.cut_through import UNKNOWN
from dpf_model.generator import random_packed
from dpf_model.pages import RunPage
from dpf_model.errors import ChunkError
from dpf_model.host import SHORT, HostPort
from dpf_model.pages import dictionary_page, nullable_result_page, predicate_page, trailer
from dpf_model.replay import chunk_streams, read_case
from dpf_model.stimulus import CASES, write_case

EDGE_CASES = ["cut_through_short_frame", "cut_through_closes", "cut_through_close_after_run",
              "cut_through_gather_abort", "cut_through_small_pages",
              "nullable_long_level_varints", "latency_after_run_pages", "tx_order_change_gap"]


def statuses(expect):
    return [int(line.split()[3]) for line in expect if line[0] == "X"]


def test_cases_are_registered():
    assert all(name in CASES for name in EDGE_CASES + ["latency_after_run_pages_full"])


# Level varints of 5 bytes
@pytest.mark.parametrize("rows", [1 << 26, 1 << 27, (1 << 32) - 1])
def test_long_level_run_decodes(rows):
    head = varint.encode(rows << 2)
    assert len(head) == 5
    assert varint.decode(head, 0) == (rows << 2, 5)


def test_padded_one_row_run_decodes():
    head = padded_varint(1 << 2, 5)
    assert head == bytes([0x84, 0x80, 0x80, 0x80, 0x00])
    assert varint.decode(head, 0) == (4, 5)
    with pytest.raises(ChunkError):
        varint.decode(padded_varint(1 << 2, 5)[:4] + bytes([0x80, 0x00]), 0)


@pytest.mark.parametrize("width, rows, size", [(1, 1 << 27, None), (0, (1 << 32) - 1, None),
                                               (2, 1, 5), (0, 1, 5), (1, (1 << 26) - 1, None)])
def test_null_run_page_gives_the_null_result(width, rows, size):
    predicate, values = is_null_head(random.Random(1))
    page = null_run_page(width, rows, size)
    stream = predicate_page(predicate) + dictionary_page(predicate.kind, values) + page.encode()
    result = evaluate_stream(stream)
    assert result.status == STATUS_OK
    assert (result.rows, result.qualifying) == (rows, rows)
    expected = nullable_result_page(rows, [("run", 1, rows)]) + trailer(STATUS_OK, rows, rows)
    assert result.stream == expected


# Chunk closes
def test_reserved_page_byte_is_malformed():
    stream = bad_run_page_stream(random.Random(1))
    parser = ChunkParser()
    assert parser.feed(stream) == STATUS_MALFORMED
    assert [page.page_type for page in parser.pages[2:]] == [PAGE_PACKED]
    result = evaluate_stream(stream)
    assert result.status == STATUS_MALFORMED and result.rows == 20


@pytest.mark.parametrize("frame", [0, 1, 2])
def test_short_frame_aborts_the_chunk_with_status_1(frame):
    rng = random.Random(frame)
    host = HostPort(0, first_sequence=10)
    host.start(5, FIRST_CHUNK)
    stream = one_bit_chunk(rng).stream()
    host.chunk(stream, sizes=[1468, 1000], fates={frame: SHORT})
    host.chunk(one_bit_chunk(rng, rows=80).stream())
    host.quiet()
    answers = host.model.answers
    assert [(answer.chunk, answer.status) for answer in answers] == \
        [(FIRST_CHUNK, STATUS_LOST_FRAME), (FIRST_CHUNK + 1, STATUS_OK)]
    assert [cut.frame for cut in answers[0].cut] == list(range(frame))
    assert host.model.dropped == 3 - frame


def test_short_frame_line_keeps_its_count():
    host = HostPort(0)
    host.start(5, 0, repeat=False)
    host.chunk(one_bit_chunk(random.Random(2)).stream(), fates={1: SHORT})
    frames = [bytes.fromhex(line.split()[3]) for line in host.lines if line.startswith("F ")]
    second = frames[-2]
    assert int.from_bytes(second[24:26], "big") == HOST_PAGE_LIMIT
    assert len(second) == 30 + HOST_PAGE_LIMIT - 100


def test_abort_cases_answer_the_next_chunk(tmp_path):
    for name, expected in (("cut_through_short_frame", [1, 1, 3, 3]),
                           ("cut_through_closes", [1, 1, 8, 1])):
        write_case(name, 1, str(tmp_path / name), report=lambda line: None)
        for port in range(4):
            host, expect = read_case(str(tmp_path / name), port)
            assert statuses(expect) == [expected[port], STATUS_OK]
            assert [line.split()[2] for line in expect if line[0] == "X"] == \
                [str(FIRST_CHUNK), str(FIRST_CHUNK + 1)]


# Closes after a run that a data page decision has ended
def one_frame_answer(stream, short=False):
    host = HostPort(0, first_sequence=10)
    host.start(5, FIRST_CHUNK)
    host.chunk(stream, fates={0: SHORT} if short else None)
    host.quiet()
    answer = host.model.answers[0]
    return answer.status, [(cut.frame, cut.offset, cut.length) for cut in answer.cut]


def test_runs_of_the_frame_that_closes_the_chunk_are_held():
    rng = random.Random(3)
    spec = one_bit_chunk(rng)
    first = predicate_page(spec.predicate) + dictionary_page(spec.kind, spec.values)
    one_bit = random_packed(rng, 1, 400, 2).encode()
    eight_bit = random_packed(rng, 8, 40, 2).encode()

    # The 8-bit page's decision ends the 1-bit run, and the run page closes the chunk in
    # the same frame, so the run is held and ends no cut-through frame
    assert one_frame_answer(first + one_bit + eight_bit + bad_run_page()) == (STATUS_MALFORMED, [])

    # A run open at the close is dropped, and the one before it is held
    runs = RunPage([(0, 30), (1, 50)]).encode()
    second = random_packed(rng, 1, 2000, 2).encode()
    assert one_frame_answer(first + one_bit + runs + second, short=True) == (STATUS_LOST_FRAME, [])
    assert one_frame_answer(first + one_bit + bad_run_page()) == (STATUS_MALFORMED, [])
    assert one_frame_answer(first + one_bit + long_packed_page(rng, 40)) == (STATUS_MALFORMED, [])


def test_close_after_run_case_expects_the_decided_runs(tmp_path):
    write_case("cut_through_close_after_run", 1, str(tmp_path), report=lambda line: None)
    lengths = []
    for port in range(4):
        host, expect = read_case(str(tmp_path), port)
        assert statuses(expect) == [STATUS_LOST_FRAME if port == 1 else STATUS_MALFORMED, STATUS_OK]
        lengths.append([(int(line.split()[3]), int(line.split()[5])) for line in expect
                        if line.startswith("T") and line.split()[2] == str(FIRST_CHUNK)])
    # Only frames walked whole end cut-through frames
    assert lengths[0] == lengths[1] == lengths[3] == []
    assert [frame for frame, _ in lengths[2]] == [0]


def test_gather_abort_case_faults_in_cut_through_pages(tmp_path):
    write_case("cut_through_gather_abort", 1, str(tmp_path), report=lambda line: None)
    for port in range(4):
        host, expect = read_case(str(tmp_path), port)
        assert statuses(expect) == [STATUS_MALFORMED if port == 3 else STATUS_CODE_RANGE, STATUS_OK]
        (_, stream), _ = chunk_streams(host)
        frames = (len(stream) + HOST_PAGE_LIMIT - 1) // HOST_PAGE_LIMIT
        assert frames == (3, 3, 20, 1)[port]


# Small cut-through pages
@pytest.mark.parametrize("width, rows", sorted({shape for port in SMALL_SHAPES for shape in port}))
def test_small_pages_fill_one_frame(width, rows):
    spec = small_pages_frame(random.Random(rows), width, rows)
    assert len(spec.stream()) == HOST_PAGE_LIMIT
    assert all(page.width == width for page in spec.pages)
    assert all(page.count == rows for page in spec.pages[:-1])
    assert evaluate_stream(spec.stream()).status == STATUS_OK


# Run-page latency
@pytest.mark.parametrize("frames", [12, 40, 60])
def test_run_chunk_results_are_as_long_as_its_input(frames):
    spec = alternating_run_chunk(random.Random(frames), frames)
    stream = spec.stream()
    assert len(stream) == frames * HOST_PAGE_LIMIT
    assert all(page.encode()[0] == PAGE_RUNS for page in spec.pages)
    runs = [run for page in spec.pages for run in page.runs]
    assert [code for code, _ in runs] == [index % 2 for index in range(len(runs))]
    assert all(64 <= length <= 127 for _, length in runs[:-1])
    result = evaluate_stream(stream)
    assert result.status == STATUS_OK
    body = len(result.stream) - TRAILER_BYTES - RESULT_HEADER_BYTES * len(spec.pages)
    inputs = sum(len(page.body()) for page in spec.pages)
    assert inputs - body in (0, 1)


def test_run_latency_case_sends_73_bytes_last(tmp_path):
    write_case("latency_after_run_pages", 1, str(tmp_path), report=lambda line: None)
    host, _ = read_case(str(tmp_path), 0)
    (_, long_stream), (_, short_stream) = chunk_streams(host)
    assert len(long_stream) == 40 * HOST_PAGE_LIMIT and len(short_stream) == 73


def test_order_case_changes_both_ways_behind_each_chunk(tmp_path):
    write_case("tx_order_change_gap", 1, str(tmp_path), report=lambda line: None)
    for port in range(4):
        host, expect = read_case(str(tmp_path), port)
        orders = [int(line.split()[1]) for line in host if line.startswith("O ")]
        if port > 1:
            assert host == [] and orders == []
            continue
        assert orders == [1, 0] * 4
        assert statuses(expect) == [0] * len(orders)

        # Every write follows the last frame of a chunk
        for index, line in enumerate(host):
            if line.startswith("O "):
                assert host[index - 1].startswith("F ")
