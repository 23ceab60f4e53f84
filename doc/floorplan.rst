Floorplan
=========

The block is a 1.4 : 1 rectangle with its twelve SRAMs in three rows and two
bands of standard cells between them. The floorplan script
(``flow/floorplan.tcl``) finds every macro by master and hierarchy, places it
from a table, and derives the band heights and the placement regions from the
measured cell area of each unit in the synthesized netlist. Flops are counted
at the area of their scan versions throughout.

Outline
-------

The die is the outline fixed at RTL freeze, 2,658.34 x 1,898.56 um (see the
specification, RTL freeze and outline). Starting utilization is the
synthesized standard-cell area, with scan flops, over the core area left free
by the macros and their 20 um halos: 54.8% with the netlist of the frozen RTL.
Setting ``TARGET_UTILIZATION`` (in percent) sizes a trial die for another
target instead.

Macro rows
----------

The macros stand in three rows, turned only by R0 or MX so that their met4
pins stay on horizontal edges. The twelve macros are 6,473 um wide in all,
against 2,614 um a row between the 20 um edge strips, so no row can hold four
macros and still leave a channel. Row B, which both bands must cross, therefore
holds three, and the fourth lag-sum bank moves to the end of row C, where the
replica banks leave room.

.. list-table::
   :header-rows: 1

   * - Row
     - Place
     - Orientation
     - Macros, west to east
     - Gaps (um)
   * - C
     - top edges 20 um or more below the north edge
     - R0
     - REP0, REP1, REP2, REP3, LS3, then the north-east zone (155 um)
     - 40, 40, 40, 40
   * - B
     - set by the band heights; SB0 40 um from the west edge, LS2 20 um from
       the east edge
     - R0
     - SB0, SB1, then the opening (602 um), LS2
     - 110
   * - A
     - 20 um or more above the south edge
     - MX
     - ST0, ST1, LS0, LS1, then the south-east zone (170 um)
     - 40, 40, 40

The four lag-sum banks surround the opening of row B: LS2 on its east side
with port 0 at its south-west corner, LS3 above its east end with port 0
facing south, LS0 and LS1 below it with port 0 facing north. The lag-sum
read-modify-write sits at the south end of the opening, about 200 um from the
port 0 pins of LS0, LS1 and LS2 and about 700 um from those of LS3. LS3's read
data are registered in the notch below it, so only registered data and the
write leg cross that distance. The sample buffer's read port (port 1, north edge)
faces band 2, where the lanes take the sample broadcast, and its write port
faces band 1, where ingest runs. The slot state banks face band 1 with the
predictor; the replica banks face the extension correlator at the west end of
band 2.

A macro's top edge is put 0.8 um above a multiple of 6.9 um, which the router
reaches cleanly. Row C hangs from its top edge, so LS3, 49 um shorter than the
replica banks, leaves a notch below it that holds its own registers. Each
macro has a halo that is blocked for placement and cut from the rows: 20 um on
its west and east sides, which closes the 40 um gaps of rows A and C and keeps
the gaps free for the side pins, and 10 um on the edges that face a band.
Toward the die edge the blockage runs to the edge, so the strip between a
macro and the die edge holds no cell. The rows that the halos leave in gap 1
of row B carry a soft blockage. The 10 um halos facing the bands give the two
bands 40 um more height than 20 um halos would.

Bands and regions
-----------------

