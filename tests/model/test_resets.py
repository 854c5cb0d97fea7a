# Host model across resets and the reset cases

import pytest

from dpf_model.constants import FRAME_START, port_address
from dpf_model.frames import parse_header
from dpf_model.host import HostError, HostPort, reset_address
from dpf_model.replay import check_expect, frames_of, read_case, replay
from dpf_model.stimulus import CASES, write_case

from helpers import simple_chunk

RESET_CASES = ["board_reset_in_traffic", "board_reset_status", "pll_loss_in_traffic", "core_reset_alone",
               "lane_reset_mid_frame",
               "lane_reset_first_frame", "spi_cs_cut", "rxc_stop_one_port", "inband_link_loss",
               "tx_reset_mid_frame"]


def synced_host(epoch=7, first=10):
    host = HostPort(0)
    host.start(epoch, first)
    return host


def kinds(host):
    return [line.split()[0] for line in host.lines]


def expect_kinds(host):
    _, expect = host.finish()
    return [line.split()[0] for line in expect.splitlines()]


def test_core_reset_unsynchronizes_the_model():
    host = synced_host()
    host.chunk(simple_chunk().stream())
    host.model.core_reset()
    assert not host.model.synchronized and host.model.credit_limit == 0
    assert host.model.epoch is None


@pytest.mark.parametrize("event", ["board_reset", "pll_loss", "core_reset", "board_reset_status"])
def test_core_reset_event_loses_every_chunk_in_flight(event):
    host = synced_host()
    host.chunk(simple_chunk().stream())
    host.quiet()
    host.chunk(simple_chunk().stream())
    host.board_event(event, 12000)
    answers = len(host.model.answers)
    host.chunk(simple_chunk().stream(), wait_credit=False)
    assert len(host.model.answers) == answers
    host.board_event_end(probe_epoch=9)
    assert not host.model.synchronized
    assert expect_kinds(host) == ["X", "M", "M"]

    # The probe goes to the address that the reset restored, and nothing waits on credit inside
    lines = host.lines[host.lines.index(f"A {event} 12000"):host.lines.index("B") + 1]
    assert [line.split()[0] for line in lines] == ["A", "F", "P", "F", "N", "B"]
    probe = parse_header(bytes.fromhex(lines[3].split()[3]))
    assert probe.frame_type == FRAME_START and probe.destination == reset_address(0)
    assert probe.epoch == 9 and lines[4] == "N 9 4000"


def test_new_epoch_after_a_core_reset():
    host = synced_host(epoch=7)
    host.board_event("pll_loss", 15000)
    host.board_event_end()
    with pytest.raises(HostError):
        host.start(7, 20)
    host.start(8, 20)
    host.chunk(simple_chunk().stream())
    assert expect_kinds(host) == ["X"]


def test_transmit_reset_keeps_the_port_and_loses_returns():
    host = synced_host()
    host.chunk(simple_chunk().stream())
    host.quiet()
    host.board_event("tx_reset", 200)
    host.chunk(simple_chunk().stream())
    host.board_event_end()
    assert host.model.synchronized and host.model.epoch == 7
    host.chunk(simple_chunk().stream())
    host.quiet()
    host.close_reset_window()
    host.chunk(simple_chunk().stream())
    assert expect_kinds(host) == ["X", "M", "X", "X"]
    assert "Z" in kinds(host)


def test_transmit_reset_marks_an_unanswered_chunk():
    host = synced_host()
    host.board_event("tx_reset", 200)
    stream = simple_chunk().stream()
    host.chunk(stream, sizes=[10], stop_after=1)
    host.board_event_end()
    host.flush()
    assert expect_kinds(host) == ["M"]


def test_spi_event_changes_nothing():
    host = synced_host()
    host.board_event("cs_abort")
    host.chunk(simple_chunk().stream())
    host.board_event_end()
    host.chunk(simple_chunk().stream())
    assert expect_kinds(host) == ["X", "X"]


