Whole sign-off of commit ad52e50
================================

The RTL of this commit has the storage clock gates, the lanes' local copies
and two-step products, the registered measurement head, ``desc_ready`` and
opening settings; the flow routes with the last repair round limited to
limits and setup. The layout is the one that the CI also builds from this
commit (same figures: -0.176 ns on the largest RC in the flow's report,
-0.438 ns in the route check). The sign-off ran with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, size, grid, placement, crossings, antenna, equiv,
       coverage, macros, parasitics, electrical, corners, gatesim,
       exceptions, constrained, sdc, routing, power, ir, rtl, lvs
     - pass
   * - structure
     - ``htrans[0]`` unread and not yet listed (listed since)
   * - slack
     - setup in func at ss_100C_1v60 -0.151 ns, 34 of 37,644 endpoints, TNS
       -1.37 ns, worst from ``desc_valid`` into the registered
       ``desc_ready``; every hold item met
   * - clocks
     - typical-corner clock slew 156.6 ps on 9 of 18,590 pins (limit 150);
       one port register, ``u_predictor.predict_window[21]``, 0.56 ns from
       the mean arrival (limit 0.5)
   * - mutants
     - 25 of 30 (83%) and 12 of 20 in control (60%)
   * - drc
     - one marker of m4.7 (a met4 hole under 0.2 um2) at (1421.42, 442.89);
       the npc.2 markers of record 005 are gone

From the report::

    FAIL  slack        44 of 45 items passed, 411 s
            fail setup/func/ss_100C_1v60: -0.15086 ns (at least 0), desc_valid to u_sequencer.desc_ready$_DFF_PP0_/D; 34 of 37644 endpoints miss, by 1.371 ns in all
    FAIL  clocks       13 of 16 items passed, 734 s
            fail port_skew/func/ss_100C_1v60/clk_sample: 0.56027 ns (at most 0.5), u_predictor.predict_window[21]$_DFFE_PP0P_/CLK at 6.219, mean 5.659; 1 of 244 port registers over
            fail slew/func/tt_025C_1v80: 156.61 ps (at most 150), u_peak.peak_lag[0]$_DFFE_PP0P_/CLK; 9 of 18590 pins over
    PASS  power        4 of 4 items passed, 782 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  lvs          12 of 12 items passed, 1418 s
    FAIL  drc          3 of 4 items passed, 2267 s
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1421.42, 442.89) in etrk
    SIGNOFF FAIL etrk (not signed off): 23 passed; failed: mutants, structure, drc, slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures of the run: power 162.5 mW (94.1 mW of it the SRAMs, as Liberty and
the 6 mW each of the limits give them), static IR drop 0.47% (8.4 mV) per
rail, worst hold +0.054 ns at the fast corner, clock skew 1.08 ns, 100,420
placed cells without taps and fill. ``runs/signoff.csv`` holds the recorded
figures.

Clock trees from ``make clocks`` (insertion delay in ns at the registers):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least
     - Mean
     - Most
     - Skew
   * - clk_sample
     - ss_100C_1v60
     - 18,073
     - 5.233
     - 5.575
     - 6.368
     - 1.136
   * - hclk
     - ss_100C_1v60
     - 517
     - 1.559
     - 1.611
     - 1.647
     - 0.088
   * - clk_sample
     - ff_n40C_1v95
     - 18,073
     - 1.909
     - 2.020
     - 2.257
     - 0.348
   * - hclk
     - ff_n40C_1v95
     - 517
     - 0.573
     - 0.586
     - 0.599
     - 0.026

The SRAM clock pins stand within 0.40 ns of the registers that take their
read data at the slow corner (0.12 ns at the fast one).

Diagnosis. The skew of ``clk_sample``, 1.1 ns at the slow corner, comes from
the gated subtrees: the nine root gates and the storage gates added for idle
power sit at different depths, and the tree builder balances gated against
free branches coarsely. Most of the remaining setup misses and the hold
buffers that lengthened several paths in the earlier runs follow from it.
The next step is a tree whose gated branches are balanced against the free
ones (or a shallower tree per root gate), then the 55% outline.