Band 2 (between rows B and C) serves the extension correlator, the replica
control and the lane chain; band 1 (between rows A and B) serves ingest, the
sequencer, the predictor, registers, the lag-sum unit, peak search and the
measurement queue. The opening of row B joins the two bands at their east
half. Band 2 is sized for what its regions need (the replica side at 49.5%,
the lanes at 66.5%, the host strip at 60% and one 16 um strip across the band
for the wrappers' registers), less the opening and the host strip, and band 1
takes the rest: 212.1 um between the halos, with band 2 at 320.1 um.

The lanes start above the bands' 60% because band 1 is bound by its tracks,
not by its area. West of the opening, band 1 lies between rows A and B, whose
macros block met1 to met3, so everything that the sequencer, the predictor,
the registers and ingest wire among themselves and to the rest of the block
runs along the band. With the lanes at 59.5% the band was 184.5 um high, and
with the tables of eight entries in the sequencer and the predictor its
global route overflowed there whatever the arrangement of its units; band 2
as a whole still starts below 60% with the lanes at 66.5%, and the lanes,
whose wiring runs along their chain, showed no congestion at that density.
For the same reason the cells of those four units, and the cells that drive
them, are placed with two sites of padding on each side, so that they spread
over the band's height instead of packing at the placement density along
one part of it (record ``runs/022-band-one.rst``).

Regions hold the cells that must keep their order. The registers of each
SRAM wrapper take a strip in front of the macro's read data pins (port 1 of
the sample buffer, port 0 of the others), as wide as those pins and 20 um to
either side, starting at 35%, since read data have only the half period after
the falling edge; the buffers that repair puts on the macro's outputs join
that strip, from either end of their chain. The extension correlator and the
replica control start at 49.5% at the west end of band 2, below the replica
banks, within the 50% that the pilot change needs there. The four lane groups
follow in chain order, each at 66.5%: along band 2 to the east end of the
opening, down the opening from its top, then the rest of band 2 and, for what
is left, the north-east zone below the host strip. The lane chain thus passes
the opening, where the lag-sum unit takes its result. The host interface has
a strip along the north pins in the north-east zone. Band 1 and the
south-east zone stay free for the units that no region takes. A region is
closed to cells outside its group, so each cell that repair adds joins the
group of the cell that drives it; otherwise it would be legalized outside the
region, often hundreds of micrometres from its net.

Results on the frozen outline, as placed from the netlist of the current RTL
with the spare clusters, from ``make check-floorplan`` of run 75, whose placement is that of run 70
(run record ``runs/023-mends-laid-out.rst``). Region figures count the spare cells, and the
whole core's starting utilization counts the design's own cells alone.

.. list-table::
   :header-rows: 1

   * - Region
     - Starting utilization
     - Limit
   * - Band 1
     - 53.1%
     - 60%
   * - Band 2
     - 57.3%
     - 60%
   * - North-east zone
     - 56.7%
     - 60%
   * - South-east zone
     - 53.5%
     - 60%
   * - Opening of row B
     - 66.5%
     - 68%
   * - Beside the replica banks
     - 49.5%
     - 50%
   * - Host strip
     - 59.9%
     - 60%
   * - Each lane group
     - 66.6% to 67.0%
     - 68%
   * - Whole core, without spares
     - 56.7%
     - 55% at RTL freeze (54.5% then; the port mends since added 3,455 cells)

