Spare cells in revision A's base layers
=======================================

Release 1.2 adds clusters of spare cells to revision A (floorplan document,
Spare cells). Each trial below ran ``make route`` from the floorplan with
eight layout threads, on the netlist of the frozen RTL. Trials 1 and 2 ran
in the working build folder, trials 3 and 4 in folders of their own under
the cache; run 29 rebuilt the layout of trial 4 from commit ``a841a31`` in
the working build folder, with the closure stage keeping the placement
padding.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Clusters (cells, um2)
     - Band 2 / band 1 (um)
     - Global route, repaired
     - Routed setup, hold
     - Floorplan check
   * - 23 (release 1.1)
     - none
     - 0
     - 340.8 / 191.4
     - -1.489, -0.049 (111 congestion markers)
     - +0.088, +0.100
     - host strip 60.0% (over its limit by the check that counts it since this release)
   * - 25, trial 1
     - first plan: 90 um beside the replica banks, 300 um in the lanes, nearest register's clock
     - 119 (2,142, 19,952)
     - 347.7 / 184.5
     - -1.363, -0.164 (946)
     - -0.344, +0.094
     - not judged
   * - 26, trial 2
     - reviewed plan (rows Q1 to Q5): 70 um, met1 reach, rounded-up counts, two exclusive-ors
     - 211 (4,220, 39,072)
     - 347.7 / 184.5
     - -2.404, -1.275 (4,952)
     - stopped before detailed routing
     - host strip 60.4%
   * - 27, trial 3
     - band 2 at release 1.1's height, host strip at 59.5%
     - 201 (4,020, 37,221)
     - 340.8 / 191.4
     - -2.324, -0.054 (6,272)
     - +0.110, +0.102
     - lanes 15 to 19 at 60.7%, north-east zone 60.0%
   * - 28, trial 4
     - band 2 sized with its regions' clusters
     - 210 (4,200, 38,887)
     - 347.7 / 184.5
     - -1.766, -0.107 (182)
     - +0.120, +0.093
     - every region within its limit; row B gap 1 209 of 354 tracks
   * - 29
     - trial 4 with padding kept in closure (``a841a31``)
     - 210 (4,200, 38,887)
     - 347.7 / 184.5
     - -1.766, -0.107 (182)
     - +0.120, +0.093
     - as trial 4

Trial 1 missed setup on the lag-sum unit's magnitude path, whose cells were
split between band 2 beside LS2 and band 1 (a 0.62 pF net of the path crossed
500 um twice). Its spare flops had taken the nearest register's clock, which
put some under storage gates; review row Q5 changed that to the unit's root
gate or the free clock. Trial 2 was stopped after the repair at global
routing left -1.275 ns on the predictor's divider. Trial 3 kept band 2 at its
release 1.1 height and met timing, but the last lane group did not fit below
the host strip and the floorplan clamped its box silently, so the group
started at 60.7%. The floorplan now stops on such a shortfall, and band 2 is
sized with the clusters of its regions (trial 4). A first revision B ECO on
trial 3 failed its placement check on four repair cells of the closure stage
that abutted ``conb_1`` and ``o21ai_0`` cells, since closure did not set the
padding that the earlier stages set; run 29 adds it and came out with the
same figures.

The whole sign-off of run 29 (``signoff run signoff/etrk.toml --record``)
failed only ``electrical``, on one pin::

    FAIL  electrical   17 of 19 items passed, 693 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew16765/A 1.845 ns (at most 1.5)
    SIGNOFF FAIL etrk (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The closure stage had skipped its second round because setup and hold were
met, so a slew miss of the first round's rerouted wires stood. The round now
also runs while the extracted wires miss a slew or capacitance limit. Run 30
(the working tree after ``094ca1c``) found two such misses before round 1
and one before round 2, rerouted 16 nets in round 2, and ended with the same
setup and hold.

Run 29, ``make check-route``::

    ok       router_violations                    0
    ok       unrouted_nets                        0
    ok       antenna_violations                   0
    ok       slack_setup_func_ss_100C_1v60        0.120 ns
    ok       slack_hold_func_ff_n40C_1v95         0.095 ns
    check_route: 0 failing

Cost of the spares against run 23 (routed DEFs; cells without taps, fill,
decap and SRAMs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 29
   * - Design cells
     - 97,185
     - 96,884
   * - Spare cells
     - 0
     - 4,200 (38,887 um2)
   * - Hold cells
     - 751
     - 941
   * - Setup at ss, hold at ff (extracted)
     - +0.088, +0.100
     - +0.120, +0.095
   * - Row B gap 1, wires over tracks
     - 153 / 354
     - 209 / 354 (listed)

On run 30, ``make scan-sim`` shifted all 16 chains (1,489 cycles, chain 0
of 529 ``hclk`` flops with the host strip's 12 spares), ``make xcheck``
found no unknown control output, ``make equiv-final`` on the routed netlist
gave EQUIVALENT, and ``make idle-power`` gave::

    idle_power_mw 4.899
    sustained_power_mw 60.296
    idle_ratio_pct 8.1

against 4.336 of 59.381 mW (7.3%) in run 23. The sign-off of run 29 measured
clock network power 20.2 mW (run 23: 20.1 mW) and block power 155.6 mW
(154.0 mW).

Revision C's stage, first attempt
---------------------------------

On revision B's ECO of trial 3, the revision C stage (``make revc``) took its
gates from a synthesis of the patched RTL built from the spare kinds alone:
the cone script changed 14 points, and 108 spare gates were bound, 22 gates of
the old cones kept in place and 350 connections changed. Holding every other
net as special wiring, the router left 2,481 violations on the changed nets,
since the pins of spares that no wire had reached were covered by the wires
of neighbours; freeing 568 neighbouring nets within 1 um of the rewired cells
did not change that. The fallback that routes with the neighbours free still
had 813 violations after 17 minutes and was stopped. The stage has not run
to the end on any base, and no figure of revision C exists yet.
