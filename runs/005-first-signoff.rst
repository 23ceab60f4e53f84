First whole sign-off
====================

The whole sign-off ran from commit ``1c1af66`` on the routed layout of that
commit (RTL of ``d4b5af6``, with the storage clock gates and the lanes' local
copies). It was the first run of every check on one layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, size, coverage, grid, placement, antenna, electrical,
       corners, macros, exceptions, clocks, constrained, sdc, routing, lvs,
       goals
     - pass
   * - slack
     - setup in func at ss_100C_1v60 -0.473 ns, 44 of 37,496 endpoints, from
       the sequencer's open pointer into the lag-sum unit; hold passes
   * - drc
     - 5 markers of npc.2, each beside an ``and2_0`` or ``o21ai_0``
   * - mutants
     - control 12 of 20 (60%, at least 70%); all 25 of 30 (83%)
   * - rtl, structure, crossings, equiv, gatesim, power, ir, parasitics
     - could not run: the final netlist named each SRAM clock buffer like
       the net it drives, which the netlist reader refused
   * - record
     - no row in ``runs/signoff.csv`` yet

From the report::

    FAIL  slack        44 of 45 items passed, 281 s
            fail setup/func/ss_100C_1v60: -0.47297 ns (at least 0), u_sequencer.open_pointer[2]$_DFFE_PP0P_/Q to u_lag_sum.fill_pending$_DFFE_PP0P_/D; 44 of 37496 endpoints miss, by 4.024 ns in all
    FAIL  drc          3 of 4 items passed, 1966 s
            fail rule/npc.2: 5 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2336.72, 572.69) in etrk, (2685.86, 1271.40) in etrk, (1335.00, 1151.66) in etrk and 2 more
    PASS  lvs          12 of 12 items passed, 1144 s
    SIGNOFF FAIL etrk (not signed off): 17 passed; failed: mutants, gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics, slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Fixes that followed: the SRAM clock buffers are named apart from their nets
(commit ``805b5f0``); the opening's settings come from registers (commits
``c092353`` and ``4be323e``); ``and2_0`` and ``o21ai_0`` get the placement padding
that ``conb_1`` has. The mutant survivors are listed in
``doc/verification.rst``.
