#!/usr/bin/env python3
"""Clock-domain crossings of a routed design, each bounded by the faster clock's period."""

import argparse
import collections
import json
import re
import sys

EVENT = re.compile(r"^(posedge|negedge) (\S.*)$")
LOG_DELAY = re.compile(r"^Info: Max delay (.+?)\s*->\s*(.+?)\s*: (-?\d+(?:\.\d+)?) ns$")
LOG_TOLERANCE_NS = 0.006

# Clock and data pins of the sequential cells of the packed ECP5 netlist
FF_CLOCK = {"TRELLIS_FF": "CLK"}
IO_LOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
COMBINATIONAL_TYPES = ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D")
BOUNDARY_TYPES = ("TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS",
                  "DLLDELD", "DDRDLL", "DQSBUFM", "USRMCLK", "GSR", "SGSR", "OSCG", "JTAGG",
                  "DELAYF", "DELAYG", "EXTREFB", "DCUA", "PCSCLKDIV", "SEDGA", "START", "TSALL")
DPRAM_WRITE_PINS = re.compile(r"^(WD\d?|WAD\d|WRE)$")
DPRAM_READ_PINS = re.compile(r"^[ABCD]\d?$")


# Listed crossings of the specification: launch clock, capture clock, capturing cells, launching
# cells and method. N stands for the port number, and an entry with N holds for every port.
LISTED = [
    ("rgmii_rxc[N]", "core_clk", r"^lane\[N\]\.filter\.mac\.rx_reader\.commit_sync\.", "",
     "RX FIFO committed pointer, Gray counter and two-flop synchronizer"),
    ("core_clk", "rgmii_rxc[N]", r"^lane\[N\]\.filter\.mac\.receive\.read_sync\.", "",
     "RX FIFO read pointer, Gray register and two-flop synchronizer"),
    ("core_clk", "tx_clk", r"^lane\[N\]\.filter\.mac\.transmit\.commit_sync\.", "",
     "TX FIFO committed pointer of port N, Gray counter and two-flop synchronizer"),
    ("tx_clk", "core_clk", r"^lane\[N\]\.filter\.mac\.tx_writer\.read_sync\.", "",
     "TX FIFO read pointer of port N, Gray register and two-flop synchronizer"),
    ("rgmii_rxc[N]", "core_clk", r"^lane\[N\]\.filter\.mac\.monitor\.", "",
     "RXC activity toggle, two-flop synchronizer and edge detector"),
    ("rgmii_rxc[N]", "core_clk", r"^lane\[N\]\.filter\.mac\.link_sync\.", "",
     "in-band link status, two-flop synchronizer"),
    ("rgmii_rxc[N]", "core_clk", r"^lane\[N\]\.filter\.mac\.rx_(frame|fcs|length|overflow)_sync\.dest_sync", "",
     "receive event toggles, two-flop synchronizer and edge detector"),
    ("tx_clk", "core_clk", r"^lane\[N\]\.filter\.mac\.tx_(frame|cut|underrun)_sync\.dest_sync", "",
     "tx_frame, cut-short and underrun toggles of port N, two-flop synchronizer and edge detector"),
    ("tx_clk", "core_clk", r"^lane\[N\]\.filter\.mac\.frames_done_sync\.", "",
     "frames finished by MAC TX of port N, Gray counter and two-flop synchronizer"),
    ("rgmii_rxc[N]", "core_clk", r"^lane\[N\]\.filter\.mac\.order_sync\.", "",
     "receive edge order and its found flag, two-flop synchronizer"),
    ("core_clk", "tx_clk", r"^lane\[N\]\.filter\.mac\.order_request_sync\.", "",
     "transmit edge order of port N, quasi-static, two-flop synchronizer"),
    ("core_clk", "rgmii_rxc[N]", r"^lane\[N\]\.filter\.mac\.rx_reset\.", "",
     "receive domain reset request, reset synchronizer"),
    ("core_clk", "rgmii_rxc[N]", r"^lane\[N\]\.filter\.mac\.(rx_monitor_reset\.|rx_\w+_sync\.source_rst)", "",
     "core_rst for the RXC monitor and events, reset synchronizers"),
    ("core_clk", "tx_clk", r"^lane\[\d\]\.filter\.mac\.(tx_event_reset\.|tx_(frame|cut|underrun)_sync\.source_rst)", "",
     "core_rst for the transmit events, reset synchronizers that synthesis may share between ports"),
    ("core_clk", "tx_clk", r"^lane\[N\]\.filter\.mac\.tx_stop_sync\.", "",
     "transmit stop request of port N, two-flop synchronizer"),
    ("rgmii_rxc[N]", "core_clk", r"^lane\[N\]\.filter\.mac\.rx_ack_sync\.", "",
     "receive domain in reset, two-flop synchronizer"),
    ("tx_clk", "core_clk", r"^lane\[N\]\.filter\.mac\.tx_ack_sync\.", "",
     "transmit domain of port N in reset, two-flop synchronizer"),
    ("core_clk", "tx_clk", r"^lane\[N\]\.filter\.mac\.tx_write_rst_sync\.", "",
     "TX FIFO write side of port N in reset, two-flop synchronizer"),
    ("spi_sclk", "core_clk", r"^management\.spi\.spi_to_core\.", "",
     "SPI request toggle, two-flop synchronizer"),
    ("spi_sclk", "core_clk", r"^management\.spi\.", r"^management\.spi\.request_(address|data|write|generation)",
     "SPI request fields, held from launch to the next launch"),
    ("core_clk", "spi_sclk", r"^management\.spi\.core_to_spi\.", "",
     "SPI answer toggle, ready and generation, two-flop synchronizer"),
    # Every spi_sclk flop is in the SPI slave, and synthesis may name the
    # shift register after the spi_mosi net, so only the launch is matched
    ("core_clk", "spi_sclk", r"", r"^management\.spi\.read_hold",
     "SPI read data, held from the answer to the next request"),
    ("osc_clk", "core_clk", r"^management\.registers\.lock_sync\.", "",
     "PLL lock lost flag, two-flop synchronizer"),
]
PORT_COUNT = 4


