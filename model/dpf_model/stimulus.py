# Testbench stimulus writer

import argparse
import os
import random
import sys

from .constants import (BOUND_ABSENT, BOUND_EXCLUSIVE, BOUND_INCLUSIVE,
                        HOST_PAGE_LIMIT, KIND_INT8, KIND_INT16, KIND_INT32,
                        KIND_INT64, KIND_STRING, MAX_STRING, PAGE_PACKED, PAGE_PREDICATE,
                        PAGE_RUNS, STATUS_NAMES, TERM_LIKE)
from .generator import (TEXT_ALPHABET, ChunkSpec, LONG_RUN, code_width, full_length_strings,
                        integer_kind_for, long_in, long_like, random_chunk,
                        random_codes, random_dictionary, random_packed,
                        random_page, random_predicate, random_runs,
                        random_sizes, random_strings, truth_table)
from .host import BAD_FCS, LOST, HostPort
from .pages import (PackedPage, RunPage, dictionary_page, page_header,
                    predicate_page)
from .predicate import InTerm, LikeTerm, Predicate, RangeTerm

PORTS = 4
RESET_SETTLE_NS = 20000
AND_TABLE = {1: 0x2, 2: 0x8, 3: 0x80, 4: 0x8000}
OR_TABLE = {1: 0x2, 2: 0xE, 3: 0xFE, 4: 0xFFFE}


def last_frame_full(stream_length):
    """Cuts that leave a full frame at the end of the chunk."""
    sizes = []
    remaining = stream_length
    while remaining > HOST_PAGE_LIMIT:
        head = remaining % HOST_PAGE_LIMIT or HOST_PAGE_LIMIT
        sizes.append(head)
        remaining -= head
    return sizes + [remaining]


def new_ports(rng):
    return [HostPort(port, first_sequence=rng.getrandbits(16)) for port in range(PORTS)]


def new_epoch(rng, host):
    while True:
        epoch = rng.randint(1, 255)
        if epoch not in host.used_epochs:
            return epoch


def sync(rng, host, first_chunk=None):
    first_chunk = rng.getrandbits(16) if first_chunk is None else first_chunk
    host.start(new_epoch(rng, host), first_chunk)


def send(rng, host, spec, random_cuts=True, **options):
    stream = spec.stream()
    sizes = random_sizes(rng, len(stream)) if random_cuts else None
    return host.chunk(stream, sizes=options.pop("sizes", sizes), **options)


def random_traffic(rng, host, chunks, **chunk_options):
    for _ in range(chunks):
        send(rng, host, random_chunk(rng, **chunk_options))


def small_chunk(rng):
    values = random_dictionary(rng, KIND_INT8, 4)
    predicate = Predicate(KIND_INT8, [RangeTerm(BOUND_INCLUSIVE, values[1], BOUND_INCLUSIVE,
                                                values[rng.randint(1, 3)])], OR_TABLE[1])
    return ChunkSpec(predicate, values, [random_packed(rng, 2, 60, 4)])


def integer_spec(rng, entries, pages, kind=None):
    kind = kind or integer_kind_for(entries, rng)
    values = random_dictionary(rng, kind, entries)
    return ChunkSpec(random_predicate(rng, kind, values), values, pages)


# CI cases
def case_smoke(rng, ports):
    host = ports[0]
    sync(rng, host)
    values = random_dictionary(rng, KIND_INT32, 20)
    predicate = Predicate(KIND_INT32, [RangeTerm(BOUND_INCLUSIVE, values[3], BOUND_EXCLUSIVE, values[15])],
                          AND_TABLE[1])
    pages = [random_packed(rng, 5, 100, 20), random_runs(rng, 6, 20)]
    send(rng, host, ChunkSpec(predicate, values, pages), random_cuts=False)
    host.quiet()


def case_all_ports(rng, ports):
    for host in ports:
        first = 65534 if host.port == 2 else None
        sync(rng, host, first)
        random_traffic(rng, host, 6)
        host.quiet()


