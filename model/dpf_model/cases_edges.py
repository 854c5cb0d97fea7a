# Chunk closes next to cut-through bytes, small pages, long level varints, run-page latency,
# transmit edge order changes

from .cases_full import filled_chunk
from .constants import (BOUND_INCLUSIVE, HOST_PAGE_LIMIT, KIND_INT8, KIND_INT16,
                        PAGE_NULLABLE_PACKED, PAGE_NULLABLE_RUNS, PAGE_PACKED, PAGE_RUNS)
from .generator import ChunkSpec, random_codes, random_dictionary, random_packed
from .host import LOST, SHORT
from .pages import (LevelRun, PackedPage, RunPage, dictionary_page, nullable_header,
                    page_header, predicate_page)
from .predicate import IsNullTerm, Predicate, RangeTerm

PAGE_HEADER_BYTES = 12
TX_CUT_SHORT = 0x11

# Chunk numbers of the abort cases, with credit for both
FIRST_CHUNK = 100

# Small page shapes per port, (width, rows), two chunks each
SMALL_SHAPES = (((2, 4), (2, 4)), ((1, 8), (1, 8)), ((2, 8), (2, 12)), ((2, 24), (2, 4)))

# Host frames of the run-page chunk ahead of the 73-byte chunk
RUN_LATENCY_FRAMES = 40
RUN_LATENCY_FRAMES_FULL = (12, 24, 40, 60)


def _helpers():
    # Import late, because the stimulus module registers these cases when it loads
    from . import stimulus
    return stimulus


def _int16_head(rng, entries, qualifying=None):
    values = random_dictionary(rng, KIND_INT16, entries)
    low, high = qualifying or sorted(rng.sample(range(entries), 2))
    predicate = Predicate(KIND_INT16, [RangeTerm(BOUND_INCLUSIVE, values[low], BOUND_INCLUSIVE,
                                                 values[high])], 0x2)
    return predicate, values


def _short_chunk(rng):
    """A good chunk of 73 page bytes."""
    return filled_chunk(rng, KIND_INT8, 4, 2, 0.05)


# Chunks closed inside a host frame that holds cut-through bytes
def one_bit_chunk(rng, width=1, rows=24000):
    """An int16 predicate, a 2-entry dictionary and one page of 1 or 2-bit codes,
    3,000 body bytes at 24,000 1-bit rows, so three line-rate host frames."""
    predicate, values = _int16_head(rng, 2, (0, 0))
    return ChunkSpec(predicate, values, [random_packed(rng, width, rows, 2)])


def bad_run_page_stream(rng, width=1):
    """A 1 or 2-bit page of 20 rows, then a run page whose reserved byte 1 is 1."""
    predicate, values = _int16_head(rng, 1, (0, 0))
    page = random_packed(rng, width, 20, 1)
    body = bytes([0, 20])
    bad = bytes([PAGE_RUNS, 0, 1, 0]) + len(body).to_bytes(4, "big") + (20).to_bytes(4, "big")
    return (predicate_page(predicate) + dictionary_page(KIND_INT16, values) + page.encode()
            + bad + body)


def _abort_then_answer(rng, host, spec_or_stream, fates=None, **options):
    stimulus = _helpers()
    stimulus.sync(rng, host, FIRST_CHUNK)
    stream = spec_or_stream if isinstance(spec_or_stream, bytes) else spec_or_stream.stream()
    host.chunk(stream, fates=fates, **options)
    stimulus.send(rng, host, _short_chunk(rng), random_cuts=False)
    host.quiet()


def case_cut_through_short_frame(rng, ports):
    # Port 0 and 1: the first or second of three host frames holds 100 page bytes fewer
    # than its count (status 1). Port 2: a run page with reserved byte 1 after a 1-bit
    # page in the same host frame (status 3). Port 3: the same after a 2-bit page.
    # Each chunk is followed by a 73-byte chunk that must be answered.
    for host in ports:
        if host.port < 2:
            _abort_then_answer(rng, host, one_bit_chunk(rng), fates={host.port: SHORT})
        else:
            _abort_then_answer(rng, host, bad_run_page_stream(rng, host.port - 1))


