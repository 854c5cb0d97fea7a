# Host frames whose cut-through bytes other pages split

from .cases_full import filled_chunk
from .constants import HOST_PAGE_LIMIT, KIND_INT8, KIND_INT16, PAGE_HEADER_BYTES
from .generator import ChunkSpec, random_dictionary, random_packed
from .pages import RunPage, dictionary_page, predicate_page
from .predicate import InTerm, Predicate

FIRST_CHUNK = 300

# Registers read once every chunk has returned
OVERFLOWS = 0x0B
DROPPED = 0x0C

# A 1-bit page of 11,200 rows (1,412 bytes) and a run page of two 100-row
# records (16 bytes) take turns, so the run page drifts 40 bytes a host frame
WIDE_BODY_BYTES = 1400
RUNS = ((0, 100), (1, 100))
RUN_PAGE_BYTES = PAGE_HEADER_BYTES + 4
PACKED_LEAST = PAGE_HEADER_BYTES + 1

# Host frames of the mixed chunk per port
MIXED_FRAMES = (6, 12, 24, 40)
MIXED_FRAMES_FULL = (200, 200, 200, 200)

# 13-byte pages, a 3-bit page of one row after about one in seven
SMALL_PAGE_BYTES = PAGE_HEADER_BYTES + 1
SPLIT_SHARE = 1 / 7
SMALL_CHUNK_FRAMES = 4
SMALL_CHUNKS = 6
SMALL_WIDTHS = ((1,), (2,), (1, 2), (1, 2))

# Bytes of the run page inside the host frame that it starts in, per port: all of it,
# the header alone, the header but its last byte, and the header and two body bytes
BOUNDARY_INSIDE = (16, 12, 11, 14)
BOUNDARY_FRAMES = 24

# Header bytes of the next 1-bit page that end every host frame after a run page, per
# port: bytes 0 to 3, which own no result byte, then 1, 4 and 7 result header bytes
CUT_HEADER_IN = (4, 5, 8, 11)
CUT_HEADER_FRAMES = 24

# 1-bit pages, each followed by a separator page, every host frame but the last ending
# in the first 11 header bytes of the next 1-bit page. The last frame holds the rest
# of that header and 1,400 body bytes. Separators and host frames per port: run pages
# or one-row 3-bit pages, behind 8 or 12 frames
CUT_TAIL_IN = PAGE_HEADER_BYTES - 1
CUT_TAIL_LAST_BODY = 1400
CUT_TAIL_SEPARATORS = ("runs", "packed", "runs", "packed")
CUT_TAIL_FRAMES = (8, 8, 12, 12)
SEPARATOR_BYTES = {"runs": RUN_PAGE_BYTES, "packed": SMALL_PAGE_BYTES}

# Host frames of the long mixed chunk per port
LONG_FRAMES = (40, 48, 64, 64)


def _helpers():
    # Import late, because the stimulus module registers these cases when it loads
    from . import stimulus
    return stimulus


def mixed_head(rng):
    """An int16 predicate of one IN term with the first of 4 dictionary entries,
    so that code 0 qualifies and code 1 does not."""
    values = random_dictionary(rng, KIND_INT16, 4)
    return Predicate(KIND_INT16, [InTerm([values[0]])], 0x2), values


def head_bytes(predicate, values):
    return len(predicate_page(predicate)) + len(dictionary_page(predicate.kind, values))


def _one_bit_page(rng, body):
    return random_packed(rng, 1, 8 * body, 2)


