First clock trees and routing
=============================

Runs on the 20-lane netlist of commit ``5158cca`` (before the lane products
were pipelined), from the placed database to a routed, filled database and a
GDS. Flow slack is the flow's own report at the slow corner with maximum RC;
sign-off slack is the sign-off's ``slack`` check on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow WNS (ns)
     - Sign-off
     - Decision
   * - 1
     - first tree and route
     - not read
     - not run
     - 0 DRC but 7 antenna faults at the SB0 ``addr0`` pins: far SRAM
       inputs get a buffer outside the halo
   * - 2
     - run 1 with those buffers
     - -0.270
     - setup -0.075; clock slew 152.8 ps; test nets 3.86 ns; 216 ports
       without a buffer
     - buffer every port; SRAM clock pins on copies of their read
       registers' leaf buffers
   * - 3
     - a repair round after detailed routing
     - -0.315
     - not run
     - the repair judged further steps not worth their area
   * - 4
     - ports buffered, SRAM clock copies, area price 20
     - -0.437
     - setup -0.237; clocks pass; test-net slew fails
     - repair the test nets
   * - 5
     - pin swaps and logic rebuilding in repair
     - not read
     - not run
     - overflow 9,572 and about 2,800 router violations: stopped
   * - 6
     - useful skew in the tree
     - not read
     - not run
     - no effect: stopped
   * - 7
     - global-route margin 0.3 and wide late nets
     - -0.373
     - not run
     - the last repair rerouted one net to 4.2 ns of slew
   * - 8
     - run 7 with test-net repair, no last repair round
     - -0.532
     - setup -0.459; 43 slew and 11 capacitance pins
     - put the last repair round back
   * - 9
     - run 8 without those two settings
     - -0.601
     - setup -0.385 (13 endpoints, TNS -1.95); hold met; 8 slew pins (worst
       1.63 ns against 1.5); 2 outputs at 111 and 107 fF against 102.5;
       typical clock slew 150.97 ps against 150 on 18 pins
     - the failing paths are RTL: see below

Every routed run had no router DRC violation, no antenna violation and no
unrouted net; global routing stayed within full capacity (2,769 gcell edges
over the adjusted capacity by 3,087 tracks in run 9).

The clock tree of run 9: ``clk_sample`` 4.33 to 4.77 ns of insertion delay and
0.45 ns of skew at the slow corner, 0.11 ns at the fast corner; ``hclk`` 0.02
to 0.03 ns of skew; SRAM clock pins within 0.105 ns (slow) and 0.034 ns (fast)
of the registers that take their read data.

Diagnosis. The failing paths stayed inside lanes 10 to 12: the group-2
broadcast registers and the lanes' own symbol registers into the lane
products, about 8.7 ns of logic and wire at the slow corner with a full adder
driving 115 fF in the densest part of band 2. Flow settings moved the result
by about 0.15 ns either way with no net gain, so the fix is in the RTL: the
lane products were split over two clocks (commit ``aebcfa4``).