def case_widths(rng, ports):
    for host in ports:
        sync(rng, host)
        for width in range(4 * host.port + 1, 4 * host.port + 5):
            entries = 2 if width == 1 else (1 << (width - 1)) + 1
            kind = KIND_INT8 if entries <= 256 else KIND_INT16
            values = random_dictionary(rng, kind, entries)
            codes = random_codes(rng, rng.randint(200, 1500), entries)
            codes[rng.randrange(len(codes))] = entries - 1
            pages = [PackedPage.from_codes(width, codes),
                     random_runs(rng, rng.randint(10, 40), entries),
                     random_packed(rng, rng.randint(1, width), rng.randint(50, 800), entries),
                     random_packed(rng, rng.randint(width, 16), rng.randint(50, 800), entries)]
            send(rng, host, ChunkSpec(random_predicate(rng, kind, values), values, pages))
        host.quiet()


def case_strings(rng, ports):
    for host in ports:
        sync(rng, host)
        for _ in range(3):
            entries = rng.choice((20, 200, 1500))
            values = random_strings(rng, entries)
            predicate = random_predicate(rng, KIND_STRING, values, terms=rng.randint(2, 4),
                                         like=True, in_list=True)
            pages = [random_page(rng, entries) for _ in range(2)]
            send(rng, host, ChunkSpec(predicate, values, pages))
        host.quiet()


def case_long_runs(rng, ports):
    for host in ports:
        sync(rng, host)
        for _ in range(3):
            entries = rng.choice((2, 5, 300, 9000, 65536))
            kind = KIND_INT16 if entries > 256 else KIND_INT8
            values = random_dictionary(rng, kind, entries)
            pages = [random_runs(rng, rng.randint(4, 30), entries, long_runs=True),
                     random_packed(rng, code_width(entries), 300, entries),
                     RunPage([(rng.randrange(entries), LONG_RUN << 8), (0, LONG_RUN),
                              (rng.randrange(entries), (1 << 32) - 1 - (LONG_RUN << 8) - LONG_RUN)])]
            send(rng, host, ChunkSpec(random_predicate(rng, kind, values), values, pages))
        host.quiet()


def case_early_dictionary(rng, ports):
    for host in ports:
        sync(rng, host)
        for _ in range(2):
            # Chunk A drains for a while, B fills the second buffer and C waits on credit
            long_pages = [random_packed(rng, 7, 1600, 100) for _ in range(12)]
            send(rng, host, integer_spec(rng, 100, long_pages), random_cuts=False)
            send(rng, host, integer_spec(rng, 300, [random_page(rng, 300)]))
            send(rng, host, integer_spec(rng, 50, [random_page(rng, 50)]))
        host.quiet()


def _loss_traffic(rng, host, fate):
    sync(rng, host)
    multi = dict(random_cuts=False, sizes=[200, 300, 400, 5000])

    # Middle frame, last frame and first frame of a chunk
    for frame in (1, 3, 0):
        send(rng, host, random_chunk(rng, pages=2))
        send(rng, host, random_chunk(rng, entries=300, pages=3), fates={frame: fate}, **multi)
    send(rng, host, random_chunk(rng, pages=1))

    # Last chunk of the case, recovered by the final flush
    send(rng, host, random_chunk(rng, entries=300, pages=3), fates={2: fate}, **multi)
    host.quiet()


def case_lost_frame(rng, ports):
    for host in ports:
        _loss_traffic(rng, host, LOST)


def case_fcs_error(rng, ports):
    for host in ports:
        _loss_traffic(rng, host, BAD_FCS)


def case_skipped_chunk(rng, ports):
    for host in ports:
        sync(rng, host)
        send(rng, host, random_chunk(rng, pages=2))
        spec = random_chunk(rng, entries=300, pages=3)
        send(rng, host, spec, lose_all=True)
        send(rng, host, random_chunk(rng, pages=2))
        host.quiet()


