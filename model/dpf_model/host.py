# Host end of one port

from dataclasses import dataclass

from .constants import (FLAG_END, FLAG_START, FRAME_CHUNK, FRAME_FLUSH,
                        FRAME_START, HOST_PAGE_LIMIT, MAX_CHUNK_FRAMES,
                        chunk_add, host_address, port_address)
from .frames import build_frame
from .port import PortModel, UnderrunError, underrun_answer

GOOD = "good"
LOST = "lost"
BAD_FCS = "bad fcs"
SHORT = "short"
SHORT_BYTES = 100
INTERFRAME_GAP = 12
PROBE_WATCH_NS = 4000
CORE_RESET_EVENTS = ("board_reset", "pll_loss", "core_reset", "board_reset_status")
BOARD_EVENTS = CORE_RESET_EVENTS + ("cs_abort", "tx_reset")


def reset_address(port):
    """The port address that a core reset restores (Filter interface, Registers)."""
    return bytes([0x02, 0x00, 0x00, 0x00, 0x00, port])


class HostError(Exception):
    pass


@dataclass
class Expectation:
    epoch: int
    chunk: int
    answer: object = None
    definite: bool = False
    maybe_lost: bool = False

    def line(self):
        if not self.definite or self.answer is None:
            return f"M {self.epoch} {self.chunk}"
        answer = self.answer
        lines = [f"X {answer.epoch} {answer.chunk} {answer.status} {answer.rows} "
                 f"{answer.qualifying} {answer.stream.hex()}"]
        lines += [f"T {answer.epoch} {answer.chunk} {cut.frame} {cut.offset} {cut.length}"
                  for cut in answer.cut]
        return "\n".join(lines)


def cut_stream(stream, sizes=None):
    """Cut a chunk stream into frame payloads of at most 1,468 page bytes."""
    pieces = []
    position = 0
    sizes = list(sizes or [])
    while position < len(stream) or not pieces:
        size = sizes.pop(0) if sizes else HOST_PAGE_LIMIT
        size = max(1, min(size, HOST_PAGE_LIMIT))
        pieces.append(bytes(stream[position:position + size]))
        position += size
    return pieces


