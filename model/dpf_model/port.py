# Port parser, credit and answer model

from dataclasses import dataclass, field, replace

from .chunk import ChunkParser, evaluate_chunk
from .constants import (ETHERTYPE, FLAG_END, FLAG_START, FRAME_CHUNK,
                        FRAME_FLUSH, FRAME_START, HEADER_BYTES,
                        HOST_PAGE_LIMIT, MAX_CHUNK_FRAMES, STATUS_CREDIT,
                        STATUS_FLUSHED, STATUS_OK,
                        STATUS_LOST_FRAME, STATUS_MALFORMED,
                        STATUS_SKIPPED, STATUS_UNDERRUN, TRAILER_BYTES, VERSION,
                        chunk_add, chunk_at_or_below, chunk_distance, CHUNK_WINDOW)
from .cut_through import cut_frames
from .frames import parse_header
from . import pages as page_codec


@dataclass
class Answer:
    epoch: int
    chunk: int
    status: int
    stream: bytes
    rows: int
    qualifying: int
    input_bytes: int = 0
    cut: list = field(default_factory=list)


# Page bytes that a stalled cut-through frame needs, so that it runs dry on the wire
UNDERRUN_FRAME_MIN = 1000


class UnderrunError(ValueError):
    pass


def underrun_answer(answer, index):
    """The answer of a good chunk whose cut-through frame index runs dry on the wire.

    The port sends every byte of the stream as before, the frame's own cut short with
    the inverted FCS, and writes status 11 into the trailer, whose counts cover the
    whole chunk. The host receives the stream without that frame's bytes.
    """
    if answer.status != STATUS_OK:
        raise UnderrunError(f"chunk {answer.chunk} ends with status {answer.status}, not 0")
    if not 1 <= index < len(answer.cut):
        raise UnderrunError(f"chunk {answer.chunk} has no cut-through frame {index} after its first")
    if answer.cut[index].length < UNDERRUN_FRAME_MIN:
        raise UnderrunError(f"cut-through frame {index} of chunk {answer.chunk} holds "
                            f"{answer.cut[index].length} page bytes, fewer than {UNDERRUN_FRAME_MIN}")
    stream = bytearray(answer.stream)
    stream[len(stream) - TRAILER_BYTES + 1] = STATUS_UNDERRUN
    return replace(answer, status=STATUS_UNDERRUN, stream=bytes(stream))


class OpenChunk:
    def __init__(self, number):
        self.number = number
        self.parser = ChunkParser()
        self.frame_starts = []
        self.walked = 0

    def cut_frames(self, result):
        boundaries = self.frame_starts + [len(self.parser.stream)]
        sizes = None
        if result.status == STATUS_OK:
            sizes = [len(page) for page in result.pages]
        return cut_frames(self.parser.pages, boundaries, self.walked, sizes, self.parser.run_end)