def case_cut_through_closes(rng, ports):
    # Other closes of a chunk whose host frames hold cut-through bytes. Port 0: the
    # last of three frames is short. Port 1: the second frame is lost (sequence gap).
    # Port 2: a flush after the first frame. Port 3: a start frame with a new epoch
    # after the first frame, which is not adopted. Each is followed by a 73-byte chunk.
    stimulus = _helpers()
    for host in ports:
        spec = one_bit_chunk(rng, width=1 if host.port % 2 == 0 else 2,
                             rows=24000 if host.port % 2 == 0 else 12000)
        if host.port == 0:
            # Cut the first two frames short of full, so that the short third one is no runt
            _abort_then_answer(rng, host, spec, fates={2: SHORT}, sizes=[1468, 1000])
        elif host.port == 1:
            _abort_then_answer(rng, host, spec, fates={1: LOST})
        else:
            stimulus.sync(rng, host, FIRST_CHUNK)
            number = host.chunk(spec.stream(), stop_after=1)
            if host.port == 2:
                host.flush(number, wait=False)
            else:
                host.start_refused(stimulus.new_epoch(rng, host), FIRST_CHUNK + 7)
            stimulus.send(rng, host, _short_chunk(rng), random_cuts=False)
            host.quiet()



# Closes after a run of cut-through bytes that a data page decision has ended
def bad_run_page():
    """A run page of 20 rows whose reserved byte 1 is 1."""
    body = bytes([0, 20])
    return bytes([PAGE_RUNS, 0, 1, 0]) + len(body).to_bytes(4, "big") + (20).to_bytes(4, "big") + body


def long_packed_page(rng, rows):
    """A 3-bit page whose body is one byte longer than its codes."""
    page = PackedPage.from_codes(3, random_codes(rng, rows, 2))
    body = page.body + bytes(1)
    return page_header(PAGE_PACKED, 3, len(body), rows) + body


def close_after_run_stream(rng, port):
    """Port 0: a 1-bit page, an 8-bit page and a malformed run page in one frame.
    Port 1: a 1-bit page, a run page and a 1-bit page of 250 body bytes in one frame.
    Port 2: a 1-bit page that spills 200 body bytes into the second frame, then an
    8-bit page, a 2-bit page and a malformed run page. Port 3: a 2-bit page and a
    3-bit page with a body one byte too long."""
    predicate, values = _int16_head(rng, 2)
    head = predicate_page(predicate) + dictionary_page(KIND_INT16, values)
    if port == 0:
        pages = [random_packed(rng, 1, 400, 2).encode(), random_packed(rng, 8, 40, 2).encode(),
                 bad_run_page()]
    elif port == 1:
        pages = [random_packed(rng, 1, 400, 2).encode(), RunPage([(0, 30), (1, 50)]).encode(),
                 random_packed(rng, 1, 2000, 2).encode()]
    elif port == 2:
        rows = (HOST_PAGE_LIMIT - len(head) - PAGE_HEADER_BYTES + 200) * 8
        pages = [random_packed(rng, 1, rows, 2).encode(), random_packed(rng, 8, 40, 2).encode(),
                 random_packed(rng, 2, 100, 2).encode(), bad_run_page()]
    else:
        pages = [random_packed(rng, 2, 400, 2).encode(), long_packed_page(rng, 40)]
    return head + b"".join(pages)


def case_cut_through_close_after_run(rng, ports):
    # A chunk closes in a host frame after a non-cut-through page has ended a run of
    # cut-through bytes, so that run's frame is sent and a later run open at the close is
    # dropped. Ports 0, 2 and 3 close on a malformed page (status 3), port 1 on a frame
    # 100 page bytes short of its count (status 1). Each is followed by a 73-byte chunk.
    for host in ports:
        stream = close_after_run_stream(rng, host.port)
        fates = {0: SHORT} if host.port == 1 else None
        _abort_then_answer(rng, host, stream, fates=fates)


# Lookup path aborts inside a chunk's cut-through frames
def code_fault_chunk(rng, width, rows, fault_row):
    """One page of 1 or 2-bit codes below N = 2 ** width - 1, but the code N at fault_row."""
    entries = (1 << width) - 1
    predicate, values = _int16_head(rng, entries, (0, 0))
    codes = random_codes(rng, rows, entries)
    codes[fault_row] = entries
    return ChunkSpec(predicate, values, [PackedPage.from_codes(width, codes)])


