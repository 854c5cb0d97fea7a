# Throughput and latency cases

from .constants import (BOUND_ABSENT, BOUND_INCLUSIVE, HOST_PAGE_LIMIT,
                        KIND_INT8, KIND_INT16, KIND_STRING, MAX_CHUNK_FRAMES,
                        NULLABLE_HEADER_BYTES, STATUS_UNDERRUN)
from .generator import (ChunkSpec, full_length_strings, long_in, long_like,
                        random_codes, random_dictionary, random_levels,
                        random_nullable, random_nullable_predicate,
                        random_packed, random_runs, truth_table)
from .host import cut_stream
from .pages import (LevelGroup, LevelRun, NullablePage, dictionary_page,
                    predicate_page)
from .predicate import IsNullTerm, Predicate, RangeTerm, null_result_allowed

PAGE_HEADER_BYTES = 12

# Body bytes of the value run that fills a nullable page exactly: 64 to 4,088
# rows, whose level and result varints both take 2 bytes
FILL_LEAST = 10
FILL_MOST = 513

# Port registers that the underrun case reads, and the port that it stalls
ABORT = 0x03
CHUNKS_ABORTED = 0x0F
TX_CUT_SHORT = 0x11
ABORT_SEEN = 0x80000000
STALLED_PORT = 1

# Chunks per port of throughput_short_chunks: (frames, chunks), a frames
# value below 1 being the share of one frame
SHORT_CHUNKS = ((0.15, 40), (1, 20), (2, 12), (3, 9))


def _helpers():
    # Import late, because the stimulus module registers these cases when it loads
    from . import stimulus
    return stimulus


def filled_chunk(rng, kind, entries, width, frames, predicate=None, values=None):
    """A chunk with one bit-packed page that fills it to the given number of frames."""
    values = values or random_dictionary(rng, kind, entries)
    if predicate is None:
        bounds = sorted(rng.sample(values, 2))
        predicate = Predicate(kind, [RangeTerm(BOUND_INCLUSIVE, bounds[0], BOUND_INCLUSIVE,
                                               bounds[1])], 0x2)
    head = len(predicate_page(predicate)) + len(dictionary_page(kind, values)) + PAGE_HEADER_BYTES
    rows = (int(frames * HOST_PAGE_LIMIT) - head) * 8 // width
    if rows < 1:
        raise ValueError(f"{frames} frames leave no room for a data page")
    return ChunkSpec(predicate, values, [random_packed(rng, width, rows, entries)])


def _long_chunk(rng, port):
    """Five full frames or more, longer than the credit round trip of the Throughput limit."""
    if port == 0:
        return filled_chunk(rng, KIND_INT8, 2, 1, 5)
    if port == 1:
        return filled_chunk(rng, KIND_INT16, 1000, 10, 5)
    if port == 2:
        values = full_length_strings(rng, 100)
        full = [value for value in values if len(value) == 64]
        terms = [long_like(rng, rng.choice(full), "prefix"), long_in(rng, values),
                 RangeTerm(BOUND_ABSENT, None, BOUND_INCLUSIVE, rng.choice(full))]
        predicate = Predicate(KIND_STRING, terms, truth_table(lambda a, b, c: a or b or c, 3))
        return filled_chunk(rng, KIND_STRING, 100, 7, 8, predicate, values)
    return filled_chunk(rng, KIND_INT8, 16, 4, 5)


def case_throughput_early_third(rng, ports):
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        for _ in range(3):
            stimulus.send(rng, host, _long_chunk(rng, host.port), random_cuts=False)

        # A one-frame chunk lets the next dictionary arrive while two chunks hold both buffers.
        # Port 0's is a full frame, because a shorter one misses the 20 us latency limit
        # behind the results of 1-bit codes (latency_after_line_rate).
        short = 1 if host.port == 0 else 0.2
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, short), random_cuts=False)
        for _ in range(3):
            stimulus.send(rng, host, _long_chunk(rng, host.port), random_cuts=False)
        host.quiet()


def case_throughput_short_chunks(rng, ports):
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        frames, chunks = SHORT_CHUNKS[host.port]
        for _ in range(chunks):
            if frames < 1:
                spec = filled_chunk(rng, KIND_INT8, 4, 2, frames)
            else:
                spec = filled_chunk(rng, KIND_INT8, 2, 1, frames)
            stimulus.send(rng, host, spec, random_cuts=False)
        host.quiet()