def case_flush_two_lost(rng, ports):
    for host in ports:
        sync(rng, host)
        send(rng, host, random_chunk(rng, pages=2))
        send(rng, host, random_chunk(rng, pages=2))
        host.quiet()

        # Lose both credited chunks whole, then flush
        for _ in range(2):
            send(rng, host, random_chunk(rng, pages=2), lose_all=True)
        host.flush()
        send(rng, host, random_chunk(rng, pages=2))

        # Abandon an open chunk with a flush
        if host.port % 2:
            stream = random_chunk(rng, entries=300, pages=3).stream()
            host.chunk(stream, sizes=[300, 300], stop_after=2)
            host.flush()
            send(rng, host, random_chunk(rng, pages=1))
        host.quiet()


def _slow_chunk(rng):
    # Put about 1,400 string dictionary bytes in the last frame
    values = random_strings(rng, 600, longest=12, binary_share=0)
    predicate = random_predicate(rng, KIND_STRING, values, terms=2, in_list=True)
    return ChunkSpec(predicate, values, [random_packed(rng, 10, 16, 600)])


def case_credit_violation(rng, ports):
    for host in ports:
        sync(rng, host)
        if host.port < 2:
            stream = _slow_chunk(rng).stream()
            host.chunk(stream, sizes=last_frame_full(len(stream)))
            send(rng, host, small_chunk(rng), random_cuts=False)

            # Start a third chunk at once: the first is still evaluating
            send(rng, host, small_chunk(rng), random_cuts=False, wait_credit=False)
            send(rng, host, random_chunk(rng, pages=2))
        else:
            random_traffic(rng, host, 4)
        host.quiet()


def _faulty_streams(rng):
    """One chunk stream for each fault that the parser or the evaluator finds."""
    values = random_dictionary(rng, KIND_INT32, 40)
    predicate = random_predicate(rng, KIND_INT32, values)
    head = predicate_page(predicate) + dictionary_page(KIND_INT32, values)
    page = random_packed(rng, 6, 300, 40)
    streams = []

    # Unsorted dictionary and unsorted IN-list
    swapped = list(values)
    swapped[20], swapped[21] = swapped[21], swapped[20]
    streams.append(predicate_page(predicate) + dictionary_page(KIND_INT32, swapped) + page.encode())
    unsorted_in = Predicate(KIND_INT32, [InTerm([values[3], values[9], values[5]])], OR_TABLE[1])
    streams.append(predicate_page(unsorted_in) + dictionary_page(KIND_INT32, values) + page.encode())

    # LIKE pattern that ends in an unpaired escape byte
    body = bytes([1, 0, 0x00, 0x02, TERM_LIKE, 1, ord("!"), 3]) + b"ab!"
    strings = random_strings(rng, 30)
    streams.append(page_header(PAGE_PREDICATE, KIND_STRING, len(body), 0) + body
                   + dictionary_page(KIND_STRING, strings) + random_packed(rng, 5, 100, 30).encode())

    # Bit-packed page of width 0, runs that fall short and a cut last page
    streams.append(head + page_header(PAGE_PACKED, 0, len(page.body), page.count) + page.body)
    runs = RunPage([(1, 5), (2, 7)])
    streams.append(head + page_header(PAGE_RUNS, 0, len(runs.body()), runs.count + 1) + runs.body())
    streams.append(head + page.encode()[:-1])
    return streams


def case_malformed_chunks(rng, ports):
    for host in ports:
        sync(rng, host)
        for stream in _faulty_streams(rng):
            host.chunk(stream, sizes=random_sizes(rng, len(stream)))
            send(rng, host, random_chunk(rng, pages=1))
        host.quiet()


def _refill_strings():
    in_values = [b"y%03d" % value for value in range(0, 128, 2)]
    tail = []
    for window in range(16):
        tail += [b"y%03d" % (8 * window), b"y%03d" % (8 * window + 7)]
    return in_values, tail