class PortModel:
    """One port as the host sees it, frame by frame.

    Retirement happens only where the host waits for it: retire_until() for a
    credit wait retires the fewest chunks that the wait needs, and settle() for
    a wait on every answer retires all. The credit limit is therefore the
    lowest value that the port can show at that point of the host's sequence.
    """

    def __init__(self, address):
        self.address = bytes(address)
        self.answers = []
        self.dropped = 0
        self.credit_violations = 0
        self.events = []
        self._unsynchronize()

    def _unsynchronize(self):
        self.synchronized = False
        self.epoch = None
        self.host = None
        self.expected_sequence = None
        self.first_chunk = None
        self.last_seen = None
        self.open = None
        self.closed = 0
        self.retired = 0

    # Credit
    @property
    def credit_limit(self):
        if not self.synchronized:
            return 0
        return chunk_add(self.first_chunk, 1 + self.retired)

    @property
    def outstanding(self):
        return self.open is not None or self.closed != self.retired

    def settle(self):
        self.retired = self.closed

    def retire_until(self, chunk):
        """Retire the fewest answered chunks that let the host start chunk."""
        while not chunk_at_or_below(chunk, self.credit_limit) and self.retired < self.closed:
            self.retired += 1
        return chunk_at_or_below(chunk, self.credit_limit)

    # Resets
    def lane_reset(self):
        self.events.append(("lane reset",))
        self._unsynchronize()

    def link_loss(self):
        self.events.append(("link loss",))
        self._unsynchronize()

    def core_reset(self):
        self.events.append(("core reset",))
        self._unsynchronize()

    # Frames
    def receive(self, frame):
        header = parse_header(frame)
        if not self._accept(frame, header):
            self.dropped += 1
            self.events.append(("drop",))
            return

        if not self.synchronized:
            self._adopt(header)
            return

        # Check the sequence of every accepted frame
        if header.sequence != self.expected_sequence:
            self.events.append(("sequence gap", self.expected_sequence, header.sequence))
            if self.open is not None:
                self._close(STATUS_LOST_FRAME)
        self.expected_sequence = (header.sequence + 1) & 0xFFFF

        if header.frame_type == FRAME_START:
            if header.epoch == self.epoch or self.outstanding:
                self.events.append(("start ignored", header.epoch))
                return
            self._adopt(header)
        elif header.frame_type == FRAME_FLUSH:
            self._flush(header.chunk)
        else:
            data = frame[HEADER_BYTES:HEADER_BYTES + header.page_count]
            self._chunk_frame(header, data, short=len(data) < header.page_count)

    def _accept(self, frame, header):
        if header is None or header.destination != self.address:
            return False
        if header.ethertype != ETHERTYPE or header.version != VERSION:
            return False
        if header.frame_type not in (FRAME_CHUNK, FRAME_START, FRAME_FLUSH):
            return False
        if header.page_count > HOST_PAGE_LIMIT:
            return False
        short = header.page_count > len(frame) - HEADER_BYTES
        if short and header.frame_type != FRAME_CHUNK:
            return False
        if not self.synchronized:
            return header.frame_type == FRAME_START
        if header.frame_type != FRAME_START and header.epoch != self.epoch:
            return False

        # A chunk frame shorter than its count acts on its header and bytes, then aborts
        if short:
            self.dropped += 1
            self.events.append(("short frame", header.chunk))
        return True

    def _adopt(self, header):
        self._unsynchronize()
        self.synchronized = True
        self.epoch = header.epoch
        self.host = header.source
        self.expected_sequence = (header.sequence + 1) & 0xFFFF
        self.first_chunk = header.chunk
        self.last_seen = chunk_add(header.chunk, -1)
        self.events.append(("adopt", header.epoch, header.chunk))

    def _answer(self, chunk, status, result=None, cut=()):
        if result is None:
            answer = Answer(self.epoch, chunk, status, page_codec.trailer(status, 0, 0), 0, 0)
        else:
            answer = Answer(self.epoch, chunk, result.status, result.stream, result.rows,
                            result.qualifying, result.input_bytes, cut)
        self.answers.append(answer)
        self.closed += 1
        self.events.append(("answer", chunk, answer.status))

    def _close(self, parser_status):
        chunk = self.open
        self.open = None
        result = evaluate_chunk(chunk.parser.stream, chunk.parser.pages, parser_status)
        self._answer(chunk.number, result.status, result, chunk.cut_frames(result))

    def _skip_to(self, chunk):
        # Answer every number between the last chunk seen and chunk as skipped
        while chunk_distance(chunk, self.last_seen) > 1:
            self.last_seen = chunk_add(self.last_seen, 1)
            self._answer(self.last_seen, STATUS_SKIPPED)

    def _chunk_frame(self, header, data, short=False):
        if header.flags & FLAG_START:
            if self.open is not None:
                self._close(STATUS_LOST_FRAME)
            distance = chunk_distance(header.chunk, self.last_seen)
            if distance == 0 or distance >= CHUNK_WINDOW:
                self.dropped += 1
                self.events.append(("stale start", header.chunk))
                return
            self._skip_to(header.chunk)
            self.last_seen = header.chunk
            if not chunk_at_or_below(header.chunk, self.credit_limit):
                self.credit_violations += 1
                self._answer(header.chunk, STATUS_CREDIT)
                return
            self.open = OpenChunk(header.chunk)
        elif self.open is None:
            self.dropped += 1
            self.events.append(("drop until start", header.chunk))
            return
        elif header.chunk != self.open.number:
            self._close(STATUS_MALFORMED)
            return
        elif len(self.open.frame_starts) == MAX_CHUNK_FRAMES:
            self.events.append(("chunk frame limit", header.chunk))
            self._close(STATUS_MALFORMED)
            return

        # Walk the frame. The frame where the chunk closes sends only the runs that a data
        # page decision ended before the close.
        self.open.frame_starts.append(len(self.open.parser.stream))
        status = self.open.parser.feed(data)
        if status:
            self._close(status)
            return
        if short:
            self._close(STATUS_LOST_FRAME)
            return
        self.open.walked += 1
        if header.flags & FLAG_END:
            self._close(self.open.parser.finish())

    def _flush(self, chunk):
        if self.open is not None:
            self._close(STATUS_FLUSHED)
        distance = chunk_distance(chunk, self.last_seen)
        if distance == 0 or distance >= CHUNK_WINDOW:
            return

        # Answer only up to the limit that holds when the flush arrives
        limit = self.credit_limit
        while self.last_seen != chunk:
            following = chunk_add(self.last_seen, 1)
            if not chunk_at_or_below(following, limit):
                self.credit_violations += 1
                self.events.append(("flush above limit", chunk, limit))
                return
            self.last_seen = following
            self._answer(following, STATUS_SKIPPED)

