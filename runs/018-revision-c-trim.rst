Revision C's third attempt, revision B's electrical fix and the release records
==============================================================================

Runs 34 to 39 ran in the build folder of runs 31 to 33 on this machine, with
eight layout threads. Revision A's layout is run 31's (commit ``d1dbd58``),
whose flow files are unchanged since; revision B was rebuilt (run 35) and
revision C's stage run anew (run 36). The commits are named at each run.

Revision B: the electrical item (runs 34 and 35)
-------------------------------------------------

Run 34, ``signoff run signoff/etrk-eco.toml --only
slack,electrical,routing,antenna`` on run 32's layout (commit ``85d46d3``),
before revision C was routed again on it::

    PASS  antenna      1 of 1 items passed, 452 s
    FAIL  electrical   15 of 19 items passed, 865 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer11337/A 1.882 ns (at most 1.5), rebuffer11336/Y 1.875 ns (at most 1.497)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer11336/Y 454.9 fF (at most 360.7)
            fail slew/shift/ss_100C_1v60: 2 pins over; worst rebuffer11337/A 1.882 ns (at most 1.5), rebuffer11336/Y 1.875 ns (at most 1.497)
            fail capacitance/shift/ss_100C_1v60: 1 pins over; worst rebuffer11336/Y 454.9 fF (at most 360.7)
    PASS  slack        45 of 45 items passed, 867 s
    PASS  routing      5 of 5 items passed, 1177 s

The net ``net11320`` joins a repair inverter of revision A at x 290 um to
the next at x 1,059 um, across the sequencer rows. Revision A routes it in
830 um, mostly on met5; revision B's ECO route moved it to make way and
left it 2,007 um long (1,200 um on met5, 568 um on met4). Run 32's own
checks had not timed slew or load. The revision B stage now ends with an
electrical round (``flow/eco.tcl``): each net over a slew or load limit on
the extracted routes is routed again alone, then buffered if it still
breaks one, and the stage fails if one is left or setup or hold fall short
of the targets. The route check reports the violations that its timer
reads per scene, and the metal-only stage compares its own with revision
B's.

Run 35, ``make build/revb-new/6_final.gds ECO=build/revb-new`` on commit
``4031890``, then moved to ``build/revb``: the same 224 cells added, 0
moved, 1 resized in place and the same edits as run 32; repair round 2 read
+0.1325 ns; electrical round 1 found ``net11320`` alone and routed it again,
after which no net broke a limit and setup read +0.1274 ns. Its checks,
with the same commit:

- ``make eco-check-route``: 0 failing; setup +0.127 ns (func, ss), +0.968 ns
  (shift, ss), hold +0.096 ns (ff), no slew or load violation in the route
  check's timer.
- ``signoff run signoff/etrk-eco.toml --only electrical,frozen``: electrical
  19 of 19 items passed, frozen 7 of 7.
- ``make eco-equiv``: EQUIVALENT in 52 s. ``make eco-checks``: scan shift 16
  of 16 chains in 1,497 cycles, four-state run with no unknown control
  output on the RTL, synthesized and layout netlists. ``make
  eco-idle-power``: 4.884 of 58.231 mW, 8.4%. ``make eco-views``: the 11
  hand-off views.

Revision A's route check reads no slew or load violation (run 31's layout,
``func`` at ss on the largest RC).

Revision C: the trim and the access count
-----------------------------------------

The edited nets keep their wiring, trimmed (``scripts/trim_wires.py``); on
run 35: 26 nets edited, 15 trimmed, 5 left with fewer than two wired pins
and so routed anew, 6 new; ``_010850_`` keeps 488 of its 502 elements
after losing three pins; the trim check passed every net
(``build/revc/eco_metal_trim.rpt``). The trim is written back by the route
session between the incremental global route's start and end.

The free via positions of the 35 pins that the patch connects
(``scripts/access_points.py``), under the wiring that each way holds: in the
held and near ways the outputs of the spare NANDs ``spare_129_nand2_1_0``
and ``spare_129_nand2_1_1`` keep 7 of 15,390 positions each, since six met1
wires of held nets cross the cells; every other pin keeps at least 238. No
pin had none, so no way was skipped. In the free way the least is 11,081 on
those two outputs.

Revision C: the route
---------------------

Trials on run 32's revision B, commit ``14a32fa`` with the sessions run one
at a time, and run 36 on run 35's revision B:

