Release 1.1 run: make signoff on a clean checkout
=================================================

Commit ``cbafb61`` holds the release 1.1 goals in both sign-off
configurations, the pending list with each missed goal's released figure,
best attempt and limit, revision B's ECO repair rounds, and the flow without
the clock trial scripts. The sign-off record (``runs/signoff.csv``) is that of
runs 21 and 22 (commit ``b6ce54a``): nothing that the sign-off judges changed
after ``3364b64`` (the pending reasons were reworded, their items are the
same), so no new record was written. The commit was cloned beside the
working checkout, so that the locked limits are found and the lock check is
compared, with ``build/`` linked to a new, empty folder under the cache, and
``make signoff`` ran there once, from 07:49 to 10:40 UTC on 2026-12-23
(2 hours 51 minutes, 10,251 s). Layout stages ran with eight threads.

Both databases came out byte for byte as those judged in runs 21 and 22:
revision A's routed DEF (``5_route.def`` and ``6_final.def``) and hand-off
LEF have the checksums of release 1.0's layout (runs 18 and 21), and revision
B's ECO DEF that of the ECO with repair rounds judged in run 22 (compared
with the build folder of those runs).
The sign-off therefore judged the same layouts as runs 21 and 22, and every
figure it recorded equals theirs.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Synthesis to revision A's GDS (``make gds``)
     - 08:13:52
     - 97,185 cells routed; router DRC 0
   * - Revision A's hand-off views (``make views``), one session a corner
     - 08:16:14
     - all 11 views written
   * - Revision A's route check (``make check-route``)
     - 08:18:20
     - 0 failing; func setup at ss +0.088 ns, hold at ff +0.100 ns
   * - Revision A's whole sign-off (``signoff run signoff/etrk.toml``)
     - 09:11:11
     - ``SIGNOFF OPEN etrk (not signed off)``, see below
   * - Revision A's project checks (``make checks``)
     - 09:19:58
     - scan shift 16 of 16 chains (1,461 cycles), four-state run on RTL,
       synthesized and layout netlists, idle power 4.336 of 59.381 mW, 7.3%
   * - Revision B's ECO (``make eco``)
     - 09:34:26
     - 218 cells added, 0 moved, of 250; 2 start cells resized in place
   * - Revision B's route check, equivalence, scan and four-state
       (``make eco-check-route eco-equiv eco-checks``)
     - before 09:46:50
     - 0 failing (func setup at ss +0.099 ns, hold at ff +0.099 ns);
       ``EQUIVALENT (exit 0)``; 16 of 16 chains (1,470 cycles); four-state
       passed on the three netlists
   * - Revision B's idle power (``make eco-idle-power``)
     - 09:46:50
     - 4.321 of 57.285 mW, 7.5%
   * - Revision B's hand-off views (``make eco-views``)
     - 09:48:55
     - all 11 views written
   * - Revision B's whole sign-off (``signoff run signoff/etrk-eco.toml``)
     - 10:40:24
     - ``SIGNOFF OPEN etrk-eco (not signed off)``, see below

Revision B's repair rounds read, on the extracted routes: round 1 setup
+0.0701 ns before repair; its repair resized one buffer (``buf_16`` to
``buf_12``) and round 2 then read -0.0363 ns; round 2's repair resized one
full adder (``fa_1`` to ``fa_2``) and round 3 read +0.0987 ns, against the
base's +0.088 ns. The round that lost slack is kept, as in run 22.

Verdicts
--------

Each run's lines as printed, but for the reason that each ``fail`` line quotes
from the pending list, which is cut here to ``...``.