def case_r3_predicate_order(rng, ports):
    in_values, tail = _refill_strings()
    for host in ports:
        sync(rng, host)
        head = [value for value in random_strings(rng, 400, binary_share=0) if value < b"y"]
        values = head + tail
        terms = [InTerm(in_values), RangeTerm(BOUND_INCLUSIVE, b"y05", BOUND_ABSENT, None)]
        predicate_a = Predicate(KIND_STRING, terms, OR_TABLE[2])
        pages = [random_packed(rng, code_width(len(values)), 800, len(values))]
        stream = ChunkSpec(predicate_a, values, pages).stream()
        host.chunk(stream, sizes=last_frame_full(len(stream)))

        # Chunk B follows at once with a different predicate over the same kind
        values_b = random_strings(rng, 300)
        predicate_b = Predicate(KIND_STRING, [LikeTerm(b"%a%"), InTerm(values_b[::7][:64])],
                                0x6)
        send(rng, host, ChunkSpec(predicate_b, values_b, [random_page(rng, 300) for _ in range(2)]),
             random_cuts=False)
        host.quiet()


def case_r4_in_integers(rng, ports):
    for host in ports:
        sync(rng, host)
        values = sorted(set(rng.randrange(-10**12, 10**12) for _ in range(400)))
        gap = max(range(len(values) - 1), key=lambda index: values[index + 1] - values[index])
        low, high = values[gap], values[gap + 1]
        in_values = sorted(rng.sample(range(low + 1, high), 512))

        # Move the gap's upper entry into the last frame
        values = values[:gap + 1] + [high] + [high + 1 + index for index in range(40)]
        terms = [InTerm(in_values), RangeTerm(BOUND_EXCLUSIVE, values[5], BOUND_INCLUSIVE, high)]
        predicate = Predicate(KIND_INT64, terms, OR_TABLE[2])
        pages = [random_packed(rng, code_width(len(values)), 600, len(values))]
        stream = ChunkSpec(predicate, values, pages).stream()
        host.chunk(stream, sizes=last_frame_full(len(stream)))
        send(rng, host, random_chunk(rng, pages=2))
        host.quiet()


def case_r9_late_abort(rng, ports):
    for host in ports:
        sync(rng, host)
        for runs in (False, True):
            entries = 100
            values = random_dictionary(rng, KIND_INT16, entries)
            if runs:
                page = random_runs(rng, 30, entries)
                page.runs[-1] = (entries + rng.randrange(20), page.runs[-1][1])
            else:
                codes = random_codes(rng, 1200, entries)
                codes[-1] = entries + rng.randrange(28)
                page = PackedPage.from_codes(7, codes)
            spec = ChunkSpec(random_predicate(rng, KIND_INT16, values), values,
                             [random_page(rng, entries), page])
            send(rng, host, spec, random_cuts=False)
            send(rng, host, random_chunk(rng, entries=1000, pages=2), random_cuts=False)
        host.quiet()


def case_r10_layouts(rng, ports):
    pairs = [(9000, 2), (65536, 2), (40000, 5000), (2, 9000)]
    for host in ports:
        sync(rng, host)
        first, second = pairs[host.port]
        pages_a = [random_packed(rng, code_width(first), 1400, first) for _ in range(6)]
        pages_a.append(random_packed(rng, 3, 2000, first))
        send(rng, host, integer_spec(rng, first, pages_a), random_cuts=False)
        pages_b = [random_packed(rng, 1, 4000, second), random_runs(rng, 20, second)]
        send(rng, host, integer_spec(rng, second, pages_b), random_cuts=False)
        host.quiet()


def _resync(rng, host):
    host.wait(RESET_SETTLE_NS)
    sync(rng, host, host.next_chunk)


def case_lane_reset(rng, ports):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        if host.port == 0:
            # Reset inside the second of two chunks in flight
            send(rng, host, random_chunk(rng, pages=2))
            stream = random_chunk(rng, entries=300, pages=4).stream()
            host.chunk(stream, sizes=[1000], stop_after=1)
            host.lane_reset()
            _resync(rng, host)
        random_traffic(rng, host, 3)
        host.quiet()