.. list-table::
   :header-rows: 1

   * - Way
     - Trials on run 32
     - Run 36 on run 35
   * - held
     - 502 markers after one start (the router reports 5 pins walled in by
       held wiring, ``u_sequencer.opening``'s register output among them);
       430 between two edited nets, 72 between an edited and a held net
     - 593 markers, 103 s; 482 between two edited nets, 109 between an edited and a held net
   * - near (215 nets free)
     - 406 markers
     - 588 markers, 113 s; 583 between two edited or freed nets
   * - free (98,226 nets free)
     - 0 markers, 0 wiring faults, 0 antenna violations after 1,358 s of
       routing (iteration 53), 1,318 other nets moved; spliced and timed:
       setup +0.038 ns at ss (goal +0.087 ns), hold +0.096 ns at ff, 4
       slew and 2 load violations at ss against revision B's 2 and 1
     - 5 markers (shorts on met2 and met3 between moved nets at x 723 to 725 um, y 644 to 648 um) and 47 antenna violations after 1,656 s (64 iterations, the router's most); 1,469 other nets moved; no antenna round, since markers were left; spliced and timed: setup +0.058 ns at ss, hold +0.096 ns at ff, no slew or load violation
   * - free, edited nets first within a length bound
     - 0 markers, 11 antenna violations; the antenna round's trial gave 75
       and 1 marker and was taken back; held and near gave 600 and 690
       on run 35 before that run was stopped; the bound was taken out
     - not run

The free way's timing miss is the edited nets' detours: the worst path
runs from ``owner_length[3]`` through ``_100773_``, ``_100781_`` and the
adder ``eco_273`` into ``owner_refined[23]``, which the edit step had
timed at +0.127 ns on placement estimates. The free way routed
``u_sequencer.opening`` in 419 um (45 um before), ``revc_opening_n`` in
307 um, ``owner_length[2]`` and ``[3]`` in 235 and 237 um (64 and 103 um
before). The new slew violation is ``net16039`` (``load_slew16900`` to
``eco_103``), a net of revision B that the free way moved.

Run 36, ``make build/revc/6_final.gds`` on commit ``91cbaea`` (2,152 s in
all): the edits expect +0.113 ns at ss on run 35 (+0.127 ns on run 32,
whose setup was 6 ps better). No way closed, so this third attempt leaves
revision C's route a listed miss. The stage kept the free way's layout,
which has no wiring fault and the fewest markers (``build/revc/
eco_metal_attempts.txt``), and said so in its log; its final checks read
5 router violations and 47 antenna violations, no wiring fault and no
unrouted net, and every held net byte for byte as in revision B. Those and
the setup goal stand in ``signoff/pending`` as ``etrk-revc`` rows. The same
inputs gave run 32's trial 0 markers and 0 antenna violations and run 35's
5 and 47: the free way moves some 1,400 nets, and one rerouted net of
revision B (``net11320``) is enough to send the router elsewhere.

A second run of the free way's session on the same commit and inputs, in a
folder of its own and started three minutes after run 36's free way, beside
it, gave the same violation count after each of its 76 reported iterations
and the same routed DEF (sha256 ``3e1aabb6d8cf...``): at eight threads the
route repeats, load or not.

Revision C's checks on run 36's layout, commit ``fca0b40`` with the build
folder as it stood (``make -k revc-equiv revc-checks revc-idle-power
revc-views`` and ``make revc-picture``):

- Equivalence of the routed netlist with revision C's RTL: EQUIVALENT
  (exit 0).
- Four-state run: no unknown control output on the RTL, synthesized and
  layout netlists.
- Scan shift: the first call failed, since ``revc-checks`` looked for
  revision C's own chain file, which a metal-only change never writes;
  with revision B's chains (``SCAN_CHAINS=build/revb/scan_chains.txt``, now
  in ``revc-checks``), 16 of 16 chains in 1,497 cycles.
- Idle power: 4.882 of 53.791 mW, 9.1%, against 15%.
- Hand-off views: not written. The layout tool's extraction stops on the
  five shorts (``RCX-0577: 7 faults of the layout; no parasitics are
  kept``), so revision C has no timing views; a listed miss with its
  route.
- ``doc/revc_changes.png`` and its three close-ups draw the 26 edited
  nets' wiring by layer and the 20 rewired cells.
- The route check of the spliced layout is the stage's own timing step
  (``build/revc/route_checks.log``): 5 router violations and 47 antenna
  violations, which fail; setup +0.058 ns (func, ss), +0.937 ns (shift,
  ss), hold +0.096 ns (ff), no slew or load violation.

The window of the crowding
--------------------------

``scripts/window_tracks.py`` on x 700 to 760 um, y 520 to 650 um: tracks in
each layer's direction, the share that signal wire and the grid take, and
the wire across the direction.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Revision A (run 31)
     - Revision B (run 35)
     - Revision C (run 36)
   * - met1 (H)
     - 383
     - 192.5 signal, 88.5 grid, 73.4%
     - 197.3 signal, 74.6%
     - 200.0 signal, 75.3%
   * - met2 (V)
     - 130
     - 67.1, 52.9%; 947 um across
     - 72.0, 56.7%; 1,361 um across
     - 71.4, 56.2%; 1,164 um across
   * - met3 (H)
     - 191
     - 174.2, 91.8%
     - 174.9, 92.2%
     - 176.1, 92.8%
   * - met4 (V)
     - 65
     - 36.9, 63.3%
     - 39.2, 66.9%
     - 42.8, 72.4%
   * - met5 (H)
     - 38
     - 24.4, 83.1%
     - 24.0, 82.0%
     - 24.2, 82.5%

met3 is all but full there in the base, so any rerouted net of the
sequencer rows leaves the window or climbs to met5, which is also 80%
taken. A next base would hold placement in that window at half density, as
the floorplan's channels are held, and put spare cluster 129 outside it;
the base is not changed in this release.

The records (runs 37 to 39)
---------------------------

Each level's whole sign-off with ``--record`` on commit ``fca0b40``, on the
layouts above, one after another except where noted. Revision A (run 37)
ran alone. Revision B (run 38, eight cores) and revision C (four cores)
were started side by side at 06:57 UTC with a watchdog that stops C's run
if less than 3 GB of memory is left; it stopped C's first run at 07:24,
when B's timing and power items and C's together left 2 GB of 47. C's run
was started again at 07:36, beside B's DRC and LVS, and is run 39. The
sign-off's input hashes are in each ``report.json``; the files it reads
(configurations, pending list, RTL, bench, constraints, design
descriptions) are those of ``fca0b40`` in every run.

Run 37, ``signoff run signoff/etrk.toml --record -j 10``, 05:45 to 06:54
UTC (4,119 s, the DRC deck the last item)::

    OPEN  goals        6 of 10 items passed, 0 s
            fail clock_latency_ns: 4.7327 (at most 3)
            fail clock_skew_ns: 0.58514 (at most 0.3)
            fail clock_power_mw: 20.213 (at most 15)
            fail power_mw: 155.58 (at most 150)
    SIGNOFF OPEN etrk (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Run 38, ``signoff run signoff/etrk-eco.toml --record -j 8``, 06:57 to 07:58
UTC (3,626 s)::

    OPEN  goals        7 of 11 items passed, 0 s
            fail clock_latency_ns: 4.7401 (at most 3)
            fail clock_skew_ns: 0.59055 (at most 0.3)
            fail clock_power_mw: 19.813 (at most 15)
            fail power_mw: 153.8 (at most 150)
    SIGNOFF OPEN etrk-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Revision B's figures: setup +0.128 ns, hold +0.096 ns, 224 ECO cells,
electrical 19 of 19 and frozen 7 of 7 among the 29 checks passed.

Run 39, ``signoff run signoff/etrk-revc.toml --record -j 4``, 07:36 to 08:34
UTC::

    OPEN  antenna      0 of 1 items passed, 526 s
            fail nets: 47 nets break an antenna rule: _000967_ on met3 at load_slew13470/A (ratio 659.36, at most 400.00), ...
    PASS  frozen       6 of 6 items passed, 867 s
    OPEN  lvs          11 of 12 items passed, 2109 s
            fail shorts: 2 shorts: u_sequencer.g_entry[7].stored[36] ... with u_sequencer.g_held[0].stored[70] ...
    OPEN  routing      3 of 6 items passed, 2461 s
            fail rules/Short/met2: 7 ...; fail rules/Short/met3: 7 ...; fail shorts: 5 shorts ...
    FAIL  drc          3 of 4 items passed, 3396 s
            fail pending/*: nothing fails under the pending row etrk-revc:drc:*: remove the row
    FAIL  goals        7 of 12 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row etrk*:goals:power_mw: remove the row
            fail clock_latency_ns: 4.7651 (at most 3)
            fail clock_skew_ns: 0.61317 (at most 0.3)
            fail clock_power_mw: 18.957 (at most 15)
            fail setup_slack_ns: 0.058061 (at least 0.087)
    SIGNOFF FAIL etrk-revc (not signed off): 25 passed; failed: drc, goals; open: routing, antenna, lvs; not applicable: rebuilt, levels, faults, record

Revision C fails on two pending rows that nothing fails under: the kit's
DRC deck finds nothing in revision C's GDS (the five shorts are between
wires of different nets, which the deck does not know apart), and its block
power, 149.5 mW, meets the 150 mW goal that ``etrk*:goals:power_mw`` covers
for A and B. Every other failing item is under its ``etrk-revc`` row: 47
antenna violations, 2 LVS shorts, the router's 5 shorts, setup +0.058 ns.
After the run the pending list was narrowed (``etrk-revc:drc:*`` dropped,
the power row limited to ``etrk`` and ``etrk-eco``); no sign-off of revision
C was run with the narrowed list, so its recorded verdict stays SIGNOFF
FAIL.

The cost of the spares, revision A of run 37 against release 1.1's run 23
(the sign-off's figures; cells counted from the routed DEFs without taps,
fill, decap, SRAMs and spares):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (release 1.1)
     - Run 37 (release 1.2)
   * - Design cells
     - 97,185
     - 96,888
   * - Spare cells
     - 0
     - 4,200 (38,887 um2)
   * - Cell area (sign-off)
     - 1,101,430 um2
     - 1,127,300 um2 (+2.3%)
   * - Setup at ss, hold at ff
     - +0.087, +0.100 ns
     - +0.121, +0.095 ns
   * - Hold cells
     - 751
     - 943
   * - Clock network power
     - 20.1 mW
     - 20.2 mW
   * - Block power
     - 154.0 mW
     - 155.6 mW
   * - Idle power (``make idle-power``)
     - 4.336 of 59.381 mW, 7.3%
     - 4.899 of 60.296 mW, 8.1% (run 30, the same layout)

The four release 1.1 goals, revision A of run 37: mean ``clk_sample``
insertion at ss 4.73 ns (goal 3.0 ns; release 1.1 5.03 ns), register
arrival spread 0.585 ns (0.3 ns; 0.72 ns), clock network power 20.2 mW
(15.0 mW; 20.1 mW), block power 155.6 mW (150.0 mW; 154.0 mW).
Revision B of run 38: 4.74 ns, 0.591 ns, 19.8 mW and 153.8 mW (release
1.1: 5.03 ns, 0.71 ns, 19.6 mW, 152.2 mW).
Revision C of run 39: 4.77 ns, 0.613 ns, 19.0 mW and 149.5 mW (the last
meets its goal).

Step times
----------

Measured in this folder, with eight layout threads (the release run from an
empty folder was not taken):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - Revision A from synthesis to GDS, views, route check and checks
     - about 55 min
     - run 31 (35 min from the floorplan), release 1.1's run 23 (synthesis
       to GDS 24 min on the base without spares)
   * - Revision B's synthesis and ECO to GDS
     - 37 min
     - run 35, 03:47 to 04:24 UTC
   * - Revision B's route check, equivalence, scan, four-state, idle power
       and views
     - 12 min
     - run 35
   * - Revision C's stage to GDS
     - 36 min (2,152 s)
     - run 36
   * - Revision C's checks
     - 15 min
     - run 36
   * - Revision A's whole sign-off
     - 69 min (4,119 s)
     - run 37
   * - Revision B's whole sign-off
     - 60 min (3,626 s)
     - run 38, beside C's runs
   * - Revision C's whole sign-off
     - 58 min (07:36 to 08:34 UTC)
     - run 39, beside B's DRC and LVS at first

Added up, ``make signoff`` from an empty folder takes about 2 h 35 min of
building and checks and 3 h 20 min of sign-offs one at a time, some 5 h 55
min in all. Two sign-offs side by side do not fit: B's timing and power
items with C's left 2 GB of 47, and the watchdog stopped C's first run. So
the release run needs a session that starts with it and does nothing else
for six hours; it was not started in this one, whose building work came
first.

