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
([doc/eco.rst](doc/eco.rst)). Release 1.0, `make signoff` on a clean checkout
of commit `819e26c`, gave SIGNOFF PASS for revision A and for revision B.
Release 1.1, which aims at a shallower and cheaper clock network, is not made
yet: its clock and power goals are judged by the sign-off and missed, and
are listed in [signoff/pending](signoff/pending) and under Status.

![layout](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, grid and clock
trees are derived in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration is covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are those of revision A in the release run, `make signoff` on a
clean checkout of commit `819e26c` (run 18, record
[runs/013-release.rst](runs/013-release.rst), run table
[runs/runs.rst](runs/runs.rst)), whose layout is byte for byte that of run 16
([runs/012-signoff-b8c2829.rst](runs/012-signoff-b8c2829.rst)). Revision B's
are in the release section.

| Target | Limit | Measured (run 18) | Status |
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

The RTL is frozen (see the specification); its one change since the freeze,
the ready port's next-state logic, is recorded in `runs/009-closure.rst`.
Release 1.0 is signed off: `make signoff` on a clean checkout of `819e26c`
beside the project (runs 18 and 19, record `runs/013-release.rst`) gave
SIGNOFF PASS for `etrk` and `etrk-eco`, with the lock check passing, and the
project's scan shift, four-state and idle-power checks passed on both. The
run records of the closure are `runs/008` (frozen-outline floorplan), `009`
(ready port, closure rounds, cells by kind, idle power), `011` (clock
clusters and slew), `012` (whole sign-off of revision A), `010` (revision
B's ECO and its recorded sign-off), `013` (release run) and `014` (clock
structure trials for release 1.1).

Release 1.1 (a shallower and cheaper clock network on both revisions) is
under way and not made. What stands at this commit:

- Both sign-off configurations judge the 1.1 goals as `[[goal]]` entries:
  mean `clk_sample` insertion at ss 3.0 ns or less, register arrival spread
  0.3 ns or less, clock network power 15.0 mW or less, block power 150.0 mW
  or less, and setup +0.087 ns or more. The first four are missed and stand
  in `signoff/pending` with their figures and causes.
- Revision A keeps the 1.0 layout and clock tree. Eight clock structures
  were judged at the tree stage and one was routed (record
  `runs/014-clock-structure.rst`, and the clock structure review in
  `doc/design_review.rst`): a scripted inverter trunk with gate copies near
  the registers routed at 4.11 ns mean insertion (5.03 ns in 1.0) and +0.361
  ns of setup, but with gates at the leaves idle power measured 30.4%
  against the specification's 15%, and no structure came under 0.78 ns of
  spread. The trial scripts are not in the flow (the record names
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
  targets table). What limits them is in `runs/014-clock-structure.rst`:
  about eight stages from a west-edge pin to 18,591 registers at ss, unequal
  leaf loads, and idle power, which rises past its limit as gating moves
  toward the leaves.
- The release run for 1.1 (a clean clone, `make signoff` on the commit that
  holds the record) has not been made.
- Five mutants of the sign-off's draw survive (one over all modules, four in
  control logic). Each is listed in `doc/verification.rst` with the reason
  that no port behaviour can tell it from the design.
- The flow's route check reads setup and hold under 1 ps more optimistic
  than the sign-off (+0.088 against +0.087 ns); the cause was not traced
  (record `012-signoff-b8c2829.rst`).
- Revision B's repair rounds keep a round that loses slack (the first round
  read -0.036 ns before the second made it up); no round is taken back.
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

Not made. The release needs a clean clone beside the project running
`make signoff` on the commit that holds both revisions' sign-off record, with
the 1.1 goals met or listed as misses. At this commit the whole sign-off of
each revision has been run from the working checkout with the 1.1 goals,
with the design, scripts and configuration of commit `3364b64` (run table
rows 21 and 22; in revision A's run one reason of the pending list was worded
differently):

| Revision | Layout | Whole sign-off with the 1.1 goals | Misses |
|---|---|---|---|
| A | 1.0 layout (run 18), unchanged | `SIGNOFF OPEN etrk (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record` | the four clock and power goals |
| B | `make eco` with the repair rounds, on revision A | `SIGNOFF OPEN etrk-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record` | the four clock and power goals |

| Figure | A (run 21) | B (run 22) | B in 1.0 (run 19) |
|---|---|---|---|
| Setup, func at ss | +0.087 ns | +0.099 ns | +0.069 ns |
| Hold, ff | +0.100 ns | +0.099 ns | +0.099 ns |
| Clock slew at typical | 124.9 ps | 130.4 ps | 130.4 ps |
| Port register from the mean arrival | 0.286 ns | 0.282 ns | 0.282 ns |
| clk_sample insertion, spread at ss | 5.03 ns, 0.72 ns | 5.03 ns, 0.71 ns | not recorded here |
| Clock network, block power | 20.1 mW, 154.0 mW | 19.6 mW, 152.2 mW | not recorded here, 152.2 mW |
| Idle power over sustained | 7.3% (1.0's `make checks`) | 7.5% (`make eco-idle-power`) | 7.5% |
| Cells added and moved by the ECO | | 218 and 0, of 250; 2 start cells resized in place | 218 and 0 |

Both runs recorded their figures (`--record`); revision A's equal those of
1.0, and revision B's setup row moved from +0.0694 to +0.0994 ns.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model
self-check, the atan2 table check, a check that the generated cases are
current, the unit benches (`make unit`), the sign-off's lock, design, bench, coverage and mutant checks, the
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
running beside it, passed 14 of 14 steps in 39 minutes.

`make signoff` builds revision A's GDS, hand-off views and route check, runs
its whole sign-off and the project's own checks (`make checks`), then builds
revision B by `make eco`, runs its route check, equivalence, scan and
four-state checks, its idle power and hand-off views (`make eco-idle-power
eco-views`), and its whole sign-off. On a clean checkout it took 40
minutes of layout and 2 hours 11 minutes after that (record
`runs/013-release.rst`), when it did not yet build revision B's idle power
and views.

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
