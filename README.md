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
([doc/eco.rst](doc/eco.rst)). `make signoff` on a clean checkout of commit
`819e26c` gave SIGNOFF PASS for revision A and for revision B; the aims that are
still missed are listed under Status, and [signoff/pending](signoff/pending)
is empty.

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
| clk_sample insertion at ss (aim) | < 3 ns | 5.03 ns mean | missed, see Status |
| Register arrival spread at ss (aim) | < 0.3 ns | 0.72 ns | missed, see Status |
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
Both revisions are signed off: `make signoff` on a clean checkout of
`819e26c` beside the project (runs 18 and 19, record `runs/013-release.rst`)
gave SIGNOFF PASS for `etrk` and `etrk-eco`, with the lock check passing, and
the project's scan shift, four-state and idle-power checks passed on both.
The run records of the closure are `runs/008` (frozen-outline floorplan),
`009` (ready port, closure rounds, cells by kind, idle power), `011` (clock
clusters and slew), `012` (whole sign-off of revision A), `010` (revision B's
ECO and its recorded sign-off) and `013` (release run).

Open:

- The clock tree aims (mean insertion under 3 ns and arrival spread under
  0.3 ns at ss) are missed: 5.03 ns and 0.72 ns. Three trees were tried
  (record `011-clock-clusters.rst`). The tree builder balances every branch
  to the deepest gated subtree and each level costs 0.3 to 0.5 ns at ss.
  Neither is a sign-off limit, and slew and port skew are met.
- Five mutants survive (one over all modules, four in control logic). Each
  is listed in `doc/verification.rst` with the reason that no port
  behaviour can tell it from the design.
- The flow's route check reads setup and hold under 1 ps more optimistic
  than the sign-off (+0.088 against +0.087 ns); the cause was not traced
  (record `012-signoff-b8c2829.rst`).
- Revision B's setup, +0.069 ns, is 18 ps under revision A's, which misses
  the ECO's own aim of no loss; a repair round on its extracted routes was
  not tried (record `010-revb-eco.rst`).
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates.
- DRC density is not checked: the sign-off configuration leaves the kit's
  density rules off (`[decks] density`), and no run of them was made.
- Revision B's cell estimate (`make eco-cells`) gives the extension
  correlator -5 cells for its 6 new flops, inside the spread of -11 to +33
  cells between synthesis seeds, so only the ECO's own count of 181 cells
  from the patch measures the change (`doc/eco.rst`).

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

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model
self-check, the atan2 table check, a check that the generated cases are
current, the sign-off's lock, design, bench, coverage and mutant checks, the
sign-off's lock, design and bench checks of revision B on the patched copy, the
flow at full size through detailed routing, the floorplan and scan check,
the sign-off's early check on the placed layout, the route check, the
equivalence check of the routed netlist against the RTL, the scan shift
simulation and the four-state run, and ends with a count of passes and
failures.
A CI run on a clean checkout of commit `b8c2829`, with an empty build
folder, took 44 minutes on this machine; one on a clean checkout of
`1b6919b`, with a copy of the release run's build folder, passed 13 of 13
steps in 15 minutes.

`make signoff` builds revision A's GDS, hand-off views and route check, runs
its whole sign-off and the project's own checks (`make checks`), then builds
revision B by `make eco`, runs its route check, equivalence, scan and
four-state checks, and its whole sign-off. On a clean checkout it took 40
minutes of layout and 2 hours 11 minutes after that (record
`runs/013-release.rst`). Revision B's hand-off views are built by
`make views BUILD=build/revb`, and its idle power by the `make idle-power`
command given in that record.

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