def case_latency_after_line_rate(rng, ports):
    # Line-rate chunk, then a short chunk whose result waits behind the first one's
    first = ((2, 1), (2, 1), (16, 4), (2, 1))
    second = (0.05, 0.2, 0.05, 1)
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        entries, width = first[host.port]
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, entries, width, 5), random_cuts=False)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, second[host.port]),
                      random_cuts=False)
        host.quiet()


def _short_behind_long(rng, ports, entries, width):
    # Line-rate chunks of 12, 24, 40 and 80 frames, then a 73-byte chunk
    frames = (12, 24, 40, 80)
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, entries, width, frames[host.port]),
                      random_cuts=False)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, 0.05), random_cuts=False)
        host.quiet()


def case_latency_after_long_line_rate(rng, ports):
    _short_behind_long(rng, ports, 2, 1)


def case_latency_after_long_line_rate_2bit(rng, ports):
    _short_behind_long(rng, ports, 4, 2)


def _value_run(rng, rows):
    return LevelRun(1, rows, random_codes(rng, rows, 2))


def _null_group():
    return LevelGroup([0] * 64)


def _wire_record(rng):
    """A record of 1-bit codes whose result record is exactly as long: a value
    run of 64 to 2,048 rows, or, three times as often, a 64-row group of NULL rows."""
    if rng.random() < 0.25:
        return _value_run(rng, rng.randint(64, 2048))
    return _null_group()


def _half_null_group(rng):
    levels = random_levels(rng, 64, 0.5)
    return LevelGroup(levels, random_codes(rng, sum(levels), 2))


def exact_nullable_page(rng, draw, body_bytes):
    """A nullable page of 1-bit codes whose body is exactly body_bytes long.
    Records come from draw, after a value run at the front that takes up the
    rest, so that the page's last bytes keep the drawn mix."""
    page = NullablePage(1, [])
    records = []
    left = body_bytes
    while left > FILL_MOST:
        record = draw(rng)
        size = len(page.record_bytes(record))
        if left - size >= FILL_LEAST:
            records.append(record)
            left -= size
    if left < FILL_LEAST:
        raise ValueError(f"a body of {body_bytes} bytes is too short to fill")
    page.records = [_value_run(rng, 8 * (left - 2))] + records
    if len(page.body()) != body_bytes:
        raise ValueError("the filled page body misses its length")
    return page


def nullable_line_rate_chunk(rng, draw, frames):
    """A chunk of one nullable 1-bit page that fills exactly the given number of full frames."""
    values = random_dictionary(rng, KIND_INT8, 2)
    predicate = random_nullable_predicate(rng, KIND_INT8, values, terms=2)
    head = len(predicate_page(predicate)) + len(dictionary_page(KIND_INT8, values))
    body = frames * HOST_PAGE_LIMIT - head - NULLABLE_HEADER_BYTES
    return ChunkSpec(predicate, values, [exact_nullable_page(rng, draw, body)])


def _short_behind_nullable(rng, ports, draw, frames=(12, 24, 40, 80)):
    # One nullable line-rate chunk a port, then a 73-byte chunk
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        stimulus.send(rng, host, nullable_line_rate_chunk(rng, draw, frames[host.port]),
                      random_cuts=False)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, 0.05), random_cuts=False)
        host.quiet()


def case_latency_after_long_line_rate_nullable(rng, ports):
    _short_behind_nullable(rng, ports, _wire_record)


def case_latency_after_long_line_rate_nullable_groups(rng, ports):
    _short_behind_nullable(rng, ports, _half_null_group)


def case_latency_after_long_nullable_full(rng, ports):
    _short_behind_nullable(rng, ports, _wire_record, (100, 200, 300, 400))


def case_latency_after_longest_nullable_full(rng, ports):
    # The longest chunk that the specification allows, 4,096 full frames, on every port
    _short_behind_nullable(rng, ports, _wire_record, (MAX_CHUNK_FRAMES,) * 4)


