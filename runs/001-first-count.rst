First count at 24 lanes
=======================

The first full synthesis of the RTL, with all twelve macros and the planned 24
lanes, went through the floorplan, scan substitution, global placement, scan
stitching and detailed placement on the trial outline of 2,725 x 1,947.5 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized standard cells
     - 87,711 (17,381 flops, 33 clock gates)
   * - Placed standard cells
     - 91,409
   * - Starting utilization, plan's definition
     - 48.1%
   * - Worst setup slack, func, slow corner
     - -0.094 ns (TNS -1.26 ns)
   * - Worst setup slack, shift
     - +0.054 ns

The worst paths ran through the predictor's arithmetic into
``u_predictor.predicted_doppler``, ``delay_error`` and ``mean_doppler``
(-0.09 to -0.05 ns), then the ingest derotator's products, the lane products
and the sample buffer's read path, all within +0.2 ns.

Earlier attempts on the way to this run, from the placement log: repair alone
built chains of about 40 buffers on the reset net and missed reset recovery by
7 ns, so the reset net and ``scan_en`` now get a buffer tree before repair;
cells added by repair were legalized hundreds of um from their drivers until
they joined their driver's region; the first count of wires through row B put
441 wires through the 40 um gap between SB0 and SB1, so the openings were
widened to 90, 90 and 80 um.

Decision. The planned size is about 85,000 placed cells. Each lane costs about
1,760 cells, so 20 lanes (about 7,000 cells fewer) come nearest: the lane
count is set to 20 in ``rtl/etrk.sv``. Nothing else was cut or padded.
