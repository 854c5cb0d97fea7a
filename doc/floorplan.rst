Floorplan and routed-design checks
==================================

The full device is placed and routed by ``nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --placer static``. Before placement, ``flow/floorplan.py``
holds each lane's parser, evaluator and lookup path in the region beside its
PHY bank and each lane's 16 bitmap blocks in one EBR row. The MAC and return
logic of each lane and the management logic are left to the placer, which
draws them towards their pins and their EBRs, and every EBR is held in its
region. After routing, five scripts read nextpnr's outputs.
``flow/timing_check.py`` judges setup and hold of every clock,
``scripts/timing_summary.py`` lists every clock's worst paths,
``scripts/crossing_report.py`` bounds every clock-domain crossing,
``scripts/io_budget.py`` writes the budgets of the external interfaces and
``scripts/placement_png.py`` checks every region's use and draws the
placement.

Device grid
-----------

nextpnr addresses the LFE5U-85F as a grid of 127 columns (x = 0 to 126) by 96
rows (y = 0 to 95), with row 0 at the top edge, which is the Trellis database's
grid. Every bel carries the column and row of its tile.

============================  ================================================
Resource                      Position
============================  ================================================
Logic tiles (8 LUTs, 8 FFs)   columns 2 to 124, rows 2 to 93, except the rows
                              below
EBR rows (52 DP16KD each)     rows 22, 46, 70 and 82
Multiplier rows               rows 10, 34 and 58
EBR columns                   4 to 64 (28 per row) and 69 to 120 (24 per row)
Banks 7 and 2                 left and right edge, rows 11 to 44
Banks 6 and 3                 left and right edge, rows 47 to 92
Banks 0 and 1                 top edge, columns 4 to 65 and 69 to 121
============================  ================================================

The device has 83,640 LUTs and 208 EBRs. The RGMII pins of ports 0 and 1
sit in rows 20 to 56 of the left edge and those of ports 2 and 3 in the same
rows of the right edge. The upper lanes also give up the middle of the die to
the management block, so the boundary between the upper and the lower lanes is
put between rows 49 and 50, three rows below the point where bank 7 meets bank
6 and bank 2 meets bank 3.

Regions
-------

Rectangles are given as (x0, y0, x1, y1), both corners inclusive. Every
region is one rectangle, and the lane and management regions tile the die.
With the earlier upper lanes, which were L-shaped round a smaller management
block, the static placer's annealing stalled in three of three runs with the
management logic free, and its strict legaliser did not finish with the
parser held. With rectangles both finished in every run, most likely because
the placer searches for a held cell's site within its region's bounding box,
which for an L-shaped lane contained the management block.

================  ==================  =======  ====  =================================
Region            Rectangle           LUTs     EBRs  Cells held (core scope)
================  ==================  =======  ====  =================================
``lane0``         (0, 0, 57, 49)      19,712   48    parser, evaluator, lookup path,
                                                     every EBR of the lane,
                                                     management readouts
``lane1``         (0, 50, 64, 95)     20,664   56    as lane0, for lane 1
``lane2``         (71, 0, 126, 49)    19,008   46    as lane0, for lane 2
``lane3``         (65, 50, 126, 95)   19,680   48    as lane0, for lane 3
``management``    (58, 0, 70, 49)     4,576    10    the EBR of ``management.*``
``lane0_bitmap``  (12, 11, 47, 33)    6,336    16    the 16 bitmap blocks
``lane1_bitmap``  (21, 59, 56, 81)    6,336    16
``lane2_bitmap``  (81, 11, 117, 33)   6,512    16
``lane3_bitmap``  (77, 59, 112, 81)   6,336    16
================  ==================  =======  ====  =================================

