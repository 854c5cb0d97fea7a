# Full-length strings and throughput cases

import random
from collections import Counter

import pytest

from dpf_model import varint
from dpf_model.cases_full import SHORT_CHUNKS
from dpf_model.chunk import ChunkParser
from dpf_model.constants import (HOST_PAGE_LIMIT, KIND_STRING, MAX_IN_STRINGS, MAX_PATTERN,
                                 MAX_STRING, PAGE_NULLABLE_PACKED, RESULT_HEADER_BYTES,
                                 TRAILER_BYTES)
from dpf_model.generator import full_length_strings, long_in, long_like, truth_table
from dpf_model.like import match, parse_pattern
from dpf_model.predicate import InTerm, LikeTerm, decode_predicate
from dpf_model.replay import chunk_lines, chunk_streams, read_case
from dpf_model.stimulus import CASES, _full_string_predicate, build_case, write_case
from dpf_model.values import compare

FULL_SHARE = 0.5

# Page bytes a core cycle that a port delivers at line rate (specification, Rates and margins)
LINE_RATE = 1.206
NULLABLE_LATENCY_CASES = ["latency_after_long_line_rate_nullable",
                          "latency_after_long_line_rate_nullable_groups"]
LONG_FRAMES = (12, 24, 40, 80)


@pytest.fixture(scope="module")
def dictionary():
    return full_length_strings(random.Random("full-length"), 65536, full_share=FULL_SHARE)


def test_dictionary_has_65536_distinct_entries_in_filter_order(dictionary):
    assert len(dictionary) == 65536
    for left, right in zip(dictionary, dictionary[1:]):
        assert compare(KIND_STRING, left, right) == -1


def test_half_the_strings_are_64_bytes_and_the_rest_spread(dictionary):
    lengths = Counter(len(value) for value in dictionary)
    assert max(lengths) == MAX_STRING
    share = lengths[MAX_STRING] / len(dictionary)
    print(f"share at 64 bytes {share:.3f}, lengths present {len(lengths)}")
    assert 0.48 <= share <= 0.56

    # Every length from 0 to 63 appears, and from 3 bytes on each holds its even part.
    # Strings of 0 to 2 bytes run out of distinct values first.
    assert set(lengths) == set(range(MAX_STRING + 1))
    even = (1 - FULL_SHARE) * len(dictionary) / MAX_STRING
    for length in range(3, MAX_STRING):
        assert 0.8 * even <= lengths[length] <= 1.25 * even, (length, lengths[length])


def test_neighbours_share_long_prefixes(dictionary):
    shared = [next((i for i, (a, b) in enumerate(zip(left, right)) if a != b), min(len(left), len(right)))
              for left, right in zip(dictionary, dictionary[1:])]
    assert sum(1 for count in shared if count >= 32) > 1000


def test_dictionary_holds_text_and_every_byte_value(dictionary):
    seen = set()
    for value in dictionary[::16]:
        seen |= set(value)
    assert seen == set(range(256))


@pytest.mark.parametrize("form", ["literal", "prefix", "infix", "suffix"])
def test_like_patterns_are_32_bytes_and_match_their_source(dictionary, form):
    rng = random.Random(form)
    text = b"abcdxyz%_!\\"
    sources = [value for value in dictionary if len(value) == MAX_STRING and set(value) <= set(text)]
    for _ in range(20):
        source = rng.choice(sources)
        term = long_like(rng, source, form)
        assert len(term.pattern) == MAX_PATTERN
        assert parse_pattern(term.pattern, term.escape_enabled, term.escape_byte) == term.tokens
        assert match(term.tokens, source), (form, term.pattern, source)


def test_in_list_holds_64_sorted_strings_with_hits_and_misses(dictionary):
    term = long_in(random.Random(5), dictionary)
    assert len(term.values) == MAX_IN_STRINGS
    assert all(len(value) <= MAX_STRING for value in term.values)
    for left, right in zip(term.values, term.values[1:]):
        assert compare(KIND_STRING, left, right) == -1
    hits = sum(1 for value in term.values if value in set(dictionary))
    assert 30 <= hits <= 45
    assert sum(1 for value in term.values if len(value) == MAX_STRING) >= 40


def test_truth_table_follows_the_term_bits():
    assert truth_table(lambda a, b: a and b, 2) == 0x8
    assert truth_table(lambda a, b, c: a or b or c, 3) == 0xFE
    assert truth_table(lambda a: not a, 1) == 0x1


@pytest.mark.parametrize("index", range(4))
def test_full_string_predicate_round_trips(dictionary, index):
    predicate = _full_string_predicate(random.Random(index), dictionary, index)
    assert decode_predicate(predicate.encode(), KIND_STRING) == predicate
    likes = [term for term in predicate.terms if isinstance(term, LikeTerm)]
    lists = [term for term in predicate.terms if isinstance(term, InTerm)]
    assert len(likes) == 1 and len(likes[0].pattern) == MAX_PATTERN
    assert len(lists) == 1 and len(lists[0].values) == MAX_IN_STRINGS