def test_unknown_board_event_is_refused():
    with pytest.raises(HostError):
        synced_host().board_event("power_cut", 1)


def test_lane_reset_window_and_probe():
    host = synced_host()
    host.chunk(simple_chunk().stream())
    host.lane_reset_start()
    answers = len(host.model.answers)
    host.chunk(simple_chunk().stream(), wait_credit=False)
    assert len(host.model.answers) == answers
    host.lane_reset_end(probe_epoch=11)
    assert kinds(host)[-5:] == ["K", "F", "J", "F", "N"]
    host.start(11, host.next_chunk)
    host.chunk(simple_chunk().stream())
    assert expect_kinds(host) == ["M", "M", "X"]


def test_inband_link_loss_and_register_checks():
    host = synced_host()
    host.chunk(simple_chunk().stream())
    host.check_register(2, 0xF, 0x2, held=True)
    host.inband_link(False)
    assert not host.model.synchronized
    host.check_register(3, 0x800FFFFF, 0x80090000)
    host.inband_link(True)
    assert host.lines[-4:] == ["H 2 0x0000000f 0x00000002", "U 0", "V 3 0x800fffff 0x80090000", "U 1"]
    assert expect_kinds(host) == ["M"]


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    root = tmp_path_factory.mktemp("reset_cases")
    for name in RESET_CASES:
        write_case(name, 1, str(root / name), report=lambda line: None)
    return root


def test_reset_cases_are_registered():
    assert all(name in CASES for name in RESET_CASES)


@pytest.mark.parametrize("name", RESET_CASES)
def test_reset_case_replays_and_meets_at_the_same_events(written, name):
    events = []
    for port in range(4):
        host, expect = read_case(str(written / name), port)
        assert check_expect(host, expect, port) == []
        events.append([line for line in host if line[0] == "A"])
        assert host.count("B") == len(events[-1])
        assert host[-1] == "Q"
    assert all(port_events == events[0] for port_events in events)


@pytest.mark.parametrize("name", ["board_reset_in_traffic", "pll_loss_in_traffic",
                                  "lane_reset_first_frame", "rxc_stop_one_port"])
def test_probe_frames_are_not_replayed(written, name):
    for port in range(4):
        host, _ = read_case(str(written / name), port)
        probes = [bytes.fromhex(host[index - 1].split()[3]) for index, line in enumerate(host)
                  if line.startswith("N ")]
        model, _ = replay(host, port)
        for frame in probes:
            header = parse_header(frame)
            assert header.frame_type == FRAME_START
            assert header.destination in (port_address(port), reset_address(port))
        if name in ("board_reset_in_traffic", "pll_loss_in_traffic") or port == (
                3 if name == "lane_reset_first_frame" else 1):
            assert probes


@pytest.mark.parametrize("name, port", [("rxc_stop_one_port", 1), ("inband_link_loss", 2),
                                        ("lane_reset_mid_frame", 0), ("lane_reset_first_frame", 3)])
def test_one_port_resets_and_the_others_run_on(written, name, port):
    for other in range(4):
        host, expect = read_case(str(written / name), other)
        lost = [line for line in expect if line[0] == "M"]
        assert bool(lost) == (other == port)
        assert len([line for line in expect if line[0] == "X"]) >= 5


def test_reset_cases_mark_chunks_lost_in_every_port(written):
    for name in ("board_reset_in_traffic", "pll_loss_in_traffic", "core_reset_alone",
                 "tx_reset_mid_frame"):
        for port in range(4):
            _, expect = read_case(str(written / name), port)
            assert any(line[0] == "M" for line in expect)
            assert any(line[0] == "X" for line in expect)


def test_window_frames_reach_the_wire(written):
    host, _ = read_case(str(written / "board_reset_in_traffic"), 0)
    start = host.index("A board_reset 12000")
    window = [delivered for delivered, _ in frames_of(host[start:host.index("B")])]
    assert len(window) >= 3 and all(window)