A lane's management readouts are the cells of its MAC, return path and glue
whose output a management cell reads (about 20 LUTs and 30 flip-flops per
lane). They are held in the lane even though their unit is not. With the
management logic held in its region and the parser free, the parser's
``buffers_free`` LUT, which feeds both a status bit and the parser's own
chunk logic, was placed beside the management region and was the worst
core_clk path on three runs (84 MHz). With the parser free and the management
logic free, the parser of lane 2 spread into the middle of the die and its
chunk logic was the worst path on two runs (80 MHz).

Each bitmap region lies inside its lane's region. It spans exactly 16
consecutive EBR sites of one row (row 22 for lanes 0 and 2, row 70 for lanes
1 and 3) and the 22 logic rows around that row. The script locks the 16
bitmap blocks (``lane[n].filter.lookup.bitmap.block[i]``) to these sites in
block order, left to right, through their ``BEL`` attribute, because the
static placer left up to ten blocks per run one or two sites outside the
region when it was only asked to keep them there. In the core scope the
lookup path's logic and the evaluator's write side (``probe.write_*`` and
``layout_*``) are held in the lane region, and the placer draws them to the
bitmap row. In the ``bitmap`` and ``all`` scopes they are held in the bitmap
region itself.

Only fabric cells are constrained (``TRELLIS_COMB``, ``TRELLIS_FF``,
``TRELLIS_RAMW``, ``DP16KD`` and ``MULT18X18D``). I/O cells, ``IOLOGIC``
cells, the PLL and the clock buffers keep the sites that the pin constraints
and the packer give them. Top-level glue logic is left to the placer. A cell
type that has no site in a bitmap region (a multiplier of the lookup path) is
put in the lane region.

Cells are assigned by their flattened hierarchical name. The packer renames
the carry cells (``$nextpnr_CCU2C_N$CCU2_COMB0``), so a cell whose own name
carries no hierarchy is assigned by the first net on its outputs, then on its
inputs, whose name does. The cells of one placement cluster (a carry chain
joined by ``FCO`` to ``FCI``, or a LUT RAM joined by ``WDO``/``WADO``) all take
the region of the first member that has one, because a cluster cannot be
legalised across two regions.

Capacity rules
--------------

A region's use is the LUT sites of the cells that the scope holds in it,
counted as packed ``TRELLIS_COMB`` cells. A lane's use includes its bitmap
region. The count includes the carry cells that the packer adds to feed a
carry chain in and out, and the two ``RAMW_BLOCK`` cells that it puts on the
LUT pair under every LUT RAM write port, so nothing more is added for a
``TRELLIS_RAMW`` cell.

The nullable-column change grows the parser, the unpacker
(``lookup.unpack``) and the evaluator by a tenth at most. A lane's growth is
therefore a tenth of those three units' LUTs in that lane, whether or not the
scope holds them, because logic left to the placer fills the lane region too.
A bitmap region's growth counts only the growing cells it holds. The
management block does not grow with the change. The script fails, and
nextpnr stops with a non-zero exit, when any of these holds:

* a region (lane, bitmap or management) keeps less than 15% of its LUT sites
  free once its growth is added,
* a region has more flip-flops or EBRs assigned than it has sites,
* a bitmap region does not hold 16 EBR sites in one row,
* two lane or management regions overlap, a bitmap region leaves its lane,
  or a region leaves the die.

The script prints a table on standard output (``floorplan:`` lines) with
every region's LUT sites, LUTs used, free share, growth and free share after
the growth, its FF and EBR sites and use, and then a line for the whole
device. For the netlist of commit 22507ca (run 4 of the run record
"Full-device place and route") it gives, in the core scope:

================  =========  ======  ======  ======  ===========
Region            LUT sites  Used    Free    Growth  Free after
================  =========  ======  ======  ======  ===========
``lane0``         19,712     13,445  31.8%   1,140   26.0%
``lane1``         20,664     13,505  34.6%   1,146   29.1%
``lane2``         19,008     13,430  29.3%   1,139   23.4%
``lane3``         19,680     13,471  31.5%   1,141   25.8%
``management``    4,576      0       100.0%  0       100.0%
================  =========  ======  ======  ======  ===========

