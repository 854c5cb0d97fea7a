# Port parser rules, epochs and recovery

from dpf_model.constants import (ETHERTYPE, FLAG_END, FLAG_START, FRAME_CHUNK,
                                 FRAME_FLUSH, FRAME_RESULT, FRAME_START, STATUS_CREDIT,
                                 STATUS_FLUSHED, STATUS_LOST_FRAME,
                                 STATUS_MALFORMED, STATUS_OK, STATUS_SKIPPED,
                                 port_address)
from helpers import PORT, Wire, simple_chunk

STREAM = simple_chunk().stream()


def synced(first=10, epoch=9):
    wire = Wire(epoch=epoch)
    wire.start(first)
    assert wire.model.synchronized and wire.model.credit_limit == (first + 1) % 65536
    return wire


def test_unsynchronized_drops_everything_but_start():
    wire = Wire()
    wire.chunk(3, STREAM)
    wire.flush(3)
    assert not wire.model.synchronized
    assert wire.model.dropped == 2
    assert wire.model.credit_limit == 0
    wire.start(3)
    assert wire.model.synchronized and wire.model.credit_limit == 4


def test_good_chunks_and_credit():
    wire = synced()
    wire.chunk(10, STREAM, sizes=[5, 30, 1000])
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_OK), (11, STATUS_OK)]
    assert wire.model.answers[0].stream == wire.model.answers[1].stream
    assert wire.model.credit_limit == 11
    wire.model.settle()
    assert wire.model.credit_limit == 13


def test_sequence_gap_aborts_and_drops_until_start():
    wire = synced()
    wire.chunk(10, STREAM, sizes=[10, 10, 1000], lose={1})
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_LOST_FRAME), (11, STATUS_OK)]
    assert wire.model.dropped == 1


def test_lost_last_frame_ends_at_next_start():
    wire = synced()
    wire.chunk(10, STREAM, sizes=[10, 1000], lose={1})
    assert wire.statuses() == []
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_LOST_FRAME), (11, STATUS_OK)]


def test_lost_first_frame_makes_the_chunk_skipped():
    wire = synced()
    wire.chunk(10, STREAM, sizes=[10, 1000], lose={0})
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_SKIPPED), (11, STATUS_OK)]


def test_start_ends_open_chunk_without_gap():
    wire = synced()
    wire.frame(FRAME_CHUNK, FLAG_START, 10, STREAM[:20])
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_LOST_FRAME), (11, STATUS_OK)]


def test_skipped_numbers_between_chunks():
    wire = synced()
    wire.chunk(10, STREAM)
    wire.model.settle()
    wire.chunk(12, STREAM)
    assert wire.statuses() == [(10, STATUS_OK), (11, STATUS_SKIPPED), (12, STATUS_OK)]


def test_skipped_numbers_are_not_yet_retired_at_the_credit_check():
    wire = synced()
    wire.chunk(10, STREAM)
    wire.model.settle()
    wire.chunk(13, STREAM)
    assert wire.statuses() == [(10, STATUS_OK), (11, STATUS_SKIPPED), (12, STATUS_SKIPPED),
                               (13, STATUS_CREDIT)]


def test_credit_violation_takes_no_buffer():
    wire = synced()
    wire.chunk(10, STREAM)
    wire.chunk(11, STREAM)
    wire.chunk(12, STREAM, sizes=[10, 1000])
    assert wire.statuses()[-1] == (12, STATUS_CREDIT)
    assert wire.model.credit_violations == 1
    assert wire.model.dropped == 1
    wire.model.settle()
    assert wire.model.credit_limit == 14


def test_flush_aborts_open_chunk_and_skips():
    wire = synced()
    wire.frame(FRAME_CHUNK, FLAG_START, 10, STREAM[:20])
    wire.flush(11)
    assert wire.statuses() == [(10, STATUS_FLUSHED), (11, STATUS_SKIPPED)]
    wire.model.settle()
    wire.chunk(12, STREAM)
    assert wire.statuses()[-1] == (12, STATUS_OK)


def test_flush_after_lost_frames_reports_lost_frame():
    wire = synced()
    wire.chunk(10, STREAM, sizes=[10, 1000], lose={1})
    wire.flush(10)
    assert wire.statuses() == [(10, STATUS_LOST_FRAME)]


def test_flush_two_lost_chunks():
    wire = synced()
    wire.chunk(10, STREAM, lose={0})
    wire.chunk(11, STREAM, lose={0})
    wire.flush(11)
    assert wire.statuses() == [(10, STATUS_SKIPPED), (11, STATUS_SKIPPED)]
    wire.flush(11)
    assert len(wire.statuses()) == 2


def test_flush_above_limit_is_answered_up_to_the_limit():
    wire = synced()
    wire.flush(14)
    assert wire.statuses() == [(10, STATUS_SKIPPED), (11, STATUS_SKIPPED)]
    assert wire.model.credit_violations == 1
    wire.model.settle()
    wire.chunk(12, STREAM)
    assert wire.statuses()[-1] == (12, STATUS_OK)