def mixed_chunk(rng, frames):
    """1-bit pages of 1,400 body bytes and 16-byte run pages in turn, filling the
    given number of full host frames. The last pair is cut to fit, so the chunk
    ends with a run page unless fewer than 29 bytes are left for it."""
    predicate, values = mixed_head(rng)
    room = frames * HOST_PAGE_LIMIT - head_bytes(predicate, values)
    pages = []
    while room:
        if room >= PAGE_HEADER_BYTES + WIDE_BODY_BYTES + RUN_PAGE_BYTES + PACKED_LEAST:
            body = WIDE_BODY_BYTES
        elif room >= PACKED_LEAST + RUN_PAGE_BYTES:
            body = room - PAGE_HEADER_BYTES - RUN_PAGE_BYTES
        else:
            body = room - PAGE_HEADER_BYTES
        pages.append(_one_bit_page(rng, body))
        room -= PAGE_HEADER_BYTES + body
        if room:
            pages.append(RunPage(list(RUNS)))
            room -= RUN_PAGE_BYTES
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != frames * HOST_PAGE_LIMIT:
        raise ValueError(f"the mixed chunk misses its {frames} frames")
    return spec


def small_mixed_chunk(rng, frames, widths):
    """13-byte pages of 1 or 2-bit codes, each followed by a 3-bit page of one row
    at a share of one in seven, filling the given number of full host frames. The
    last page is widened to fill the chunk."""
    predicate, values = mixed_head(rng)
    room = frames * HOST_PAGE_LIMIT - head_bytes(predicate, values)
    pages = []
    while room:
        width = rng.choice(widths)
        body = 1 if room >= 2 * SMALL_PAGE_BYTES else room - PAGE_HEADER_BYTES
        pages.append(random_packed(rng, width, body * 8 // width, 4))
        room -= PAGE_HEADER_BYTES + body
        if room >= 2 * SMALL_PAGE_BYTES and rng.random() < SPLIT_SHARE:
            pages.append(random_packed(rng, 3, 1, 4))
            room -= SMALL_PAGE_BYTES
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != frames * HOST_PAGE_LIMIT:
        raise ValueError(f"the small-page chunk misses its {frames} frames")
    return spec


def boundary_chunk(rng, frames, inside):
    """A 1-bit page and a run page in every host frame, the run page placed so that
    inside of its 16 bytes lie in the frame and the rest opens the next one. The
    last frame ends with a whole run page."""
    predicate, values = mixed_head(rng)
    start = head_bytes(predicate, values)
    pages = []
    for frame in range(frames):
        taken = RUN_PAGE_BYTES if frame == frames - 1 else inside
        pages.append(_one_bit_page(rng, HOST_PAGE_LIMIT - start - taken - PAGE_HEADER_BYTES))
        pages.append(RunPage(list(RUNS)))
        start = RUN_PAGE_BYTES - taken
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != frames * HOST_PAGE_LIMIT:
        raise ValueError(f"the boundary chunk misses its {frames} frames")
    return spec


def cut_header_chunk(rng, frames, header_in):
    """A 1-bit page and a whole run page in every host frame, the run page placed so
    that the frame ends after the first header_in header bytes of the next 1-bit page.
    The last frame ends with the run page."""
    predicate, values = mixed_head(rng)
    start = head_bytes(predicate, values)
    pages = []
    for frame in range(frames):
        after = 0 if frame == frames - 1 else header_in
        body = HOST_PAGE_LIMIT - start - RUN_PAGE_BYTES - after - PAGE_HEADER_BYTES
        if frame:
            body += header_in
        pages.append(_one_bit_page(rng, body))
        pages.append(RunPage(list(RUNS)))
        start = 0
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != frames * HOST_PAGE_LIMIT:
        raise ValueError(f"the cut-header chunk misses its {frames} frames")
    return spec


def _separator(rng, kind):
    if kind == "runs":
        return RunPage(list(RUNS))
    return random_packed(rng, 3, 1, 4)


def cut_tail_chunk(rng, frames, separator):
    """A 1-bit page and a separator page in every host frame but the last, each of those
    frames ending in the first 11 header bytes of the next 1-bit page. The last frame
    holds that page's last header byte and 1,400 body bytes."""
    predicate, values = mixed_head(rng)
    start = head_bytes(predicate, values)
    pages = []
    header = PAGE_HEADER_BYTES
    for frame in range(frames - 1):
        body = HOST_PAGE_LIMIT - start - header - SEPARATOR_BYTES[separator] - CUT_TAIL_IN
        pages.append(_one_bit_page(rng, body))
        pages.append(_separator(rng, separator))
        start = 0
        header = PAGE_HEADER_BYTES - CUT_TAIL_IN
    pages.append(_one_bit_page(rng, CUT_TAIL_LAST_BODY))
    spec = ChunkSpec(predicate, values, pages)
    if len(spec.stream()) != (frames - 1) * HOST_PAGE_LIMIT + header + CUT_TAIL_LAST_BODY:
        raise ValueError(f"the cut-tail chunk misses its {frames} frames")
    return spec


def _short_chunk(rng):
    """A good chunk of 73 page bytes."""
    return filled_chunk(rng, KIND_INT8, 4, 2, 0.05)


def _mixed_then_short(rng, ports, draw, rounds=2):
    # Each round sends a mixed chunk in full frames at line rate and a 73-byte chunk at
    # once. The second round waits for the first chunk's credit, so that the throughput
    # check has a window of two chunks. Then the RX FIFO must never have overflowed.
    stimulus = _helpers()
    for host in ports:
        stimulus.sync(rng, host, FIRST_CHUNK)
        for _ in range(rounds):
            for spec in draw(rng, host.port):
                stimulus.send(rng, host, spec, random_cuts=False)
            stimulus.send(rng, host, _short_chunk(rng), random_cuts=False)
        host.quiet()
        host.check_register(OVERFLOWS, 0xFFFFFFFF, 0)
        host.check_register(DROPPED, 0xFFFFFFFF, 0)
        host.quiet()


def case_mixed_host_frames(rng, ports):
    _mixed_then_short(rng, ports, lambda rng, port: [mixed_chunk(rng, MIXED_FRAMES[port])])


def case_mixed_host_frames_full(rng, ports):
    _mixed_then_short(rng, ports, lambda rng, port: [mixed_chunk(rng, MIXED_FRAMES_FULL[port])])


def case_mixed_host_frames_small_pages(rng, ports):
    # Six chunks of four frames, then the 73-byte chunk, once
    def draw(rng, port):
        return [small_mixed_chunk(rng, SMALL_CHUNK_FRAMES, SMALL_WIDTHS[port])
                for _ in range(SMALL_CHUNKS)]
    _mixed_then_short(rng, ports, draw, rounds=1)


def case_mixed_host_frames_boundaries(rng, ports):
    _mixed_then_short(rng, ports,
                      lambda rng, port: [boundary_chunk(rng, BOUNDARY_FRAMES, BOUNDARY_INSIDE[port])])


def case_mixed_host_frames_cut_header(rng, ports):
    def draw(rng, port):
        return [cut_header_chunk(rng, CUT_HEADER_FRAMES, CUT_HEADER_IN[port])]
    _mixed_then_short(rng, ports, draw)


def case_mixed_host_frames_cut_tail(rng, ports):
    def draw(rng, port):
        return [cut_tail_chunk(rng, CUT_TAIL_FRAMES[port], CUT_TAIL_SEPARATORS[port])]
    _mixed_then_short(rng, ports, draw)


def case_mixed_host_frames_long(rng, ports):
    _mixed_then_short(rng, ports, lambda rng, port: [mixed_chunk(rng, LONG_FRAMES[port])])


CASES = {
    "mixed_host_frames": case_mixed_host_frames,
    "mixed_host_frames_small_pages": case_mixed_host_frames_small_pages,
    "mixed_host_frames_boundaries": case_mixed_host_frames_boundaries,
    "mixed_host_frames_full": case_mixed_host_frames_full,
    "mixed_host_frames_cut_header": case_mixed_host_frames_cut_header,
    "mixed_host_frames_cut_tail": case_mixed_host_frames_cut_tail,
    "mixed_host_frames_long": case_mixed_host_frames_long,
}
