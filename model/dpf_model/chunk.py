# Chunk parser, evaluator and gather

from dataclasses import dataclass, field

from . import pages as page_codec
from . import varint
from .cut_through import is_cut_page
from .constants import (CODE_VARINT_BYTES, MAX_ENTRIES, MAX_GROUP_ROWS,
                        MAX_WIDTH, NULLABLE_HEADER_BYTES, PAGE_DICTIONARY,
                        PAGE_HEADER_BYTES, PAGE_NULLABLE_PACKED,
                        PAGE_NULLABLE_RUNS, PAGE_PACKED, PAGE_PREDICATE,
                        PAGE_RUNS, STATUS_CODE_RANGE, STATUS_MALFORMED,
                        STATUS_OK, STATUS_UNSORTED)
from .errors import ChunkError, ModelError
from .predicate import decode_predicate
from .values import compare, decode_value, valid_kind


@dataclass
class Page:
    page_type: int
    parameter: int
    body_start: int
    body_length: int
    count: int
    present: int = 0
    reserved: int = 0

    @property
    def body_end(self):
        return self.body_start + self.body_length

    @property
    def nullable(self):
        return self.page_type in (PAGE_NULLABLE_PACKED, PAGE_NULLABLE_RUNS)

    @property
    def header_start(self):
        return self.body_start - (NULLABLE_HEADER_BYTES if self.nullable else PAGE_HEADER_BYTES)


class ChunkParser:
    """Page-header checks that the parser makes as the chunk's bytes arrive."""

    def __init__(self):
        self.stream = bytearray()
        self.position = 0
        self.pages = []
        self.kind = None
        self.run_end = 0

    def feed(self, data):
        self.stream += data
        while len(self.stream) - self.position >= PAGE_HEADER_BYTES:
            # Take 16 header bytes on nullable data pages
            size = PAGE_HEADER_BYTES
            if (len(self.pages) >= 2
                    and self.stream[self.position] in (PAGE_NULLABLE_PACKED, PAGE_NULLABLE_RUNS)):
                size = NULLABLE_HEADER_BYTES
                if len(self.stream) - self.position < size:
                    break
            header = self.stream[self.position:self.position + size]
            page = Page(header[0], header[1], self.position + size,
                        int.from_bytes(header[4:8], "big"),
                        int.from_bytes(header[8:12], "big"),
                        int.from_bytes(header[12:16], "big"),
                        int.from_bytes(header[2:4], "big"))
            status = self._check(page)
            if status:
                return status
            self.pages.append(page)
            self.position = page.body_end
        return STATUS_OK

    def finish(self):
        if self.position != len(self.stream) or len(self.pages) < 2:
            return STATUS_MALFORMED
        return STATUS_OK

    def _check(self, page):
        index = len(self.pages)
        if page.reserved:
            return STATUS_MALFORMED
        if index == 0:
            if page.page_type != PAGE_PREDICATE or not valid_kind(page.parameter):
                return STATUS_MALFORMED
            if page.count != 0:
                return STATUS_MALFORMED
            self.kind = page.parameter
            return STATUS_OK
        if index == 1:
            if page.page_type != PAGE_DICTIONARY or page.parameter != self.kind:
                return STATUS_MALFORMED
            if not 1 <= page.count <= MAX_ENTRIES:
                return STATUS_MALFORMED
            return STATUS_OK
        if page.page_type == PAGE_PACKED:
            if not 1 <= page.parameter <= MAX_WIDTH or page.count < 1:
                return STATUS_MALFORMED

            # The body length is checked after the decision on the page
            self._decide(page)
            if page.body_length != (page.count * page.parameter + 7) // 8:
                return STATUS_MALFORMED
            return STATUS_OK
        if page.page_type in (PAGE_RUNS, PAGE_NULLABLE_RUNS):
            if page.parameter != 0 or page.count < 1:
                return STATUS_MALFORMED
            self._decide(page)
            return STATUS_OK
        if page.page_type == PAGE_NULLABLE_PACKED:
            # The unpacker, not the parser, checks the counts against the records
            if not 1 <= page.parameter <= MAX_WIDTH or page.count < 1:
                return STATUS_MALFORMED
            self._decide(page)
            return STATUS_OK
        return STATUS_MALFORMED

    def _decide(self, page):
        # A data page that is not cut-through ends the run of cut-through bytes before it
        if not is_cut_page(page):
            self.run_end = page.header_start


@dataclass
class ChunkResult:
    status: int
    stream: bytes
    rows: int
    qualifying: int
    input_bytes: int = 0
    pages: list = field(default_factory=list)
    qualify: list = None