def nullable_fault_chunk(rng):
    """A 1-bit page of 200 rows, then a nullable page of one NULL run of 10 rows
    whose row count says 11."""
    predicate, values = _int16_head(rng, 2)
    bad = RawNullablePage(PAGE_NULLABLE_PACKED, 1, LevelRun(0, 10).head(), 11)
    return ChunkSpec(predicate, values, [random_packed(rng, 1, 200, 2), bad])


def case_cut_through_gather_abort(rng, ports):
    # The lookup path aborts a chunk while its cut-through frame is being sent. Ports 0
    # and 1: a code at N in the first host frame of a 1 or 2-bit chunk, which cuts the
    # chunk's first frame short (status 6). Port 2: the same in the second of 20 host
    # frames, whose later frames' length entries wait behind the cut frame.
    # Port 3: a malformed nullable page behind a 1-bit page in one frame (status 3).
    # Each is followed by a 73-byte chunk.
    for host in ports:
        if host.port == 0:
            spec = code_fault_chunk(rng, 1, 24000, 5000)
        elif host.port == 1:
            spec = code_fault_chunk(rng, 2, 12000, 3000)
        elif host.port == 2:
            spec = code_fault_chunk(rng, 1, 20 * HOST_PAGE_LIMIT * 8 - 400, 16000)
        else:
            spec = nullable_fault_chunk(rng)
        _abort_then_answer(rng, host, spec)


