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
blocks to a burst format, is a functional ECO on that layout, and revision C
a metal-only ECO on revision B ([doc/eco.rst](doc/eco.rst)).

**The layout handed over is run 75** (`make route` on commit `ea76488`,
record [runs/023-mends-laid-out.rst](runs/023-mends-laid-out.rst)), with the
RTL that mends every fault found at the ports, revision B's ECO on it (run
81) and revision C's metal ECO on revision B (run 83). None is signed off:
each whole sign-off passes every check but the goals, four clock and power
goals of release 1.1 that stay missed and listed in `signoff/pending`:

    SIGNOFF OPEN etrk (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN etrk-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN etrk-revc (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

(runs 77, 82 and 84: `signoff run signoff/NAME.toml --record -j 8` from the
working checkout of commits `ea76488`, `cf2f7cd` and `8dce463`, where the
design, scripts and configuration are those of the layouts; 32 to 35
minutes each). Release 1.0,
commit `819e26c`, is the last release with SIGNOFF PASS for revisions A and
B; release 1.1 (`cbafb61`) was open on the same four goals.

The picture is run 75, each spare cell marked.

![layout](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, grid and clock
trees are derived in [doc/floorplan.rst](doc/floorplan.rst), verification is
in [doc/verification.rst](doc/verification.rst), the ECOs in
[doc/eco.rst](doc/eco.rst), and chip integration is covered in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A, run 75: `make check-route` and the project's checks on the
routed database, and the whole sign-off of run 77 (`signoff run
signoff/etrk.toml --record`). Revisions B and C: [doc/eco.rst](doc/eco.rst)
and the table after this one.

| Target | Limit | Measured (runs 75, 77) | Status |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, extracted at the largest RC | >= 0 | +0.127 ns (func, ss 100 C 1.60 V) | met |
| Hold, every mode and corner | >= 0 | +0.092 ns (ff -40 C 1.95 V) | met |
| Shift mode, 25 MHz, setup and hold | >= 0 | +1.074 ns (ss), +0.092 ns (ff) | met |
| Port budgets, slew, capacitance, fanout | specification | electrical 19 of 19, sdc 23 of 23, constrained 19 of 19 | met |
| Clock slew at typical, port registers from the mean arrival | <= 150 ps; <= 0.5 ns | 139.6 ps; 0.216 ns | met |
| Setup, func at ss (1.1 goal) | >= +0.087 ns | +0.1265 ns (sign-off) | met |
| clk_sample mean insertion at ss (1.1 goal) | <= 3.0 ns | 5.115 ns | missed, pending |
| Register arrival spread at ss (1.1 goal) | <= 0.3 ns | 0.502 ns | missed, pending |
| Clock network power at the workload (1.1 goal) | <= 15.0 mW | 22.31 mW | missed, pending |
| Block power at the workload (1.1 goal) | <= 150.0 mW | 158.35 mW | missed, pending |
| Sample throughput, bursts lost, latency | 25.6 Msps, 0, <= 80 cycles | 25.6 Msps, 0, 42 cycles | met |
| Testbench on the RTL, coverage | every run; 90% | 12 of 12 runs (16 of 16 items); lines 99.0%, branches 98.2% | met |
| Mutants | 85%; 70% in control | 93.3% and 80.0% by the design's own bench; two more proved equivalent | met |
| Equivalence, RTL match, gate simulation, crossings | pass | EQUIVALENT; 7 of 7; 24 of 24; 8 of 8 | met |
| Routing, antennas, grid, placement, macros, IR drop | clean; <= 3% | pass | met |
| DRC, LVS | clean | DRC 3 of 3 (density not checked); LVS 12 of 12 | met |
| Scan shift, four-state run, idle power | every chain; no unknown control output; <= 15% | 16 of 16 chains in 1,550 cycles; pass on RTL, netlist and layout; 10.9% | met |
| Outline, 55% starting utilization at RTL freeze | 1.4 : 1 | 2,658.3 x 1,898.6 um; 56.7% starting now | see note |
| Region starting utilization | <= 60% (bands, zones) | band 1 53.1%, band 2 57.3%; lane groups 66.6% to 67.0% (<= 68%) | met |
| Standard cells | about 85,000 | 91,238 synthesized (size check: at most 127,500) | see note |

The outline was fixed at 54.5% starting utilization; the port mends since
added 3,455 cells. The lane groups start above the bands' 60%, because band
1 is bound by its tracks ([doc/floorplan.rst](doc/floorplan.rst)).

| Figure | A (runs 75, 77) | B (runs 81, 82) | C (runs 83, 84) |
|---|---|---|---|
| Whole sign-off | OPEN: 28 passed, goals open | OPEN: 29 passed, goals open | OPEN: 29 passed, goals open |
| Setup, func at ss (sign-off) | +0.1265 ns | +0.1360 ns | +0.1258 ns |
| Hold, ff (sign-off) | +0.092 ns | +0.093 ns | +0.093 ns |
| Clock slew at typical; port registers from the mean arrival | 139.6 ps; 0.216 ns | 143.4 ps; 0.233 ns | 143.4 ps; 0.232 ns |
| IR drop, worse rail | 0.45% (8.08 mV) | 0.45% (8.06 mV) | 0.45% (8.02 mV) |
| clk_sample mean insertion; spread, at ss | 5.115 ns; 0.502 ns | 5.120 ns; 0.526 ns | 5.121 ns; 0.526 ns |
| Clock network power; block power | 22.31 mW; 158.35 mW | 21.92 mW; 156.59 mW | 21.05 mW; 152.13 mW |
| Idle over sustained power (project's check) | 10.9% | 11.3% | 12.1% |
| Scan shift; four-state run | 16 of 16 chains in 1,550 cycles; pass | 16 of 16 in 1,558; pass | 16 of 16 in 1,558; pass |
| Equivalence with its RTL | EQUIVALENT | EQUIVALENT | EQUIVALENT, also of the metal edits before the route |
| Change from A | | 242 cells added and 0 moved, of 250; one start cell resized in place | 18 cells rewired on 27 nets, spares only; routed with no marker |

## Status

Closed in this layout:

- Every fault found at the ports on legal input is mended in the RTL, with
  cases that fail on the RTL before the mend: an opening behind a burst
  dropped at the same sample came a sample late (`open_chain`), a dropped
  first-of-group burst cleared its context out of descriptor order
  (`context_drop`), an access at the first `hclk` edges after `hresetn`
  rose was dropped (`host_reset_edges`), a read abandoned in a host reset
  answered the next read (`host_reset_read`), a window that claimed its bank
  and was then cut spoiled the next burst's extension (`cut_claim`,
  `cut_after_claim`), a measurement was computed from a second read of its
  slot (`slot_overwrite`), and a descriptor given in time was dropped late
  behind four entries that had not opened, or opened a sample late behind
  many drops (`late_predictions`, `open_first_lag`). The RTL changes and
  their reasons are in [runs/019-port-mends.rst](runs/019-port-mends.rst)
  and [runs/023-mends-laid-out.rst](runs/023-mends-laid-out.rst).
- The three revisions carry the mends: A laid out once (run 75), B by its
  ECO on A's routed database with 242 cells added of the 250 allowed (run
  81), C by the metal-only ECO on B, routed with no marker (run 83).
- The sign-off's RTL match runs and passes: the predictor's kept
  predictions are registers of generate blocks, which its reader no longer
  takes for a memory.
- The fanout trees' roots reach their trunks over repeaters, placed by the
  closure on the routed database: the sign-off's timer read up to 1.51 ns
  of slew there, where the layout tool's timer read under 0.5 ns.
- Revision B's ECO reads an input port through the hold delay cell that is
  its only load, as through a port buffer; its first sign-off on this base
  (run 78) failed the port-buffer item on `haddr[15]`.

Open:

- The four 1.1 clock and power goals (table above; `signoff/pending`). The
  clock network power (22.3 mW) and the block power (158.4 mW) are higher
  than release 1.1's 20.1 and 154.0 mW: the mends added 915 flops and 12
  clock gates, and the tree has 1,954 buffers for `clk_sample`, 883 of them
  `clkbuf_16`. Smaller sink clusters (run 74) and a tree without
  `clkbuf_16` below the root (run 80) measured 23.4 and 22.5 mW, and the
  latter missed setup by 0.435 ns. The mean insertion (5.115 ns) is also above 1.1's 5.03 ns; the
  spread (0.502 ns) is below 1.1's 0.72 ns.
- The layout tool's timer reads slew on long nets much lower than the
  sign-off's (0.46 against 1.51 ns at one trunk of the scan enable's tree),
  so the closure's own rounds cannot see such misses; the route check's
  slew count is not a sign-off figure.
- Weaknesses left: the opening stage's second decision a cycle passes only
  skips and drops without a claim, and the argument that model-clear inputs
  never need more is not simulated beyond the cases; the lane epochs rely on
  20 lanes (at 32 lanes all four could be held at once, which an assertion
  would catch); three control mutants survive with the reason that no legal
  input tells them from the design ([doc/verification.rst](doc/verification.rst));
  the contention bound of the specification's latency budget (158 cycles)
  is derived, and the pairs behind it were not simulated.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates. DRC density is not checked.
- A whole `make signoff` from a clean checkout with an empty build folder
  was not run on this layout. The CI run on a clean checkout (Building and
  testing) rebuilt run 75's routed DEF byte for byte, and revisions B and C
  were built by `make eco` and `make revc` from committed files.

Records of earlier work: `runs/008` to `runs/015` (floorplan, closure,
clock structure, releases 1.0 and 1.1), `016` to `018` (spare cells and
revisions B and C of release 1.2, which was not released), `019` to `023`
(port mends, closure, clock tree depth, band 1, this layout). Every ECO
script and patch in the tree runs in the current build: revision C's stage
tried its held and near ways before the free way that it took (run 83).

## History

Releases 1.0 and 1.1 as they were made; their figures are those of their
own layouts, not of run 75.

### Release 1.0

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
[doc/integration.rst](doc/integration.rst).

### Release 1.1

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
It also checks revision C's model and bench on its patched copy. `.ci/run`
with an empty `HOME` on a clean checkout of `8dce463` with an empty build
folder passed all 18 steps in 19 minutes (9 of them for tree, route and
closure at seven threads), and its routed DEF was byte for byte that of run
75; later commits change documents and records only.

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