The bitmap regions and the management region hold no logic in this scope.
Holding the management logic (2,433 LUTs) would leave the management region
46.8% free, and 35.9% with about 500 more LUTs for the flash controller. The
whole device holds 66,303 of its 83,640 LUT sites (20.7% free) and would hold
70,869 after the growth (15.3% free). The regions hold 53,851 of those LUTs and the placer
places the other 12,452. Because the whole device keeps only 15.3% free after
the growth, no partition of the die into regions that hold every lane cell
can keep 15% in each region with any margin. Holding whole lanes in the
earlier regions left lane 2 with 17.5% free now and 11.6% after the growth,
lane 0 with 14.6% and lane 3 with 13.2%.

Constraint scope
----------------

The environment variable ``FLOORPLAN_CELLS`` chooses which cells are
assigned to regions and held there. The regions are created and the capacity
rules above are checked in every setting.

================  ===========================================================
Value             Cells held in their regions
================  ===========================================================
``core``          Every EBR, each lane's parser, evaluator and lookup path
                  and its management readouts (default). The MAC, return,
                  glue and management logic is left to the placer.
``memories``      The EBRs and multipliers only. The whole lane is counted
                  against its region, which fails the growth rule.
``bitmap``        As ``memories``, and every cell of the bitmap regions
                  (lookup path and evaluator write side).
``all``           Every fabric cell.
================  ===========================================================

Note that the static placer does not see regions during its analytic phase.
Only its strict legaliser and the annealing refinement honour them, and both
clamp a cell's search to its region's bounding box. A held cell that the
analytic phase put inside that box but outside the region itself, which the
earlier L-shaped upper lanes allowed, can therefore take a very long search.
Even with rectangles a few held cells end up just outside their region (17 of
53,851 on seed 2 of run 4, one to four rows past a lane boundary), which the
region check reports.

The runs below used the netlist of commit 22507ca (66,303 packed LUTs),
nextpnr 0.11.1 and ``--placer static`` unless noted. Times are wall-clock
times with up to five runs side by side on a shared machine. The run record
"Full-device place and route", run 4, gives the detail.

======================================================  ====  =========  ========  =======
Held logic and regions                                  Seed  Wall time  core_clk  tx_clk
======================================================  ====  =========  ========  =======
EBRs only (``memories``), L-shaped upper lanes          2     25.2 min   101.84    133.69
Evaluator and lookup, L-shaped, management held         2     34.1 min   84.25     153.14
The same with ``--placer heap``                         2     44.7 min   78.95     129.33
Parser, evaluator and lookup, L-shaped                  2     stopped    none      none
Evaluator, lookup and readouts, management 51 to 76     2     24.6 min   80.20     154.13
Parser, evaluator, lookup and readouts (committed)      2     22.9 min   99.28     156.69
Parser, evaluator, lookup and readouts (committed)      1     24.6 min   99.03     164.69
Parser, evaluator, lookup and readouts (committed)      3     25.4 min   95.08     165.56
======================================================  ====  =========  ========  =======

The two rows with rectangles leave the management logic free. The stopped
run's final strict legalisation had not finished after 14 minutes.

With the committed floorplan every lane keeps 23% or more of its LUTs free
after the growth, and placement takes about 14 minutes, but core_clk misses
100 MHz by 0.7% on seed 2, by 1% on seed 1 and by 4.9% on seed 3. On seeds 2
and 1 the worst paths lie inside one
parser, from its byte count through 11 LUT levels of chunk logic to its entry
slot, with no hop longer than 2 ns, so the floorplan does not cause them. The
same logic bounds core_clk with the EBR-only floorplan, where seed 2 passes
with 1.8% in hand and seeds 1 and 3 miss. On seed 3 the worst path runs
through lane 0's selection encoder, which is free and was placed in the
management region's columns.

