# etrk: burst delay and Doppler echo tracker

`etrk` is the echo tracker of a LEO MF-TDMA terminal modem. It predicts each
return burst's delay and Doppler from the state of its slot, searches 80 lags
around the predicted delay by correlating the preamble's echo with its
replica in 20 correlator lanes, refines the peak by parabolic interpolation
and an atan2 phase discriminator, extends the correlation over the stored
replica of the whole burst, and sends one measurement (delay, Doppler,
Doppler rate, quality) for every burst descriptor. It is one flat block on
sky130hd at 102.4 MHz with twelve SRAM macros, on the frozen outline of
2,658.3 x 1,898.6 um, taken to a routed GDS. Revision B, which adds pilot
blocks to a burst format, is a functional ECO of 218 cells on that layout
([doc/eco.rst](doc/eco.rst)).

**Release 1.1 is not signed off.** `make signoff` on a clean checkout of
commit `cbafb61` gave SIGNOFF OPEN for revision A (`etrk`) and revision B
(`etrk-eco`): four goals of the clock and power work are missed (mean
`clk_sample` insertion, register arrival spread, clock network power and
block power) and stand in [signoff/pending](signoff/pending). Every other
check passed, every limit of the specification among them, and the lock
check passed. Release 1.0, commit `819e26c`, is the last release with
SIGNOFF PASS for both revisions.

