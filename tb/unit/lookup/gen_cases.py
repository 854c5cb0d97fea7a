#!/usr/bin/env python3
"""Write the lookup path test cases."""

import random
import sys

sys.dont_write_bytecode = True

from lookup_ref import Chunk, Page, Skip, pack_codes, varint, write_case


def random_bitmap(rng, entries):
    return [rng.getrandbits(1) for _ in range(entries)]


def bit_page(rng, width, entries, rows, low=False):
    top = min(entries, 1 << width, 64 if low else 1 << 16)
    codes = [rng.randrange(top) for _ in range(rows)]
    return Page(False, width, rows, pack_codes(codes, width))


def run_page(rng, entries, records, long_runs=False):
    body = bytearray()
    rows = 0
    for _ in range(records):
        code = rng.randrange(entries)
        if long_runs and rng.random() < 0.3:
            length = rng.randrange(1 << 20, 1 << 28)
        else:
            length = rng.choice((1, 1, 2, 3, rng.randrange(1, 200), rng.randrange(128, 20000)))
        body += varint(code) + varint(length)
        rows += length
    return Page(True, 0, rows, body)


def case_widths(rng, layouts):
    stream = []
    number = 10
    for entries in layouts:
        pages = [bit_page(rng, w, entries, rng.randrange(1, 300)) for w in range(1, 17)]
        pages.insert(0, bit_page(rng, 16, entries, 1))
        stream.append(Chunk(number, entries, random_bitmap(rng, entries), pages))
        number += 1
    return stream


def case_narrow_pages(rng):
    stream = []
    for number in range(40, 46):
        entries = rng.choice((2, 3, 4, 100, 5000, 40000))
        pages = [bit_page(rng, rng.choice((1, 2)), entries, rng.choice((1, 7, 15, 16, 17, rng.randrange(1, 2000))),
                          low=True)
                 for _ in range(12)]
        stream.append(Chunk(number, entries, random_bitmap(rng, entries), pages))
    return stream


def case_low_codes(rng):
    entries = 65536
    bitmap = random_bitmap(rng, entries)
    pages = [bit_page(rng, w, entries, rng.randrange(100, 700), low=True) for w in range(1, 7)]
    pages += [bit_page(rng, 7, entries, 200), bit_page(rng, 16, entries, 150)]
    return [Chunk(100, entries, bitmap, pages), Chunk(101, 40, random_bitmap(rng, 40),
                                                      [bit_page(rng, 6, 40, 300)])]


def case_runs(rng):
    stream = []
    for number, entries in enumerate((3, 5000, 12000, 30000, 65536)):
        pages = [run_page(rng, entries, rng.randrange(1, 60), long_runs=True) for _ in range(3)]
        stream.append(Chunk(200 + number, entries, random_bitmap(rng, entries), pages))
    top = (1 << 32) - 1
    body = varint(65535) + varint(top)
    stream.append(Chunk(210, 65536, random_bitmap(rng, 65536),
                        [Page(True, 0, top, body),
                         Page(True, 0, (1 << 21) + 5, varint(1) + varint(1 << 21) + varint(70000 % 65536) + varint(5))]))
    return stream


def case_layout_swap(rng):
    # Chunk B's dictionary is written while chunk A's pages still drain
    first = Chunk(300, 9000, random_bitmap(rng, 9000),
                  [bit_page(rng, 14, 9000, 6000) for _ in range(4)])
    second = Chunk(301, 2, random_bitmap(rng, 2), [bit_page(rng, 1, 2, 3000), bit_page(rng, 8, 2, 500)])
    third = Chunk(302, 40000, random_bitmap(rng, 40000), [bit_page(rng, 16, 40000, 2000)])
    fourth = Chunk(303, 70, random_bitmap(rng, 70), [bit_page(rng, 7, 70, 2000), run_page(rng, 70, 50)])
    return [first, second, third, fourth]


def bad_last_code(rng, entries, width, rows):
    codes = [rng.randrange(entries) for _ in range(rows - 1)] + [entries]
    return Page(False, width, rows, pack_codes(codes, width))