Running it
----------

Add the script and the outputs that the later checks read to the nextpnr
command:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static \
     --lpf constraints/dpf.lpf --json build/synth/dpf_top.json --seed 1 \
     --pre-place flow/floorplan.py --write build/pnr/seed1/routed.json \
     --report build/pnr/seed1/report.json --detailed-timing-report \
     --sdf build/pnr/seed1/routed.sdf \
     --log build/pnr/seed1/pnr.log --textcfg build/pnr/seed1/dpf_top.config

Set ``FLOORPLAN_CELLS`` in nextpnr's environment to change the constraint
scope, and keep it set for the placement check, which reads the same scope.
nextpnr exits non-zero when a clock misses its target or a hold path fails,
after it has written the report and the routed netlist, so run the five
checks whatever its exit status. ``flow/pnr.sh`` runs them all. Each prints its progress, a closing ``N passed, N failed``
line where it judges, and exits non-zero on any failure.

.. code-block:: sh

   python3 flow/timing_check.py build/pnr/seed1/report.json \
     --log build/pnr/seed1/pnr.log --speed 8 core_clk tx_clk osc_clk spi_sclk \
     "rgmii_rxc[0]" "rgmii_rxc[1]" "rgmii_rxc[2]" "rgmii_rxc[3]"
   python3 scripts/io_budget.py --report build/pnr/seed1/report.json \
     --sdf build/pnr/seed1/routed.sdf --netlist build/pnr/seed1/routed.json \
     --lpf constraints/dpf.lpf --speed 8 --output build/pnr/seed1/io_budget.txt
   python3 scripts/crossing_report.py --report build/pnr/seed1/report.json \
     --netlist build/pnr/seed1/routed.json --log build/pnr/seed1/pnr.log \
     --output build/pnr/seed1/crossings.txt
   python3 scripts/placement_png.py build/pnr/seed1/routed.json \
     build/pnr/seed1/placement.png --title "SEED 1"
   python3 scripts/timing_summary.py build/pnr/seed1/report.json \
     --expect core_clk tx_clk "rgmii_rxc[0]" "rgmii_rxc[1]" "rgmii_rxc[2]" \
     "rgmii_rxc[3]" --output build/pnr/seed1/timing.txt

Crossing report
---------------

nextpnr ignores ``set_false_path``, so every path between two clocks is timed
as routed. The routed delay of each crossing (clock-to-output, routing, logic
and setup of the worst path between the two clocks) must stay below one
period of the faster of the two clocks, for example 8 ns between ``core_clk``
and ``tx_clk`` and 8 ns between ``rgmii_rxc[n]`` and ``core_clk``.

The script takes the worst path of every clock pair from the report's
``critical_paths`` section and the clock targets from its ``fmax`` section. It
traces the routed netlist independently: from each sequential cell's outputs
it follows the combinational cells forward to the data pins of other
sequential cells, and records each pair of clock nets that meet, with the
capturing cell and a launching cell of each. A LUT RAM is treated as a register
on its write clock whose contents its read port passes on at once. Each port of
a ``DP16KD`` belongs to its own clock, except that a 36-bit port writes both
halves of the word (``DIA`` and ``DIB``) on ``CLKA`` and reads both (``DOA``
and ``DOB``) on ``CLKB``.

