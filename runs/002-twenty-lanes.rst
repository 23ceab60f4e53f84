Placement at 20 lanes
=====================

The same flow with ``N_LANES = 20`` (80 lags, twelve lag-sum contexts).

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 lanes (run 1)
     - 20 lanes (run 2)
   * - Synthesized standard cells
     - 87,711
     - 80,623
   * - Flops
     - 17,381
     - 15,947
   * - Placed standard cells
     - 91,409
     - 86,747
   * - Starting utilization
     - 48.1%
     - 46.3%
   * - Worst setup slack, func, slow corner
     - -0.094 ns
     - +0.287 ns
   * - TNS
     - -1.26 ns
     - 0.00 ns

From ``build/etrk/3_place_wns.rpt``::

    worst slack max 0.287
    tns max 0.000

The floorplan check passed every item but one: 161 wires cross row B through
the first gap (between SB0 and SB1) against 288 tracks, above the project's own
aim of at most half the tracks (the other gaps carry 114, 52 and 22). The
specification's limit is a global route without overflow there, which is
judged at routing; the aim of half the tracks stays as a miss of the floorplan
check until then.

Placed standard cells, 86,747, are the nearest to the planned 85,000 that a
multiple of four lanes gives (16 lanes would give about 80,000).