Revision A:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  bench        15 of 15 items passed, 68 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  structure    7 of 7 items passed, 156 s
    PASS  placement    4 of 4 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  crossings    8 of 8 items passed, 396 s
    PASS  macros       15 of 15 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  antenna      1 of 1 items passed, 473 s
    PASS  mutants      2 of 2 items passed, 475 s
    PASS  parasitics   3 of 3 items passed, 492 s
    PASS  electrical   19 of 19 items passed, 493 s
    PASS  slack        45 of 45 items passed, 507 s
    PASS  corners      12 of 12 items passed, 517 s
    PASS  gatesim      22 of 22 items passed, 802 s
    PASS  exceptions   3 of 3 items passed, 868 s
    PASS  clocks       16 of 16 items passed, 869 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  sdc          23 of 23 items passed, 872 s
    PASS  power        4 of 4 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1205 s
    PASS  routing      5 of 5 items passed, 1291 s
    PASS  rtl          7 of 7 items passed, 1448 s
    PASS  lvs          12 of 12 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 3165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 10 items passed, 0 s
            fail clock_latency_ns: 5.0287 (at most 3) [open: ...]
            fail clock_skew_ns: 0.71944 (at most 0.3) [open: ...]
            fail clock_power_mw: 20.066 (at most 15) [open: ...]
            fail power_mw: 154.05 (at most 150) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN etrk (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Revision B:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  bench        16 of 16 items passed, 39 s
    PASS  structure    7 of 7 items passed, 191 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  placement    4 of 4 items passed, 409 s
    PASS  crossings    8 of 8 items passed, 425 s
    PASS  macros       15 of 15 items passed, 427 s
    PASS  antenna      1 of 1 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 474 s
    PASS  electrical   19 of 19 items passed, 476 s
    PASS  slack        45 of 45 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  corners      12 of 12 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 771 s
    PASS  exceptions   3 of 3 items passed, 845 s
    PASS  constrained  19 of 19 items passed, 859 s
    PASS  clocks       16 of 16 items passed, 863 s
    PASS  sdc          23 of 23 items passed, 871 s
    PASS  frozen       7 of 7 items passed, 942 s
    PASS  power        4 of 4 items passed, 1115 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  routing      5 of 5 items passed, 1356 s
    PASS  rtl          7 of 7 items passed, 1539 s
    PASS  lvs          12 of 12 items passed, 1995 s
    PASS  drc          3 of 3 items passed, 3061 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 11 items passed, 0 s
            fail clock_latency_ns: 5.0336 (at most 3) [open: ...]
            fail clock_skew_ns: 0.71194 (at most 0.3) [open: ...]
            fail clock_power_mw: 19.634 (at most 15) [open: ...]
            fail power_mw: 152.23 (at most 150) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN etrk-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Only the four goal items are open in each run, each on the pending list:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - A (run 23)
     - B (run 24)
   * - ``clock_latency_ns``, mean ``clk_sample`` insertion at ss
     - at most 3.0 ns
     - 5.0287 ns
     - 5.0336 ns
   * - ``clock_skew_ns``, register arrival spread at ss
     - at most 0.3 ns
     - 0.7194 ns
     - 0.7119 ns
   * - ``clock_power_mw``, clock network at the workload
     - at most 15.0 mW
     - 20.07 mW
     - 19.63 mW
   * - ``power_mw``, block at the workload
     - at most 150.0 mW
     - 154.05 mW
     - 152.23 mW

Every other item of each run passed or had nothing to judge (not
applicable, with the reason the sign-off printed: revision A's
configuration freezes nothing, neither lists a rebuilt view or a fault, and
no macro is a hardened block). The lock check passed (3 of 3 items for ``etrk``, 2 of 2 for
``etrk-eco``), and so did the record check against ``runs/signoff.csv``
(18 of 18 items for ``etrk``, 19 of 19 for ``etrk-eco``).

Against runs 21 and 22
----------------------

Runs 21 and 22 ran from the working checkout, where the record check was
not applicable (they wrote the record); here it was compared and passed,
which is the one passed check more in each verdict line. No figure differs: setup +0.0874 and +0.0994 ns at ss, hold +0.0996 and
+0.0995 ns at ff, clock slew 124.9 and 130.4 ps at typical, port register
0.286 and 0.282 ns from the mean arrival, IR drop 0.45% (8.0 mV) on both,
DRC 0 on both, mutants 29 of 30 and 16 of 20 in control on both, for A and B
as in runs 21 and 22. Idle power (7.3% and 7.5%) and the scan and four-state
results equal those of release 1.0's run.

The release run took 2 hours 51 minutes, against 40 minutes of layout and
2 hours 11 minutes after it in release 1.0's run: the layout stages took 29
minutes here, and ``make signoff`` now also builds revision B's idle power
and hand-off views (about 10 minutes).

Open items of release 1.1 are listed in the README (Status and the release
1.1 section): the four goals above; five surviving mutants of the
sign-off's draw; the route check under 1 ps more optimistic than the
sign-off; SRAM figures on typical-only views; DRC density not checked; the
ECO round whose repair loses slack before a later round makes it up; scan
chain 3 nine flops longer after the ECO.