def longest_chunk(rng, width, pages):
    """A chunk of exactly 4,096 full frames of 1 or 2-bit pages."""
    entries = 1 << width
    values = random_dictionary(rng, KIND_INT8, entries)
    bounds = sorted(rng.sample(values, 2))
    predicate = Predicate(KIND_INT8, [RangeTerm(BOUND_INCLUSIVE, bounds[0], BOUND_INCLUSIVE,
                                                bounds[1])], 0x2)
    head = len(predicate_page(predicate)) + len(dictionary_page(KIND_INT8, values))
    space = MAX_CHUNK_FRAMES * HOST_PAGE_LIMIT - head - pages * PAGE_HEADER_BYTES
    rows = space // pages * 8 // width
    data = [random_packed(rng, width, rows, entries) for _ in range(pages)]
    return ChunkSpec(predicate, values, data)


def case_latency_after_longest_chunk_full(rng, ports):
    # 4,096-frame chunks of 1-bit and 2-bit codes, then a 73-byte chunk
    shapes = ((1, 1), (2, 1), (1, 16), (2, 5))
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        width, pages = shapes[host.port]
        spec = longest_chunk(rng, width, pages)
        if len(cut_stream(spec.stream())) != MAX_CHUNK_FRAMES:
            raise ValueError(f"the longest chunk must fill {MAX_CHUNK_FRAMES} frames")
        stimulus.send(rng, host, spec, random_cuts=False)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, 0.05), random_cuts=False)
        host.quiet()


def _mixed_pages(rng, port):
    """1-bit, 16-bit and run pages in one chunk. Every page that sits between two
    cut-through pages is longer than a frame, so no host frame owns cut-through
    bytes on both sides of another page's result."""
    entries = 40000
    if port == 0:
        # A 1-bit page of 4,000 rows followed by a 16-bit page
        return entries, [random_packed(rng, 1, 4000, entries), random_packed(rng, 16, 3000, entries),
                         random_runs(rng, 40, entries), random_packed(rng, 1, 30000, entries)]
    pages = []
    for index in range(6):
        pages.append(random_packed(rng, rng.choice((1, 2)), rng.randint(2000, 9000), entries))
        if index % 2:
            pages.append(random_packed(rng, 16, rng.randint(800, 1500), entries))
        else:
            pages.append(random_runs(rng, rng.randint(700, 900), entries))
        if port == 2:
            pages.append(random_runs(rng, 3, entries))
    pages.append(random_packed(rng, 2, 6000, entries))
    return entries, pages


def case_mixed_pages_line_rate(rng, ports):
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        for _ in range(2):
            entries, pages = _mixed_pages(rng, host.port)
            values = random_dictionary(rng, KIND_INT16, entries)
            bounds = sorted(rng.sample(values, 2))
            predicate = Predicate(KIND_INT16, [RangeTerm(BOUND_INCLUSIVE, bounds[0],
                                                         BOUND_INCLUSIVE, bounds[1])], 0x2)
            stimulus.send(rng, host, ChunkSpec(predicate, values, pages), random_cuts=False)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, 0.05), random_cuts=False)
        host.quiet()


def case_cut_through_split_frame(rng, ports):
    # Host frames that hold a 1 or 2-bit page, a wider or run page, then another 1 or 2-bit page
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        for _ in range(3):
            entries = 300
            pages = []
            for _ in range(rng.randint(3, 8)):
                pages.append(random_packed(rng, rng.choice((1, 2)), rng.randint(8, 900), entries))
                if rng.random() < 0.5:
                    pages.append(random_packed(rng, 9, rng.randint(1, 100), entries))
                else:
                    pages.append(random_runs(rng, rng.randint(1, 20), entries))
            values = random_dictionary(rng, KIND_INT16, entries)
            spec = ChunkSpec(Predicate(KIND_INT16, [RangeTerm(BOUND_INCLUSIVE, values[10],
                                                              BOUND_ABSENT, None)], 0x2),
                             values, pages)
            stimulus.send(rng, host, spec)
        host.quiet()