def listed_crossings(path=None):
    """Expand the listed crossings, the built-in ones or a JSON list of the same rows, to one entry per port."""
    rows = LISTED
    if path:
        with open(path) as handle:
            rows = json.load(handle)
        if not all(isinstance(row, list) and len(row) == 5 for row in rows):
            raise Unparsed(f"{path} is not a list of [launch, capture, cells, launching cells, method] rows")
    entries = []
    for launch, capture, pattern, source, method in rows:
        ports = range(PORT_COUNT) if "N" in launch + capture + pattern + source else [None]
        for port in ports:
            def put(text):
                if port is None:
                    return text
                return text.replace("[N]", f"[{port}]").replace("\\[N\\]", f"\\[{port}\\]").replace(
                    "port N", f"port {port}")
            entries.append((put(launch), put(capture), re.compile(put(pattern)), re.compile(put(source)),
                            put(method)))
    return entries


class Unparsed(Exception):
    pass


def parse_event(text):
    """Return the clock net of an event string, or None for an unclocked endpoint."""
    if text == "<async>":
        return None
    match = EVENT.match(text)
    if not match:
        raise Unparsed(f"event {text!r}")
    return match.group(2)


def short(clock):
    """Drop the buffer decoration that nextpnr adds to a clock net name."""
    name = re.sub(r"^\$glbnet\$", "", clock)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_report(path):
    """Clock constraints and the worst path of every clock pair from a JSON report."""
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise Unparsed(f"the report has no {section} section")
    frequencies = {}
    for clock, figures in report["fmax"].items():
        if not isinstance(figures.get("constraint"), (int, float)):
            raise Unparsed(f"fmax entry {clock!r} has no constraint")
        frequencies[clock] = float(figures["constraint"])

    pairs = {}
    unclocked = []
    for path in report["critical_paths"]:
        try:
            source, sink = parse_event(path["from"]), parse_event(path["to"])
            steps = path["path"]
            delay = sum(float(step["delay"]) for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
        except (KeyError, TypeError, ValueError, IndexError) as error:
            raise Unparsed(f"critical path entry {str(path)[:120]!r}: {error!r}")
        if source is None or sink is None:
            unclocked.append((path["from"], path["to"], delay))
        elif source != sink and delay >= pairs.get((source, sink), {}).get("delay", float("-inf")):
            # Keep the worse edge where both edges of a clock capture (spi_sclk)
            pairs[(source, sink)] = {"delay": delay, "start": start, "end": end}

    # Collect the routed delay of every net that leaves one clock for another
    nets = collections.defaultdict(list)
    for net in report.get("detailed_net_timings", []):
        try:
            source = parse_event(net["event"])
            for endpoint in net["endpoints"]:
                sink = parse_event(endpoint["event"])
                if source is not None and sink is not None and source != sink:
                    nets[(source, sink)].append((max(endpoint["delay"]), net["net"], endpoint["cell"]))
        except (KeyError, TypeError, ValueError) as error:
            raise Unparsed(f"net timing entry {str(net)[:120]!r}: {error!r}")
    return frequencies, pairs, unclocked, nets, "detailed_net_timings" in report


def read_log(path):
    """Max delay lines of the routed timing report at the end of a nextpnr log."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    ends = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not ends:
        raise Unparsed(f"{path} has no routed timing report")
    pairs = {}
    for line in lines[ends[-1]:]:
        if not line.startswith("Info: Max delay"):
            continue
        match = LOG_DELAY.match(line)
        if not match:
            raise Unparsed(f"log line {line!r}")
        source, sink = parse_event(match.group(1)), parse_event(match.group(2))
        if source is not None and sink is not None and source != sink:
            pairs[(source, sink)] = max(float(match.group(3)), pairs.get((source, sink), float("-inf")))
    return pairs


def top_module(netlist):
    modules = netlist.get("modules", {})
    if len(modules) == 1:
        return next(iter(modules.values()))
    for module in modules.values():
        if str(module.get("attributes", {}).get("top", "0")).strip("0") != "":
            return module
    raise Unparsed("the netlist has no top module")


def parameter_value(value):
    """Integer of a netlist parameter, written as a binary string or a number."""
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text) and len(text) > 8:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        raise Unparsed(f"parameter value {value!r}")


def sequential_pins(cell):
    """Return {pin: clock pin} for the data pins of a sequential cell, and its output pins."""
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    inputs = [p for p, d in directions.items() if d == "input"]
    outputs = [p for p, d in directions.items() if d == "output"]
    if kind in FF_CLOCK:
        clock = FF_CLOCK[kind]
        return {p: clock for p in inputs if p != clock}, {p: clock for p in outputs}
    if kind == "DP16KD":
        # A 36-bit port writes {DIB, DIA} on CLKA and reads {DOB, DOA} on CLKB
        parameters = cell.get("parameters", {})
        wide_write = parameter_value(parameters.get("DATA_WIDTH_A", 18)) == 36
        wide_read = parameter_value(parameters.get("DATA_WIDTH_B", 18)) == 36

        def side(pin):
            match = re.match(r"^(AD|DI|DO|CS|CE|OCE|WE|RST)([AB])", pin)
            if not match:
                return None
            if match.group(1) == "DI" and wide_write:
                return "CLKA"
            if match.group(1) == "DO" and wide_read:
                return "CLKB"
            return "CLK" + match.group(2)
        data = {p: side(p) for p in inputs if side(p) and not p.startswith("CLK")}
        return data, {p: side(p) for p in outputs if side(p)}
    if kind in IO_LOGIC_TYPES:
        clock = "CLK"
        return {p: clock for p in inputs if p != clock}, {p: clock for p in outputs}
    if kind == "MULT18X18D":
        registers = [key for key, value in cell.get("parameters", {}).items()
                     if re.match(r"^REG_\w+_CLK$", key) and str(value).strip() != "NONE"]
        if registers:
            raise Unparsed(f"registered multiplier {cell.get('name', '')} ({', '.join(registers)})")
        return None
    if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
        # Treat the LUT RAM contents as a register on WCK that the read port sees at once
        return ({p: "WCK" for p in inputs if DPRAM_WRITE_PINS.match(p)},
                {p: "WCK" for p in outputs})
    return None


def netlist_crossings(module, clock_names):
    """Clock pairs that meet in the netlist, with the capturing cells of each."""
    cells = module["cells"]

    # Name each net bit, preferring the names that the report uses for clocks
    bit_name = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or name in clock_names):
                bit_name[bit] = name

    users = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        users[bit].append((name, pin))

    # Find each sequential cell's clock and the nets its outputs launch
    launch = collections.defaultdict(dict)
    capture = {}
    unknown = collections.Counter()
    for name, cell in cells.items():
        pins = sequential_pins(cell)
        if pins is None:
            if cell["type"] not in COMBINATIONAL_TYPES and cell["type"] not in BOUNDARY_TYPES:
                unknown[cell["type"]] += 1
            continue
        data, outputs = pins
        clock_of = {}
        for clock_pin in set(data.values()) | set(outputs.values()):
            bits = cell["connections"].get(clock_pin, [])
            if bits and isinstance(bits[0], int):
                clock_of[clock_pin] = bit_name.get(bits[0], f"net bit {bits[0]}")
        capture[name] = {pin: clock_of.get(clock_pin) for pin, clock_pin in data.items()}
        for pin, clock_pin in outputs.items():
            if clock_of.get(clock_pin) is None:
                continue
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    launch[clock_of[clock_pin]].setdefault(bit, name)
    if unknown:
        raise Unparsed(f"cell types with unknown timing in the netlist: {dict(unknown)}")

    # Walk forward from every clock's launch nets through the combinational cells
    found = collections.defaultdict(lambda: collections.defaultdict(int))
    origins = collections.defaultdict(set)
    for clock, start in launch.items():
        seen = set(start)
        queue = collections.deque(start.items())
        while queue:
            bit, origin = queue.popleft()
            for cell_name, pin in users.get(bit, []):
                cell = cells[cell_name]
                if cell_name in capture and pin in capture[cell_name]:
                    sink = capture[cell_name][pin]
                    if sink is not None and sink != clock:
                        found[(clock, sink)][cell_name] += 1
                        origins[(clock, sink, cell_name)].add(origin)
                    continue
                if cell["type"] not in COMBINATIONAL_TYPES:
                    continue
                if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM" \
                        and not DPRAM_READ_PINS.match(pin):
                    continue
                directions = cell.get("port_directions", {})
                for out_pin, bits in cell["connections"].items():
                    if directions.get(out_pin) != "output":
                        continue
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append((out_bit, origin))
    return found, origins


def bits_of(cell, pin):
    return cell["connections"].get(pin, [])


def lut_value(table, inputs):
    """Value of a 16-entry LUT from three-valued inputs (None is unknown), or None."""
    values = set()
    for index in range(16):
        if all(value is None or (index >> position & 1) == value for position, value in enumerate(inputs)):
            values.add(table >> index & 1)
    return values.pop() if len(values) == 1 else None


def lut_table(cell, name):
    text = str(cell.get("parameters", {}).get(name, "")).strip()
    if not text:
        return None
    if re.fullmatch(r"[01]{16}", text):
        return int(text, 2)
    if re.fullmatch(r"[01xz]{16}", text):
        return None
    return parameter_value(text) & 0xFFFF


class ResetEvaluator:
    """Three-valued evaluation of the combinational cells, with one net forced to 1."""

    def __init__(self, cells, driver):
        self.cells = cells
        self.driver = driver

    def value(self, bit, forced, memo, depth=0):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in forced:
            return forced[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        result = None
        if bit in self.driver and depth < 24:
            name, pin = self.driver[bit]
            cell = self.cells[name]

            def get(input_pin):
                pins = bits_of(cell, input_pin)
                return self.value(pins[0], forced, memo, depth + 1) if pins else 0

            kind = cell["type"]
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            if kind == "LUT4" or (kind == "TRELLIS_COMB" and mode == "LOGIC" and pin == "F"):
                table = lut_table(cell, "INIT" if kind == "LUT4" else "INITVAL")
                if table is not None:
                    result = lut_value(table, [get(name) for name in "ABCD"])
            elif kind == "PFUMX" or (kind == "TRELLIS_COMB" and pin == "OFX"):
                z1 = kind == "TRELLIS_COMB" and str(cell.get("parameters", {}).get("IS_Z1", "0")).strip("0 ") != ""
                ones, zeros = (("FXB", "FXA") if z1 else ("F1", "F")) if kind == "TRELLIS_COMB" \
                    else ("ALUT", "BLUT")
                select = get("M" if kind == "TRELLIS_COMB" else "C0")
                high, low = get(ones), get(zeros)
                result = high if select == 1 else low if select == 0 else (high if high == low else None)
            elif kind == "CCU2C" or (kind == "TRELLIS_COMB" and mode == "CCU2"):
                # Carry cells, one or two halves: sum = LUT4 xor carry in
                halves = [("0", "CIN"), ("1", None)] if kind == "CCU2C" else [("", "FCI")]
                carry = None
                outputs = {}
                for index, (suffix, carry_pin) in enumerate(halves):
                    if carry_pin:
                        carry = get(carry_pin)
                    parameters = cell.get("parameters", {})
                    table = lut_table(cell, f"INIT{suffix}" if kind == "CCU2C" else "INITVAL")
                    inject = str(parameters.get(f"INJECT1_{suffix}" if kind == "CCU2C" else "CCU2_INJECT1",
                                                "NO")).strip() == "YES"
                    if table is None:
                        carry = None
                        outputs[index] = (None, None)
                        continue
                    inputs = [get(f"{name}{suffix}") for name in "ABCD"]
                    full, half = lut_value(table, inputs), lut_value(table & 0xF, inputs[:2] + [0, 0])
                    carry_in = 0 if inject else carry
                    total = None if full is None or carry_in is None else full ^ carry_in
                    half = 0 if inject else half
                    if full == 1:
                        carry = carry_in
                    elif full == 0:
                        carry = half
                    else:
                        carry = carry_in if carry_in == half else None
                    outputs[index] = (total, carry)
                if kind == "CCU2C":
                    result = {"S0": outputs[0][0], "S1": outputs[1][0], "COUT": outputs[1][1]}.get(pin)
                else:
                    result = {"F": outputs[0][0], "FCO": outputs[0][1]}.get(pin)
            elif kind == "L6MUX21":
                select, high, low = get("SD"), get("D1"), get("D0")
                result = high if select == 1 else low if select == 0 else (high if high == low else None)
        memo[bit] = result
        return result


def flop_next_state(cell, evaluator, reset_bit):
    """What a flop does with one net forced to 1: "reset" when its next state is a constant,
    "hold" when it keeps its state, or None when the state still depends on other nets."""
    parameters = cell.get("parameters", {})
    own = bits_of(cell, "Q")[0] if bits_of(cell, "Q") else None
    set_value = 1 if str(parameters.get("REGSET", "RESET")).strip() == "SET" else 0
    following = []

    # Try both values of the flop's own output, so that a feedback path shows as a hold
    for state in (0, 1):
        forced = {reset_bit: 1}
        if isinstance(own, int):
            forced[own] = state
        memo = {}

        def pin(name, default):
            pins = bits_of(cell, name)
            return evaluator.value(pins[0], forced, memo) if pins else default

        reset = pin("LSR", 0)
        if str(parameters.get("LSRMUX", "LSR")).strip() == "INV" and reset is not None:
            reset = 1 - reset
        enable_mode = str(parameters.get("CEMUX", "1")).strip()
        enable = 1 if enable_mode == "1" else 0 if enable_mode == "0" else pin("CE", 1)
        if enable_mode == "INV" and enable is not None:
            enable = 1 - enable
        data = pin("DI", None) if bits_of(cell, "DI") else pin("M", None)
        if reset == 1:
            following.append(set_value)
        elif reset == 0 and enable == 0:
            following.append(state)
        elif reset == 0 and enable == 1:
            following.append(data)
        else:
            following.append(None)
    if None in following:
        return None
    if following[0] == following[1]:
        return "reset"
    return "hold" if following == [0, 1] and isinstance(own, int) else None


def reset_sync_uses(module, source):
    """Judge every use of each reset synchronizer's output: an asynchronous reset pin, or a
    flop whose next state the asserted reset alone sets, passes. Any other flop of the
    synchronizer's clock that takes the output as data fails, because the output asserts
    without regard to that clock. Returns report lines and the failure count."""
    cells = module["cells"]
    synchronizers = {name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                     and source in str(cell.get("attributes", {}).get("src", ""))}
    if not synchronizers:
        raise Unparsed(f"no flop of the netlist comes from {source}, so no reset synchronizer is found")
    driver, users = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell.get("port_directions", {}).get(pin) == "output":
                    driver[bit] = (name, pin)
                else:
                    users[bit].append((name, pin))
    evaluator = ResetEvaluator(cells, driver)

    def clock_of(cell):
        pins = bits_of(cell, "CLK")
        return pins[0] if pins else None

    lines, failures = [], 0
    for name in sorted(synchronizers):
        cell = cells[name]
        output = bits_of(cell, "Q")[0]
        # Skip the inner stages, which only feed the next stage of a synchronizer
        if all(user in synchronizers and pin in ("DI", "M") for user, pin in users[output]):
            continue
        counts = collections.Counter()
        data_uses = collections.Counter()
        seen, queue, sinks = {output}, collections.deque([output]), set()
        while queue:
            bit = queue.popleft()
            for user, pin in users[bit]:
                kind = cells[user]["type"]
                if kind in COMBINATIONAL_TYPES + ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4"):
                    for out_pin, out_bits in cells[user]["connections"].items():
                        if cells[user].get("port_directions", {}).get(out_pin) == "output":
                            for out_bit in out_bits:
                                if isinstance(out_bit, int) and out_bit not in seen:
                                    seen.add(out_bit)
                                    queue.append(out_bit)
                elif kind == "TRELLIS_FF":
                    sinks.add((user, pin))
                elif kind in BOUNDARY_TYPES or kind == "$_TBUF_":
                    counts["output or cell control"] += 1
                else:
                    sinks.add((user, pin))
        for user, pin in sorted(sinks):
            target = cells[user]
            if target["type"] != "TRELLIS_FF":
                if clock_of(target) == clock_of(cell) or target["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
                    data_uses[user.rsplit(".", 1)[0]] += 1
                    counts["data"] += 1
                continue
            asynchronous = str(target.get("parameters", {}).get("SRMODE", "")).strip() == "ASYNC"
            if pin == "LSR" and asynchronous:
                counts["asynchronous reset"] += 1
            elif clock_of(target) != clock_of(cell):
                counts["other clock"] += 1
            elif (outcome := flop_next_state(target, evaluator, output)) is not None:
                counts["synchronous reset" if outcome == "reset" else "held in reset"] += 1
            else:
                data_uses[user.rsplit(".", 1)[0] if "." in user else user] += 1
                counts["data"] += 1
        instance = name.split(".chain")[0].split(".rst")[0]
        lines.append(f"reset synchronizer {instance}: " + ", ".join(
            f"{counts[key]} {key}" for key in ("asynchronous reset", "synchronous reset", "held in reset",
                                              "other clock", "output or cell control", "data")
            if counts[key]))
        for use, count in sorted(data_uses.items()):
            lines.append(f"    FAIL reset synchronizer output used as data by {count} flops in {use}")
        failures += bool(data_uses)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="nextpnr --report JSON, with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="routed netlist from nextpnr --write")
    parser.add_argument("--log", help="nextpnr log, whose Max delay lines are checked against the report")
    parser.add_argument("--output", help="also write the table to this file")
    parser.add_argument("--listed", help="JSON list of the listed crossings instead of the specification's")
    parser.add_argument("--detail", type=int, default=4, help="capturing instances listed per crossing")
    parser.add_argument("--reset-source", default="rtl/common/reset_sync.sv",
                        help="source file whose flops are the reset synchronizers")
    parser.add_argument("--resets-only", action="store_true",
                        help="judge only the uses of the reset synchronizers, on any ECP5 netlist")
    arguments = parser.parse_args()
    if not arguments.resets_only and not arguments.report:
        parser.error("--report is required unless --resets-only is given")

    # Judge the reset synchronizers alone, for the synthesized netlist
    if arguments.resets_only:
        try:
            print(f"crossing: reading {arguments.netlist}", flush=True)
            with open(arguments.netlist) as handle:
                module = top_module(json.load(handle))
            reset_lines, reset_failures = reset_sync_uses(module, arguments.reset_source)
        except (OSError, json.JSONDecodeError, Unparsed) as error:
            print(f"crossing: FAIL cannot read the inputs: {error}", flush=True)
            return 1
        for text in reset_lines:
            print(text, flush=True)
        print(f"crossing: {len([t for t in reset_lines if not t.startswith(' ')])} reset synchronizers, "
              f"{reset_failures} used as data", flush=True)
        return 1 if reset_failures else 0

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        print(f"crossing: reading {arguments.report}", flush=True)
        frequencies, pairs, unclocked, nets, detailed = read_report(arguments.report)
        log_pairs = None
        if arguments.log:
            print(f"crossing: reading {arguments.log}", flush=True)
            log_pairs = read_log(arguments.log)
        print(f"crossing: tracing clock domains in {arguments.netlist}", flush=True)
        with open(arguments.netlist) as handle:
            module = top_module(json.load(handle))
        found, origins = netlist_crossings(module, set(frequencies))
        listed = listed_crossings(arguments.listed)
        reset_lines, reset_failures = reset_sync_uses(module, arguments.reset_source)
    except (OSError, json.JSONDecodeError, Unparsed) as error:
        print(f"crossing: FAIL cannot read the inputs: {error}", flush=True)
        print("crossing: 0 passed, 1 failed", flush=True)
        return 1

    failures = 0
    if not detailed:
        say("crossing: the report has no detailed net timings, so per-net delays are not listed")

    # Judge every pair from the netlist and every pair that nextpnr reported
    seen = collections.Counter()
    say(f"{'launch clock':24} {'capture clock':24} {'routed ns':>9} {'limit ns':>8} {'margin ns':>9}  result")
    passed = 0
    for source, sink in sorted(set(found) | set(pairs) | set(log_pairs or {})):
        entry = pairs.get((source, sink))
        delay = entry["delay"] if entry else None
        if delay is None and log_pairs and (source, sink) in log_pairs:
            delay = log_pairs[(source, sink)]
        faster = max(frequencies.get(source, 0), frequencies.get(sink, 0))
        limit = 1000.0 / faster if faster else None
        notes = []
        if delay is None:
            result = "UNCHECKED"
            notes.append("nextpnr reported no path for this pair")
        elif source not in frequencies or sink not in frequencies:
            result = "UNCHECKED"
            notes.append("a clock has no constraint in the report")
        else:
            result = "pass" if delay < limit else "FAIL"
        if log_pairs is not None and entry is not None:
            logged = log_pairs.get((source, sink))
            if logged is None or abs(logged - entry["delay"]) > LOG_TOLERANCE_NS:
                result = "FAIL"
                notes.append(f"log gives {logged} ns")
        if (source, sink) not in found:
            notes.append("not traced in the netlist")
        failures += result != "pass"
        passed += result == "pass"
        say(f"{short(source):24} {short(sink):24} "
            f"{(f'{delay:9.3f}' if delay is not None else '        -')} "
            f"{(f'{limit:8.3f}' if limit else '       -')} "
            f"{(f'{limit - delay:9.3f}' if delay is not None and limit else '        -')}  {result}"
            + (f"  ({'; '.join(notes)})" if notes else ""))
        if entry:
            say(f"    worst path {entry['start']} -> {entry['end']}")
        # Match every capturing cell with a listed crossing
        matched = collections.defaultdict(lambda: collections.Counter())
        unlisted = collections.Counter()
        for cell, count in found.get((source, sink), {}).items():
            launched_by = origins.get((source, sink, cell), set())
            entry_index = next((i for i, (launch, capture, pattern, origin, _) in enumerate(listed)
                                if launch == short(source) and capture == short(sink) and pattern.search(cell)
                                and any(origin.search(name) for name in launched_by)), None)
            if entry_index is None:
                unlisted[cell.rsplit(".", 1)[0] if "." in cell else "(top)"] += count
            else:
                matched[entry_index][cell.rsplit(".", 1)[0]] += count
                seen[entry_index] += count
        for entry_index, instances in sorted(matched.items()):
            say(f"    listed: {listed[entry_index][4]}, {sum(instances.values())} inputs in "
                + ", ".join(sorted(instances)[:arguments.detail])
                + (f" and {len(instances) - arguments.detail} more" if len(instances) > arguments.detail else ""))
        for instance, count in sorted(unlisted.items()):
            say(f"    FAIL unlisted crossing captured in {instance} ({count} inputs)")
        if unlisted and result == "pass":
            failures += 1
            passed -= 1
        worst_nets = sorted(nets.get((source, sink), []), reverse=True)[:1]
        for net_delay, net, cell in worst_nets:
            say(f"    latest crossing net {net} to {cell}, arrives at {net_delay:.3f} ns")

    # Every listed crossing must be in the netlist
    for entry_index, (launch, capture, _, _, method) in enumerate(listed):
        if not seen[entry_index]:
            say(f"crossing: FAIL listed crossing {launch} -> {capture} not found in the netlist: {method}")
            failures += 1

    for source, sink, delay in unclocked:
        say(f"unclocked path {source} -> {sink}: {delay:.3f} ns (I/O, not a crossing)")

    # A reset synchronizer makes only the release of its reset safe
    for text in reset_lines:
        say(text)
    failures += reset_failures

    say(f"crossing: {passed} passed, {failures} failed")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
