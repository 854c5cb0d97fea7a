# Floorplan script against a model of the LFE5U-85F grid

import collections

import pytest

from conftest import load

floorplan = load("flow/floorplan.py", "floorplan")

# Grid figures of the LFE5U-85F as nextpnr reports its bels
LOGIC_COLUMNS = range(2, 125)
LOGIC_ROWS = [y for y in range(2, 94) if y not in (10, 22, 34, 46, 58, 70, 82)]
EBR_ROWS = (22, 46, 70, 82)
EBR_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
               58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
               109, 111, 114, 116, 118, 120)

Location = collections.namedtuple("Location", "x y z")
PortRef = collections.namedtuple("PortRef", "cell port")
Net = collections.namedtuple("Net", "driver users")


class Bound(list):
    """A list whose iterator lacks __iter__, as nextpnr's Python 3.13 bindings give."""

    class Iterator:
        def __init__(self, items):
            self.items = list.__iter__(items)

        def __next__(self):
            return next(self.items)

    def __iter__(self):
        return Bound.Iterator(self)


class Cell:
    def __init__(self, name, kind):
        self.name, self.type, self.attrs = name, kind, {}

    def setAttr(self, key, value):
        self.attrs[key] = value


class Device:
    """The calls that the floorplan makes on nextpnr's context."""

    def __init__(self, lut_scale=1):
        self.bels = []
        for x in LOGIC_COLUMNS:
            for y in LOGIC_ROWS:
                for z in range(8 // lut_scale):
                    self.bels.append(("TRELLIS_COMB", x, y, z))
                    self.bels.append(("TRELLIS_FF", x, y, z))
        for y in EBR_ROWS:
            for x in EBR_COLUMNS:
                self.bels.append(("DP16KD", x, y, 0))
        self.bels = Bound(self.bels)
        self.cells, self.nets = Bound(), Bound()
        self.regions = collections.defaultdict(set)
        self.constraints = {}

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return Location(*bel[1:])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        # Walk the bels with a for statement, because a comprehension in Python 3.12 and
        # later asks the bound iterator for an iterator of its own
        for bel in self.bels:
            if x0 <= bel[1] <= x1 and y0 <= bel[2] <= y1:
                self.regions[name].add(bel)

    def addBelToRegion(self, name, bel):
        self.regions[name].add(bel)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        self.constraints[cell] = region

    def add(self, name, kind, output_net=None, input_nets=(), output_port="F", input_port="A"):
        cell = Cell(name, kind)
        self.cells.append((name, cell))
        if output_net:
            self.nets.append((output_net, Net(PortRef(cell, output_port), Bound())))
        for net_name in input_nets:
            for existing_name, net in list.__iter__(self.nets):
                if existing_name == net_name:
                    net.users.append(PortRef(cell, input_port))
        return cell

    def fill(self, prefix, luts, flops=0, ebrs=0):
        for i in range(luts):
            self.add(f"{prefix}.lut_{i}", "TRELLIS_COMB")
        for i in range(flops):
            self.add(f"{prefix}.flop_{i}", "TRELLIS_FF")
        for i in range(ebrs):
            self.add(f"{prefix}.ram_{i}", "DP16KD")


def estimated_design(lane_luts=10_900, lookup_luts=4_300, parser_luts=2_500, placer_luts=2_400,
                     management_luts=2_400):
    """A design at the size the synthesized lanes reach, scaled down eightfold.

    lane_luts is the evaluator and lookup path and parser_luts the parser, which
    the core scope holds, and placer_luts the MAC logic that it leaves to the
    placer."""
    device = Device(lut_scale=8)
    for lane in range(4):
        device.fill(f"lane[{lane}].filter.evaluate", (lane_luts - lookup_luts) // 8, 400, 6)
        device.fill(f"lane[{lane}].filter.lookup.gather", lookup_luts // 8, 160, 0)
        device.fill(f"lane[{lane}].filter.lookup.bitmap", 0, 0, 16)
        device.fill(f"lane[{lane}].filter.parse", parser_luts // 8, 100, 3)
        device.fill(f"lane[{lane}].filter.mac", placer_luts // 8, 100, 3)
        device.fill(f"lane[{lane}].filter.transmit", 0, 0, 2)
    device.fill("management.registers", management_luts // 8, 100, 2)
    return device


def test_committed_regions_are_disjoint_and_inside_the_die():
    assert floorplan.check_geometry() == []


def test_overlapping_regions_fail(monkeypatch):
    regions = dict(floorplan.REGIONS, management=[(40, 0, 79, 22)])
    monkeypatch.setattr(floorplan, "REGIONS", regions)
    failures = floorplan.check_geometry()
    print(failures)
    assert "lane0 and management overlap" in failures


@pytest.mark.parametrize("name, region, unit", [
    ("lane[2].filter.lookup.bitmap.block[3].bank.mem", "lane2_bitmap", "bitmap/lookup"),
    ("lane[1].filter.evaluate.probe.write_code_TRELLIS_FF_Q_3", "lane1_bitmap", "evaluator"),
    ("$lane[3].filter.evaluate.state$1234", "lane3", "evaluator"),
    ("lane[0].filter.mac.rx_ram.mem.0.0", "lane0", "MAC"),
    ("lane[0].filter.parse.word_TRELLIS_FF_Q", "lane0", "parser"),
    ("lane[3].filter.transmit.framer.ram", "lane3", "return"),
    ("lane[3].filter.reset_control.count", "lane3", "lane control"),
    ("management.registers.scratch", "management", "management"),
    ("clocks.core_reset_sync.stage", "management", "management"),
    ("$nextpnr_CCU2C_35$CCU2_COMB0", None, None),
])
def test_cells_are_assigned_by_hierarchy(name, region, unit):
    assert floorplan.region_of(name) == region
    assert floorplan.classify(name)[1] == unit


def test_renamed_carry_chain_follows_its_nets():
    cells = {
        "$nextpnr_CCU2C_1$CCU2_COMB0": {"type": "TRELLIS_COMB", "pins": [
            ("F", "lane[1].filter.evaluate.sum[0]", True), ("FCO", "$nextpnr_CCU2C_1$CCU2_FCI_INT", True)]},
        "$nextpnr_CCU2C_1$CCU2_COMB1": {"type": "TRELLIS_COMB", "pins": [
            ("FCI", "$nextpnr_CCU2C_1$CCU2_FCI_INT", False), ("A", "core_rst", False)]},
        "lane[2].filter.lookup.last": {"type": "TRELLIS_FF", "pins": []},
    }
    choice = floorplan.assign_cells(cells)
    assert choice["$nextpnr_CCU2C_1$CCU2_COMB0"][2] == "lane1"
    assert choice["$nextpnr_CCU2C_1$CCU2_COMB1"][2] == "lane1"
    assert choice["lane[2].filter.lookup.last"][2] == "lane2_bitmap"


def test_design_at_the_synthesized_size_holds_the_core(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CELLS", raising=False)
    device = estimated_design()
    floorplan.apply(device)
    assert set(device.regions) == set(floorplan.all_regions())
    assert device.constraints["lane[2].filter.evaluate.lut_0"] == "lane2"
    assert device.constraints["lane[1].filter.evaluate.ram_0"] == "lane1"
    assert device.constraints["lane[2].filter.lookup.gather.lut_0"] == "lane2"
    assert device.constraints["lane[2].filter.lookup.bitmap.ram_0"] == "lane2_bitmap"
    assert device.constraints["management.registers.ram_0"] == "management"

    assert device.constraints["lane[0].filter.parse.lut_0"] == "lane0"

    # Leave the MAC and management logic to the placer and hold their EBRs
    assert "management.registers.lut_0" not in device.constraints
    assert "lane[0].filter.mac.lut_0" not in device.constraints
    assert device.constraints["lane[0].filter.mac.ram_0"] == "lane0"
    assert device.constraints["lane[3].filter.transmit.ram_0"] == "lane3"

    # Check that every bitmap region holds 16 EBRs in one row
    for name in floorplan.BITMAP_REGIONS:
        rows = collections.Counter(bel[2] for bel in device.regions[name] if bel[0] == "DP16KD")
        assert list(rows.values()) == [16], (name, rows)


def test_free_cell_that_management_reads_is_held_in_its_lane(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CELLS", raising=False)
    device = estimated_design()
    device.add("lane[3].filter.mac.link_up", "TRELLIS_COMB", output_net="status[7]")
    device.add("lane[3].filter.mac.link_logic", "TRELLIS_COMB", input_nets=["status[7]"])
    device.add("management.registers.read_mux", "TRELLIS_COMB", input_nets=["status[7]"])
    floorplan.apply(device)
    assert device.constraints["lane[3].filter.mac.link_up"] == "lane3"
    assert "lane[3].filter.mac.link_logic" not in device.constraints


def test_bitmap_blocks_are_locked_to_their_row_in_block_order(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CELLS", raising=False)
    device = estimated_design()

    # Replace lane 1's bitmap blocks with named ones, added in reverse order
    device.cells = Bound(cell for cell in list.__iter__(device.cells)
                         if not cell[0].startswith("lane[1].filter.lookup.bitmap."))
    for index in reversed(range(16)):
        device.add(f"lane[1].filter.lookup.bitmap.block[{index}].bank.mem.0.0", "DP16KD")
    floorplan.apply(device)
    cells = dict(list.__iter__(device.cells))
    sites = [cells[f"lane[1].filter.lookup.bitmap.block[{index}].bank.mem.0.0"].attrs["BEL"] for index in range(16)]
    assert [site[1] for site in sites] == sorted(site[1] for site in sites)
    assert {site[2] for site in sites} == {70}
    assert all(floorplan.inside(floorplan.BITMAP_REGIONS["lane1_bitmap"][1], site[1], site[2]) for site in sites)


def test_growth_counts_parser_unpacker_and_evaluator():
    names = ["lane[1].filter.parse.a", "lane[1].filter.lookup.unpack.b", "lane[1].filter.evaluate.c",
             "lane[1].filter.lookup.gather.d", "lane[1].filter.mac.e", "lane[1].filter.transmit.f"]
    assert [floorplan.grows(name) for name in names] == [True, True, True, False, False, False]


@pytest.mark.parametrize("scope", ["all", "memories"])
def test_whole_lanes_at_the_synthesized_size_fail_after_growth(monkeypatch, capsys, scope):
    monkeypatch.setattr(floorplan, "NULLABLE_GROWTH", 0.10)
    monkeypatch.setenv("FLOORPLAN_CELLS", scope)
    device = estimated_design()
    with pytest.raises(RuntimeError):
        floorplan.apply(device)
    output = capsys.readouterr().out
    assert "FAIL lane2 keeps" in output and "after the nullable growth" in output
    assert device.constraints == {}


def test_lane_that_only_the_growth_takes_under_15_percent_fails(monkeypatch, capsys):
    monkeypatch.setattr(floorplan, "NULLABLE_GROWTH", 0.10)
    device = estimated_design(lane_luts=13_100)
    with pytest.raises(RuntimeError):
        floorplan.apply(device)
    output = capsys.readouterr().out
    assert "FAIL lane2 keeps 12.0% of its LUTs free after the nullable growth (18.0% now)" in output


def test_bitmap_row_without_room_fails(monkeypatch, capsys):
    monkeypatch.setenv("FLOORPLAN_CELLS", "bitmap")
    device = estimated_design(lane_luts=12_000, lookup_luts=5_600)
    with pytest.raises(RuntimeError):
        floorplan.apply(device)
    assert "FAIL lane0_bitmap keeps" in capsys.readouterr().out


def test_bitmap_row_across_two_ebr_rows_fails(monkeypatch, capsys):
    regions = dict(floorplan.BITMAP_REGIONS, lane0_bitmap=("lane0", [(12, 12, 47, 46)]))
    monkeypatch.setattr(floorplan, "BITMAP_REGIONS", regions)
    with pytest.raises(RuntimeError):
        floorplan.apply(estimated_design())
    assert "lane0_bitmap does not hold 16 EBRs in one row" in capsys.readouterr().out


def test_memories_scope_constrains_only_ebrs(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CELLS", "memories")
    device = estimated_design(lane_luts=10_000, placer_luts=0)
    floorplan.apply(device)
    assert device.constraints
    assert all(".ram_" in name for name in device.constraints)


def test_bitmap_scope_adds_the_bitmap_logic(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CELLS", "bitmap")
    device = estimated_design(lane_luts=10_000, placer_luts=0)
    floorplan.apply(device)
    assert device.constraints["lane[2].filter.lookup.gather.lut_0"] == "lane2_bitmap"
    assert "lane[2].filter.evaluate.lut_0" not in device.constraints
    assert device.constraints["lane[2].filter.evaluate.ram_0"] == "lane2"


def test_unknown_scope_fails(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CELLS", "some")
    with pytest.raises(RuntimeError):
        floorplan.apply(estimated_design())