class HostPort:
    """Writes one port's host lines and predicts its expect lines."""

    def __init__(self, port, first_sequence=0):
        self.port = port
        self.address = host_address(port)
        self.destination = port_address(port)
        self.model = PortModel(self.destination)
        self.lines = []
        self.sequence = first_sequence & 0xFFFF
        self.epoch = None
        self.used_epochs = []
        self.next_chunk = None
        self.last_sent = None
        self.expectations = []
        self.unanswered = []
        self.consumed = 0
        self.frames_sent = 0
        self.feeding = True
        self.event = None
        self.maybe_lost_keys = set()
        self.underruns = {}

    # Frame output
    def _frame(self, frame_type, flags, epoch, chunk, page_bytes=b"", fate=GOOD,
               gap=INTERFRAME_GAP):
        frame = build_frame(self.destination, self.address, frame_type, flags, epoch,
                            self.sequence, chunk, 0, page_bytes)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.frames_sent += 1
        if fate == GOOD:
            self.lines.append(f"F {gap} 1 {frame.hex()}")
            if self.feeding:
                self.model.receive(frame)
        elif fate == BAD_FCS:
            self.lines.append(f"F {gap} 0 {frame.hex()}")
        elif fate == SHORT:
            # Keep the page byte count and send 100 page bytes fewer, with a good FCS
            frame = frame[:len(frame) - SHORT_BYTES]
            self.lines.append(f"F {gap} 1 {frame.hex()}")
            if self.feeding:
                self.model.receive(frame)
        elif fate == LOST:
            self.lines.append(f"D {frame.hex()}")
        else:
            raise HostError(f"unknown frame fate {fate}")
        self._collect()
        return frame

    def _collect(self):
        # Match new answers to the chunks the host sent
        for answer in self.model.answers[self.consumed:]:
            key = (answer.epoch, answer.chunk)
            if key in self.underruns:
                try:
                    answer = underrun_answer(answer, self.underruns.pop(key))
                except UnderrunError as error:
                    raise HostError(str(error)) from None
            if key in self.unanswered:
                self.unanswered.remove(key)
            self.expectations.append(Expectation(answer.epoch, answer.chunk, answer,
                                                 maybe_lost=key in self.maybe_lost_keys))
        self.consumed = len(self.model.answers)

    # Synchronization
    def start(self, epoch, first_chunk, repeat=True, settle_ns=5000):
        if self.used_epochs and epoch == self.used_epochs[-1]:
            raise HostError("a start frame must use a new epoch")
        self.used_epochs.append(epoch)
        self.epoch = epoch
        self.next_chunk = first_chunk
        self._frame(FRAME_START, 0, epoch, first_chunk)

        # Send the start again in case the port was still leaving reset
        if repeat:
            self.lines.append(f"W {settle_ns}")
            self._frame(FRAME_START, 0, epoch, first_chunk)
        self.lines.append(f"S {epoch}")
        if not (self.model.synchronized and self.model.epoch == epoch):
            raise HostError("the port did not adopt the start frame")

    def start_again(self, first_chunk):
        """A start frame with the epoch in force, which the port ignores."""
        self._frame(FRAME_START, 0, self.epoch, first_chunk)

    def start_refused(self, epoch, first_chunk):
        """A start frame with another epoch while a chunk is open, which the port
        does not adopt. The port closes the open chunk with status 1, and the model
        does so at the next chunk start, so the host must send one next."""
        if not self.model.outstanding:
            raise HostError("a start frame with nothing outstanding would be adopted")
        self._frame(FRAME_START, 0, epoch, first_chunk)

    # Chunks
    def chunk(self, stream, sizes=None, fates=None, wait_credit=True, gap=INTERFRAME_GAP,
              number=None, lose_all=False, stop_after=None, beyond_limit=False, underrun=None):
        number = self.next_chunk if number is None else number
        pieces = cut_stream(stream, sizes)

        # Refuse a chunk that the port must abort for its length, unless the case wants that
        if len(pieces) > MAX_CHUNK_FRAMES and not beyond_limit:
            raise HostError(f"chunk {number} takes {len(pieces)} frames, more than "
                            f"{MAX_CHUNK_FRAMES}")
        if wait_credit:
            self.wait_credit(number)

        # Have the board stall the lane's data stream in one of the chunk's cut-through frames
        if underrun is not None:
            self.lines.append(f"G {number} {underrun}")
            self.underruns[(self.epoch, number)] = underrun
        fates = dict(fates or {})
        if lose_all:
            fates = {index: LOST for index in range(len(pieces))}
        if any(index >= len(pieces) for index in fates):
            raise HostError(f"chunk {number} has {len(pieces)} frames, fewer than its fates name")
        self.unanswered.append((self.epoch, number))
        if stop_after is not None:
            if stop_after >= len(pieces):
                raise HostError(f"chunk {number} has only {len(pieces)} frames")
            pieces_sent = pieces[:stop_after]
        else:
            pieces_sent = pieces
        for index, piece in enumerate(pieces_sent):
            flags = (FLAG_START if index == 0 else 0) | (FLAG_END if index == len(pieces) - 1 else 0)
            fate = fates.get(index, GOOD)
            self._frame(FRAME_CHUNK, flags, self.epoch, number, piece, fate, gap)
        self.last_sent = number
        self.next_chunk = chunk_add(number, 1)
        return number

    def wait_credit(self, number):
        self.lines.append(f"C {number}")
        if not self.model.retire_until(number):
            raise HostError(f"chunk {number} would wait for ever on limit "
                            f"{self.model.credit_limit}")

    def flush(self, number=None, wait=True):
        number = self.last_sent if number is None else number
        self._frame(FRAME_FLUSH, 0, self.epoch, number)
        if wait:
            self.wait_credit(chunk_add(number, 2))

    def wait(self, nanoseconds):
        self.lines.append(f"W {nanoseconds}")

    def quiet(self):
        # Flush first when a sent chunk could stay open or unanswered
        if self.unanswered:
            self.flush(self.unanswered[-1][1], wait=False)
        if self.unanswered:
            raise HostError(f"chunks {self.unanswered} would never be answered")
        self.lines.append("Q")
        self.model.settle()
        for expectation in self.expectations:
            if expectation.answer is not None and not expectation.maybe_lost:
                expectation.definite = True

    # Resets
    def _lose_in_flight(self):
        for expectation in self.expectations:
            if not expectation.definite:
                expectation.answer = None
        for epoch, number in self.unanswered:
            self.expectations.append(Expectation(epoch, number))
        self.unanswered = []

    def lane_reset(self):
        self.lines.append("R")
        self.model.lane_reset()
        self._lose_in_flight()

    def link_loss(self, nanoseconds):
        self.lines.append(f"L {nanoseconds}")
        self.model.link_loss()
        self._lose_in_flight()

    def lane_reset_start(self):
        """Start a lane reset and keep sending: the frames may reach the lane or not."""
        self.lines.append("K")
        self.feeding = False

    def lane_reset_end(self, probe_epoch=None):
        """Wait for the lane reset to end, and probe the port in its first cycle after."""
        self.lines.append("J")
        self.feeding = True
        self.model.lane_reset()
        self._lose_in_flight()
        if probe_epoch is not None:
            self.probe(probe_epoch)

    def inband_link(self, up):
        """Set the PHY's in-band link status. Going down resets the lane."""
        self.lines.append(f"U {1 if up else 0}")
        if not up:
            self.model.link_loss()
            self._lose_in_flight()

    def check_register(self, offset, mask, value, held=False):
        """Have the board read a port register. A held read is launched in the
        first cycle after the lane's next reset ends, and the host goes on at once."""
        self.lines.append(f"{'H' if held else 'V'} {offset} 0x{mask:08x} 0x{value:08x}")

    def transmit_order(self, order):
        """Have the board write RGMII_CONTROL[0] while the host goes on."""
        self.lines.append(f"O {order}")

    def probe(self, epoch, destination=None):
        """A start frame that the port must lose, because it arrives while the
        logic behind the port is in reset or leaving it."""
        frame = build_frame(destination or self.destination, self.address, FRAME_START, 0, epoch,
                            self.sequence, self.next_chunk or 0, 0, b"")
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.frames_sent += 1
        self.lines.append(f"F {INTERFRAME_GAP} 1 {frame.hex()}")
        self.lines.append(f"N {epoch} {PROBE_WATCH_NS}")

    # Board events
    def board_event(self, event, argument=0):
        """Meet the other ports at a board event. After a core reset event the
        frames sent until it ends may reach the port or not."""
        if event not in BOARD_EVENTS:
            raise HostError(f"unknown board event {event}")
        self.lines.append(f"A {event} {argument}")
        self.event = event
        if event in CORE_RESET_EVENTS:
            self.feeding = False

    def board_event_end(self, probe_epoch=None):
        """Wait for the board event to end and take its outcome into the expectations."""
        event = self.event
        if event in CORE_RESET_EVENTS and probe_epoch is not None:
            self.lines.append("P")
            self.probe(probe_epoch, reset_address(self.port))
        self.lines.append("B")
        self.event = None
        self.feeding = True
        if event in CORE_RESET_EVENTS:
            # Lose every chunk in flight and expect a new epoch, because everything resets
            self.model.core_reset()
            self._lose_in_flight()
        elif event == "tx_reset":
            # Lose the return frames on the wire or in the TX FIFO, and keep the port's state
            for expectation in self.expectations:
                if not expectation.definite:
                    expectation.maybe_lost = True
            self.maybe_lost_keys.update(self.unanswered)

    def close_reset_window(self):
        """Check frames strictly again once the chunks in flight at a transmit reset are settled."""
        self.lines.append("Z")

    # Output
    def finish(self):
        if self.epoch is not None and (self.unanswered or any(
                not expectation.definite and expectation.answer is not None
                and not expectation.maybe_lost for expectation in self.expectations)):
            self.quiet()
        host = "\n".join(self.lines) + ("\n" if self.lines else "")
        expect = "".join(expectation.line() + "\n" for expectation in self.expectations)
        return host, expect
