# Nullable, cut-through and chunk limit cases

from collections import Counter

import pytest

from dpf_model.chunk import ChunkParser
from dpf_model.constants import (FLAG_START, FRAME_CHUNK, HOST_PAGE_LIMIT, MAX_CHUNK_FRAMES,
                                 PAGE_NULLABLE_PACKED, PAGE_NULLABLE_RUNS, PAGE_PACKED,
                                 PAGE_RUNS, RESULT_HEADER_BYTES, STATUS_CODE_RANGE,
                                 STATUS_MALFORMED, STATUS_OK)
from dpf_model.cut_through import UNKNOWN, cut_runs, is_cut_page
from dpf_model.errors import ChunkError
from dpf_model.frames import parse_header
from dpf_model.predicate import IsNullTerm, decode_predicate
from dpf_model.replay import chunk_lines, chunk_streams, frames_of, group_expect, read_case
from dpf_model.stimulus import CASES, write_case

NEW_CASES = ["nullable_widths", "nullable_all_null", "nullable_no_null",
             "nullable_alternating_runs", "nullable_boundaries", "is_null_predicates",
             "null_flag_violations", "nullable_alternating_chunks", "nullable_code_range",
             "nullable_malformed", "nullable_lane_reset", "latency_after_long_line_rate_2bit",
             "mixed_pages_line_rate", "cut_through_split_frame", "chunk_frame_limit"]
FULL_CASES = ["latency_after_longest_chunk_full", "nullable_1bit_full", "nullable_strings_full"]


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    root = tmp_path_factory.mktemp("release11")
    for name in NEW_CASES:
        write_case(name, 1, str(root / name), report=lambda line: None)
    return root


def load(written, name):
    return [read_case(str(written / name), port) for port in range(4)]


def statuses(expect):
    return [int(line.split()[3]) for line in expect if line[0] == "X"]


def data_pages(host):
    """(page, stream, predicate) of every data page of every chunk that parses."""
    for _, stream in chunk_streams(host):
        parser = ChunkParser()
        if parser.feed(stream) or parser.finish():
            continue
        predicate_page = parser.pages[0]
        try:
            predicate = decode_predicate(stream[predicate_page.body_start:predicate_page.body_end],
                                         predicate_page.parameter)
        except ChunkError:
            continue
        for page in parser.pages[2:]:
            yield page, stream, predicate


def test_cases_are_registered():
    assert all(name in CASES for name in NEW_CASES + FULL_CASES)
    assert all(not name.endswith("_full") for name in NEW_CASES)


@pytest.mark.parametrize("name", NEW_CASES)
def test_cut_lines_fit_their_host_frames(written, name):
    for host, expect in load(written, name):
        chunk_frames = {}
        for _, frame in frames_of(host):
            header = parse_header(frame)
            if header.frame_type != FRAME_CHUNK:
                continue
            key = (header.epoch, header.chunk)
            if header.flags & FLAG_START:
                chunk_frames[key] = []
            chunk_frames.setdefault(key, []).append(header.page_count)
        for line, cuts in group_expect(expect):
            if line[0] == "M":
                continue
            status = int(line.split()[3])
            hex_length = len(line.split()[6]) // 2
            for cut in cuts:
                _, epoch, chunk, frame, offset, length = cut.split()
                # A frame that starts with a page header's last byte owns the 7 result
                # header bytes of the bytes before it
                held = chunk_frames[(int(epoch), int(chunk))][int(frame)]
                assert 0 < int(length) <= held + RESULT_HEADER_BYTES - 1
                if status == STATUS_OK:
                    assert 0 <= int(offset) and int(offset) + int(length) <= hex_length - 16
                else:
                    assert int(offset) == UNKNOWN


def test_nullable_widths_cover_both_page_types_at_every_width(written):
    seen = set()
    for host, expect in load(written, "nullable_widths"):
        assert set(statuses(expect)) == {STATUS_OK}
        for page, _, _ in data_pages(host):
            if page.page_type == PAGE_NULLABLE_PACKED:
                seen.add((page.page_type, page.parameter))
    assert seen == {(PAGE_NULLABLE_PACKED, width) for width in range(1, 17)}


def test_all_null_and_no_null_pages(written):
    for name, wanted in (("nullable_all_null", lambda page: page.present == 0),
                         ("nullable_no_null", lambda page: page.present == page.count)):
        kinds = set()
        for host, expect in load(written, name):
            assert set(statuses(expect)) == {STATUS_OK}
            for page, _, _ in data_pages(host):
                assert wanted(page)
                kinds.add(page.page_type)
        assert kinds == {PAGE_NULLABLE_PACKED, PAGE_NULLABLE_RUNS}


def test_alternating_runs_groups_are_64_rows_with_one_code_run(written):
    for host, expect in load(written, "nullable_alternating_runs"):
        assert set(statuses(expect)) == {STATUS_OK}
        for page, stream, _ in data_pages(host):
            assert page.page_type == PAGE_NULLABLE_RUNS
            assert page.present * 2 == page.count and page.count % 64 == 0
            record = stream[page.body_start:page.body_start + 10]
            assert record[:2] == bytes([0x81, 0x01]) and record[2:10] in (b"\xaa" * 8, b"\x55" * 8)


def test_is_null_predicates_hold_every_form(written):
    tables = Counter()
    for host, expect in load(written, "is_null_predicates"):
        assert set(statuses(expect)) == {STATUS_OK}
        for _, stream, predicate in data_pages(host):
            tables[(predicate.truth_table, predicate.null_result,
                    tuple(isinstance(term, IsNullTerm) for term in predicate.terms))] += 1
    assert {(0x2, 1, (True,)), (0x1, 0, (True,)), (0xE, 1, (True, False)),
            (0x8, 0, (True, False)), (0x3, 0, (False,))} <= set(tables)