def case_link_loss(rng, ports):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        if host.port == 1:
            send(rng, host, random_chunk(rng, pages=2))
            send(rng, host, random_chunk(rng, pages=2))
            host.link_loss(RESET_SETTLE_NS)
            _resync(rng, host)
        random_traffic(rng, host, 3)
        host.quiet()


def case_restart_epoch(rng, ports):
    host = ports[0]
    sync(rng, host, 100)
    random_traffic(rng, host, 2)
    host.quiet()

    # New epoch after a lane reset, and numbering from a new first chunk
    host.lane_reset()
    host.wait(RESET_SETTLE_NS)
    host.start(new_epoch(rng, host), 5)
    random_traffic(rng, host, 2)

    # A start with the epoch in force is ignored and numbering goes on
    host.start_again(900)
    random_traffic(rng, host, 2)
    host.quiet()

    # Restart without a reset once nothing is outstanding
    host.start(new_epoch(rng, host), 65535, repeat=False)
    random_traffic(rng, host, 3)
    host.quiet()


# Full-length cases
def case_line_rate_1bit_full(rng, ports):
    for host in ports:
        sync(rng, host)
        for index in range(8):
            entries = (2, 65536, 1000, 3)[index % 4]
            kind = KIND_INT16 if entries > 256 else KIND_INT8
            values = random_dictionary(rng, kind, entries)
            rows = 8 * HOST_PAGE_LIMIT * 64 - 8 * 100
            pages = [random_packed(rng, 1, rows // 4, max(2, entries)) for _ in range(4)]
            spec = ChunkSpec(random_predicate(rng, kind, values), values, pages)
            send(rng, host, spec, random_cuts=False)
        host.quiet()


def _full_string_predicate(rng, values, index):
    full = [value for value in values if len(value) == MAX_STRING]
    bounds = sorted(rng.sample(full, 2))

    # Take the short forms from text, so that the pattern matches more than its source
    form = ("literal", "prefix", "infix", "suffix")[index % 4]
    text_only = [value for value in full if set(value) <= set(TEXT_ALPHABET)]
    like = long_like(rng, rng.choice(full if form == "literal" else text_only), form)
    in_list = long_in(rng, values)
    if index % 3 == 0:
        # Range with a prefix bound, LIKE, IN and an upper range of 64 bytes
        terms = [RangeTerm(BOUND_INCLUSIVE, bounds[0], BOUND_EXCLUSIVE, bounds[1][:40]), like, in_list,
                 RangeTerm(BOUND_ABSENT, None, BOUND_INCLUSIVE, rng.choice(full))]
        table = truth_table(lambda a, b, c, d: (a and b) or c or (d and not a), 4)
    elif index % 3 == 1:
        terms = [like, in_list, RangeTerm(BOUND_EXCLUSIVE, bounds[0], BOUND_ABSENT, None)]
        table = truth_table(lambda a, b, c: a or b or (c and not a), 3)
    else:
        terms = [like, in_list, RangeTerm(BOUND_INCLUSIVE, bounds[0], BOUND_INCLUSIVE, bounds[1])]
        table = truth_table(lambda a, b, c: (a or b) != c, 3)
    return Predicate(KIND_STRING, terms, table)


def case_string_dictionary_full(rng, ports):
    for host in ports:
        sync(rng, host)
        for index in range(3):
            values = full_length_strings(rng, 65536)
            predicate = _full_string_predicate(rng, values, host.port + index)
            pages = [random_packed(rng, 16, 4000, 65536), random_packed(rng, 1, 40000, 65536),
                     random_runs(rng, 500, 65536)]
            send(rng, host, ChunkSpec(predicate, values, pages), random_cuts=False)
        host.quiet()


def case_narrow_pages_full(rng, ports):
    for host in ports:
        sync(rng, host)
        for width in (1, 6, 7, 16):
            values = random_dictionary(rng, KIND_INT16, 65536)
            pages = [random_packed(rng, width, 8 * HOST_PAGE_LIMIT * 16 // width, 65536)
                     for _ in range(2)]
            send(rng, host, ChunkSpec(random_predicate(rng, KIND_INT16, values), values, pages),
                 random_cuts=False)
        host.quiet()


CASES = {
    "smoke": case_smoke,
    "all_ports": case_all_ports,
    "widths": case_widths,
    "strings": case_strings,
    "long_runs": case_long_runs,
    "early_dictionary": case_early_dictionary,
    "lost_frame": case_lost_frame,
    "fcs_error": case_fcs_error,
    "skipped_chunk": case_skipped_chunk,
    "flush_two_lost": case_flush_two_lost,
    "credit_violation": case_credit_violation,
    "malformed_chunks": case_malformed_chunks,
    "r3_predicate_order": case_r3_predicate_order,
    "r4_in_integers": case_r4_in_integers,
    "r9_late_abort": case_r9_late_abort,
    "r10_layouts": case_r10_layouts,
    "lane_reset": case_lane_reset,
    "link_loss": case_link_loss,
    "restart_epoch": case_restart_epoch,
    "line_rate_1bit_full": case_line_rate_1bit_full,
    "string_dictionary_full": case_string_dictionary_full,
    "narrow_pages_full": case_narrow_pages_full,
}


def build_case(name, seed):
    rng = random.Random(f"{name}:{seed}")
    ports = new_ports(rng)
    CASES[name](rng, ports)
    return ports


def write_case(name, seed, directory, report=print):
    os.makedirs(directory, exist_ok=True)
    ports = build_case(name, seed)
    summary = []
    for host in ports:
        host_text, expect_text = host.finish()
        with open(os.path.join(directory, f"port{host.port}_host.txt"), "w") as stream:
            stream.write(host_text)
        with open(os.path.join(directory, f"port{host.port}_expect.txt"), "w") as stream:
            stream.write(expect_text)
        statuses = {}
        for expectation in host.expectations:
            key = "maybe lost" if not expectation.definite else STATUS_NAMES[expectation.answer.status]
            statuses[key] = statuses.get(key, 0) + 1
        line = (f"{name} port {host.port}: {host.frames_sent} frames, "
                f"{len(host.expectations)} chunks {statuses}")
        summary.append(line)
        report(line)
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench stimulus from the reference model")
    parser.add_argument("--list", action="store_true", help="print the case names")
    parser.add_argument("--case", help="case name")
    parser.add_argument("--all", action="store_true", help="every case not ending in _full")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="output directory (with --all, one folder per case)")
    arguments = parser.parse_args(argv)

    if arguments.list:
        for name in CASES:
            print(name)
        return 0
    if not arguments.out or not (arguments.case or arguments.all):
        parser.error("give --list, or --case NAME or --all with --out DIR")
    if arguments.all:
        for name in CASES:
            if not name.endswith("_full"):
                write_case(name, arguments.seed, os.path.join(arguments.out, name))
        return 0
    if arguments.case not in CASES:
        parser.error(f"unknown case {arguments.case}")
    write_case(arguments.case, arguments.seed, arguments.out)
    return 0


from .cases_full import CASES as FULL_CASES  # noqa: E402
CASES.update(FULL_CASES)
from . import cases_reset  # noqa: E402,F401  (adds the reset cases to CASES)
from .cases_flash import FLASH_CASES  # noqa: E402
CASES.update(FLASH_CASES)
from .cases_nullable import CASES as NULLABLE_CASES  # noqa: E402
CASES.update(NULLABLE_CASES)
from .cases_edges import CASES as EDGE_CASES  # noqa: E402
CASES.update(EDGE_CASES)
from .cases_mixed import CASES as MIXED_CASES  # noqa: E402
CASES.update(MIXED_CASES)

if __name__ == "__main__":
    # Run the package's copy of this module, which holds every case
    from dpf_model import stimulus
    sys.exit(stimulus.main())