def test_string_dictionary_full_is_registered_and_throughput_cases_are_short():
    assert "string_dictionary_full" in CASES
    for name in ("throughput_early_third", "throughput_short_chunks", "latency_after_line_rate"):
        assert name in CASES and not name.endswith("_full")


def test_early_third_has_one_short_chunk_between_long_ones(tmp_path):
    write_case("throughput_early_third", 1, str(tmp_path), report=lambda line: None)
    for port in range(4):
        host, expect = read_case(str(tmp_path), port)
        sizes = [len(stream) for _, stream in chunk_streams(host)]
        assert len(sizes) == 7 and len(chunk_lines(expect)) == 7
        short = [index for index, size in enumerate(sizes) if size <= HOST_PAGE_LIMIT]
        assert short == [3], sizes
        assert all(size > 4 * HOST_PAGE_LIMIT for index, size in enumerate(sizes) if index != 3)


def test_short_chunks_have_one_shape_per_port(tmp_path):
    write_case("throughput_short_chunks", 1, str(tmp_path), report=lambda line: None)
    for port, (frames, chunks) in enumerate(SHORT_CHUNKS):
        host, _ = read_case(str(tmp_path), port)
        sizes = [len(stream) for _, stream in chunk_streams(host)]
        assert len(sizes) == chunks
        assert len(set(sizes)) <= 2
        assert max(sizes) <= max(1, frames) * HOST_PAGE_LIMIT
        assert min(sizes) > (frames - 0.05) * HOST_PAGE_LIMIT - 8


def test_full_cases_build_quickly_enough_to_inspect():
    ports = build_case("throughput_short_chunks", 2)
    assert all(host.frames_sent > 0 for host in ports)


def walk_records(body):
    """(bytes, walk cycles, rows, result bytes) of every record of a nullable
    1-bit page body, by the unpacker's steps (specification, Unpacker)."""
    records = []
    position = 0
    while position < len(body):
        start = position
        head, position = varint.decode(body, position)
        if head & 1:
            rows = head >> 1
            levels = int.from_bytes(body[position:position + (rows + 7) // 8], "little")
            position += (rows + 7) // 8
            present = bin(levels).count("1")
            cycles = 2 + -(-rows // 16) + -(-present // 16)
            result = len(varint.encode(rows << 1 | 1)) + (rows + 7) // 8
        else:
            rows = head >> 2
            present = rows if head >> 1 & 1 else 0
            cycles = 3 + -(-rows // 16) if present else 1
            result = len(varint.encode(rows << 1 | 1)) + (rows + 7) // 8 if present else None
        position += (present + 7) // 8
        records.append((position - start, cycles, rows, result))
    if position != len(body):
        raise ValueError("records run past the page body")
    return records


@pytest.mark.parametrize("name", NULLABLE_LATENCY_CASES)
def test_nullable_latency_chunks_fill_their_frames_at_line_rate(tmp_path, name):
    write_case(name, 1, str(tmp_path), report=lambda line: None)
    for port, frames in enumerate(LONG_FRAMES):
        host, expect = read_case(str(tmp_path), port)
        (_, long_stream), (_, short_stream) = chunk_streams(host)
        assert len(long_stream) == frames * HOST_PAGE_LIMIT
        assert len(short_stream) == 73

        # One nullable page of 1-bit codes, no result in a cut-through frame
        parser = ChunkParser()
        assert not parser.feed(long_stream) and not parser.finish()
        (page,) = parser.pages[2:]
        assert (page.page_type, page.parameter) == (PAGE_NULLABLE_PACKED, 1)
        lines = [line for line in expect if line[0] in "XT"]
        assert lines[0][0] == "X" and lines[1][0] == "X", lines[:2]

        # Every record walks faster than the line rate
        records = walk_records(long_stream[page.body_start:page.body_end])
        slowest = min(size / cycles for size, cycles, _, _ in records)
        total = sum(size for size, _, _, _ in records) / sum(cycles for _, cycles, _, _ in records)
        print(f"{name} port {port}: {len(records)} records, walk {total:.3f} bytes a cycle, "
              f"slowest record {slowest:.3f}")
        assert slowest > LINE_RATE

        # Results as long as their records where the case wants the wire full
        result = bytes.fromhex(lines[0].split()[6])
        body = len(result) - RESULT_HEADER_BYTES - TRAILER_BYTES
        assert body == sum(answer or 0 for _, _, _, answer in records)
        if name == "latency_after_long_line_rate_nullable":
            assert body == page.body_length
        else:
            assert body < 0.8 * page.body_length
