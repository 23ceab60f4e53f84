# etrk: burst delay and Doppler echo tracker

`etrk` is the echo tracker of a LEO MF-TDMA terminal modem. It predicts each
return burst's delay and Doppler from the state of its slot, searches 80 lags
around the predicted delay by correlating the preamble's echo with its replica
in 20 correlator lanes, refines the peak by interpolation and an atan2 phase
discriminator, extends the correlation over the stored replica of the whole
burst, and sends one measurement (delay, Doppler, Doppler rate, quality) for
every burst descriptor. It is one flat block on sky130hd at 102.4 MHz with
twelve SRAM macros, from RTL to a placed database so far.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the floorplan is derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

Figures come from commit `5158cca` unless a row names another run. Run numbers
refer to [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_sample, func, slow corner | 9.765625 ns, setup slack >= 0 | +0.287 ns after placement, ideal clocks | run 2 |
| Sample throughput | 25.6 Msps | 25.6 Msps | bench, workload run |
| Bursts lost in the sustained workload | 0 | 0 | bench, workload run |
| Latency, last preamble sample to refined state | <= 80 cycles | 39 cycles | bench, LATENCY_MAX |
| Placed standard cells | about 85,000 | 86,747 at 20 lanes | run 2 |
| Starting utilization | 55% at RTL freeze | 46.3% on the trial outline | run 2 |
| Region starting utilization | <= 60% (<= 50% beside the replica banks) | met, see the floorplan check | run 2 |
| Testbench on the RTL | every run passes | 8 of 8 runs pass | sign-off bench check |
| Coverage | 90% lines and branches | passes | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | passes | sign-off mutants check |
| hclk, hold, shift mode, IR drop, idle power, DRC, LVS | see the specification | not yet measured | |

## Status

Open: the clock tree, routing, GDS and the whole sign-off run; the RTL freeze
and the fixed outline; the idle-power, scan-shift and four-state checks; the
functional ECO. The design is not signed off. Every miss stands in
[signoff/pending](signoff/pending).

## Building and testing

The test command is `make ci` (also what `.ci/run` calls). It runs the model
self-check, the atan2 table check, the sign-off's lock, design, bench,
coverage and mutant checks, the flow at full size through detailed placement,
the floorplan and scan check and the sign-off's early check on the placed
database.

`make signoff` rebuilds from a clean checkout and runs the whole sign-off.

The project needs the machine's `signoff` command (the sign-off), the open
tools named in the requirements (OpenROAD, Yosys, Verilator, KLayout, Magic,
Netgen) and the sky130A kit with its SRAM macros. The synthesis, layout,
simulation and equivalence tools are called only from [tools/](tools/), whose
README lists their versions and the step each one runs.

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
| `doc/` | specification, interface, floorplan, design review, verification |
| `runs/` | run table and records |