# Host frames of small 1 and 2-bit pages at line rate
def small_pages_frame(rng, width, rows):
    """One host frame of exactly 1,468 page bytes: an int16 predicate, a 4-entry
    dictionary and pages of the given shape, the last one widened to fill the frame."""
    predicate, values = _int16_head(rng, 4)
    head = len(predicate_page(predicate)) + len(dictionary_page(KIND_INT16, values))
    body = (rows * width + 7) // 8
    room = HOST_PAGE_LIMIT - head
    count, spare = divmod(room, PAGE_HEADER_BYTES + body)
    limit = 1 << width
    pages = [random_packed(rng, width, rows, limit) for _ in range(count - 1)]
    pages.append(random_packed(rng, width, (body + spare) * 8 // width, limit))
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != HOST_PAGE_LIMIT:
        raise ValueError(f"the chunk of {width}-bit pages of {rows} rows misses one full frame")
    return spec


def case_cut_through_small_pages(rng, ports):
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        for width, rows in SMALL_SHAPES[host.port]:
            stimulus.send(rng, host, small_pages_frame(rng, width, rows), random_cuts=False)
        host.quiet()
        host.check_register(TX_CUT_SHORT, 0xFFFFFFFF, 0)
        host.quiet()


# Nullable level records whose varint takes 5 bytes
class RawNullablePage:
    """A nullable page written from its body bytes."""

    def __init__(self, page_type, parameter, body, count, present=0):
        self.page_type = page_type
        self.parameter = parameter
        self.raw = bytes(body)
        self.count = count
        self.present = present

    def encode(self):
        return nullable_header(self.page_type, self.parameter, len(self.raw), self.count,
                               self.present) + self.raw


def padded_varint(value, size):
    """LEB128 of value written in exactly size bytes."""
    groups = [(value >> (7 * index)) & 0x7F for index in range(size)]
    if value >> (7 * size):
        raise ValueError(f"{value} does not fit {size} varint bytes")
    return bytes(group | 0x80 for group in groups[:-1]) + bytes([groups[-1]])


def null_run_page(width, rows, size=None):
    """A page of one NULL level run, its varint in size bytes when given."""
    head = LevelRun(0, rows).head()
    if size is not None:
        head = padded_varint(rows << 2, size)
    page_type = PAGE_NULLABLE_PACKED if width else PAGE_NULLABLE_RUNS
    return RawNullablePage(page_type, width, head, rows)


def is_null_head(rng):
    values = random_dictionary(rng, KIND_INT8, 2)
    return Predicate(KIND_INT8, [IsNullTerm()], 0x2, 1), values


def case_nullable_long_level_varints(rng, ports):
    # NULL runs of 2^27 rows on a 0x05 page (port 0), of 2^32 - 1 rows on a 0x06 page
    # (port 1), and of 1 row written in 5 bytes on a 0x05 and a 0x06 page (ports 2 and 3),
    # each followed by a good chunk. Port 3 then sends a 4-byte run of 2^26 - 1 rows.
    pages = ((null_run_page(1, 1 << 27),), (null_run_page(0, (1 << 32) - 1),),
             (null_run_page(2, 1, 5),), (null_run_page(0, 1, 5), null_run_page(1, (1 << 26) - 1)))
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host)
        for page in pages[host.port]:
            predicate, values = is_null_head(rng)
            stimulus.send(rng, host, ChunkSpec(predicate, values, [page]), random_cuts=False)
            stimulus.send(rng, host, _short_chunk(rng), random_cuts=False)
        host.quiet()


# A 73-byte chunk behind full line-rate host frames of run pages
def alternating_run_chunk(rng, frames):
    """Run pages of 2-byte records, codes 0 and 1 alternating with lengths 64 to 127,
    that fill the given number of full host frames. Code 0 qualifies, so every result
    record takes 2 bytes and the results are as long as the input. The last record
    takes a length of 128 or more, 3 bytes, when the frames leave an odd byte."""
    predicate, values = _int16_head(rng, 4, (0, 0))
    head = len(predicate_page(predicate)) + len(dictionary_page(KIND_INT16, values))
    room = frames * HOST_PAGE_LIMIT - head
    pages = []
    code = 0
    while room:
        body_bytes = min(room - PAGE_HEADER_BYTES, HOST_PAGE_LIMIT - PAGE_HEADER_BYTES)
        if room - PAGE_HEADER_BYTES - body_bytes < PAGE_HEADER_BYTES + 2:
            body_bytes = room - PAGE_HEADER_BYTES
        runs = []
        left = body_bytes
        while left:
            if left == 3:
                runs.append((code, rng.randint(128, 255)))
                left -= 3
            else:
                runs.append((code, rng.randint(64, 127)))
                left -= 2
            code ^= 1
        pages.append(RunPage(runs))
        room -= PAGE_HEADER_BYTES + body_bytes
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != frames * HOST_PAGE_LIMIT:
        raise ValueError("the run-page chunk misses its frames")
    return spec


def _short_behind_runs(rng, ports, frames):
    stimulus = _helpers()
    for host in ports:
        if not frames[host.port]:
            continue
        stimulus.sync(rng, host)
        stimulus.send(rng, host, alternating_run_chunk(rng, frames[host.port]), random_cuts=False)
        stimulus.send(rng, host, _short_chunk(rng), random_cuts=False)
        host.quiet()


def case_latency_after_run_pages(rng, ports):
    _short_behind_runs(rng, ports, (RUN_LATENCY_FRAMES, 0, 0, 0))


def case_latency_after_run_pages_full(rng, ports):
    _short_behind_runs(rng, ports, RUN_LATENCY_FRAMES_FULL)


# Transmit edge order changes while result frames stream out of ports 0 and 1
ORDER_CHUNKS = 8
ORDER_CHUNK_FRAMES = 6


def case_tx_order_change_gap(rng, ports):
    stimulus = _helpers()
    for host in ports[:2]:
        stimulus.sync(rng, host)
        order = 0
        for _ in range(ORDER_CHUNKS):
            stimulus.send(rng, host, alternating_run_chunk(rng, ORDER_CHUNK_FRAMES), random_cuts=False)

            # Change the order while the chunk's last results wait to leave
            order ^= 1
            host.transmit_order(order)
        host.quiet()


CASES = {
    "cut_through_short_frame": case_cut_through_short_frame,
    "cut_through_closes": case_cut_through_closes,
    "cut_through_close_after_run": case_cut_through_close_after_run,
    "cut_through_gather_abort": case_cut_through_gather_abort,
    "cut_through_small_pages": case_cut_through_small_pages,
    "nullable_long_level_varints": case_nullable_long_level_varints,
    "latency_after_run_pages": case_latency_after_run_pages,
    "latency_after_run_pages_full": case_latency_after_run_pages_full,
    "tx_order_change_gap": case_tx_order_change_gap,
}
