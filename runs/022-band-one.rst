Band 1 with the three last port mends (runs 57 to 67)
====================================================

The mends of the three faults left open by the last round (lane epochs of a
claimed and cut window, the measurement's own prediction, predictions for
all eight table entries with two opening decisions a cycle) add about 1,070
flops and 3,500 cells, almost all in the sequencer and the predictor:
91,238 synthesized cells against 87,783 (synthesis log: the high-effort build
stands). With the floorplan of run 51, band 1 did not route.

Cause
-----

West of row B's opening, band 1 lies between the macros of rows A and B,
which block met1 to met3. The sequencer, the predictor, the registers and
ingest sit there, and every wire among them and to the rest of the block
runs along the band. The first global route of run 51 had 123 gcells over
capacity; with the mends it had thousands, in the same stretch, from the
gap between SB0 and SB1 to the west corner of the opening::

    GRT-9012 10% of the die asks for more than detailed routing can fill, up to 303% near (1476.6, 648.6) um. With 18329 tracks over 115%
    GRT-1285 1580 nets must cross the edge of the area from (834.9, 414.0) to (1504.2, 648.6) um, but at these settings the router counts 1162 tracks across it

Nets crossing a cut across the band grew by a few percent only (711
against 691 at x = 1,000 um, placement of run 61 against run 51), but the
wire length of nets inside the band grew by 10%, and the overflow was local
as much as passing: vertical overflow was nearly as common as horizontal.
The placer packs a unit at its target density wherever it lies, so a taller
band alone left the same density where the sequencer and the predictor sat.

Trials
------

Each trial ran to global route, and on to detailed route where the route
looked likely to close. Tracks over 115% are from the router's note after
the first global route and after the repair's incremental route; run 51
had 4,202 and 4,507.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, floorplan
     - Tracks over 115%
     - Result
   * - 57
     - prototype of the mends (both patches and eight window records),
       band 1 191.4 um and 198.3 um with the lanes at 61% and 62.8%
     - 6,538; 6,845 and 7,778
     - overflow; 1,779 router violations at the fourth pass (stopped)
   * - 58
     - prototype, the predictor in a region over ST1, bands 184.5 and 198.3 um
     - 6,529; 5,657 and 7,716
     - overflow; the sequencer split round the region
   * - 59
     - prototype, row A as LS0, LS1, ST0, ST1, bands 184.5 and 198.3 um
     - 6,186; 4,671 and 5,155
     - stopped; 2,685 router violations at the third pass
   * - 60
     - prototype, 5 um halos toward the bands (band 1 201.4 um)
     - 8,830 and 8,841
     - overflow: cells beside the macros took the tracks the halos had left
   * - 61
     - the mends, run 51's floorplan; then with the router's layer
       adjustments lowered
     - 18,329; 16,745 and 17,124
     - overflow
   * - 62
     - faults 1 and 6 alone (89,581 cells), run 51's floorplan
     - 7,192 and 9,217
     - overflow
   * - 63
     - the mends, band 1 212.1 um (lanes at 66.5%); row A reordered at 205.2 um
     - 12,833 and 13,251; 7,529
     - stopped; overflow
   * - 64
     - band 1 212.1 um, sequencer and predictor cells padded by one site;
       the same with row A reordered; band 1 184.5 um padded
     - 6,574 and 6,604; 7,427 and 8,183; 19,668
     - 205 router violations after nine passes (stopped); stopped; overflow
   * - 65
     - band 1 212.1 um, the cells of the sequencer, the predictor, the
       registers and ingest padded by two sites
     - 5,256 and 5,130
     - routed with no violation; -0.425 ns after closure, on the release
       of the sample reset (recovery)
   * - 66
     - run 65 with the reset mux and its synchronizer beside the tree's root
     - 6,332 and 8,450
     - stopped: the pin's wire to the mux became the worst path, and the
       repair resized 18,000 cells
   * - 67
     - run 65 with buf_16 repeaters from the reset mux to the tree's root
     - 6,198 and 6,706
     - routed; the reset release +0.458 ns; -0.695 ns after closure, on a
       chain of 19 repair buffers in the peak search
   * - 68
     - run 67's routed database, closure that routes nets over a limit
       again alone in every round
     - (run 67's route)
     - +0.006 ns at ss, hold +0.105 ns at ff, no net over a limit: the
       layout of revision A

Fixes
-----

Four changes took the block from run 61 to run 68, each at its cause:

- Band 2 is sized with the lanes at 66.5% instead of 59.5%, so band 1 is
  212.1 um high instead of 184.5 um. Band 2 starts at 57.3% and band 1 at
  53.1%, both under the 60% of the specification's regions; the lane groups
  and the opening, which the lanes fill, are held to 68% by the floorplan
  check (``make check-floorplan``, run 68: 66.5% each, opening 66.4%). A
  limit of 66% makes the same check fail on run 65's placement (five
  misses), as it should.
- The cells of the sequencer, the predictor, the registers and ingest, and
  the cells that drive them, take two sites of padding on each side in
  placement (7,542 cells), so that they spread over the band's height.
- The reset mux reaches the tree's root over buf_16 repeaters about 300 um
  apart. Before, the repair built 14 buffers (4.4 ns) on that wire, and with
  the band's new placement the release missed recovery by 0.42 ns; with six
  repeaters the run takes 1.8 ns and the release has +0.458 ns.
- The closure routes nets over a limit again alone in every round, not only
  once timing is met. In run 67 the rounds that missed timing repaired such
  nets on their extracted, detoured wires, and one path of the peak search
  grew a chain of 19 buffers (setup from -0.184 ns in round 2 to -1.232 ns
  in round 5). From run 67's routed database the changed closure met timing
  in its fourth round::

    6_1_round2 func_ss_100C_1v60    setup  -0.184 tns    -0.308 hold   0.382
    6_1_round4 func_ss_100C_1v60    setup   0.006 tns     0.000 hold   0.382
    closure: round 4 not needed, setup 0.006468505859374999 hold 0.10494934082031249

Run 68 is run 67's route with the changed closure. A clean checkout builds
it from the committed files (``make route``); that whole rebuild was not
run in this session, so its equality with run 68 rests on the stages being
repeatable at a fixed thread count, which earlier records showed.

Results
-------

``make check-route`` on run 68: no router violation, no unrouted net, no
antenna violation, setup +0.006 ns (func, ss), +1.657 ns (shift, ss), hold
+0.105 ns (ff), no slew or capacitance miss; one wiring fault, a loop on the
tie net ``spare_136_low`` that the closure's mending left. Scan shift: 16 of
16 chains in 1,551 cycles. Four-state run: no unknown control output on the
RTL, the synthesized netlist or the layout. Row B's gap 1 carries 189 wires
against the 177 that the floorplan check allows; it stands in the pending
list.

Not done
--------

- The setup goal of +0.087 ns at ss is missed (+0.006 ns).
- The run with the closure without the repair of limits in the rounds that
  miss timing was stopped after its first round for time.
- Row A reordered (LS0, LS1, ST0, ST1) helped in runs 59 and 63 but is a
  change to the plan's macro rows, and was not combined with the padding.