def test_other_frames_are_dropped():
    wire = synced()
    wire.frame(FRAME_CHUNK, FLAG_START | FLAG_END, 10, STREAM, destination=port_address(1))
    wire.frame(FRAME_CHUNK, FLAG_START | FLAG_END, 10, STREAM, epoch=8)
    wire.frame(FRAME_RESULT, 0, 10)
    frame = bytearray(wire.frame(FRAME_CHUNK, FLAG_START | FLAG_END, 10, STREAM, deliver=False))
    for offset, value in ((12, 0x08), (14, 2)):
        changed = bytearray(frame)
        changed[offset] = value
        wire.model.receive(bytes(changed))
    oversize = bytearray(frame)
    oversize[24:26] = (1469).to_bytes(2, "big")
    wire.model.receive(bytes(oversize))
    assert wire.model.dropped == 6
    assert wire.statuses() == []
    assert ETHERTYPE == 0x88B5

    # Dropped frames used sequence numbers, so the next one shows a gap
    wire.chunk(10, STREAM)
    assert wire.statuses() == [(10, STATUS_OK)]


def test_short_chunk_frame_starts_and_aborts_its_chunk():
    # The frame is dropped and counted, but its header and bytes have acted
    wire = synced()
    frame = bytearray(wire.frame(FRAME_CHUNK, FLAG_START | FLAG_END, 10, STREAM, deliver=False))
    frame[24:26] = (len(frame) - 29).to_bytes(2, "big")
    wire.model.receive(bytes(frame))
    assert wire.model.dropped == 1
    assert wire.statuses() == [(10, STATUS_LOST_FRAME)]
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_LOST_FRAME), (11, STATUS_OK)]


def test_chunk_number_change_inside_a_chunk_is_malformed():
    wire = synced()
    wire.frame(FRAME_CHUNK, FLAG_START, 10, STREAM[:20])
    wire.frame(FRAME_CHUNK, FLAG_END, 11, STREAM[20:])
    assert wire.statuses() == [(10, STATUS_MALFORMED)]


def test_stale_chunk_start_is_dropped():
    wire = synced()
    wire.chunk(10, STREAM)
    wire.chunk(10, STREAM)
    wire.chunk(9, STREAM)
    assert wire.statuses() == [(10, STATUS_OK)]
    assert wire.model.dropped == 2


def test_own_epoch_start_is_ignored():
    wire = synced(first=10)
    wire.chunk(10, STREAM)
    wire.start(500)
    wire.model.settle()
    wire.chunk(11, STREAM)
    assert wire.statuses() == [(10, STATUS_OK), (11, STATUS_OK)]


def test_new_epoch_adopted_only_when_nothing_is_outstanding():
    wire = synced(first=10)
    wire.chunk(10, STREAM)
    wire.start(200, epoch=4)
    assert wire.model.epoch == 9
    wire.model.settle()
    wire.start(200, epoch=4)
    assert wire.model.epoch == 4 and wire.model.credit_limit == 201
    wire.chunk(200, STREAM)
    assert wire.model.answers[-1].epoch == 4


def test_open_chunk_blocks_a_new_epoch():
    wire = synced(first=10)
    wire.frame(FRAME_CHUNK, FLAG_START, 10, STREAM[:20])
    wire.frame(FRAME_START, chunk=300, epoch=5)
    assert wire.model.epoch == 9
    wire.flush(10)
    wire.model.settle()
    wire.start(300, epoch=5)
    assert wire.model.epoch == 5


def test_lane_reset_and_link_loss_unsynchronize():
    for action in ("lane_reset", "link_loss"):
        wire = synced()
        wire.frame(FRAME_CHUNK, FLAG_START, 10, STREAM[:20])
        getattr(wire.model, action)()
        assert not wire.model.synchronized and wire.model.credit_limit == 0
        wire.frame(FRAME_CHUNK, FLAG_END, 10, STREAM[20:])
        wire.start(40, epoch=10)
        wire.chunk(40, STREAM)
        assert wire.statuses() == [(40, STATUS_OK)]


def test_chunk_numbers_wrap():
    wire = synced(first=65535)
    assert wire.model.credit_limit == 0
    wire.chunk(65535, STREAM)
    wire.chunk(0, STREAM)
    wire.model.settle()
    wire.chunk(1, STREAM)
    assert wire.statuses() == [(65535, STATUS_OK), (0, STATUS_OK), (1, STATUS_OK)]


def test_sequence_wraps():
    wire = Wire(sequence=65534)
    wire.start(10)
    wire.chunk(10, STREAM, sizes=[10, 10, 1000])
    assert wire.statuses() == [(10, STATUS_OK)]


def test_stream_must_end_at_page_boundary():
    wire = synced()
    wire.frame(FRAME_CHUNK, FLAG_START | FLAG_END, 10, STREAM[:-1])
    assert wire.statuses() == [(10, STATUS_MALFORMED)]


def test_parser_fault_drops_rest_of_chunk():
    wire = synced()
    bad = bytearray(STREAM)
    bad[0] = 0x09
    wire.chunk(10, bytes(bad), sizes=[20, 1000])
    assert wire.statuses() == [(10, STATUS_MALFORMED)]
    assert wire.model.dropped == 1
    assert FRAME_FLUSH == 3 and PORT == port_address(0)
