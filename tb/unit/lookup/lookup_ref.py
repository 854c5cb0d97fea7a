"""Reference model and stimulus writer for the lookup path testbench."""

import os
import random

TAG_BYTES, TAG_CONTROL, TAG_PARAM = 0, 1, 2
OP_CHUNK_BEGIN, OP_PAGE_BEGIN, OP_CHUNK_END, OP_SKIP = 0x1, 0x6, 0x7, 0x8
SEL_BITS, SEL_RUN, SEL_PAGE, SEL_CHUNK_BEGIN, SEL_CHUNK_END, SEL_LEVEL = 0, 1, 2, 3, 4, 5
MALFORMED, CODE_RANGE = 3, 6


def replicas(entries):
    if entries <= 8192:
        return 16
    if entries <= 16384:
        return 8
    if entries <= 32768:
        return 4
    return 2


def lanes(width, entries):
    by_bits = min(16, 32 // width)
    limit = 16 if width <= 6 else replicas(entries)
    return min(by_bits, limit)


def varint(value):
    out = bytearray()
    while True:
        group = value & 0x7F
        value >>= 7
        if value:
            out.append(group | 0x80)
        else:
            out.append(group)
            return bytes(out)


def pack_codes(codes, width):
    total = 0
    for index, code in enumerate(codes):
        total |= code << (index * width)
    length = (len(codes) * width + 7) // 8
    return total.to_bytes(length, "little")


class Page:
    def __init__(self, runs, width, rows, body, nonnull=None):
        self.runs = runs
        self.width = width
        self.rows = rows
        self.body = bytes(body)
        self.nonnull = nonnull

    @property
    def nullable(self):
        return self.nonnull is not None


class Chunk:
    """A chunk that holds a bitmap buffer."""

    def __init__(self, number, entries, bitmap, pages, eval_status=0, end_status=0,
                 written=None, layout=True, null_result=0):
        self.number = number
        self.entries = entries
        self.bitmap = bitmap
        self.pages = pages
        self.eval_status = eval_status
        self.end_status = end_status
        self.written = entries if written is None else written
        self.layout = layout
        self.null_result = null_result
        self.buffer = None


class Skip:
    def __init__(self, number, reason):
        self.number = number
        self.reason = reason


def item(kind, count=0, bits=0, run_bit=0, runs=0, status=0, value=0):
    return (kind, count, bits, run_bit, runs, status, value)


def bit_page_items(page, chunk, out):
    """Return the abort reason of a bit-packed page, appending its items."""
    reason = bit_code_items(page.body, page.width, page.rows, chunk, out)
    if reason:
        return reason
    if len(page.body) > (page.rows * page.width + 7) // 8:
        return MALFORMED
    return 0


def bit_code_items(body, width, rows, chunk, out):
    """Append the items of rows bit-packed codes at the start of body."""
    group = lanes(width, chunk.entries)
    body_bits = len(body) * 8
    value = int.from_bytes(body, "little")
    available = min(rows, body_bits // width)

    def code(index):
        return (value >> (index * width)) & ((1 << width) - 1)

    def emit(first, count):
        bits = 0
        for k in range(count):
            c = code(first + k)
            if c >= chunk.entries:
                if k:
                    out.append(item(SEL_BITS, k, bits))
                return CODE_RANGE
            bits |= chunk.bitmap[c] << k
        out.append(item(SEL_BITS, count, bits))
        return 0

    index = 0
    while index < rows:
        count = min(group, rows - index)
        if index + count > available:
            break
        reason = emit(index, count)
        if reason:
            return reason
        index += count
    if index < rows:
        while index < available:
            reason = emit(index, 1)
            if reason:
                return reason
            index += 1
        return MALFORMED
    return 0


def read_varint(body, position, limit):
    """Return (value, next position) or None when malformed or cut off."""
    value = 0
    for k in range(limit):
        if position + k >= len(body):
            return None
        byte = body[position + k]
        value |= (byte & 0x7F) << (7 * k)
        if not byte & 0x80:
            return value, position + k + 1
    return None


def run_page_items(page, chunk, out):
    body, rows_left, position = page.body, page.rows, 0
    while position < len(body):
        code = read_varint(body, position, 3)
        if code is None:
            return MALFORMED
        length = read_varint(body, code[1], 5)
        if length is None or length[0] >= 1 << 32:
            return MALFORMED
        if length[0] == 0 or length[0] > rows_left:
            return MALFORMED
        if code[0] >= chunk.entries:
            return CODE_RANGE
        out.append(item(SEL_RUN, run_bit=chunk.bitmap[code[0]], value=length[0]))
        rows_left -= length[0]
        position = length[1]
    return MALFORMED if rows_left else 0


def code_run_items(body, position, count, nonnull_left, chunk, out):
    """Append the items of code runs adding up to count. Return (reason, position, runs total)."""
    total = 0
    while total < count:
        code = read_varint(body, position, 3)
        if code is None:
            return MALFORMED, position, total
        length = read_varint(body, code[1], 5)
        if length is None or length[0] >= 1 << 32:
            return MALFORMED, position, total
        if length[0] == 0 or length[0] > nonnull_left - total:
            return MALFORMED, position, total
        if code[0] >= chunk.entries:
            return CODE_RANGE, position, total
        out.append(item(SEL_RUN, run_bit=chunk.bitmap[code[0]], value=length[0]))
        if length[0] > count - total:
            return MALFORMED, position, total
        total += length[0]
        position = length[1]
    return 0, position, total


def nullable_page_items(page, chunk, out):
    """Walk the level records of a nullable page, appending its items."""
    body, position = page.body, 0
    rows_left, nonnull_left = page.rows, page.nonnull
    while position < len(body):
        head = read_varint(body, position, 5)
        if head is None:
            return MALFORMED
        value, position = head
        if value & 1:
            rows = value >> 1
            if not 1 <= rows <= 64:
                return MALFORMED
            if rows > rows_left:
                return MALFORMED
            rows_left -= rows
            out.append(item(SEL_LEVEL, value=rows))
            size = (rows + 7) // 8
            levels = 0
            for first in range(0, rows, 16):
                part = min(16, rows - first)
                taken = min(2, size - first // 8)
                if position + first // 8 + taken > len(body):
                    return MALFORMED
                bits = int.from_bytes(body[position + first // 8:position + first // 8 + taken], "little")
                bits &= (1 << part) - 1
                levels |= bits << first
                ones = bin(bits).count("1")
                if not page.runs:
                    if ones > nonnull_left:
                        return MALFORMED
                    nonnull_left -= ones
                out.append(item(SEL_LEVEL, count=part, bits=bits, value=ones))
            position += size
            count = bin(levels).count("1")
        else:
            rows, level = value >> 2, (value >> 1) & 1
            if rows == 0 or rows > rows_left:
                return MALFORMED
            if level and not page.runs:
                if rows > nonnull_left:
                    return MALFORMED
                nonnull_left -= rows
            rows_left -= rows
            out.append(item(SEL_LEVEL, run_bit=level, runs=1, value=rows))
            count = rows if level else 0
        if count == 0:
            continue
        if page.runs:
            reason, position, total = code_run_items(body, position, count, nonnull_left, chunk, out)
            nonnull_left -= total
            if reason:
                return reason
        else:
            reason = bit_code_items(body[position:], page.width, count, chunk, out)
            if reason:
                return reason
            position += (count * page.width + 7) // 8
    return MALFORMED if rows_left or nonnull_left else 0


def expected_items(stream):
    out = []
    for entry in stream:
        if isinstance(entry, Skip):
            out.append(item(SEL_CHUNK_BEGIN, value=entry.number))
            out.append(item(SEL_CHUNK_END, status=entry.reason, value=entry.number))
            continue
        out.append(item(SEL_CHUNK_BEGIN, value=entry.number))
        own = 0
        if entry.eval_status == 0:
            for page in entry.pages:
                if not page.runs and not 1 <= page.width <= 16:
                    own = MALFORMED
                    break
                out.append(item(SEL_PAGE, count=0 if page.runs else page.width, bits=int(page.nullable),
                                run_bit=entry.null_result, runs=int(page.runs), value=page.rows))
                if page.nullable:
                    own = nullable_page_items(page, entry, out)
                elif page.runs:
                    own = run_page_items(page, entry, out)
                else:
                    own = bit_page_items(page, entry, out)
                if own:
                    break
        status = entry.end_status or entry.eval_status or own
        out.append(item(SEL_CHUNK_END, status=status, value=entry.number))
    return out


def control(opcode, fields):
    return (TAG_CONTROL << 34) | (opcode << 28) | fields


def data_words(stream, rng, full_words=False, lead=0, frame_offset=None, fixed_phase=False):
    words = []
    chunks = 0
    for entry in stream:
        if isinstance(entry, Skip):
            words.append(control(OP_SKIP, (entry.reason << 16) | entry.number))
            continue
        words.append(control(OP_CHUNK_BEGIN, (entry.buffer << 16) | entry.number))
        # Start each chunk at the next frame word phase, so every page shape meets all four. With
        # a fixed phase every page of the chunk starts at it.
        base = None if frame_offset is None else frame_offset + chunks
        offset = base
        chunks += 1
        for page in entry.pages:
            flags = (1 << 16) if page.runs else (page.width & 0x1F)
            if page.nullable:
                flags |= 1 << 17
            words.append(control(OP_PAGE_BEGIN, flags))
            words.append((TAG_PARAM << 34) | (page.rows & 0xFFFFFFFF))
            if page.nullable:
                words.append((TAG_PARAM << 34) | (page.nonnull & 0xFFFFFFFF))
            # Start the body with a short word, as a page header ending inside a frame
            # word leaves it, so that every later word lands across a window word
            position = 0
            if offset is not None:
                offset = (base if fixed_phase else offset) + (16 if page.nullable else 12)
            while position < len(page.body):
                size = 4 if full_words else rng.choice((1, 2, 3, 4, 4, 4))
                if position == 0 and lead:
                    size = lead
                # Cut the body at the host frame's word boundaries, as the parser does
                if offset is not None:
                    size = 4 - offset % 4
                    offset += min(size, len(page.body) - position)
                part = page.body[position:position + size]
                position += len(part)
                words.append((TAG_BYTES << 34) | ((len(part) - 1) << 32)
                             | int.from_bytes(part, "little"))
        words.append(control(OP_CHUNK_END, entry.end_status))
    return words


def assign_buffers(stream):
    buffer = 0
    for entry in stream:
        if isinstance(entry, Chunk):
            entry.buffer = buffer
            buffer ^= 1


def write_case(directory, stream, rng, full_words=False, lead=0, frame_offset=None, fixed_phase=False):
    assign_buffers(stream)
    os.makedirs(directory, exist_ok=True)
    words = data_words(stream, rng, full_words, lead, frame_offset, fixed_phase)
    with open(os.path.join(directory, "data.txt"), "w") as handle:
        handle.write(f"{len(words)}\n")
        for word in words:
            handle.write(f"{word:09x}\n")
    chunks = [entry for entry in stream if isinstance(entry, Chunk)]
    with open(os.path.join(directory, "eval.txt"), "w") as handle:
        handle.write(f"{len(chunks)}\n")
        for chunk in chunks:
            handle.write(f"{chunk.buffer} {chunk.entries:x} {int(chunk.layout)} "
                         f"{chunk.eval_status:x} {chunk.written:x} {chunk.null_result}\n")
            for first in range(0, chunk.written, 32):
                group = 0
                for k in range(min(32, chunk.written - first)):
                    group |= chunk.bitmap[first + k] << k
                handle.write(f"{group:08x}\n")
    items = expected_items(stream)
    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        handle.write(f"{len(items)} {len(stream)}\n")
        for entry in items:
            handle.write(" ".join(f"{field:x}" for field in entry) + "\n")
    return len(items)