def decode_dictionary(body, kind, count):
    values = []
    position = 0
    for _ in range(count):
        value, position = decode_value(body, position, kind)
        if values and compare(kind, values[-1], value) >= 0:
            raise ChunkError(STATUS_UNSORTED, "dictionary values not ascending")
        values.append(value)
    if position != len(body):
        raise ChunkError(STATUS_MALFORMED, "dictionary body longer than its values")
    return values


def gather_packed(width, count, body, qualify):
    """Return the bits body and qualifying count, or raise at the first bad code."""
    entries = len(qualify)
    rows_bytes = (count + 7) // 8

    # Translate 1-bit pages a byte at a time
    if width == 1:
        body = bytes(body[:rows_bytes])
        if entries == 1:
            tail_mask = (1 << (count - 8 * (rows_bytes - 1))) - 1
            for index, byte in enumerate(body):
                if index == rows_bytes - 1:
                    byte &= tail_mask
                if byte:
                    raise ChunkError(STATUS_CODE_RANGE, "code at or above N")
        low = qualify[0]
        high = qualify[1] if entries > 1 else 0
        translate = bytes(sum((high if byte >> k & 1 else low) << k for k in range(8))
                          for byte in range(256))
        bits = bytearray(body.translate(translate))
    else:
        bits = bytearray(rows_bytes)
        mask = (1 << width) - 1
        padded = bytes(body) + bytes(width)
        for start in range(0, count, 8):
            group = start // 8 * width
            block = int.from_bytes(padded[group:group + width], "little")
            byte = 0
            for slot in range(min(8, count - start)):
                code = block >> (slot * width) & mask
                if code >= entries:
                    raise ChunkError(STATUS_CODE_RANGE, "code at or above N")
                byte |= qualify[code] << slot
            bits[start // 8] = byte

    # Clear the bits past the last row
    spare = 8 * rows_bytes - count
    if spare:
        bits[-1] &= 0xFF >> spare
    return bytes(bits), int.from_bytes(bits, "little").bit_count()


def decode_run(body, position):
    """Code, length and next position of a run record with a length of at least 1."""
    code, position = varint.decode(body, position, CODE_VARINT_BYTES)
    length, position = varint.decode(body, position)
    if length == 0:
        raise ChunkError(STATUS_MALFORMED, "run of length 0")
    return code, length, position


def gather_runs(count, body, qualify):
    """Return merged (bit, length) runs, or raise at the first bad record."""
    entries = len(qualify)
    runs = []
    rows = 0
    position = 0
    while position < len(body):
        # Decode the whole record before the lookup
        code, length, position = decode_run(body, position)
        if rows + length > count:
            raise ChunkError(STATUS_MALFORMED, "runs exceed the row count")
        if code >= entries:
            raise ChunkError(STATUS_CODE_RANGE, "code at or above N")
        bit = qualify[code]
        if runs and runs[-1][0] == bit:
            runs[-1][1] += length
        else:
            runs.append([bit, length])
        rows += length
    if rows != count:
        raise ChunkError(STATUS_MALFORMED, "runs fall short of the row count")
    return [tuple(run) for run in runs]


def _merge_run(records, bit, rows):
    if records and records[-1][0] == "run" and records[-1][1] == bit:
        records[-1] = ("run", bit, records[-1][2] + rows)
    else:
        records.append(("run", bit, rows))


def gather_nullable(page, body, qualify, null_result):
    """Result records and qualifying count of a nullable page, or raise at the first fault.

    Faults are found in stream order: a level record's own fields, then its row and
    non-null totals, then its codes one by one, and the page's counts at the body end.
    """
    width = page.parameter if page.page_type == PAGE_NULLABLE_PACKED else 0
    entries = len(qualify)
    records = []
    rows = present = 0
    position = 0
    end = len(body)
    while position < end:
        # Level record
        head, position = varint.decode(body, position)
        if head & 1:
            size = head >> 1
            if not 1 <= size <= MAX_GROUP_ROWS:
                raise ChunkError(STATUS_MALFORMED, "level group outside 1 to 64 rows")
            level_bytes = (size + 7) // 8
            if position + level_bytes > end:
                raise ChunkError(STATUS_MALFORMED, "level group runs past the page body")
            levels = int.from_bytes(body[position:position + level_bytes], "little")
            levels &= (1 << size) - 1
            position += level_bytes
            values = levels.bit_count()
        else:
            size = head >> 2
            if size == 0:
                raise ChunkError(STATUS_MALFORMED, "level run of 0 rows")
            levels = None
            values = size if head & 2 else 0
        if rows + size > page.count:
            raise ChunkError(STATUS_MALFORMED, "level records exceed the row count")
        if present + values > page.present:
            raise ChunkError(STATUS_MALFORMED, "non-null rows exceed the non-null count")
        rows += size
        present += values

        # Codes of the record's non-null rows
        if width:
            length = (values * width + 7) // 8
            if position + length > end:
                raise ChunkError(STATUS_MALFORMED, "codes run past the page body")
            if values:
                bits, _ = gather_packed(width, values, body[position:position + length], qualify)
                answers = int.from_bytes(bits, "little")
            position += length
            code_runs = None
        else:
            code_runs = []
            total = 0
            while total < values:
                code, length, position = decode_run(body, position)
                if total + length > values:
                    raise ChunkError(STATUS_MALFORMED, "code runs exceed the record's non-null rows")
                if code >= entries:
                    raise ChunkError(STATUS_CODE_RANGE, "code at or above N")
                code_runs.append((qualify[code], length))
                total += length
            if levels is not None and values:
                answers = 0
                shift = 0
                for bit, length in code_runs:
                    if bit:
                        answers |= ((1 << length) - 1) << shift
                    shift += length

        # Result record
        if levels is not None:
            result = 0
            taken = 0
            for row in range(size):
                if levels >> row & 1:
                    result |= (answers >> taken & 1) << row
                    taken += 1
                else:
                    result |= null_result << row
            records.append(("bits", size, result))
        elif not values:
            _merge_run(records, null_result, size)
        elif code_runs is None:
            records.append(("bits", size, answers))
        else:
            for bit, length in code_runs:
                _merge_run(records, bit, length)

    if rows != page.count:
        raise ChunkError(STATUS_MALFORMED, "level records fall short of the row count")
    if present != page.present:
        raise ChunkError(STATUS_MALFORMED, "non-null rows differ from the non-null count")
    hits = sum(value.bit_count() if kind == "bits" else (value if first else 0)
               for kind, first, value in records)
    return records, hits


def check_not_larger(result, input_length, what):
    """Raise when a result is larger than the input that it answers."""
    if len(result) > input_length:
        raise ModelError(f"{what} of {len(result)} bytes answers {input_length} input bytes")


def evaluate_chunk(stream, pages, parser_status):
    """Result of a chunk that the parser closed with parser_status.

    The trailer takes the parser's status first, then the evaluator's, then
    the gather's, as the gather does.
    """
    stream = bytes(stream)
    evaluator_status = STATUS_OK
    gather_status = STATUS_OK
    qualify = None
    result_pages = []
    rows = qualifying = 0

    def body(page):
        return stream[page.body_start:page.body_end]

    def complete(page):
        return page.body_end <= len(stream)

    # Evaluate the predicate and the dictionary
    try:
        if len(pages) < 2 or not complete(pages[1]):
            raise ChunkError(STATUS_MALFORMED, "dictionary incomplete")
        predicate_page, dictionary_page = pages[0], pages[1]
        predicate = decode_predicate(body(predicate_page), predicate_page.parameter)
        values = decode_dictionary(body(dictionary_page), dictionary_page.parameter,
                                   dictionary_page.count)
        qualify = [1 if predicate.evaluate(value) else 0 for value in values]
    except ChunkError as error:
        evaluator_status = error.status

    # Gather the data pages in order until the first fault
    if evaluator_status == STATUS_OK:
        for page in pages[2:]:
            if not complete(page):
                break
            try:
                if page.page_type == PAGE_PACKED:
                    bits, hits = gather_packed(page.parameter, page.count, body(page), qualify)
                    result = page_codec.bits_page(page.count, bits)
                elif page.nullable:
                    records, hits = gather_nullable(page, body(page), qualify,
                                                    predicate.null_result)
                    result = page_codec.nullable_result_page(page.count, records)
                else:
                    runs = gather_runs(page.count, body(page), qualify)
                    hits = sum(length for bit, length in runs if bit)
                    result = page_codec.runs_page(page.count, runs)
                check_not_larger(result, page.body_end - page.header_start, "result page")
                result_pages.append(result)
            except ChunkError as error:
                gather_status = error.status
                break
            rows += page.count
            qualifying += hits

    # Take the first status in the gather's order
    status = parser_status or evaluator_status or gather_status
    trailer = page_codec.trailer(status, rows, qualifying)
    if status == STATUS_OK:
        result_stream = b"".join(result_pages) + trailer
        check_not_larger(result_stream, len(stream), "result stream")
    else:
        result_stream = trailer
    return ChunkResult(status, result_stream, rows, qualifying, len(stream),
                       result_pages if status == STATUS_OK else [], qualify)


def evaluate_stream(stream):
    """Evaluate a whole chunk stream as one frame would deliver it."""
    parser = ChunkParser()
    status = parser.feed(stream) or parser.finish()
    return evaluate_chunk(parser.stream, parser.pages, status)
