# Reset cases of the testbench stimulus

from .constants import KIND_INT8
from .generator import ChunkSpec, random_chunk, random_dictionary, random_packed, random_predicate
from .stimulus import CASES, RESET_SETTLE_NS, new_epoch, random_traffic, send, sync

ABORT = 0x03
PORT_STATUS = 0x02
LINK_LOST_ABORT = (0x800FFFFF, 0x80090000)
BOARD_RESET_LOW_NS = 12000
BOARD_RESET_STATUS_LOW_NS = 8000
OSCILLATOR_STOP_NS = 15000
TX_RESET_NS = 200
CORE_RESET_NS = 15000
RXC_STOP_NS = 20000
RX_RELEASE_NS = 12000
HOLD_SETUP_NS = 3000


def _in_flight(rng, host, chunks=2):
    for _ in range(chunks):
        send(rng, host, random_chunk(rng, pages=2))


def _window_chunk(rng, host, sizes):
    # Send the first frames of a chunk while a reset may hit them, with no credit wait
    stream = random_chunk(rng, entries=300, pages=3).stream()
    host.chunk(stream, sizes=sizes + [len(stream)], wait_credit=False, stop_after=len(sizes))


def _core_reset_case(rng, ports, event, argument):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        _in_flight(rng, host)
        host.board_event(event, argument)
        _window_chunk(rng, host, [600, 600, 600])
        epoch = new_epoch(rng, host)
        host.board_event_end(probe_epoch=epoch)
        host.start(epoch, host.next_chunk)
        random_traffic(rng, host, 3)
        host.quiet()


def case_board_reset_in_traffic(rng, ports):
    _core_reset_case(rng, ports, "board_reset", BOARD_RESET_LOW_NS)


def case_board_reset_status(rng, ports):
    _core_reset_case(rng, ports, "board_reset_status", BOARD_RESET_STATUS_LOW_NS)


def case_pll_loss_in_traffic(rng, ports):
    _core_reset_case(rng, ports, "pll_loss", OSCILLATOR_STOP_NS)


def case_core_reset_alone(rng, ports):
    # Return long frames, so that the reset cuts one of them
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 1)
        host.quiet()
        for _ in range(2):
            send(rng, host, _long_return_chunk(rng), random_cuts=False)
        host.board_event("core_reset", CORE_RESET_NS)
        epoch = new_epoch(rng, host)
        host.board_event_end(probe_epoch=epoch)
        host.start(epoch, host.next_chunk)
        random_traffic(rng, host, 2)
        host.quiet()


def case_lane_reset_mid_frame(rng, ports):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        if host.port == 0:
            # Reset the lane while the second of two frames arrives and a chunk drains
            _in_flight(rng, host, 1)
            host.lane_reset_start()
            _window_chunk(rng, host, [500, 500])
            host.lane_reset_end()
            host.wait(RESET_SETTLE_NS)
            sync(rng, host, host.next_chunk)
            random_traffic(rng, host, 3)
        else:
            random_traffic(rng, host, 7)
        host.quiet()


def case_lane_reset_first_frame(rng, ports):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        if host.port == 3:
            # Send a start frame in the first RXC cycle after LANE_IN_RESET falls
            _in_flight(rng, host, 1)
            host.lane_reset()
            epoch = new_epoch(rng, host)
            host.probe(epoch)
            host.start(epoch, host.next_chunk)
            random_traffic(rng, host, 3)
        else:
            random_traffic(rng, host, 5)
        host.quiet()


def case_spi_cs_cut(rng, ports):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 1)
        host.board_event("cs_abort")
        random_traffic(rng, host, 3)
        host.board_event_end()
        random_traffic(rng, host, 1)
        host.quiet()


def _link_case(rng, ports, lost_port, inband):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        if host.port != lost_port:
            random_traffic(rng, host, 6)
            host.quiet()
            continue
        _in_flight(rng, host)
        epoch = new_epoch(rng, host)
        if inband:
            # Read the status in the first cycle after the lane reset that the link fall starts
            host.check_register(PORT_STATUS, 0xF, 0x2, held=True)
            host.wait(HOLD_SETUP_NS)
            host.inband_link(False)
            host.wait(5000)
            host.check_register(PORT_STATUS, 0xF, 0x2)
            host.check_register(ABORT, *LINK_LOST_ABORT)
            host.inband_link(True)
            host.wait(2000)
            host.check_register(PORT_STATUS, 0x6, 0x6)
            host.wait(RESET_SETTLE_NS)
        else:
            # Read ABORT in the first cycle after the lane reset, then probe on the restarted RXC
            host.check_register(ABORT, *LINK_LOST_ABORT, held=True)
            host.wait(HOLD_SETUP_NS)
            host.link_loss(RXC_STOP_NS)
            host.probe(epoch)
            host.wait(RX_RELEASE_NS)
            host.check_register(PORT_STATUS, 0x6, 0x6)
        host.check_register(ABORT, *LINK_LOST_ABORT)
        host.start(epoch, host.next_chunk)
        random_traffic(rng, host, 3)
        host.quiet()


def case_rxc_stop_one_port(rng, ports):
    _link_case(rng, ports, 1, inband=False)


def case_inband_link_loss(rng, ports):
    _link_case(rng, ports, 2, inband=True)


def _long_return_chunk(rng):
    # Use 1-bit codes, which return as many bytes as they arrive with, for long return frames
    values = random_dictionary(rng, KIND_INT8, 2)
    pages = [random_packed(rng, 1, 8 * 1400, 2) for _ in range(3)]
    return ChunkSpec(random_predicate(rng, KIND_INT8, values), values, pages)


def case_tx_reset_mid_frame(rng, ports):
    for host in ports:
        sync(rng, host)
        random_traffic(rng, host, 2)
        host.quiet()
        host.board_event("tx_reset", TX_RESET_NS)
        for _ in range(3):
            send(rng, host, _long_return_chunk(rng), random_cuts=False)
        host.board_event_end()
        random_traffic(rng, host, 2)
        host.quiet()
        host.close_reset_window()
        random_traffic(rng, host, 2)
        host.quiet()


CASES.update({
    "board_reset_in_traffic": case_board_reset_in_traffic,
    "board_reset_status": case_board_reset_status,
    "pll_loss_in_traffic": case_pll_loss_in_traffic,
    "core_reset_alone": case_core_reset_alone,
    "lane_reset_mid_frame": case_lane_reset_mid_frame,
    "lane_reset_first_frame": case_lane_reset_first_frame,
    "spi_cs_cut": case_spi_cs_cut,
    "rxc_stop_one_port": case_rxc_stop_one_port,
    "inband_link_loss": case_inband_link_loss,
    "tx_reset_mid_frame": case_tx_reset_mid_frame,
})
