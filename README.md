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

**The layout handed over is run 68** (`make route` on commit `5d45ac2`,
record [runs/022-band-one.rst](runs/022-band-one.rst)), with the RTL that
mends six faults found at the ports. It is not signed off. Its whole
sign-off (run 69, `--record`, on commit `7990555`, 38 minutes at `-j 8`)
printed

    SIGNOFF FAIL etrk (not signed off): 25 passed; failed: gatesim, rtl, clocks, goals; not applicable: frozen, rebuilt, levels, faults, record

Of the four, gatesim failed on two stale pending rows only (every gate-level
run passed), and the others are in [Status](#status), Open; after the
pending list was brought up to date, `--only rtl,clocks,gatesim,goals`
judged rtl and clocks open and gatesim passed (goals need the whole run's
figures). The whole sign-off was not run again. Release 1.0,
commit `819e26c`, is the last release with SIGNOFF PASS for revisions A and
B; release 1.1 (`cbafb61`) was open on four clock and power goals.

The picture is run 68, each spare cell marked.

![layout](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, grid and clock
trees are derived in [doc/floorplan.rst](doc/floorplan.rst), verification is
in [doc/verification.rst](doc/verification.rst), and chip integration is
covered in [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A, run 68: `make check-route` and the project's checks on the
routed database, and the whole sign-off of run 69 (`signoff run
signoff/etrk.toml --record` on commit `7990555`).

| Target | Limit | Measured (runs 68, 69) | Status |
|---|---|---|---|
| Setup, every mode and corner, 5% OCV, extracted at the largest RC | >= 0 | +0.006 ns (func, ss 100 C 1.60 V) | met |
| Hold, every mode and corner | >= 0 | +0.105 ns (ff -40 C 1.95 V) | met |
| Shift mode, 25 MHz, setup and hold | >= 0 | +1.657 ns (ss), +0.105 ns (ff) | met |
| Port budgets, slew, capacitance, fanout | specification | electrical 19 of 19, sdc, constrained | met |
| Clock slew at typical | <= 150 ps | 233.1 ps on 3 spare flops' pins of 19,942 | missed, pending |
| clk_sample mean insertion at ss (1.1 goal) | <= 3.0 ns | 5.47 ns | missed, pending |
| Register arrival spread at ss (1.1 goal) | <= 0.3 ns | 0.679 ns | missed, pending |
| Clock network power at the workload (1.1 goal) | <= 15.0 mW | 23.46 mW | missed, pending |
| Block power at the workload (1.1 goal) | <= 150.0 mW | 159.24 mW | missed, pending |
| Setup, func at ss (1.1 goal) | >= +0.087 ns | +0.007 ns (sign-off) | missed, pending |
| Sample throughput, bursts lost | 25.6 Msps, 0 | 25.6 Msps, 0; latency 42 cycles (<= 80) | met |
| Testbench on the RTL, coverage | every run; 90% | 12 of 12 runs (16 of 16 items); lines 99.0%, branches 98.2% | met |
| Mutants | 85%; 70% in control | 86.7% and 80.0% by the design's own bench | met |
| Equivalence, gate simulation, crossings | pass | EQUIVALENT; 25 of 25; 8 of 8 | met |
| RTL match (sign-off's own reading of the RTL) | pass | could not run: its reader takes one register array for a memory | pending, tool |
| Routing, antennas, grid, placement, macros, IR drop | clean; <= 3% | pass | met |
| DRC, LVS | clean | DRC 3 of 3 (density not checked); LVS 12 of 12 | met |
| Scan shift, four-state run | every chain; no unknown control output | 16 of 16 chains in 1,551 cycles; pass on RTL, netlist and layout | met |
| Outline, 55% starting utilization at RTL freeze | 1.4 : 1 | 2,658.3 x 1,898.6 um; 56.6% starting now | see note |
| Region starting utilization | <= 60% (bands, zones) | band 1 53.1%, band 2 57.3%; lane groups 66.5% (<= 68%) | met |
| Standard cells | about 85,000 | 91,238 synthesized (size check: at most 127,500) | see note |

The outline was fixed at 54.5% starting utilization; the port mends since
added 3,455 cells. The lane groups start at 66.5%, above the bands' 60%,
because band 1 is bound by its tracks ([doc/floorplan.rst](doc/floorplan.rst)).

## Status

Closed in this layout:

- Six faults found at the ports on legal input are mended in the RTL, each
  with cases that fail on the RTL before the mend: an opening behind a
  burst dropped at the same sample came a sample late (`open_chain`), a
  dropped first-of-group burst cleared its context out of descriptor order
  (`context_drop`), an access at the first `hclk` edges after `hresetn`
  rose was dropped (`host_reset_edges`), a read abandoned in a host reset
  answered the next read (`host_reset_read`), a window that claimed its bank
  and was then cut spoiled the next burst's extension (`cut_claim`,
  `cut_after_claim`), a measurement was computed from a second read of its
  slot (`slot_overwrite`), and a descriptor given in time was dropped late
  behind four entries that had not opened, or opened a sample late behind
  many drops (`late_predictions`, `open_first_lag`). Records
  [runs/019-port-mends.rst](runs/019-port-mends.rst) and
  [runs/022-band-one.rst](runs/022-band-one.rst); the specification's
  sections Window timing and Measurement and state update state the rules.
- Band 1 routes with the mends: band 2 is sized with the lanes at 66.5%, the
  cells of band 1's west units are padded in placement, the reset reaches
  its tree over planned repeaters, and the closure routes nets over a limit
  again alone in every round (runs 57 to 68).
- The closure leaves no slew, capacitance or fanout miss
  ([runs/020-closure-electrical.rst](runs/020-closure-electrical.rst)).

REVB_TEXT

REVC_TEXT

Open:

- Clock slew at typical: 233.1 ps on the clock pins of three spare flops
  (clusters 133 and 136 on one leaf net with an antenna diode), against 150
  ps; no fix was tried (a pending row).
- The setup goal of +0.087 ns at ss: +0.006 ns.
- The four 1.1 clock and power goals, with run 69's figures in their pending
  rows. The tree-stage study of [runs/021-clock-tree-depth.rst](runs/021-clock-tree-depth.rst)
  found no change that meets release 1.2's tree without more clock cells.
- One loop in the met1 wire of the spare tie net `spare_136_low` (the route
  check's wiring fault, a pending row); it opens or shorts nothing, and LVS
  passes.
- Row B's gap 1 carries 189 wires against the 177 that the floorplan check
  allows (a pending row); the route passed it with no violation.
- A whole `make signoff` from a clean checkout with an empty build folder
  was not run; run 68 was made from run 67's route with the committed
  closure, whose comments changed after it.
- Weaknesses left: the opening stage's second decision a cycle passes only
  skips and drops without a claim, and the argument that model-clear inputs
  never need more is not simulated beyond the cases; the lane epochs rely on
  20 lanes (at 32 lanes all four could be held at once, which an assertion
  would catch); two mutants survive with the reason that no legal input
  tells them from the design ([doc/verification.rst](doc/verification.rst));
  the contention bound of the specification's latency budget (158 cycles)
  is derived, and the pairs behind it were not simulated.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates. DRC density is not checked.

Records of earlier work: `runs/008` to `runs/015` (floorplan, closure,
clock structure, releases 1.0 and 1.1), `016` to `018` (spare cells and
revisions B and C of release 1.2, which was not released), `019` to `022`
(port mends, closure, clock tree depth, band 1). Scripts and patches of
earlier revision C attempts that this layout no longer needs stand in the
tree as described in [doc/eco.rst](doc/eco.rst).

## History

Releases 1.0 and 1.1 as they were made; their figures are those of their
own layouts, not of run 68.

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
It also checks revision C's model and bench on its patched copy. The last
CI run before the layout of run 68 passed on `ac85141` in 21 minutes; the
route of run 68 takes longer (about 45 minutes for place, tree, route and
closure at seven threads in this session's runs).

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