**Release 1.2 is not released.** It puts 210 clusters of spare cells (4,200
cells, 38,887 um2) into revision A's base layers, rebuilds revision B on
them and adds revision C, a metal-only ECO on revision B, whose route is a
listed miss after three attempts. Its three recorded sign-offs (runs 37 to
39 on commit `fca0b40`) are in [Release 1.2](#release-12); the release run
from an empty build folder was not taken.

**Port mends (not released; layout of run 51 from `0365208`, sign-off run 54 on `c11b464`).** Six faults at the ports were
found on legal input. Four are mended in the RTL (an opening behind an
unclaimed burst came one sample late, a dropped first-of-group burst cleared
its context out of descriptor order, an access in the first `hclk` cycles
after `hresetn` rose was dropped, and a read abandoned in a host reset could
answer the next read). Two mends pass the testbench but left the layout
unroutable and stand as unapplied patches in `patches/` with their cases as
listed misses: a window that claims its bank and is then cut still takes a
lane epoch, and a host write to a slot in flight changes that burst's
measurement. Revision A was laid out anew with the four mends (run 51),
revision B made again by its ECO on it (run 52), and revision C was not
rebuilt. See [Port mends](#port-mends).

The picture is run 51, each spare cell marked.

![layout](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, grid and clock
trees are derived in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are those of revision A in the release run of 1.1, `make signoff`
on a clean checkout of commit `cbafb61` (run 23, record
[runs/015-release-1.1.rst](runs/015-release-1.1.rst), run table
[runs/runs.rst](runs/runs.rst)), whose routed layout is byte for byte that
of release 1.0 (run 18, [runs/013-release.rst](runs/013-release.rst)) and of
run 16 ([runs/012-signoff-b8c2829.rst](runs/012-signoff-b8c2829.rst)), so
the figures equal 1.0's. Revision B's are in the release sections. This
table stays release 1.1's until a release run of 1.2 exists; release 1.2's
recorded figures (runs 37 to 39, with the spare cells) are in
[Release 1.2](#release-12).

| Target | Limit | Measured (run 23) | Status |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, extracted at the largest RC | >= 0 | +0.087 ns (func, ss 100 C 1.60 V) | met |
| Hold, every mode and corner | >= 0 | +0.100 ns (ff -40 C 1.95 V) | met |
| Shift mode, 25 MHz, setup and hold | >= 0 | +1.112 ns (ss), +0.100 ns (ff) | met |
| Port budgets, slew, capacitance, fanout | specification | met (electrical, sdc, constrained) | met |
| Clock slew at typical | <= 150 ps | 124.9 ps | met |
| Port register from the mean clock arrival | <= 0.5 ns | 0.286 ns | met |
| clk_sample mean insertion at ss (1.1 goal) | <= 3.0 ns | 5.03 ns | missed, pending |
| Register arrival spread at ss (1.1 goal) | <= 0.3 ns | 0.72 ns | missed, pending |
| Clock network power at the workload (1.1 goal) | <= 15.0 mW | 20.1 mW | missed, pending |
| Block power at the workload (1.1 goal) | <= 150.0 mW | 154.0 mW | missed, pending |
| Setup, func at ss (1.1 goal) | >= +0.087 ns | +0.087 ns | met |
| Sample throughput | 25.6 Msps | 25.6 Msps | met |
| Bursts lost in the sustained workload | 0 | 0 | met |
| Latency, last preamble sample to refined state | <= 80 cycles | 42 cycles | met |
| Static IR drop per rail, 6 mW per SRAM | <= 3% | 0.45% (8.0 mV) | met |
| Idle standard-cell power over sustained | <= 15% | 7.3% (4.34 of 59.38 mW, routed) | met |
| Routing, antennas, grid, placement, macros | clean | clean | met |
| DRC, LVS | clean | 0 markers; LVS clean | met |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | met |
| Testbench on the RTL, coverage | every run; 90% | 11 of 11 runs; lines 98.3%, branches 97.7% | met |
| Mutants | 85%; 70% in control | 29 of 30; 16 of 20 | met |
| Outline at RTL freeze, 55% starting utilization, 1.4 : 1 | 5,040,000 to 5,050,000 um2 | 2,658.3 x 1,898.6 um (5,047,018 um2), 54.5% starting | met |
| Region starting utilization | <= 60% (<= 50% beside the replicas) | 59.3% worst (row B opening); 49.5% beside the replicas | met |
| Pin edges, macro keep-outs, orientation, scan chains | specification | met (floorplan check) | met |
| Placed standard cells | about 85,000 | 91,156 placed, 97,185 routed (20 lanes) | see note |

The lane count was set to 20 from the first synthesis (91,409 placed cells
at 24 lanes, 86,747 at 20); pipelining the lanes for timing later added
about 5,000 cells.

## Status

The RTL is frozen (see the specification); its changes since the freeze are
the ready port's next-state logic (`runs/009-closure.rst`) and four of the
port mends ([Port mends](#port-mends), `runs/019-port-mends.rst`).
Release 1.0 is signed off: `make signoff` on a clean checkout of `819e26c`
beside the project (runs 18 and 19, record `runs/013-release.rst`) gave
SIGNOFF PASS for `etrk` and `etrk-eco`, with the lock check passing, and the
project's scan shift, four-state and idle-power checks passed on both. The
run records of the closure are `runs/008` (frozen-outline floorplan), `009`
(ready port, closure rounds, cells by kind, idle power), `011` (clock
clusters and slew), `012` (whole sign-off of revision A), `010` (revision
B's ECO and its recorded sign-off), `013` (release 1.0 run), `014` (clock
structure trials for release 1.1) and `015` (release 1.1 run).

Release 1.1 (a shallower and cheaper clock network on both revisions) was
made by `make signoff` on a clean checkout of `cbafb61` beside the project
(runs 23 and 24, record `runs/015-release-1.1.rst`). It is not signed off:
SIGNOFF OPEN for `etrk` and `etrk-eco`, with only the four clock and power
goals open, every other check passing and the lock check passing; the
project's scan shift, four-state and idle-power checks passed on both
revisions. What it holds beyond 1.0:

- Both sign-off configurations judge the 1.1 goals as `[[goal]]` entries:
  mean `clk_sample` insertion at ss 3.0 ns or less, register arrival spread
  0.3 ns or less, clock network power 15.0 mW or less, block power 150.0 mW
  or less, and setup +0.087 ns or more. The first four are missed and stand
  in `signoff/pending`, each with the released figure, the best of the
  three attempts and what limits it.
- Revision A keeps the 1.0 layout and clock tree. Eight clock structures
  were judged at the tree stage and one was routed (record
  `runs/014-clock-structure.rst`, and the clock structure review in
  `doc/design_review.rst`): a scripted inverter trunk with gate copies near
  the registers routed at 4.11 ns mean insertion (5.03 ns in 1.0) and +0.361
  ns of setup, but with gates at the leaves idle power measured 30.4%
  against the specification's 15%, and no scripted structure came under
  0.78 ns of spread. The trial scripts are not in the flow (the record names
  the commit that held them and the command); the flow builds the 1.0 tree.
- Revision B's ECO stage now repairs setup on its extracted routes: B's setup
  at ss is +0.099 ns by the route check, against the base's +0.088 ns (1.0:
  +0.070 ns), with 218 cells added, 0 moved and two start cells resized in
  place (`doc/eco.rst`).
- `make signoff` builds the hand-off views and the idle-power figure of both
  revisions (`make eco-views`, `make eco-idle-power`).
- `make eco-bench` and `make eco-cells` run in the team's simulator and
  synthesis tool (`tools/README.rst`).
- `make unit` (a CI step) runs the unit benches; a new peak-search bench with
  ties kills a mutant that the top-level benches let through, and the host
  unit bench, which had failed since the host interface took `test_mode`,
  passes again (`doc/verification.rst`).

Open:

- The four 1.1 clock and power goals above are missed (figures in the
  targets table and the release 1.1 section), so release 1.1 is not signed
  off. What limits them is in `runs/014-clock-structure.rst`:
  about eight stages from a west-edge pin to 18,591 registers at ss, unequal
  leaf loads, and idle power, which rises past its limit as gating moves
  toward the leaves.
- Five mutants of the sign-off's draw survive (one over all modules, four in
  control logic). Each is listed in `doc/verification.rst` with the reason
  that no port behaviour can tell it from the design.
- The flow's route check reads setup and hold under 1 ps more optimistic
  than the sign-off (+0.088 against +0.087 ns); the cause was not traced
  (record `012-signoff-b8c2829.rst`).
- Revision B's repair rounds keep a round that loses slack (the first
  round's repair took the extracted setup from +0.070 to -0.036 ns, and the
  second round's repair brought it to +0.099 ns); no round is taken back.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates.
- DRC density is not checked: the sign-off configuration leaves the kit's
  density rules off (`[decks] density`), and no run of them was made.
- Revision B's cell estimate (`make eco-cells`) gives the extension
  correlator -5 cells for its 6 new flops, inside the spread of -11 to +33
  cells between synthesis seeds, so only the ECO's own count of 181 cells
  from the patch measures the change (`doc/eco.rst`).
- Scan chain 3 is 9 flops longer than the others after the ECO.

## Release 1.0

Release 1.0 holds two revisions of the block. Its design, scripts and
sign-off records are those of commit `819e26c`, on which the release run
was made; later commits change documents only.

| Revision | Layout | Whole sign-off (`make signoff`, clean checkout of `819e26c`) | Records |
|---|---|---|---|
| A, the frozen RTL | `make route` (run 18, same DEF as run 16) | `SIGNOFF PASS etrk: 30 passed; not applicable: frozen, rebuilt, levels, faults` | `runs/012-signoff-b8c2829.rst`, `runs/013-release.rst` |
| B, pilot blocks (burst format 1) | `make eco` on revision A's routed database (run 19, same DEF as run 17) | `SIGNOFF PASS etrk-eco: 31 passed; not applicable: rebuilt, levels, faults` | `runs/010-revb-eco.rst`, `runs/013-release.rst` |

| Figure | A | B |
|---|---|---|
| Setup, func at ss | +0.087 ns | +0.069 ns |
| Hold, ff | +0.100 ns | +0.099 ns |
| Clock slew at typical | 124.9 ps | 130.4 ps |
| Port register from the mean arrival | 0.286 ns | 0.282 ns |
| IR drop | 0.45% (8.0 mV) | 0.45% (8.0 mV) |
| DRC, LVS | 0, clean | 0, clean |
| Idle power over sustained | 7.3% | 7.5% |
| Cells added and moved by the ECO | | 218 and 0, of 250 |

The hand-off views of both revisions (GDS, LEF, netlist, constraints of both
modes, and Liberty and SPEF at each corner) are built by `make views` and
`make views BUILD=build/revb`, and are described in
[doc/integration.rst](doc/integration.rst). The open items are those under
Status.

## Release 1.1

Release 1.1 is **not signed off**. Its design, scripts, pending list and
sign-off configurations are those of commit `cbafb61`, on which the release
run was made: `make signoff` on a clean checkout beside the project with an
empty build folder, 2 hours 51 minutes (runs 23 and 24, record
[runs/015-release-1.1.rst](runs/015-release-1.1.rst)). Later commits change
documents only. Both verdicts are SIGNOFF OPEN with only the four clock and
power goals open; every other check passed, every limit of the
specification among them, and the lock and record checks passed. The
sign-off record it was compared with is that of runs 21 and 22 (commit
`b6ce54a`). Release 1.0 (`819e26c`) is the last release with SIGNOFF PASS
for both revisions.

| Revision | Layout | Whole sign-off (`make signoff`, clean checkout of `cbafb61`) | Open |
|---|---|---|---|
| A, the frozen RTL | 1.0 layout, rebuilt byte for byte (run 23) | `SIGNOFF OPEN etrk (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults` | the four goals below |
| B, pilot blocks (burst format 1) | `make eco` with the repair rounds on run 23's layout (run 24) | `SIGNOFF OPEN etrk-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults` | the four goals below |

| Goal (1.1) | Bound | A (run 23) | B (run 24) | Best of three attempts |
|---|---|---|---|---|
| `clk_sample` mean insertion at ss | <= 3.0 ns | 5.029 ns | 5.034 ns | 4.11 ns routed, at 30.4% idle power |
| Register arrival spread at ss | <= 0.3 ns | 0.719 ns | 0.712 ns | 0.275 ns at the tree stage only |
| Clock network power at the workload | <= 15.0 mW | 20.07 mW | 19.63 mW | none lower |
| Block power at the workload | <= 150.0 mW | 154.05 mW | 152.23 mW | none lower |
| Setup, func at ss | >= +0.087 ns | +0.087 ns | +0.099 ns | met |

| Figure | A (run 23) | B (run 24) | B in 1.0 (run 19) |
|---|---|---|---|
| Setup, func at ss | +0.087 ns | +0.099 ns | +0.069 ns |
| Hold, ff | +0.100 ns | +0.099 ns | +0.099 ns |
| Clock slew at typical | 124.9 ps | 130.4 ps | 130.4 ps |
| Port register from the mean arrival | 0.286 ns | 0.282 ns | 0.282 ns |
| IR drop | 0.45% (8.0 mV) | 0.45% (8.0 mV) | 0.45% (8.0 mV) |
| DRC, LVS | 0, clean | 0, clean | 0, clean |
| Idle power over sustained (`make checks`, `make eco-idle-power`) | 7.3% (4.336 of 59.381 mW) | 7.5% (4.321 of 57.285 mW) | 7.5% |
| Scan shift, four-state run | 16 of 16 chains, pass | 16 of 16 chains, pass | pass |
| Cells added and moved by the ECO | | 218 and 0, of 250; 2 start cells resized in place | 218 and 0 |

No figure differs from the working checkout's sign-offs of the same layouts
(runs 21 and 22); those had the record check not applicable, since they
wrote the record, which is the one passed check fewer in their verdict
lines. `make signoff` also built the hand-off views of both revisions
(`build/etrk/handoff`, `build/revb/handoff`; [doc/integration.rst](doc/integration.rst)).

Open items of release 1.1, besides the four goals:

- Five mutants of the sign-off's draw survive (`doc/verification.rst`).
- The route check reads under 1 ps more optimistic than the sign-off.
- SRAM timing, power and IR drop rest on typical-only SRAM views (estimates).
- DRC density is not checked (`[decks] density` is off).
- Revision B's ECO keeps a repair round that loses slack: the first round's
  repair took the extracted setup from +0.070 to -0.036 ns, and the second
  round's repair brought it to +0.099 ns.
- Scan chain 3 is nine flops longer than the others after the ECO.
- Revision B's cell estimate (`make eco-cells`) sits inside the spread
  between synthesis seeds; only the ECO's own count measures the change.

## Release 1.2

Release 1.2 adds designed spare cells to the base layers, so that a change
found after the base masks costs metal masks only, and tries that path with
revision C: format 1's pilot blocks after every 128 data symbols and `ID`
0x4554_0003, made by rewiring spares on revision B's routed database. Its
records are three whole sign-offs with `--record`, one at a time, on commit
`fca0b40` (runs 37 to 39, record
[runs/018-revision-c-trim.rst](runs/018-revision-c-trim.rst)), on the
layouts of the working build folder: revision A from run 31 (built by
`d1dbd58`, whose flow files are unchanged since), revision B from run 35 and
revision C from run 36. The release run, `make signoff` on a clean checkout
with an empty build folder, was not taken (see Open), so release 1.2 is not
released.

The three verdicts as printed (runs 37 to 39, commit `fca0b40`):

    SIGNOFF OPEN etrk (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN etrk-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL etrk-revc (not signed off): 25 passed; failed: drc, goals; open: routing, antenna, lvs; not applicable: rebuilt, levels, faults, record

Revisions A and B are open on the four 1.1 goals alone (A: 4.73 ns, 0.585
ns, 20.2 mW, 155.6 mW; B: 4.74 ns, 0.591 ns, 19.8 mW, 153.8 mW), with every
limit of the specification met and the lock passing; A's setup is +0.121
ns, B's +0.128 ns. Revision C fails on two pending rows that nothing failed
under (its DRC deck run was clean, and its block power, 149.5 mW, meets the
goal); its other failures are its route's listed rows (47 antenna
violations, 2 LVS shorts, 5 router shorts, setup +0.058 ns) and the clock
goals. The two rows were narrowed after the run; revision C was not judged
again, so its recorded verdict stays FAIL. `runs/signoff.csv` holds the
three levels' rows of these runs. Cost of the spares against release 1.1's
run 23: 4,200 spare cells, cell area +2.3%, 943 hold cells against 751,
block power 155.6 against 154.0 mW, idle power 8.1% against 7.3%.

Done:

- Review rows P1 to P11 and Q1 to Q8 (plan and detailed spare plan), G1 to
  G6 and H1 to H5 (what had landed and the plan for the rest), J1 to J5 and
  K1 to K5 (revision C's route and the records) in
  [doc/design_review.rst](doc/design_review.rst), each naming the run that
  covers it.
- Spare plan in [doc/floorplan.rst](doc/floorplan.rst) (Spare cells): a
  20-cell cluster (16 gates, a buffer, a tie cell and two `sdfrtp_1`), the
  reach of a spare per unit from the slow Liberty tables against each unit's
  endpoint slack (`make unit-slack`), 70 um beside the replica banks, 100 um
  in the other units where late changes land, 250 um in the lanes, 300 um
  elsewhere. `flow/spares.tcl` places them after global placement, and the
  regions and band 2 are sized with them.
- Revision A with spares (run 31, commit `d1dbd58`): 4,200 spare cells in
  210 clusters (38,887 um2) beside the design's cells, setup +0.120 ns at ss
  and hold +0.095 ns at ff in `make check-route` (clean), every region within
  its utilization limit with the spares counted; scan shift 16 of 16,
  four-state run, equivalence and idle power (4.899 of 60.296 mW, 8.1%;
  release 1.1: 7.3%) on the same layout (run 30).
- Revision B on that base, rebuilt with an electrical round (run 35, commit
  `4031890`): run 32's ECO route had moved `net11320` from 830 um to 2,007
  um, which broke the sign-off's slew and load limits (run 34); the stage now
  routes such a net again, alone, and the rebuilt layout passes the
  electrical item (19 of 19) and the frozen check (7 of 7). 224 cells added
  and 0 moved of 250, one start cell resized in place; setup +0.127 ns at ss,
  hold +0.096 ns at ff, route check clean; routed netlist EQUIVALENT; scan
  shift 16 of 16 in 1,497 cycles; four-state pass; idle power 8.4% (4.884 of
  58.231 mW); the 11 hand-off views.
- Revision C's function: specification section, interface, model, cases and
  testbench in `eco/revc.patch`; 12 of 12 bench runs, coverage 98.7% / 97.9%,
  mutants 29 of 30 and 16 of 20 (90.0% and 75.0% by its own bench alone).
- Revision C's patch, written by hand on revision B's routed netlist
  (`eco/revc_edits.txt`): 6 spares, no dead gate, 35 connections, timed at
  ss before any route (+0.113 ns expected on run 35 against the +0.087 ns
  goal). The stage (`make revc`, [doc/eco.rst](doc/eco.rst)) keeps each
  edited net's wiring, trimmed of the wire to pins the patch removed
  (`scripts/trim_wires.py`, whose check `tests/test_trim.py` sees fail on
  four bad trims), counts each new pin's free access points before each way,
  routes with no time limit under a session deadline (a repeat of the free
  way gave the same markers per iteration and the same routed DEF), takes
  antenna rounds as trials, and takes a way only if its spliced layout meets
  +0.087 ns at ss, hold and revision B's slew and load counts.
- `make signoff` builds the three revisions and their checks first, each
  revision's checks with `-k`, then runs the three sign-offs, keeps each
  status, times each part and fails at the end.

Open:

- Revision C's route is a listed miss after three attempts (the synthesized
  cones, the hand patch routed anew in run 33, the trimmed hand patch in
  run 36). In run 36 held and near left 593 and 588 markers among the
  edited nets, and free, the best, 5 router shorts and 47 antenna violations
  after the router's 64 iterations, with setup +0.058 ns at ss against the
  +0.087 ns goal. The stage kept the free way's layout; its routing,
  antenna, LVS and setup-goal items stand in `signoff/pending` as
  `etrk-revc` rows. What limits it is the base: in the sequencer rows at x
  700 to 760 um, y 520 to 650 um met3 carries 92% of its tracks and met5
  83% (row J5), and the outputs of spare cluster 129 keep 7 of 15,390 via
  positions under held wiring. A next base would hold placement there at
  half density and move cluster 129 out of that window.
- The release run (`make signoff` on a clean checkout with an empty build
  folder) was not taken; by the step times of runs 35 to 39 it takes about
  5 h 55 min (2 h 35 min of building and checks, 3 h 20 min of sign-offs one at a time; two side by side ran out of memory), more than a session leaves after its building work. So the
  README's targets table stays release 1.1's run 23, and the release 1.2
  figures are the records' (runs 37 to 39).
- The four 1.1 clock and power goals stay open on every revision, with the
  records' figures in their pending rows.
- Seven spare cells of three east-edge clusters, two tie cells among them,
  were legalized 345 to 491 um from their clusters.
- Scan chain 3 is nine flops longer than the others after revision B's ECO
  (eight more shift cycles a pattern); left, since balancing would rewire
  scan across the die.
- The route check's timer reads slew and load violations that it reports
  and does not judge (the sign-off's electrical item judges them); the
  metal-only stage compares its own count with revision B's.
- The release 1.1 items stay open as listed below.

## Port mends

Each fault has a case that fails on the RTL of `ec10b4b`; the record is
[runs/019-port-mends.rst](runs/019-port-mends.rst). The testbench runs a
comma-separated list of cases in one run, since the sign-off allows 12 runs.

| Fault | Case | State |
|---|---|---|
| Opening one sample late behind a burst dropped at the same sample | `open_chain` | mended, passes |
| Context cleared before an earlier burst of the context opens | `context_drop` | mended (specification, Lag-sum: the clear takes effect in descriptor order), passes |
| Access at the first or second `hclk` edge after `hresetn` rises dropped | `host_reset_edges` | mended (the `hclk` flops take `hresetn` from the pin, timed as a bus input), passes |
| Read abandoned in a host reset answers the next read | `host_reset_read` | mended, passes |
| A cut window that claimed its bank makes two opened bursts share a lane epoch | `cut_claim` | `patches/lane_epochs.patch`, not applied; listed miss |
| Measurement and update computed from a second read of the slot | `slot_overwrite` | `patches/kept_predictions.patch`, not applied; listed miss |

Revision A with the four mends (run 51, `make route` on `0365208` with seven
layout threads, the default now): 87,783
synthesized cells, setup +0.239 ns at ss and hold +0.097 ns at ff in the
route check (0 failing), scan shift 16 of 16 chains in 1,488 cycles, and
the four-state run passes. Its whole sign-off (run 54, `--record`, on
`c11b464`, 31 minutes at `-j 12`):

    SIGNOFF OPEN etrk (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, routing, antenna, IR drop, equivalence, crossings, the RTL match
and slack at every mode and corner pass, with the lock compared. Open are
the bench run with the two unmended cases, the coverage, mutant and
gate-level checks that need that run to pass, five pins of the electrical
item and the four 1.1 clock and power goals (5.53 ns mean insertion, 1.42
ns spread, 20.5 mW, 155.9 mW). Run 53, on `f0e714a`, read the same layout
before those pending rows were written and printed SIGNOFF FAIL on the same
items. `make route` with seven threads gives run 51's DEF byte for byte.

Revision B on it (run 52, `make eco` with eight layout threads): 270 cells
added and 0 moved, 20 over the 250 that its goal allows (a pending row);
setup +0.242 ns and hold +0.098 ns in its route check (0 failing, no slew or
load violation), routed netlist EQUIVALENT to its RTL, scan shift 16 of 16
chains in 1,493 cycles, four-state run passes. Its whole sign-off (run 55, `--record`, on `f8cfaa2`,
33 minutes at `-j 8`):

    SIGNOFF FAIL etrk-eco (not signed off): 24 passed; failed: gatesim, frozen; open: bench, coverage, mutants, goals; not applicable: rebuilt, levels, faults, record

DRC, LVS, electrical (19 of 19), slack, equivalence and routing pass; the
goals open are the cell count (270 of 250) and the four clock and power
goals (5.56 ns, 1.42 ns, 20.1 mW, 154.1 mW). Its two failures were in the
configuration, not the layout: the frozen list named an antenna diode that
the ECO removes, which is no start cell, and the gate-level pending row named
revision A's run. Both were mended after it (`148bd0e`), and `signoff run
signoff/etrk-eco.toml --only frozen,gatesim` then gave frozen 7 of 7 passed
and gatesim open on that row alone; the whole sign-off was not run again.
Revision C's stage stops at the names of its patch on this revision B
(`doc/eco.rst`, Open).

Open:

- The two unapplied mends. The table of kept predictions adds 704 flops
  (about 25,000 um2) and the lane epochs change the sequencer; with either,
  the band between macro rows A and B, 184.5 um high, overflowed in global
  routing or ended with router violations (runs 42 to 49). Synthesis
  sometimes keeps its medium-effort build, whose larger lanes move row B down
  and leave band 1 177.6 um high (runs 43, 46 and 50); a floorplan that keeps
  row B in place is the next step and was not tried.
- The coverage and mutant checks stand open, since they need every bench run
  to pass; with all six mends applied both passed (run record).
- Revision B's whole sign-off with the mended configuration, and revision C
  on the new base.
- Revision A's layout with the closure's electrical rounds. On run 51's
  layout five pins of four repair buffers from the fourth closure round
  broke the slew and load limits at ss (2.173 ns, 590.6 fF). The closure now
  routes each net over a limit again alone before it buffers it, and on run
  51's routed database it ended with none (run 56,
  `runs/020-closure-electrical.rst`, electrical 19 of 19,
  slack and routing passed). That layout has had no whole sign-off, and
  revision B was not made on it.
- Weaknesses seen and left: bank and cut drops are now decided in the
  sample period before their sample, so in a stalled stream a bank marked
  ready after that decision and before the sample comes too late (the
  interface calls a bank marked ready as its window opens order free); with
  two bursts whose bank is not ready and two format-dropped entries ahead of
  it, a burst accepted 190 samples ahead is dropped late, before and after
  the mends, where the model measures it; a write that the register block
  had taken when a host reset comes is still applied; in the lane-epoch
  patch, a cut after a later claim restores the feed end from before that
  claim. The contention bound in the specification's latency budget (158
  cycles) is derived, and the pairs behind it were not simulated.
- The release 1.2 items below stay open.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model
self-check, the atan2 table check, a check that the generated cases are
current, the unit benches (`make unit`), the trim and revision C patch
tool checks, the sign-off's lock, design, bench, coverage and mutant checks, the
sign-off's lock, design and bench checks of revision B on the patched copy, the
flow at full size through detailed routing, the floorplan and scan check,
the sign-off's early check on the placed layout, the route check, the
equivalence check of the routed netlist against the RTL, the scan shift
simulation and the four-state run, and ends with a count of passes and
failures.
A CI run on a clean checkout of commit `b8c2829`, with an empty build
folder, took 44 minutes on this machine; one on a clean checkout of
`1b6919b`, with a copy of the release run's build folder, passed 13 of 13
steps in 15 minutes. `.ci/run` with an empty HOME on a clean checkout of
`3364b64`, with an empty build folder and revision B's whole sign-off
running beside it, passed 14 of 14 steps in 39 minutes; and on a clean
checkout of `cbafb61` (the release 1.1 commit), with an empty build folder,
14 of 14 in 23 minutes; and on a clean checkout of `d7bedb6`, with an empty
HOME and an empty build folder and revision C's route running beside it,
16 of 16 in 44 minutes.

`make signoff` builds revision A's GDS, hand-off views, route check and the
project's own checks (`make checks`), revision B by `make eco` with its route
check, equivalence, scan and four-state checks, idle power and hand-off views,
and revision C by `make revc` with the same checks; then it runs the whole
sign-off of each of the three, one at a time, keeps each one's status and
fails at the end if any failed (`SIGNOFF_ARGS=--record` passes options). In
release 1.1's form (two revisions, sign-off of A before B's layout) it took 2
hours 51 minutes on a clean checkout of `cbafb61` with an empty build folder
(record `runs/015-release-1.1.rst`); the three-revision form has not been
run.

The project needs the machine's `signoff` command (the sign-off), the
sky130A kit with its SRAM macros, and the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the step
each one runs: the synthesis, layout, simulation and equivalence tools, which
are called only from [tools/](tools/), OpenROAD's extractor for the route
check, and KLayout's Python module for the GDS and the pictures. `.ci/run`
checks that Verilator is present, since the sign-off runs the testbench in it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and simulation models of the macros |
| `model/` | bit-accurate Python reference model |
| `tests/` | test-case generator, generated cases, unit benches |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/`, `tools/` | layout scripts, checks, tool layer |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `doc/` | specification, interface, floorplan, integration, design review, verification, checks |
| `runs/` | run table and records |
| `patches/` | mends that pass the testbench and are not in the design, with the reason in `signoff/pending` |