def case_late_abort(rng):
    stream = []
    number = 400
    for entries, width in ((5000, 13), (100, 7), (40000, 16), (60, 6), (9000, 14), (1, 1), (5, 3), (700, 10)):
        bitmap = random_bitmap(rng, entries)
        stream.append(Chunk(number, entries, bitmap,
                            [bit_page(rng, width, entries, 97), bad_last_code(rng, entries, width, 45),
                             bit_page(rng, width, entries, 30)]))
        stream.append(Chunk(number + 1, entries, bitmap, [bit_page(rng, width, entries, 80)]))
        number += 2
    # End a chunk on its bad code, so the abort is found while the next chunk arrives
    bitmap = random_bitmap(rng, 3000)
    stream.append(Chunk(number, 3000, bitmap, [bit_page(rng, 12, 3000, 64), bad_last_code(rng, 3000, 12, 33)]))
    stream.append(Chunk(number + 1, 3000, bitmap, [bit_page(rng, 12, 3000, 64)]))
    number += 2
    body = varint(3) + varint(4) + varint(20000) + varint(2)
    stream.append(Chunk(number, 20000, random_bitmap(rng, 20000), [Page(True, 0, 6, body)]))
    stream.append(Chunk(number + 1, 5, random_bitmap(rng, 5), [run_page(rng, 5, 10)]))
    return stream


def case_malformed(rng):
    entries = 3000
    bitmap = random_bitmap(rng, entries)
    good = lambda: bit_page(rng, 12, entries, 50)
    bad_pages = [
        Page(True, 0, 10, varint(5) + varint(0) + varint(1) + varint(10)),
        Page(True, 0, 10, varint(5) + varint(4) + varint(1) + varint(7)),
        Page(True, 0, 10, varint(5) + varint(4) + varint(1) + varint(5)),
        Page(True, 0, 10, bytes([0x81, 0x80, 0x80, 0x01]) + varint(10)),
        Page(True, 0, 10, varint(2) + bytes([0x8A, 0x80, 0x80, 0x80, 0x80, 0x00])),
        Page(True, 0, 10, varint(2) + bytes([0x8A, 0x80, 0x80, 0x80, 0x10])),
        Page(True, 0, 10, varint(2) + varint(4) + bytes([0x85])),
        Page(True, 0, 10, varint(2) + varint(4) + bytes([0x85, 0x86])),
        Page(False, 9, 40, pack_codes([rng.randrange(entries) for _ in range(40)], 12)[:40]),
        Page(False, 12, 40, pack_codes([rng.randrange(entries) for _ in range(40)], 12) + b"\x00"),
        Page(False, 12, 41, pack_codes([rng.randrange(entries) for _ in range(40)], 12)),
        Page(False, 0, 4, b"\x00"),
        Page(False, 17, 4, b"\x00" * 9),
        Page(True, 0, 0, b""),
        Page(False, 5, 0, b""),
    ]
    stream = []
    number = 500
    for page in bad_pages:
        stream.append(Chunk(number, entries, bitmap, [good(), page, good()]))
        stream.append(Chunk(number + 1, entries, bitmap, [good()]))
        number += 2
    return stream


def case_status(rng):
    entries = 1000
    bitmap = random_bitmap(rng, entries)
    page = lambda: bit_page(rng, 10, entries, 64)
    return [
        Chunk(600, entries, bitmap, [page(), page()], eval_status=4, written=300),
        Chunk(601, entries, bitmap, [page()], eval_status=3, written=0, layout=False),
        Skip(602, 2),
        Skip(603, 7),
        Chunk(604, entries, bitmap, [page(), page()], end_status=1),
        Chunk(605, entries, bitmap, [page(), bad_last_code(rng, entries, 10, 9)], end_status=8),
        Chunk(606, entries, bitmap, [bad_last_code(rng, entries, 10, 9)], eval_status=5),
        Chunk(607, entries, bitmap, [page()]),
        Chunk(608, entries, bitmap, []),
        Skip(609, 2),
    ]


def split_runs(rng, count, long_runs=False):
    """Split count codes into random run lengths."""
    lengths = []
    while count:
        if long_runs and count > 300 and rng.random() < 0.5:
            length = rng.randrange(1, count + 1)
        else:
            length = min(count, rng.choice((1, 1, 2, 3, rng.randrange(1, 40))))
        lengths.append(length)
        count -= length
    return lengths


def code_bytes(rng, entries, width, runs, count, one_run=False):
    """Codes of count non-null rows, bit-packed or as runs."""
    top = min(entries, 1 << width) if not runs else entries
    if runs:
        lengths = [count] if one_run else split_runs(rng, count)
        return b"".join(varint(rng.randrange(top)) + varint(length) for length in lengths)
    return pack_codes([rng.randrange(top) for _ in range(count)], width)