Run 75 places 215 spare clusters (4,300 cells, 39,813 um2). The counts that follow are those of run 29's 210 clusters (4,200 cells, 38,887 um2): 80 beside the replica
banks, 6 in the host strip, 31 in the lane groups, 49 for the sequencer, 25
for peak search, 4 each for the measurement queue and the registers, 6 for
ingest, 3 for the lag-sum unit and one each for the predictor and the bank's
common registers. Their flops lie under these clocks, which decide what
function each can take:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Clock of the spare flops
     - Flops
   * - Beside the replica banks
     - ``u_gate_extend`` (extension correlator's root gate)
     - 160
   * - Host strip
     - free ``hclk``
     - 12
   * - Lane groups 0 to 3
     - ``g_gate_lanes[0]`` to ``[3]``
     - 12, 18, 12, 20
   * - Sequencer, measurement queue, registers
     - free ``clk_sample``
     - 98, 8, 8
   * - Peak search, lag-sum unit, ingest, predictor
     - each unit's root gate
     - 50, 6, 12, 2
   * - Bank's common registers
     - ``g_gate_lanes[0]``
     - 2

Pins
----

Samples, descriptors, ``clk_sample`` and ``rst_sample_n`` lie on the west edge
beside band 1, measurements on the east edge below row B, and the AHB-Lite
port, ``hclk``, ``hresetn`` and the test ports on the north edge above the
north-east zone. No pin lies on the south edge. Pins are on met3 (west and
east) and met2 (north).

Wires across row B
------------------

Row B is crossed north-south on the vertical layers met2 (0.46 um pitch) and
met4 (0.92 um pitch), since the SRAMs block met1 and met2 above them and most
of met3 and met4. The floorplan check counts, in the placed layout, every net
with pins both above and below row B, gives it to the opening nearest its
middle pin, and holds each opening to half of its tracks (four taken off for a
strap pair). LS2's strip to the east edge is its halo and carries none. Gap 1
was sized from the count: at 90 um it took 204 wires of 288 tracks, at 130 um
135 of 419, and at 110 um, where the opening gains what the gap gives up,
153 of 354.

.. list-table::
   :header-rows: 1

   * - Opening
     - Width (um)
     - Tracks, met2 + met4
     - Wires
     - Share of the tracks
   * - West of SB0
     - 40
     - 126
     - 2
     - 2%
   * - Gap 1, SB0 to SB1
     - 110
     - 354
     - 209
     - 59%
   * - Opening, SB1 to LS2
     - 642
     - 2,088
     - 423
     - 20%

The figures are those of run 29, with the spare clusters. Gap 1 carries more
than half its tracks: the region beside the replica banks, widened for its
clusters, reaches over the gap, and more of its nets cross there (153 wires
in release 1.1). The layout routes without a router violation, and the miss
is listed in ``signoff/pending``.

Among the crossing wires are the sample broadcast to the lanes, the replica
feed, the sequencer's links to the extension correlator and the replica
control, and the branches of the reset and scan enable trees. The sample
buffer's read address is registered beside the macro. Its pins are not all on
the north edge (``addr1[2:6]`` and ``csb1`` lie on the east edge and
``addr1[7:8]`` on the south edge), so some of those wires run down the east
side of each sample buffer macro. The clock tree adds its own branches, which this count leaves
out.

Power grid
----------

Met1 rails follow the rows. Met4 straps run north-south, 1.6 um wide with a
60 um pitch for each net, and stop at the macros' halos. Met5 straps run
east-west, 3.2 um wide with a 60 um pitch for each net, from edge to edge and
across every SRAM, where they meet the macro's vccd1 and vssd1 bars on met4.
The block's supply pins are the ends of the met5 straps on the west and east
edges (31 VDD and 32 VSS straps), and sign-off feeds the grid there alone.

The straps are sized for the 3% static drop per rail (54 mV at 1.8 V). The
load is 72 mW for the twelve SRAMs at 6 mW each and an estimated 150 mW of
standard-cell power in the sustained workload, 123 mA a rail; the cell power
is an estimate until sign-off measures it. A met5 strap of sheet resistance
0.0285 ohm/sq, length L = 2,658 um and width w, fed at both ends and loaded
evenly, drops I R / 8 at its middle:

* straps for each net: 1,898 / 60 = 31, so I = 123 / 31 = 4.0 mA a strap;
* R = 0.0285 x 2,658 / 3.2 = 23.7 ohm;
* drop = 4.0 mA x 23.7 ohm / 8 = 11.8 mV, 0.66% of the supply.

A met4 strap (0.047 ohm/sq) between two met5 straps of its net carries the
current of a 60 x 60 um tile, 0.14 mA, and drops 0.03 mV; a met1 rail between
two met4 straps drops about 0.01 mV. The grid therefore takes about 0.7% of
the 3%. The pitch is kept at 60 um rather than widened, because each SRAM must
be crossed by several straps of each net (a 400 um macro meets six or seven)
and because the chip's own grid shares the drop limit with this block.

Taps, scan and fan-out trees
----------------------------

Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um in each row,
after the rows are cut around the halos. After the macros are placed every
flop is replaced by its scan version, with its scan enable on ``scan_en``, and
the test enables of the gates that synthesis inferred are tied to
``test_mode``. After a first global placement the flops are stitched by
location into 16 chains: chain 0 holds the ``hclk`` flops and chains 1 to 15
the ``clk_sample`` flops in equal counts. The ``clk_sample`` flops are taken
gate by gate, west to east by the centre of each gate's registers, and each
gate's flops in a serpentine, because a shift hop between two gated subtrees
meets their skew and needs hold cells (about 3,200 of the 4,800 hold cells of
the last layout with chains in columns). No chain ends on the first stage of a
synchronizer.

The tracker reset reaches about 6,500 flop clears and ``scan_en`` every flop.
Repair would buffer such nets as long chains (one reset path passed 40
buffers and missed recovery by 7 ns), so each gets a tree over the placed
sinks before repair: a root, 2 x 2 trunk and 8 x 4 branch buffers
(``sky130_fd_sc_hd__buf_16``) and a ``sky130_fd_sc_hd__buf_4`` leaf for each
of 32 x 16 tiles of the core that holds sinks. The net's driver (the reset
mux of the synchronizer) is placed beside the pin that drives it, and repair
buffers the wire from there to the root. Repair keeps the upper nets of the
tree and may still buffer the leaf nets.