def _mixed_result_chunk(rng, entries, width, frames):
    """A filled chunk whose upper codes qualify, so that its result bits vary with the codes."""
    values = random_dictionary(rng, KIND_INT8, entries)
    predicate = Predicate(KIND_INT8, [RangeTerm(BOUND_INCLUSIVE, values[entries // 2],
                                                BOUND_ABSENT, None)], 0x2)
    return filled_chunk(rng, KIND_INT8, entries, width, frames, predicate, values)


def case_tx_underrun(rng, ports):
    # Every port returns a line-rate chunk of four full frames of 1-bit codes, then a
    # 2-bit chunk sent back to back. On one port the board stalls the lane's data stream
    # in the second cut-through frame of the 1-bit chunk until it runs dry on the wire.
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        stimulus.random_traffic(rng, host, 2)
        stalled = host.port == STALLED_PORT
        chunk = stimulus.send(rng, host, _mixed_result_chunk(rng, 2, 1, 4), random_cuts=False,
                              underrun=1 if stalled else None)
        stimulus.send(rng, host, _mixed_result_chunk(rng, 4, 2, 2), random_cuts=False)
        stimulus.random_traffic(rng, host, 3)
        host.quiet()

        # Read the counters and the abort register once every chunk has returned
        host.check_register(TX_CUT_SHORT, 0xFFFFFFFF, 1 if stalled else 0)
        host.check_register(CHUNKS_ABORTED, 0xFFFFFFFF, 1 if stalled else 0)
        host.check_register(ABORT, 0xFFFFFFFF, ABORT_SEEN | STATUS_UNDERRUN << 16 | chunk if stalled else 0)
        host.quiet()


# Body bytes of the 3-bit page in the short host frame after the stalled one, and its
# page bytes after that
WIDE_BYTES_EARLY = 120
WIDE_BYTES_AFTER = 2068


def underrun_close_chunk(rng):
    """A 1-bit page that fills the chunk's first two host frames, then a 3-bit page whose
    header and first 120 body bytes come in a short third frame and which runs for 1.4
    more frames. Returns the chunk and its host frame sizes.

    The second frame's cut-through frame carries 1,468 page bytes. The 3-bit page's first
    48 result bytes follow it in a result frame that can only close early, because its
    next bytes come 12.2 us after the short frame.
    """
    entries = 8
    values = random_dictionary(rng, KIND_INT8, entries)
    predicate = Predicate(KIND_INT8, [RangeTerm(BOUND_INCLUSIVE, values[1], BOUND_INCLUSIVE,
                                                values[5])], 0x2)
    head = len(predicate_page(predicate)) + len(dictionary_page(KIND_INT8, values)) + PAGE_HEADER_BYTES
    narrow = 2 * HOST_PAGE_LIMIT - head
    wide_rows = (WIDE_BYTES_EARLY + WIDE_BYTES_AFTER) * 8 // 3
    spec = ChunkSpec(predicate, values, [random_packed(rng, 1, narrow * 8, entries),
                                         random_packed(rng, 3, wide_rows, entries)])
    early = PAGE_HEADER_BYTES + WIDE_BYTES_EARLY
    if len(spec.stream()) - 2 * HOST_PAGE_LIMIT - early != WIDE_BYTES_AFTER:
        raise ValueError("the 3-bit page must run on past the short host frame")
    sizes = [HOST_PAGE_LIMIT, HOST_PAGE_LIMIT, early, HOST_PAGE_LIMIT,
             WIDE_BYTES_AFTER - HOST_PAGE_LIMIT]
    return spec, sizes


def case_underrun_early_close(rng, ports):
    # Every port returns the chunk of underrun_close_chunk between random chunks. On one
    # port the board stalls the data stream in its second cut-through frame, and the
    # testbench times the 3-bit page's first result frame from the cut frame's end.
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        stimulus.random_traffic(rng, host, 2)
        stalled = host.port == STALLED_PORT
        spec, sizes = underrun_close_chunk(rng)
        chunk = stimulus.send(rng, host, spec, random_cuts=False, sizes=sizes,
                              underrun=1 if stalled else None)
        stimulus.random_traffic(rng, host, 2)
        host.quiet()

        # Read the counters and the abort register once every chunk has returned
        host.check_register(TX_CUT_SHORT, 0xFFFFFFFF, 1 if stalled else 0)
        host.check_register(CHUNKS_ABORTED, 0xFFFFFFFF, 1 if stalled else 0)
        host.check_register(ABORT, 0xFFFFFFFF, ABORT_SEEN | STATUS_UNDERRUN << 16 | chunk if stalled else 0)
        host.quiet()

def even_sizes(length, frames):
    """Frame sizes that cut length bytes into frames pieces differing by at most one byte."""
    size, extra = divmod(length, frames)
    return [size + 1] * extra + [size] * (frames - extra)


def case_chunk_frame_limit(rng, ports):
    # Cut chunks of 4,096 to 4,098 minimum-size frames of 2 or 3 page bytes each.
    # The 4,097th frame aborts its chunk, a middle frame on port 1 and the one with
    # the chunk end flag on port 3. Shapes are (frames, code width, dictionary entries).
    shapes = ((MAX_CHUNK_FRAMES, 1, 2), (MAX_CHUNK_FRAMES + 2, 1, 2),
              (MAX_CHUNK_FRAMES, 2, 4), (MAX_CHUNK_FRAMES + 1, 2, 3))
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        frames, width, entries = shapes[host.port]
        stream = filled_chunk(rng, KIND_INT8, entries, width, 6).stream()
        host.chunk(stream, sizes=even_sizes(len(stream), frames), beyond_limit=True)
        stimulus.send(rng, host, filled_chunk(rng, KIND_INT8, 4, 2, 0.5), random_cuts=False)
        host.quiet()


def case_nullable_1bit_full(rng, ports):
    for host in ports:
        _helpers().sync(rng, host)
        for index in range(8):
            entries = (2, 65536, 1000, 3)[index % 4]
            kind = KIND_INT16 if entries > 256 else KIND_INT8
            values = random_dictionary(rng, kind, entries)

            # Bit-packed level groups at half NULL take about 13 bytes per 64 rows
            rows = 64 * HOST_PAGE_LIMIT * 64 // 13 // 4
            pages = [random_nullable(rng, 1, rows, max(2, entries), null_share=0.5,
                                     levels="groups") for _ in range(4)]
            predicate = random_nullable_predicate(rng, kind, values, terms=2)
            _helpers().send(rng, host, ChunkSpec(predicate, values, pages), random_cuts=False)
        host.quiet()


def _null_run_page(rng, width, entries, runs):
    """A page of long NULL runs between short non-null records."""
    records = []
    for _ in range(rng.randint(20, 60)):
        records.append(LevelRun(0, rng.choice((1, 64, rng.randint(1, 100000)))))
        present = rng.randint(1, 200)
        middle = random_nullable(rng, width, present, entries, null_share=0.1, runs=runs)
        records += middle.records
    return NullablePage(0 if runs else width, records)


def case_nullable_strings_full(rng, ports):
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        for index in range(2):
            values = full_length_strings(rng, 65536)
            predicate = stimulus._full_string_predicate(rng, values, host.port + index)
            if index:
                # Replace the last term by IS NULL and send the NULL result that the table allows
                predicate.terms[-1] = IsNullTerm()
                predicate.null_result = max(null_result_allowed(predicate.terms,
                                                                predicate.truth_table))
            pages = [_null_run_page(rng, 16, 65536, runs=False),
                     _null_run_page(rng, 1, 65536, runs=False),
                     _null_run_page(rng, 16, 65536, runs=True),
                     random_packed(rng, 16, 4000, 65536)]
            stimulus.send(rng, host, ChunkSpec(predicate, values, pages), random_cuts=False)
        host.quiet()


CASES = {
    "throughput_early_third": case_throughput_early_third,
    "throughput_short_chunks": case_throughput_short_chunks,
    "latency_after_line_rate": case_latency_after_line_rate,
    "latency_after_long_line_rate": case_latency_after_long_line_rate,
    "latency_after_long_line_rate_2bit": case_latency_after_long_line_rate_2bit,
    "latency_after_long_line_rate_nullable": case_latency_after_long_line_rate_nullable,
    "latency_after_long_line_rate_nullable_groups":
        case_latency_after_long_line_rate_nullable_groups,
    "latency_after_longest_chunk_full": case_latency_after_longest_chunk_full,
    "latency_after_long_nullable_full": case_latency_after_long_nullable_full,
    "latency_after_longest_nullable_full": case_latency_after_longest_nullable_full,
    "mixed_pages_line_rate": case_mixed_pages_line_rate,
    "cut_through_split_frame": case_cut_through_split_frame,
    "tx_underrun": case_tx_underrun,
    "underrun_early_close": case_underrun_early_close,
    "chunk_frame_limit": case_chunk_frame_limit,
    "nullable_1bit_full": case_nullable_1bit_full,
    "nullable_strings_full": case_nullable_strings_full,
}