The script holds the list of crossings of the specification (sections "Clock
crossings" and "Management SPI crossing"), one row per crossing with its clock
pair, a pattern for its capturing cells, where needed a pattern for its
launching cells, and its method. A row of a port is expanded to all four.
Every traced crossing must match a row and every row must match at least one
traced crossing. ``--listed FILE`` replaces the list with a JSON list of the
same rows, which the tests use.

================================  ===========================================
Result                            Cause
================================  ===========================================
``pass``                          Routed delay below the faster period, and
                                  every crossing of the pair listed.
``FAIL``                          Routed delay at or above the faster period,
                                  the log's ``Max delay`` line disagrees
                                  with the report by more than 0.006 ns, or a
                                  traced crossing of the pair is not listed.
``FAIL listed crossing``          A listed crossing is not found in the
                                  netlist.
``UNCHECKED`` (fails)             The netlist has the crossing but nextpnr
                                  reported no path for it, or a clock has no
                                  target in the report.
Script failure (exit 1)           Missing ``fmax`` or ``critical_paths``
                                  section, an unparsed event, path entry or
                                  ``Max delay`` line, a log without a routed
                                  timing report, or a netlist cell type whose
                                  timing the script does not know.
================================  ===========================================

For every crossing the table lists the worst path's end cells, each listed
crossing found with its capturing instances and number of data inputs and,
with ``--detailed-timing-report``, the latest crossing net. Paths between a pin and
a clock (``<async>``) are listed as I/O paths and are not crossings.

A reset synchronizer makes only the release of its reset safe, because its
output asserts without regard to its clock. The script finds the reset
synchronizers by the source file of their flops (``--reset-source``, by
default ``rtl/common/reset_sync.sv``) and follows each output through the
LUTs, muxes and carry cells to every flop it reaches. An asynchronous reset
pin passes. A flop of the synchronizer's clock passes when the asserted output
alone sets its next state to a constant (a synchronous reset) or to its own
value (held in reset), which the script finds by three-valued evaluation of
the flop's input cones. Any other flop of that clock takes the output as data
and fails the report (``FAIL reset synchronizer output used as data``). Such a
use needs a two-flop synchronizer of its own. A flop of another clock is a
crossing and is judged as one. A netlist without reset synchronizers fails.
``--resets-only`` runs this check alone on any ECP5 netlist, and CI runs it
on the synthesized netlist as the check ``reset-uses``.

Region check and placement picture
----------------------------------

``scripts/placement_png.py`` reads the ``NEXTPNR_BEL`` attribute of every
fabric cell in the routed netlist, assigns the cells to regions with the
rules of ``flow/floorplan.py`` and prints two tables. The first is the table
of the capacity rules, counted on the routed netlist with the region sites
taken from the device grid above. The second gives, per region, the LUTs of
every cell that the placer put inside it, whatever its unit, and the number
of held cells that lie outside it. The script fails when a region keeps less
than 15% free after the nullable growth, when a held cell lies outside its
region, when a cell has no placement, or when the picture exceeds its size
limit. It prints one ``FAIL`` line per failure and a closing ``N failures``
line.

The picture is an 800 by 520 pixel indexed PNG, well under 100 KB, written
with only the Python standard library. Each logic tile is coloured by the
unit with the most cells in it (MAC, parser, evaluator, bitmap and lookup,
return, lane control, management or other), shaded by lane from light (lane
0) to dark (lane 3). EBRs and multipliers are drawn as framed blocks. The
region outlines and names come from ``flow/floorplan.py``, so the picture
always shows the regions that were applied.

===================  ========================================================
Option               Effect
===================  ========================================================
``--title TEXT``     Title drawn at the top left.
``--max-bytes N``    Fail when the file exceeds N bytes (100,000 by default).
===================  ========================================================

Timing summary
--------------

``scripts/timing_summary.py`` prints every clock's target and achieved
frequency with its slack, then the worst path of every clock pair with its
logic and routing delay. It fails when a clock misses its target, when a clock
named with ``--expect`` is absent, or when the ``fmax`` or ``critical_paths``
section is missing. The JSON report carries no hold figure, so hold is judged
by ``flow/timing_check.py``.

Hold check
----------

nextpnr 0.11.1 runs a min-delay analysis after routing. It prints
``N Hold/min time violations (showing 10 worst paths)`` and each path, headed
``Hold/min time violation for clock`` or ``for path``, only when a path has a
hold slack of zero or less, and it then exits non-zero. Without a violation it
prints nothing about hold, and its JSON report has no hold section.
``flow/timing_check.py`` reads both.

=====================  ========================================================
Figure                 Source
=====================  ========================================================
Listed violations      The routed timing report at the end of the log (after
                       ``Info: Routing complete.``), counted per capture clock
                       with the worst listed slack.
Worst hold slack       For every register-to-register endpoint of one clock
                       and edge, the minimum arrival time of the report's
                       ``detailed_net_timings`` less the hold time of the
                       capturing pin in the Trellis timing database, as nextpnr
                       computes it. Where a net carries arrivals from several
                       launch clocks, the smallest is taken.
=====================  ========================================================

nextpnr gives every sink of a global clock the same insertion delay, so the
figure holds no clock skew. The check fails for a clock, with the reason
written out, when nextpnr lists a violation on it, when its figure is zero or
less, when the clock is not on the global network or the report shows a clock
skew on it (the capture insertion delay is then not in the report), when the
report relates it to another clock (nextpnr 0.11.1 applies that delay with the
wrong sign), or when it has no register-to-register endpoint. A missing log
section, an unparsed violation, a capturing pin without a hold time in the
database and a missing report section fail the whole check.

On run 3 (commit 22507ca, the run record "Hold, I/O budgets and crossings of
run 3") nextpnr listed no violation on any seed, and the worst hold slack was
0.327 ns on ``core_clk`` (a block RAM read address) and 0.408 to 0.411 ns on
every other clock.

I/O budgets
-----------

nextpnr does not time the I/O cells, so ``scripts/io_budget.py`` assembles the
budgets of the Filter interface document (section "Timing budgets") from three
sources: the routed delays of the fabric nets to and from the pins in the
report's ``detailed_net_timings``, the arcs of nextpnr's SDF between the pads,
the I/O cells and the global buffers, and the buffer and I/O cell figures of the
Trellis timing database for the I/O type that the LPF gives each pin. The
RGMII budgets take the family data sheet's figures at the pins instead, and
the routed netlist shows whether the I/O cells are those that the figures
hold for. Each row of its table names its source. It fails when a figure it
needs is missing, and it then prints the range of the missing figure within
which each budget fits. The primary clock insertion delay is always missing,
because nextpnr gives the global network 0 ns, and so is the delay from
USRMCLK to the MCLK pin. ``--clock-insertion MIN:MAX`` and ``--usrmclk MIN:MAX`` enter vendor
figures, which the table marks assumed. Writing the SDF adds about 16 s to a
run.

Tests
-----

``python3 -m pytest tests/flow`` runs every flow test in under a minute. Three
of them place and route small designs of ``tests/cases/hold`` with
nextpnr-ecp5 on this device, and the others build small netlists and reports
in nextpnr's layout and model the device grid for the floorplan. Each check is
shown failing on a bad input: a crossing over one period, a crossing that
nextpnr did not report, an unlisted crossing, a listed crossing missing from
the netlist, a reset synchronizer output used as data, a netlist without
reset synchronizers, a module instantiated nowhere under the top, a missing report section, an unparsed log line, a log that
disagrees, an unknown cell type, the worse edge of a clock over one period, a
hold violation listed by nextpnr on a routed clock skew, a capture clock
delayed through LUTs, an arrival below the hold time, a violation without its
hold step, a missing routed timing report, a capturing pin without a hold
time, a missing primary clock insertion, an RGMII receive clock beyond its
window, a missing SDF arc, a design without the flash controller, a lane that
whole-lane scopes leave under 15% after the growth, a lane that only the
growth takes under 15% (before placement and on a routed netlist), a bitmap
region without room, a bitmap region across two EBR rows, overlapping
regions, an unknown constraint scope, a held cell outside its region, an
unplaced cell, an image over its size limit, a clock that misses and a clock
absent from the report.