Spare cells
-----------

Revision A carries clusters of spare cells in its base layers, so that a
change found after the base masks are made needs new metal masks only. Each
cluster holds the kinds that revision B's patch used most (its 181 added
cells were mainly inverters, two-input gates, and-or gates, exclusive-ors,
full adders and 15 flops with the asynchronous clear) and those that
revision C's pilot spacing needs (a compare input, an increment by one or two
that takes two exclusive-ors and two exclusive-nors, and one bit of ``ID``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``inv_1``, ``nand2_1``, ``nor2_1``
     - 2 each
     - 22.5
   * - ``nand3_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 15.0
   * - ``a22oi_1``, ``mux2_1``
     - 1 each
     - 18.8
   * - ``xor2_1``, ``xnor2_1``
     - 2 each
     - 35.0
   * - ``fa_1``
     - 1
     - 20.0
   * - ``buf_4``, for long taps
     - 1
     - 7.5
   * - ``conb_1``, the tie cell
     - 1
     - 3.8
   * - ``sdfrtp_1``, scan flop with asynchronous clear
     - 2
     - 62.6
   * - Cluster
     - 20
     - 185.2

How far a spare may stand from the path that uses it follows from the delay
it adds at the slow corner, not from the wire's own RC: 200 um of met2 costs
2 to 3 ps of RC, but its 27 fF costs a weak gate a few hundred picoseconds.
``scripts/spare_reach.py`` takes the Liberty tables at ss for the path's
driver (a ``nand2_1`` with 5 fF of its own load) into the tap wire and the
spare's input, and for the spare into the wire back and a 4.5 fF load pin,
slews included, with the cluster's ``buf_4`` after the spare where that is
faster. Wire is taken at met1's 0.172 fF/um, the layer of the flow's
estimates. A unit may spend the setup slack of its worst tenth of endpoints
less the 0.087 ns goal, and the reach is the longest tap at which every gate
kind but the full adder and the multiplexer still fits and the driver keeps
its slew and capacitance limits. With a 25 um tap those two add 0.92 and
1.40 ns (0.70 to 0.80 and 0.92 to 1.27 ns with none) and serve paths with more
slack. The slacks are those of release 1.1's routed revision A at ss on the
largest RC (``make unit-slack``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Tenth-percentile slack (ns)
     - Reach (um)
     - Pitch (um)
   * - Extension correlator
     - 1.004
     - 70
     - 70
   * - Replica control
     - 2.572
     - 485
     - 70, with the extension correlator
   * - Sequencer and descriptor table
     - 1.462
     - 195
     - 100
   * - Peak search
     - 1.458
     - 190
     - 100
   * - Measurement queue
     - 1.491
     - 200
     - 100
   * - Registers
     - 1.846
     - 310
     - 100
   * - Host interface
     - 4.505
     - 485
     - 100
   * - Lanes
     - 1.672
     - 255
     - 250
   * - Lag-sum unit
     - 1.842
     - 310
     - 300
   * - Correlator bank's common registers
     - 3.844
     - 485
     - 300
   * - Ingest
     - 0.762
     - 35
     - 300
   * - Predictor
     - 0.663
     - 25
     - 300

Clusters stand at most a pitch apart each way, so the longest tap to the
nearest cluster is one pitch of routed wire. Late changes land in the first
seven units, which get a cluster within 100 um of every cell, and the
extension correlator, whose slack is least, within 70 um. The lanes take
their reach. The lag-sum unit, the bank's common registers, ingest and the
predictor take no late change in this plan and get a 300 um grid, whose
worst tap needs 1.80 ns of slack. That is found at 91% of the lag-sum unit's
endpoints, every one of the common registers, 60% of ingest's and 63% of the
predictor's, so a change there may need a path with slack or a nearer cell
of the design's own.

The spare script (``flow/spares.tcl``) runs after global placement, before
the chains are stitched and the reset and scan enable trees are built. Each
region gets clusters on a grid of its pitch over each of its boxes, as many
each way as keep them a pitch apart, and they join the region's group. Outside
the regions each unit gets a cluster at the centre of each square of its
pitch, counted from the core's corner, that holds at least eight of its
registers. The 100 and 300 um squares share their centres, so a cluster
serves every unit whose square it centres. A centre on a macro or its halo
gives way to the middle of the unit's registers in that square. The gates
and the tie cell are dont_touch, and every gate input and each flop's ``D``
is tied low through the cluster's ``conb_1``. The flops stay open to the
tree builder and to repair. Their clock and clear nets are those that most
registers of the unit or region share, chosen before the tree is built, so
the tree builder puts them in that clock's subtree and using one changes
neither the tree nor the chains. Only the clusters of the host strip take
``hclk``, and their flops join chain 0. ``SCE`` is on ``scan_en``, and the
flops are stitched into the chains with the rest.

The regions are sized with their clusters counted. Beside the replica banks
the region is widened until its cells and the clusters of its 70 um grid
start at 49.5%, the host strip until its cells and clusters start at 60%,
and the lane groups are laid out again with their clusters until each group
starts at 59.5%. Outside the regions the clusters count in band 1 and the
zones, whose limit is 60%.

Clock trees
-----------

Both clocks get their trees after placement (``flow/cts.tcl``). Each clock
gate (the ``etrk_clock_gate`` instances and the gates that synthesis
inferred) is placed at the centre of the registers below it, so that its
subtree stays within its unit, and the tree builder reaches the gates and the
free registers with one balanced tree, with a skew limit of 150 ps, no
copies of gates and sink clusters at most 200 um across. Without that bound
one leaf of a storage gate drove seven registers over 330 um, and their clock
slew at the typical corner broke the 150 ps limit. While a unit idles its gate stops everything below it, and
only the part of the tree above the gates runs. An earlier version placed the
root gates in a column beside the clock pin: every gated subtree then spanned
the die from the west edge, the free registers waited behind twelve balancing
buffers, and the slow corner had 5.6 ns of mean insertion and 1.1 ns of skew.

A tree built by script instead (every gate copied for each group of its
registers, an inverter trunk from a buffer at the pin and sizing rounds on
the leaves) was tried for release 1.1 and is not the release's tree: it
shortened the routed insertion to 4.11 ns, but with gates near the leaves
idle power rose past its limit and the spread stayed over 0.78 ns. Its
scripts are not in the flow; ``runs/014-clock-structure.rst`` names the
commit that held them and the command that ran them.

The tree builder would give the SRAMs a shallow tree of their own, which
clocked them about 3 ns before the registers that take their read data. Their
clock pins are therefore taken off the clock while the tree is built.
Afterwards each pin gets its own buffer, a copy of the leaf buffer that clocks
the registers nearest to the pin, fed from the same branch and placed outside
the macro's halo. The pin then follows the leaf that clocks the read data
registers without loading it. The pins stay on their own clock: the lag-sum
banks behind the lag-sum gate, the slot state behind the predictor's gate,
the replica banks and the sample buffer on the free tree.

Each port that reaches logic gets a buffer. The clock ports get the roots of
their trees, and ``test_mode`` and ``scan_en``, which are held by case
analysis in both modes, are buffered and repaired for slew all the same. The
constraints of both modes are then read again, so that the port budgets count
from the mean clock arrival of the built tree, and timing is repaired in four
scenes: functional and shift mode, each at the slow corner (ss, 100 C,
1.60 V) and the fast corner (ff, -40 C, 1.95 V). Setup is repaired to a
margin of 0.15 ns and hold to 0.1 ns. The shift mode brings the scan chains
into hold repair and the reset pins, which reach every flop through the test
bypass in that mode, into the 9.5 ns bound.

``make clocks`` reports the trees of the routed layout, with the slow corner
on the largest RC and the fast corner on the least. ``make clocks-tree`` gives
the same figures on the tree stage's database, on wires estimated from the
placement; these read low on long clock wires that routing detours. The skew is the spread of
the register arrivals, which bounds the skew between any two registers. The
figures are from run 16 (commit ``75fd8af``, record
``runs/011-clock-clusters.rst``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion delay (ns)
     - Skew (ns)
   * - ``clk_sample``
     - ss
     - 18,074
     - 4.68 to 5.39 (mean 5.03)
     - 0.72
   * - ``clk_sample``
     - ff
     - 18,074
     - 1.72 to 1.96 (mean 1.84)
     - 0.24
   * - ``hclk``
     - ss
     - 517
     - 1.67 to 1.71 (mean 1.69)
     - 0.04
   * - ``hclk``
     - ff
     - 517
     - 0.60 to 0.63 (mean 0.61)
     - 0.04

The insertion is deeper than the 3 ns that the trees were aimed at. The tree
builder balances every branch to the deepest gated subtree, so the free
registers wait behind balancing buffers, and each level costs 0.3 to 0.5 ns at
the slow corner.

Each SRAM clock pin arrives after the mean of its read data registers, by at
most 0.47 ns at the slow corner (the sample buffer's second read port) and
0.13 ns at the fast corner. A late SRAM clock delays the read data into those
registers, and the paths meet setup with it in the sign-off. The
write ports of the sample buffer have no read registers and are not listed.

Routing
-------

Signals route on met1 to met5, and clock nets that reach no register or
macro pin on met3 to met5 (``flow/route.tcl``). The global router keeps back
45% of met1, 35% of met2, 15% of met3 and met4 and 10% of met5, where pin
access and the rails crowd the lower tracks. An SRAM input that is reached
over its macro would take a via4 beside the pin, and that one cut alone
breaks the antenna rule for the pin's gate area, with no row near enough for
a diode. Every SRAM input whose driver stands over 100 um from the pin
therefore gets a buffer in the rows outside the halo first.

Timing is repaired on the global routes, setup to a margin of 0.1 ns and hold
to 0.08 ns at the fast corner. Antennas are repaired with a 30% margin and the
design is routed in detail. One more round of repair then runs on extracted
wires, slew, capacitance and setup on the largest RC and hold on the least,
because detailed routes in the crowded lane region leave detours that the
global routes did not show (the slack there reads about 0.4 ns worse on
extracted wires). The nets of every new, resized or moved cell lose their
wires and are routed again, and fill cells close the rows last.

Results of the current layout from ``make route`` and ``make check-route``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow over the adjusted capacity
     - 2,769 gcell edges by 3,087 tracks, and 3,508 by 4,291 after repair, all
       within the full capacity
   * - Router violations, unrouted nets, wiring faults, antenna violations
     - 0, 0, 0, 0
   * - Signal wire (um), met1 / met2 / met3 / met4 / met5
     - 1,451,957 / 1,482,216 / 1,162,797 / 630,297 / 156,891
   * - Vias
     - 877,705
   * - Worst setup slack, functional mode at the slow corner (largest RC)
     - -0.60 ns (TNS -5.7 ns)
   * - Worst hold slack, functional mode at the fast corner (least RC)
     - 0.13 ns

The setup misses lie on the paths from the sample broadcast registers of the
third lane group (``u_corr_bank.stage_i`` and ``stage_q``) into the products
of lanes 10 and 11. Each such path carries the broadcast across the group's
five lanes and the product in one cycle, and lanes 10 and 11 sit in the most
crowded part of band 2, where global routing overflows first.
