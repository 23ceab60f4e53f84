Release run: make signoff on a clean checkout
=============================================

Commit ``819e26c`` holds revision B's sign-off rows, the frozen table with
the ports kept, the router's repair option moved into the options file, and
the scan and idle-power benches in the simulator. It was cloned beside the
working checkout, so that the locked limits are found and the lock check is
compared, with ``build/`` linked to a new, empty folder. ``make gds views
check-route`` built revision A first (run 18), ``make eco`` and its checks
built revision B on it (run 19), and ``make signoff`` then ran the whole
sign-off of both revisions with the project's checks between them. Layout
stages ran with eight threads.

Both databases came out byte for byte as those of runs 16 and 17: the routed
DEF of revision A and the ECO's DEF have the same checksums, so the layout
scripts gave the same result after the repair option moved.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3654 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS etrk: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 905 s
    PASS  drc          3 of 3 items passed, 3365 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS etrk-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks in the same run:

::

    1461 cycles shifted, 0 of 16 chains failed
    SCAN PASS
    layout: BENCH PASS xcheck: 29119 clk_sample and 22750 hclk edges checked, 0 unknown control outputs
    idle_power_mw 4.336
    sustained_power_mw 59.381
    idle_ratio_pct 7.3
    idle power PASS against 15%

For revision B, ``make eco-check-route`` reported 0 failing checks,
``make eco-equiv`` gave ``EQUIVALENT (exit 0)``, and ``make eco-checks``
shifted all 16 chains (1,470 cycles) and passed the four-state run on the
RTL, the synthesized and the layout's netlist. Revision B's idle power and
hand-off views, which ``make signoff`` does not build, came from::

    make idle-power BUILD=build/revb CHECKS=build/revb/checks \
        POWER_RTL=build/revb/rtl.f POWER_BENCH=build/revb/bench.f POWER_RUN=revb_workload \
        -o build/revb/6_final.odb -o $PWD/build/revb/6_final.odb
    make views BUILD=build/revb -o build/revb/6_final.gds -o $PWD/build/revb/6_final.gds \
        -o build/revb/6_final.odb

The first gave 4.321 mW idle against 57.285 mW, 7.5%, and the second wrote
every view of both modes and corners.

Figures
-------

.. list-table:: Whole sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - A (``etrk``)
     - B (``etrk-eco``)
   * - Setup slack, func at ss
     - +0.0874 ns
     - +0.0694 ns
   * - Hold slack, ff
     - +0.0996 ns
     - +0.0995 ns
   * - Shift mode setup at ss
     - +1.112 ns
     - +1.095 ns
   * - Clock slew
     - 124.9 ps
     - 130.4 ps
   * - Port register from the mean arrival
     - 0.286 ns
     - 0.282 ns
   * - clk_sample insertion at ss, arrival spread
     - 5.03 ns, 0.72 ns
     - 5.03 ns, 0.71 ns
   * - IR drop
     - 0.446% (8.0 mV)
     - 0.445% (8.0 mV)
   * - Power at the workload
     - 154.0 mW
     - 152.2 mW
   * - Placed cells
     - 97,185
     - 97,334
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Lines, branches
     - 98.3%, 97.7%
     - 98.3%, 97.6%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

Revision A's figures equal those of run 16 (record ``012-signoff-b8c2829.rst``)
to the last digit, and revision B's those of run 17 with ``--record``
(record ``010-revb-eco.rst``).

Timing of the run
-----------------

The layout of revision A took 40 minutes to GDS, views and route check, the
ECO and its checks about 20 minutes, and ``make signoff`` 2 hours 11 minutes, of which
revision A's sign-off took 61 minutes and revision B's 56 minutes.

What was not run
----------------

``make ci`` ran on a clean checkout of ``1b6919b`` (documents only after
``819e26c``) with a copy of this run's build folder: 13 of 13 steps passed.
A CI run from an empty build folder was not repeated after the benches moved
to the simulator. DRC density is not checked by the sign-off configuration.