def nullable_page(rng, entries, width, runs, records, style="mixed"):
    """A nullable page of level records in the given style, with its codes."""
    body = bytearray()
    rows = nonnull = 0
    for index in range(records):
        kind = style
        if style == "mixed":
            kind = rng.choice(("null_run", "value_run", "group", "group", "all_null_group", "full_group",
                               "alternating"))
        if kind == "short_mix":
            kind = rng.choice(("short_null_run", "short_value_run", "short_group"))
        if kind in ("short_null_run", "short_value_run"):
            length = rng.randrange(1, 32)
            level = int(kind == "short_value_run")
            body += varint((length << 2) | (level << 1))
            count = length if level else 0
            rows += length
        elif kind == "short_group":
            length = rng.randrange(1, 9)
            levels = rng.getrandbits(length)
            body += varint((length << 1) | 1) + levels.to_bytes(1, "little")
            count = bin(levels).count("1")
            rows += length
        elif kind in ("null_run", "value_run"):
            length = rng.choice((1, 2, rng.randrange(1, 70), rng.randrange(64, 3000)))
            level = int(kind == "value_run")
            body += varint((length << 2) | (level << 1))
            count = length if level else 0
            rows += length
        else:
            length = 64 if kind == "group_64" else rng.choice((1, 7, 8, 9, 15, 16, 17, 33, 63, 64,
                                                               rng.randrange(1, 65)))
            if kind == "all_null_group":
                levels = 0
            elif kind == "full_group":
                levels = (1 << length) - 1
            elif kind == "alternating":
                levels = sum(1 << k for k in range(index % 2, length, 2))
            else:
                levels = rng.getrandbits(length)
            body += varint((length << 1) | 1) + levels.to_bytes((length + 7) // 8, "little")
            count = bin(levels).count("1")
            rows += length
        if count:
            body += code_bytes(rng, entries, width, runs, count, one_run=kind == "alternating")
        nonnull += count
    return Page(runs, 0 if runs else width, rows, body, nonnull=nonnull)


def case_nullable_bits(rng):
    stream = []
    number = 800
    for width, entries in ((1, 2), (2, 4), (7, 100), (7, 40000), (16, 5000), (16, 65536), (2, 20000),
                           (1, 65536)):
        pages = [nullable_page(rng, entries, width, False, rng.randrange(1, 40)) for _ in range(3)]
        pages += [nullable_page(rng, entries, width, False, 6, style) for style in
                  ("null_run", "value_run", "all_null_group", "full_group", "alternating")]
        pages.insert(2, bit_page(rng, width, entries, rng.randrange(1, 200)))
        stream.append(Chunk(number, entries, random_bitmap(rng, entries), pages, null_result=number % 2))
        number += 1
    return stream


def case_nullable_runs(rng):
    stream = []
    number = 820
    for entries in (3, 5000, 20000, 65536):
        pages = [nullable_page(rng, entries, 0, True, rng.randrange(1, 40)) for _ in range(3)]
        pages += [nullable_page(rng, entries, 0, True, 8, style) for style in
                  ("null_run", "value_run", "all_null_group", "full_group", "alternating")]
        pages.insert(1, run_page(rng, entries, 20))
        stream.append(Chunk(number, entries, random_bitmap(rng, entries), pages, null_result=(number + 1) % 2))
        number += 1
    # Long runs of NULL and of values, with a level run over 2^20 rows
    body = varint(((1 << 22) << 2)) + varint((3 << 2) | 2) + varint(7) + varint(3)
    body += varint((5 << 1) | 1) + bytes([0x1B]) + varint(9) + varint(2) + varint(10) + varint(2)
    stream.append(Chunk(number, 40, random_bitmap(rng, 40), [Page(True, 0, (1 << 22) + 8, body, nonnull=7)],
                        null_result=1))
    return stream


def case_nullable_malformed(rng):
    entries = 3000
    bitmap = random_bitmap(rng, entries)
    good = lambda: nullable_page(rng, entries, 12, False, 5)
    group = varint((9 << 1) | 1) + bytes([0x05, 0x01])
    codes = pack_codes([5, 6, 7], 12)
    bad_pages = [
        Page(False, 12, 10, group + codes, nonnull=3),
        Page(False, 12, 8, group + codes, nonnull=3),
        Page(False, 12, 9, group + codes, nonnull=4),
        Page(False, 12, 9, group + codes, nonnull=2),
        Page(False, 12, 9, varint(1) + codes, nonnull=0),
        Page(False, 12, 65, varint((65 << 1) | 1) + bytes(9), nonnull=0),
        Page(False, 12, 3, varint(2) + varint((3 << 2) | 2) + pack_codes([1, 2, 3], 12), nonnull=3),
        Page(False, 12, 9, varint((9 << 1) | 1) + bytes([0x05, 0x03]) + codes, nonnull=3),
        Page(False, 12, 9, group + codes[:3], nonnull=3),
        Page(False, 12, 9, group[:2], nonnull=3),
        Page(False, 12, 9, bytes([0x93]), nonnull=3),
        Page(False, 12, 9, bytes([0x80, 0x80, 0x80, 0x80, 0x01]), nonnull=0),
        Page(False, 12, 9, group + pack_codes([5, 3000, 7], 12), nonnull=3),
        Page(True, 0, 9, group + varint(5) + varint(4), nonnull=3),
        Page(True, 0, 9, group + varint(5) + varint(0) + varint(7) + varint(3), nonnull=3),
        Page(True, 0, 9, group + varint(5) + varint(2), nonnull=3),
        Page(True, 0, 9, group + varint(5) + varint(2) + varint(6) + varint(1), nonnull=4),
        Page(True, 0, 9, group + varint(5) + varint(2) + varint(6) + varint(1), nonnull=2),
        Page(True, 0, 9, group + varint(3000) + varint(3), nonnull=3),
        Page(True, 0, 18, group + varint(5) + varint(4) + group + varint(5) + varint(2), nonnull=6),
    ]
    stream = []
    number = 900
    for page in bad_pages:
        stream.append(Chunk(number, entries, bitmap, [good(), page, good()], null_result=1))
        stream.append(Chunk(number + 1, entries, bitmap, [good()]))
        number += 2
    return stream


def case_level_varints(rng):
    """Level varints of 5 bytes, each chunk followed by a good one, and varints that must abort."""
    entries = 40
    bitmap = random_bitmap(rng, entries)
    five = lambda value: bytes([value & 0x7F | 0x80, 0x80, 0x80, 0x80, 0x00])
    top = (1 << 32) - 1
    pages = [
        Page(False, 1, 1 << 27, varint((1 << 27) << 2), nonnull=0),
        Page(False, 2, top, varint(top << 2), nonnull=0),
        Page(True, 0, top, varint(top << 2), nonnull=0),
        Page(False, 1, 1, five(1 << 2), nonnull=0),
        Page(False, 1, 1, five((1 << 2) | 2) + pack_codes([1], 1), nonnull=1),
        Page(False, 7, 1, five((1 << 2) | 2) + pack_codes([33], 7), nonnull=1),
        Page(False, 2, 3, five((3 << 1) | 1) + bytes([0x05]) + pack_codes([1, 3], 2), nonnull=2),
        Page(False, 2, 3, bytes([0x87, 0x80, 0x00, 0x05]) + pack_codes([2, 3], 2), nonnull=2),
        Page(False, 12, 20, five((20 << 1) | 1) + bytes([0xFF, 0xFF, 0x0F])
             + pack_codes([rng.randrange(entries) for _ in range(20)], 12), nonnull=20),
        Page(True, 0, (1 << 26) + 3, varint((1 << 26) << 2 | 2) + varint(7) + varint(1 << 26) + varint(3 << 2),
             nonnull=1 << 26),
        Page(True, 0, 6, five(4 << 2) + five((2 << 2) | 2) + varint(9) + varint(2), nonnull=2),
        Page(False, 1, (1 << 28) + 9, varint((1 << 28) << 2) + five((9 << 1) | 1) + bytes([0xA5, 0x01])
             + pack_codes([1, 0, 1, 1, 0], 1), nonnull=5),
    ]
    bad_pages = [
        Page(False, 1, 1, bytes([0x84, 0x80, 0x80, 0x80, 0x80, 0x00]), nonnull=0),
        Page(True, 0, 1, bytes([0x86, 0x80, 0x80, 0x80, 0x80, 0x00]) + varint(1) + varint(1), nonnull=1),
        Page(False, 1, top, bytes([0x80, 0x80, 0x80, 0x80, 0x40]), nonnull=0),
        Page(False, 1, 1, bytes([0x84, 0x80, 0x80, 0x80]), nonnull=0),
        Page(False, 1, 65, five((65 << 1) | 1) + bytes(9), nonnull=0),
    ]
    stream = []
    number = 940
    for page in pages + bad_pages:
        stream.append(Chunk(number, entries, bitmap, [page], null_result=number % 2))
        stream.append(Chunk(number + 1, entries, bitmap, [bit_page(rng, 2, entries, 30, low=True)]))
        number += 2
    return stream


def small_pages(rng, shapes, pages=120, chunks=4):
    """Chunks of narrow pages drawn from (width, rows) shapes, back to back at full rate."""
    stream = []
    for number in range(chunks):
        drawn = [rng.choice(shapes) for _ in range(pages)]
        stream.append(Chunk(760 + number, 4, random_bitmap(rng, 4),
                            [bit_page(rng, width, 4, rows, low=True) for width, rows in drawn]))
    return stream


def rate_case(rng, width, entries, rows):
    return [Chunk(700, entries, random_bitmap(rng, entries),
                  [bit_page(rng, width, entries, rows, low=width <= 6)])]


def rate_runs(rng):
    entries = 100
    body = bytearray()
    for _ in range(20000):
        body += varint(rng.randrange(entries)) + varint(rng.randrange(1, 128))
    rows = 0
    position = 0
    while position < len(body):
        position += 1
        value = 0
        shift = 0
        while True:
            byte = body[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                break
        rows += value
    return [Chunk(710, entries, random_bitmap(rng, entries), [Page(True, 0, rows, body)])]


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "cases"
    rng = random.Random(20261221)
    cases = {
        "widths_r16": case_widths(rng, (5000, 8192)),
        "widths_r8": case_widths(rng, (8193, 16384)),
        "widths_r4": case_widths(rng, (16385, 32768)),
        "widths_r2": case_widths(rng, (32769, 65536)),
        "low_codes": case_low_codes(rng),
        "narrow_pages": case_narrow_pages(rng),
        "runs": case_runs(rng),
        "layout_swap": case_layout_swap(rng),
        "late_abort": case_late_abort(rng),
        "malformed": case_malformed(rng),
        "status": case_status(rng),
        "nullable_bits": case_nullable_bits(rng),
        "nullable_runs": case_nullable_runs(rng),
        "nullable_malformed": case_nullable_malformed(rng),
    }
    for name, stream in cases.items():
        count = write_case(f"{root}/{name}", stream, rng)
        print(f"wrote {name}: {count} items")
    rates = {
        "rate_w1_n65536": rate_case(rng, 1, 65536, 64000),
        "rate_w4_n65536": rate_case(rng, 4, 65536, 32000),
        "rate_w7_n40000": rate_case(rng, 7, 40000, 16000),
        "rate_w16_n65536": rate_case(rng, 16, 65536, 8000),
        "rate_w2_n5000": rate_case(rng, 2, 5000, 64000),
        "rate_runs": rate_runs(rng),
        "rate_nullable_w1": [Chunk(720, 65536, random_bitmap(rng, 65536),
                                   [nullable_page(rng, 64, 1, False, 600, "group")])],
        "rate_nullable_g64": [Chunk(722, 65536, random_bitmap(rng, 65536),
                                    [nullable_page(rng, 64, 1, False, 400, "group_64")])],
        "rate_nullable_short": [Chunk(723, 64, random_bitmap(rng, 64),
                                      [nullable_page(rng, 64, 1, False, 6000, "short_mix")])],
        "rate_null_runs": [Chunk(721, 100, random_bitmap(rng, 100),
                                 [nullable_page(rng, 100, 7, False, 3000, "null_run")])],
    }
    for name, stream in rates.items():
        count = write_case(f"{root}/{name}", stream, rng, full_words=True)
        print(f"wrote {name}: {count} items")

    # Rate cases whose body starts with a word of 1 to 3 bytes
    for width, lead in ((1, 1), (2, 1), (2, 2), (2, 3)):
        name = f"rate_w{width}_lead{lead}"
        count = write_case(f"{root}/{name}", rate_case(rng, width, 5000, 64000), rng, full_words=True, lead=lead)
        print(f"wrote {name}: {count} items")

    # Level varints of 5 bytes
    count = write_case(f"{root}/level_varints", case_level_varints(rng), rng)
    print(f"wrote level_varints: {count} items")

    # Pages of 1 and 2-bit codes of the smallest shapes, cut at frame word boundaries as the parser
    # cuts them, four chunks a shape that start at the four word phases
    small = {
        "rate_small_w1_r8": [(1, 8)],
        "rate_small_w2_r4": [(2, 4)],
        "rate_small_w2_r8": [(2, 8)],
        "rate_small_w2_r12": [(2, 12)],
        "rate_small_w2_r24": [(2, 24)],
        "rate_small_13byte": [(1, rows) for rows in range(1, 9)] + [(2, rows) for rows in range(1, 5)],
    }
    for name, shapes in small.items():
        count = write_case(f"{root}/{name}", small_pages(rng, shapes), rng, frame_offset=0)
        print(f"wrote {name}: {count} items")
    # Every shape of 1 to 120 rows, each chunk with all its pages at one of the four phases
    sweep = []
    for width in (1, 2):
        for rows in range(1, 121):
            sweep += small_pages(rng, [(width, rows)], pages=24)
    count = write_case(f"{root}/rate_small_sweep", sweep, rng, frame_offset=0, fixed_phase=True)
    print(f"wrote rate_small_sweep: {count} items")


if __name__ == "__main__":
    main()
