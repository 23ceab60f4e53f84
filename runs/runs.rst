Runs
====

Every run that decided something, in order. Slack figures are in ns, in
``func`` at the slow corner (ss, 100 C, 1.60 V) with derates, uncertainty and
scan flops, with ideal clocks before the clock tree, and on extracted
parasitics with the largest RC after routing. Hold is at the fast corner. The
idle-power runs are recorded in ``004-idle-power.rst``. ``signoff.csv`` is
written by the sign-off's ``--record`` option, on run 16 for revision A and
on run 17 for revision B, again on runs 21 and 22 with the same layout of
revision A and the repaired ECO of revision B, and later sign-offs hold
their main figures to it. Run 13 wrote the version before it. Cells are standard
cells without taps, fill and decap. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - 0856697
     - 24
     - detailed placement
     - 91,409
     - -0.094
     - -1.26
     - +0.195 (ideal)
     - not routed
     - not routed
     - 5.31
     - ``001-first-count.rst``
   * - 2
     - 5158cca
     - 20
     - detailed placement
     - 86,747
     - +0.287
     - 0.00
     - not read
     - not routed
     - not routed
     - 5.31
     - ``002-twenty-lanes.rst``
   * - 3 to 11
     - 7d89eda
     - 20
     - detailed route, GDS
     - about 96,000
     - -0.270 to -0.601
     - -1.95 to -5.7
     - met
     - within full capacity
     - 0
     - 5.31
     - ``003-first-route.rst``
   * - 12
     - 1c1af66
     - 20
     - whole sign-off
     - not counted
     - -0.473 (sign-off)
     - -4.02
     - met
     - within full capacity
     - 5 (npc.2)
     - 5.31
     - ``005-first-signoff.rst``
   * - 13
     - ad52e50
     - 20
     - whole sign-off
     - 100,420
     - -0.151 (sign-off)
     - -1.37
     - +0.054
     - within full capacity
     - 1 (m4.7)
     - 5.31
     - ``006-signoff-ad52e50.rst``
   * - 14
     - f35ee96
     - 20
     - route check of run 13's layout
     - 100,420
     - -0.151 (route check)
     - not read
     - +0.053
     - not routed again
     - 1 (router's checker, met4 hole)
     - 5.31
     - ``007-correlation.rst``
   * - 15
     - 664ac06
     - 20
     - whole sign-off, frozen outline
     - 97,830
     - +0.127 (sign-off)
     - 0.00
     - +0.094
     - no overflow
     - 0
     - 5.05
     - ``008-frozen-outline.rst``, ``009-closure.rst``
   * - 16
     - b8c2829
     - 20
     - whole sign-off, SIGNOFF PASS
     - 97,185
     - +0.087 (sign-off)
     - 0.00
     - +0.100
     - no overflow
     - 0
     - 5.05
     - ``011-clock-clusters.rst``, ``012-signoff-b8c2829.rst``
   * - 17
     - 4c45887
     - 20
     - revision B ECO on the final base (``b8c2829``), whole sign-off with
       ``--record`` (``819e26c``), SIGNOFF PASS
     - 97,334
     - +0.069 (sign-off)
     - 0.00
     - +0.099
     - rerouted nets of the ECO only
     - 0 (router)
     - 5.05
     - ``010-revb-eco.rst``
   * - 18
     - 819e26c
     - 20
     - revision A from a clean checkout, ``make signoff``, SIGNOFF PASS
     - 97,185
     - +0.087 (sign-off)
     - 0.00
     - +0.100
     - no overflow
     - 0
     - 5.05
     - ``013-release.rst``
   * - 19
     - 819e26c
     - 20
     - revision B on run 18, ``make signoff``, SIGNOFF PASS
     - 97,334
     - +0.069 (sign-off)
     - 0.00
     - +0.099
     - rerouted nets of the ECO only
     - 0
     - 5.05
     - ``013-release.rst``
   * - 20
     - db4445f with development versions of the clock scripts
     - 20
     - scripted ``clk_sample`` tree (gate copies at the leaves, inverter trunk), routed and closed; no sign-off, idle power 30.4% on a like tree
     - 99,521
     - +0.361 (closing report)
     - 0.00
     - +0.088
     - no overflow
     - 0 (router)
     - 5.05
     - ``014-clock-structure.rst``
   * - 21
     - 3364b64 (working checkout)
     - 20
     - revision A on run 18's layout, whole sign-off with the 1.1 goals, SIGNOFF OPEN (goals)
     - 97,185
     - +0.087 (sign-off)
     - 0.00
     - +0.100
     - no overflow
     - 0
     - 5.05
     - ``014-clock-structure.rst``
   * - 22
     - 3364b64 (working checkout)
     - 20
     - revision B with the ECO's repair rounds on run 18's layout, whole sign-off with the 1.1 goals, SIGNOFF OPEN (goals)
     - 97,334
     - +0.099 (sign-off)
     - 0.00
     - +0.099
     - rerouted nets of the ECO only
     - 0
     - 5.05
     - ``014-clock-structure.rst``

   * - 23
     - cbafb61 (clean checkout beside the project, empty build folder)
     - 20
     - release 1.1 run, revision A: ``make signoff``, layout byte for byte that of runs 16 and 18, SIGNOFF OPEN (the four clock and power goals)
     - 97,185
     - +0.087 (sign-off)
     - 0.00
     - +0.100
     - no overflow
     - 0
     - 5.05
     - ``015-release-1.1.rst``
   * - 24
     - cbafb61 (same run)
     - 20
     - release 1.1 run, revision B: ``make eco`` with the repair rounds on run 23's layout, ECO DEF byte for byte that of run 22, SIGNOFF OPEN (the four clock and power goals)
     - 97,334
     - +0.099 (sign-off)
     - 0.00
     - +0.099
     - rerouted nets of the ECO only
     - 0
     - 5.05
     - ``015-release-1.1.rst``
   * - 25
     - 571bc30 (working tree)
     - 20
     - trial 1 with spare clusters (119): routed and closed
     - 98,477 + 2,142 spares
     - -0.344
     - -1.04
     - +0.094
     - 946 congestion markers at global route
     - 0 after mending, 1 wiring fault
     - 5.05
     - ``016-spare-cells.rst``
   * - 26
     - 7a7a63e (working tree)
     - 20
     - trial 2 (211 clusters): stopped after repair at global route
     - not routed
     - -1.275 (global route)
     - -1.60
     - +0.109 (global route)
     - 4,952 markers
     - not routed
     - 5.05
     - ``016-spare-cells.rst``
   * - 27
     - 7a7a63e (working tree)
     - 20
     - trial 3 (201 clusters, band 2 at release 1.1's height): routed and closed; lanes 15 to 19 at 60.7%
     - not counted + 4,020 spares
     - +0.110
     - 0.00
     - +0.102
     - 6,272 markers
     - 0
     - 5.05
     - ``016-spare-cells.rst``
   * - 28
     - a841a31 without the closure padding
     - 20
     - trial 4 (210 clusters, band 2 sized with its regions' clusters): routed and closed
     - not counted + 4,200 spares
     - +0.120
     - 0.00
     - +0.093
     - 182 markers
     - 0
     - 5.05
     - ``016-spare-cells.rst``
   * - 29
     - a841a31
     - 20
     - revision A with spare clusters: routed, closed, route check clean
     - 96,884 + 4,200 spares
     - +0.120
     - 0.00
     - +0.095
     - 182 markers
     - 0
     - 5.05
     - ``016-spare-cells.rst``
   * - 30
     - 094ca1c with the closure round on slew (working tree)
     - 20
     - revision A with spare clusters: closure's second round for one slew miss, routed and closed
     - not counted + 4,200 spares
     - +0.120
     - 0.00
     - +0.093
     - 182 markers
     - 0
     - 5.05
     - ``016-spare-cells.rst``
   * - 31
     - d1dbd58
     - 20
     - revision A with spare clusters, rebuilt from the floorplan in a new build folder: routed, closed, route check clean; the same figures as run 30
     - 4,200 spares beside the design's cells
     - +0.120
     - 0.00
     - +0.095
     - not counted
     - 0
     - 5.05
     - ``017-revision-c.rst``
   * - 32
     - d1dbd58
     - 20
     - revision B by its ECO on run 31: 224 cells added, 0 moved, 1 resized in place; route check clean
     - 224 added
     - +0.133
     - 0.00
     - +0.096
     - not counted
     - 0
     - 5.05
     - ``017-revision-c.rst``
   * - 33
     - d7bedb6, then b7fd5dd (antenna rounds)
     - 20
     - revision C's metal-only stage on run 32: timed +0.127 ns expected; no way of routing ended clean (held 399 and 488 markers, near 537, free 0 markers with 2 and 4 antenna violations)
     - 6 spares rewired
     - not routed
     - not routed
     - not routed
     - not counted
     - 0 markers, 4 antenna violations (free way)
     - 5.05
     - ``017-revision-c.rst``
   * - 34
     - 85d46d3
     - 20
     - revision B's slack, electrical, routing and antenna checks on run 32: electrical failed (net11320, 1.882 ns slew against 1.5 ns and 454.9 fF against 360.7 fF at ss), the rest passed
     - 224 added
     - +0.133
     - 0.00
     - +0.096
     - not counted
     - 0
     - 5.05
     - ``018-revision-c-trim.rst``
   * - 35
     - 4031890
     - 20
     - revision B rebuilt on run 31 with the electrical round: net11320 routed again alone; route check clean, electrical 19 of 19, frozen 7 of 7, equivalent, scan 16 of 16, four-state pass, idle 8.4%
     - 224 added
     - +0.127
     - 0.00
     - +0.096
     - not counted
     - 0
     - 5.05
     - ``018-revision-c-trim.rst``
   * - 36
     - 91cbaea
     - 20
     - revision C's third attempt, edited nets' wiring trimmed: held 593, near 588, free 5 shorts and 47 antenna violations (kept as a listed miss); a repeat of the free way gave the same DEF
     - 6 spares rewired
     - +0.058
     - 0.00
     - +0.096
     - not counted
     - 5 markers, 47 antenna violations
     - 5.05
     - ``018-revision-c-trim.rst``
   * - 37
     - fca0b40
     - 20
     - revision A's whole sign-off with --record on run 31's layout: SIGNOFF OPEN, 28 passed, open only the four 1.1 goals
     - 4,200 spares beside the design's cells
     - +0.121
     - 0.00
     - +0.095
     - not counted
     - 0
     - 5.05
     - ``018-revision-c-trim.rst``
   * - 38
     - fca0b40
     - 20
     - revision B's whole sign-off with --record on run 35's layout: SIGNOFF OPEN, 29 passed, open only the four 1.1 goals
     - 224 added
     - +0.128
     - 0.00
     - +0.096
     - not counted
     - 0
     - 5.05
     - ``018-revision-c-trim.rst``
   * - 39
     - fca0b40
     - 20
     - revision C's whole sign-off with --record on run 36's layout: SIGNOFF FAIL (two pending rows with nothing under them), routing, antenna, LVS open
     - 6 spares rewired
     - +0.058
     - 0.00
     - +0.096
     - not counted
     - 5 router shorts, 47 antenna violations
     - 5.05
     - ``018-revision-c-trim.rst``
   * - 40
     - 95ba4bc
     - 20
     - revision A rebuilt on a new machine (RTL of ec10b4b): the figures of run 31
     - 87,458 synthesized
     - +0.120
     - 0.00
     - +0.093
     - cleared
     - 0
     - 5.05
     - ``019-port-mends.rst``
   * - 41
     - 95ba4bc
     - 20
     - revision B on run 40
     - 224 added
     - +0.127
     - 0.00
     - +0.093
     - cleared
     - 0
     - 5.05
     - ``019-port-mends.rst``
   * - 42
     - 124c90b
     - 20
     - six port mends, prediction table with slot tags, before the cut mend
     - 91,070 synthesized
     - +0.123
     - 0.00
     - +0.095
     - cleared
     - 2 wiring faults
     - 5.05
     - ``019-port-mends.rst``
   * - 43
     - 2bbb270
     - 20
     - run 42 with the cut mend; synthesis kept its medium-effort build, band 1 177.6 um
     - 95,623 synthesized
     - not reached
     - 
     - 
     - 938 nets on 668 tracks
     - not routed
     - 5.05
     - ``019-port-mends.rst``
   * - 44
     - bea93bd
     - 20
     - prediction table by entry behind eight clock gates
     - 89,335 synthesized
     - -4.255 at global route
     - 
     - 
     - 16,207 after repair
     - not routed
     - 5.05
     - ``019-port-mends.rst``
   * - 45
     - trial, not committed
     - 20
     - run 44 with the predictor in a region beside its memories
     - 
     - not reached
     - 
     - 
     - 454% at the west end of band 1
     - not routed
     - 5.05
     - ``019-port-mends.rst``
   * - 46
     - trial, not committed
     - 20
     - prediction table by entry with load multiplexers
     - 95,363 synthesized
     - not reached
     - 
     - 
     - 1,302 nets on 975 tracks
     - not routed
     - 5.05
     - ``019-port-mends.rst``
   * - 47
     - trial, not committed
     - 20
     - run 44 with routability-driven global placement
     - 89,335 synthesized
     - not reached
     - 
     - 
     - as run 44
     - not routed
     - 5.05
     - ``019-port-mends.rst``
   * - 48
     - trial, not committed
     - 20
     - faults 1 to 5, two closure rounds
     - 87,818 synthesized
     - -1.140
     - -12.17
     - +0.090
     - 11,677 after repair, cleared
     - not counted
     - 5.05
     - ``019-port-mends.rst``
   * - 49
     - 03c4dc3
     - 20
     - run 48 with four closure rounds
     - 87,818 synthesized
     - -0.369
     - -1.45
     - +0.091
     - as run 48
     - 451 router violations, 12 wiring faults, 88 antenna violations
     - 5.05
     - ``019-port-mends.rst``
   * - 50
     - trial, not committed
     - 20
     - faults 4 and 5 alone (medium-effort build, band 1 177.6 um)
     - 92,377 synthesized
     - not reached
     - 
     - 
     - 12,138 after repair
     - stopped
     - 5.05
     - ``019-port-mends.rst``
   * - 51
     - 0365208
     - 20
     - faults 2 to 5: the layout of revision A with the port mends
     - 87,783 synthesized
     - +0.239
     - 0.00
     - +0.097
     - 7,672 after repair, cleared
     - 0 wiring faults
     - 5.05
     - ``019-port-mends.rst``
   * - 52
     - 0365208
     - 20
     - revision B on run 51
     - 270 added
     - +0.243
     - 0.00
     - +0.096
     - cleared
     - 0 wiring faults
     - 5.05
     - ``019-port-mends.rst``
   * - 53
     - f0e714a
     - 20
     - revision A's whole sign-off with --record on run 51: SIGNOFF FAIL on four items whose pending rows were written after it started
     - 87,783 synthesized
     - +0.239
     - 0.00
     - +0.098
     - cleared
     - 0 markers
     - 5.05
     - ``019-port-mends.rst``
   * - 54
     - c11b464
     - 20
     - revision A's whole sign-off with --record on run 51: SIGNOFF OPEN, 23 passed, open bench, coverage, mutants, gatesim, electrical, goals
     - 87,783 synthesized
     - +0.239
     - 0.00
     - +0.098
     - cleared
     - 0 markers
     - 5.05
     - ``019-port-mends.rst``
   * - 55
     - f8cfaa2
     - 20
     - revision B's whole sign-off with --record on run 52: SIGNOFF FAIL on its frozen list (an antenna diode the ECO removes) and the gate-level pending row's name, both mended after it; frozen 7 of 7 and gatesim open on its row in a rejudge
     - 270 added
     - +0.242
     - 0.00
     - +0.098
     - cleared
     - 0 markers
     - 5.05
     - ``019-port-mends.rst``
   * - 56
     - 581b0bd
     - 20
     - closure stage alone on run 51's routed database, with the rounds that route nets over a limit again alone; electrical 19 of 19, slack 45 of 45 and routing 5 of 5 in the sign-off
     - 87,783 synthesized
     - +0.240
     - 0.00
     - +0.098
     - cleared
     - 0 markers
     - 5.05
     - ``020-closure-electrical.rst``
   * - 57
     - trial on abe35a2 (uncommitted settings)
     - 20
     - global route, detailed route stopped; band 1 191.4 and 198.3 um
     - 90,324 synthesized (prototype)
     - 
     - 
     - 
     - 6,538 to 7,778 tracks over 115%
     - 1,779 at pass 4 (stopped)
     - 5.05
     - ``022-band-one.rst``
   * - 58
     - trial on abe35a2
     - 20
     - global route; predictor region over ST1
     - 90,324 (prototype)
     - 
     - 
     - 
     - 6,529; 5,657 to 7,716
     - 
     - 5.05
     - ``022-band-one.rst``
   * - 59
     - trial on abe35a2
     - 20
     - global route, detailed route stopped; row A reordered
     - 90,324 (prototype)
     - 
     - 
     - 
     - 6,186; 4,671 to 5,155
     - 2,685 at pass 3 (stopped)
     - 5.05
     - ``022-band-one.rst``
   * - 60
     - trial on abe35a2
     - 20
     - global route; 5 um halos toward the bands
     - 90,324 (prototype)
     - 
     - 
     - 
     - 8,830; 8,841
     - 
     - 5.05
     - ``022-band-one.rst``
   * - 61
     - trial on abe35a2
     - 20
     - global route; run 51's floorplan with the mends
     - 91,238
     - +0.504 (placement)
     - 
     - 
     - 18,329
     - 
     - 5.05
     - ``022-band-one.rst``
   * - 62
     - trial on 5caf177
     - 20
     - global route; faults 1 and 6 alone
     - 89,581
     - 
     - 
     - 
     - 7,192 to 9,217
     - 
     - 5.05
     - ``022-band-one.rst``
   * - 63
     - trial on abe35a2
     - 20
     - global route; band 1 212.1 um; row A reordered at 205.2 um
     - 91,238
     - 
     - 
     - 
     - 12,833 to 13,251; 7,529
     - 
     - 5.05
     - ``022-band-one.rst``
   * - 64
     - trial on abe35a2
     - 20
     - detailed route stopped; one site of padding
     - 91,238
     - 
     - 
     - 
     - 6,574 to 6,604
     - 205 after pass 9 (stopped)
     - 5.05
     - ``022-band-one.rst``
   * - 65
     - trial on abe35a2
     - 20
     - closure; two sites of padding on four units
     - 91,238
     - -0.425
     - -2.146
     - +0.092
     - 5,256 to 5,130
     - 0 router, 2 wiring faults
     - 5.05
     - ``022-band-one.rst``
   * - 66
     - 1c3942d
     - 20
     - detailed route stopped; reset mux beside the root
     - 91,238
     - -2.067 (global route)
     - -62.2
     - 
     - 6,332 to 8,450
     - 223 at pass 10 (stopped)
     - 5.05
     - ``022-band-one.rst``
   * - 67
     - b306c3f
     - 20
     - closure; repeaters to the reset root
     - 91,238
     - -0.695
     - -1.098
     - +0.105
     - 6,198 to 6,706
     - 0 router
     - 5.05
     - ``022-band-one.rst``
   * - 68
     - 5d45ac2
     - 20
     - closure on run 67's route; revision A's layout
     - 91,238
     - +0.006
     - 0.00
     - +0.105
     - (run 67)
     - 0 router, 1 wiring fault (loop)
     - 5.05
     - ``022-band-one.rst``
   * - 69
     - 7990555
     - 20
     - revision A's whole sign-off with --record on run 68: SIGNOFF FAIL, 25 passed; failed gatesim (stale rows), rtl (the reader stopped on the kept predictions), clocks (spare flops' slew at typical), goals
     - 91,238 synthesized
     - +0.007
     - 0.00
     - +0.105
     - cleared
     - 0 markers
     - 5.05
     - ``022-band-one.rst``
   * - 70
     - 5acd914
     - 20
     - kept predictions as registers; run 68's flow
     - 91,238
     - +0.131
     - 0.00
     - +0.092
     - cleared
     - 0 router, 0 wiring faults
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 71
     - e7bf43e
     - 20
     - revision A's whole sign-off with --record on run 70: SIGNOFF FAIL, 27 passed; failed electrical (one trunk input of the scan enable's tree, 1.508 ns), open goals
     - 91,238 synthesized
     - +0.131
     - 0.00
     - +0.092
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 72
     - f7a5c7e
     - 20
     - revision B on run 70: setup margin 0.15 ns on global routes, then 0.05 ns, and a trial with the base's nets weighted in the first places
     - 254, 247 added
     - +0.145
     - 0.00
     - +0.092
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 73
     - 96d94ef
     - 20
     - repeaters from the fanout trees' roots to their trunks, at placement; the whole placement moved
     - 91,238
     - +0.114
     - 0.00
     - +0.090
     - cleared
     - 0 router, 0 wiring faults; gap 1 at 180 of 354 tracks
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 74
     - 96d94ef
     - 20
     - run 73 with sink clusters of at most 100 um; clock power 23.41 mW against 22.63 mW
     - 91,238
     - +0.106
     - 0.00
     - +0.092
     - cleared
     - 1 wiring fault
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 75
     - ea76488
     - 20
     - run 70's route; the closure places and routes the repeaters to the trunks first; revision A's layout
     - 91,238
     - +0.127
     - 0.00
     - +0.092
     - cleared
     - 0 router, 0 wiring faults
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 76
     - ea76488
     - 20
     - revision B on run 75
     - 242 added
     - +0.168
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 77
     - ea76488
     - 20
     - revision A's whole sign-off with --record on run 75: SIGNOFF OPEN, 28 passed, open goals
     - 91,238 synthesized
     - +0.1265
     - 0.00
     - +0.092
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 78
     - 95e182c
     - 20
     - revision B's whole sign-off with --record on run 76: SIGNOFF FAIL, 28 passed; failed electrical (port buffer of haddr[15]), open goals
     - 242 added
     - +0.168
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 79
     - 24fd564
     - 20
     - revision C's metal ECO on run 76: held and near ways skipped (no free access point), free way routed with no marker; superseded by run 83
     - 27 nets changed
     - +0.159
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 80
     - 95e182c
     - 20
     - run 75's placement, tree builder without clkbuf_16 below the root: 3,529 clock buffers, 22.49 mW clock power; not taken
     - 91,238
     - -0.435
     - -5.32
     - +0.090
     - cleared
     - not checked
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 81
     - cf2f7cd
     - 20
     - revision B on run 75, input ports read through their hold delay cells
     - 242 added
     - +0.136
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 82
     - cf2f7cd
     - 20
     - revision B's whole sign-off with --record on run 81: SIGNOFF OPEN, 29 passed, open goals
     - 242 added
     - +0.136
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 83
     - cf2f7cd
     - 20
     - revision C's metal ECO on run 81: held way 4 markers, near way setup +0.003 ns, free way taken
     - 27 nets changed
     - +0.125
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
   * - 84
     - 8dce463
     - 20
     - revision C's whole sign-off with --record on run 83: SIGNOFF OPEN, 29 passed, open goals
     - 27 nets changed
     - +0.1258
     - 0.00
     - +0.093
     - cleared
     - 0 markers
     - 5.05
     - ``023-mends-laid-out.rst``