def test_flag_violations_alternate_with_good_chunks(written):
    for _, expect in load(written, "null_flag_violations"):
        assert statuses(expect) == [STATUS_MALFORMED, STATUS_OK] * 6


def test_alternating_chunks_swap_page_kinds(written):
    for host, expect in load(written, "nullable_alternating_chunks"):
        assert set(statuses(expect)) == {STATUS_OK}
        kinds = []
        for _, stream in chunk_streams(host):
            parser = ChunkParser()
            parser.feed(stream)
            kinds.append(all(page.nullable for page in parser.pages[2:]))
        assert kinds == [True, False] * 3


def test_nullable_abort_cases(written):
    for _, expect in load(written, "nullable_code_range"):
        assert statuses(expect) == [STATUS_CODE_RANGE, STATUS_OK] * 2
    for _, expect in load(written, "nullable_malformed"):
        assert statuses(expect) == [STATUS_MALFORMED, STATUS_OK] * 4


def test_nullable_lane_reset_marks_chunks_in_flight(written):
    ports = load(written, "nullable_lane_reset")
    host, expect = ports[0]
    assert "R" in host and any(line[0] == "M" for line in expect)
    for _, other in ports[1:]:
        assert all(line[0] in "XT" for line in other)


def test_two_bit_latency_chunks(written):
    for port, (host, expect) in enumerate(load(written, "latency_after_long_line_rate_2bit")):
        streams = [stream for _, stream in chunk_streams(host)]
        assert len(streams) == 2 and len(streams[1]) == 73
        frames = [frame for _, frame in frames_of(host) if parse_header(frame).frame_type == 1]
        assert len(frames) == (12, 24, 40, 80)[port] + 1
        assert all(page.parameter == 2 for page, _, _ in data_pages(host))


def test_mixed_pages_share_frames_without_split_frames(written):
    for host, expect in load(written, "mixed_pages_line_rate"):
        assert set(statuses(expect)) == {STATUS_OK}
        kinds = {(page.page_type, page.parameter if page.page_type == PAGE_PACKED else 0)
                 for page, _, _ in data_pages(host)}
        assert {(PAGE_PACKED, 16), (PAGE_RUNS, 0)} <= kinds
        assert kinds & {(PAGE_PACKED, 1), (PAGE_PACKED, 2)}
        for _, cuts in group_expect(expect):
            owners = Counter(cut.split()[3] for cut in cuts)
            assert max(owners.values(), default=1) == 1


def test_mixed_pages_meet_inside_host_frames(written):
    host, _ = load(written, "mixed_pages_line_rate")[0]
    _, stream = chunk_streams(host)[0]
    parser = ChunkParser()
    parser.feed(stream)
    pages = parser.pages[2:]
    assert [page.parameter for page in pages[:2]] == [1, 16] and pages[0].count == 4000

    # The 1-bit page ends and the 16-bit page starts in the same frame
    assert pages[0].body_end // HOST_PAGE_LIMIT == pages[1].header_start // HOST_PAGE_LIMIT


def host_frame_sizes(host):
    """Page byte counts of each chunk's host frames, by chunk number."""
    sizes = {}
    for _, frame in frames_of(host):
        header = parse_header(frame)
        if header.frame_type == FRAME_CHUNK:
            sizes.setdefault(header.chunk, []).append(header.page_count)
    return sizes


def test_split_case_splits_host_frames(written):
    splits = 0
    for host, expect in load(written, "cut_through_split_frame"):
        assert set(statuses(expect)) == {STATUS_OK}
        sizes = host_frame_sizes(host)
        for chunk, stream in chunk_streams(host):
            parser = ChunkParser()
            parser.feed(stream)
            boundaries = [sum(sizes[chunk][:index]) for index in range(len(sizes[chunk]) + 1)]
            runs = cut_runs(parser.pages, boundaries, len(sizes[chunk]))
            owners = Counter(run.frame for run in runs)
            held = Counter(run.frame for run in runs if run.held)

            # A host frame with two runs holds the first, and only its last can end a frame
            assert all(held[frame] >= count - 1 for frame, count in owners.items())
            splits += sum(1 for count in owners.values() if count > 1)
        for _, cuts in group_expect(expect):
            owners = Counter(cut.split()[3] for cut in cuts)
            assert all(count == 1 for count in owners.values())
    assert splits > 0


def test_chunk_frame_limit_case(written):
    for port, (host, expect) in enumerate(load(written, "chunk_frame_limit")):
        frames = [parse_header(frame) for _, frame in frames_of(host)
                  if parse_header(frame).frame_type == FRAME_CHUNK]
        first = [header.chunk for header in frames].count(frames[0].chunk)

        # Every frame of the long chunk is a minimum-size frame with page bytes
        assert all(1 <= header.page_count <= 30 for header in frames[:first])
        assert first == (MAX_CHUNK_FRAMES, MAX_CHUNK_FRAMES + 2, MAX_CHUNK_FRAMES,
                         MAX_CHUNK_FRAMES + 1)[port]
        wanted = STATUS_OK if first == MAX_CHUNK_FRAMES else STATUS_MALFORMED
        assert statuses(expect) == [wanted, STATUS_OK]
        assert len(group_expect(expect)[0][1]) <= MAX_CHUNK_FRAMES


def test_cut_pages_exist_where_cut_lines_do(written):
    for name in NEW_CASES:
        for host, expect in load(written, name):
            has_cut_pages = any(is_cut_page(page) for page, _, _ in data_pages(host))
            has_lines = any(line[0] == "T" for line in expect)
            assert has_lines <= (has_cut_pages or any(
                int(line.split()[3]) for line in chunk_lines(expect) if line[0] == "X"))
