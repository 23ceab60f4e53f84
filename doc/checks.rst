Scan, four-state and idle-power checks
======================================

Three checks cover what the sign-off command does not measure: a scan shift
through every chain, a four-state run in which no control output is unknown
after reset, and the idle-power target of the specification (section Power).
Each is a make target that writes into ``build/checks/`` and exits non-zero
when its check fails. The commands are in ``tools/checks.mk``; the benches and
scripts are in ``scripts/``. The targets read the layout as built and never
start a layout stage: they take the latest of ``3_place``, ``4_cts``,
``5_route`` and ``6_final`` in ``build/etrk/`` (``CHECK_DB`` overrides it),
copy it to ``build/checks/netlist/`` and export its netlist there with the
router's ``write_verilog``, so that the power is reported on the layout that
was simulated.

.. list-table::
   :header-rows: 1
   :widths: 12 40 26 22

   * - Target
     - Runs
     - Figure
     - Time
   * - ``scan-sim``
     - Chain trace of the layout's netlist, then a shift simulation of it
       in the simulator
     - Length of each chain, traced and seen shifting, PASS or FAIL
     - 5 seconds
   * - ``xcheck``
     - The testbench from X in the simulator, four-state, on the RTL, the
       synthesized netlist and the layout's netlist
     - Clock edges checked and unknown control outputs, for each view
     - 6 to 12 seconds
   * - ``idle-power``
     - The workload run on the layout's netlist in the simulator, with the
       activity of each window, and the router's ``report_power`` on two
       windows
     - ``idle_power_mw``, ``sustained_power_mw``, ``idle_ratio_pct``, PASS or
       FAIL against 15%
     - 8 minutes to simulate (three runs side by side), 1 to report

The build times were taken with four threads while other jobs ran.
``scan-sim`` and ``xcheck`` fit a CI run; ``idle-power`` is meant for the full
sign-off run.

Gate-level simulation
---------------------

The scan and power benches take their cells from the typical Liberty, written
by synthesis as plain Verilog (``build/checks/models/cells.v``), with the
clock-gate model of the testbench renamed for each gate size and empty modules
for the physical cells. Both benches ran in Verilator up to commit
``736d4c7`` and gave the same results there (``tools/README.rst``). The kit's own Verilog cells were tried first. Their flops are
user-defined primitives, and at zero delay a flop behind a clock gate takes its
clock one step after the flop that feeds it, so it takes the new data. Nine of
the sixteen chains then shifted through one to four flops early. With the
cells from Liberty, whose flops use non-blocking assignments, every chain
shifts at its length.

Scan shift
----------

``scripts/trace_scan.py`` walks each chain back from ``scan_out[k]`` through
the scan inputs of the flops, across buffers, delay cells and inverters, to
``scan_in[k]``. It compares the count with the chain list that the placement
step writes (``build/etrk/scan_chains.txt``), and fails on a chain that starts
elsewhere, loops, inverts or mixes clocks, or when scan flops are left off the
chains. It writes the listed lengths for the bench.

``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and both
resets inactive, and runs both clocks at the shift period of 40 ns. Each chain
gets its own pseudo-random sequence, driven on the falling edge, for the
longest chain plus 256 bits. For every chain the bench finds the shortest delay
at which ``scan_out[k]`` repeats ``scan_in[k]`` with no unknown bit until the
end, and passes only when that delay equals the listed length.

.. list-table:: Chains of the routed layout (run 16)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Result
   * - 0
     - ``hclk``
     - 517
     - PASS
   * - 1
     - ``clk_sample``
     - 1,204
     - PASS
   * - 2 to 15
     - ``clk_sample``
     - 1,205
     - PASS

The routed netlist of run 16 passes with 18,591 flops in all, in the
simulator and earlier in Verilator.

Seen to fail:

- A netlist with the scan inputs of two flops of chain 5 (positions 100 and
  600) exchanged: the trace reports 529 flops against 1,029 and 500 flops off
  the chains, and the simulation sees chain 5 shift through after 529 cycles
  (``chain  5 length 1029 shifts through after  529 FAIL``, ``SCAN FAIL``).
- A chain list with chain 3 at 1,030 flops: ``chain  3 length 1030 shifts
  through after 1029 FAIL``.
- An empty lengths file, which the bench first passed because every length
  read as 0 and no chain repeats its input: the bench now stops with ``no
  length for chain 0``. With chain 2 one flop long in the file, the routed
  netlist of run 16 gives ``chain  2 length 1206 shifts through after 1205
  FAIL``.

Four-state run
--------------

``scripts/xcheck_tb.sv`` instantiates the testbench and watches the top's
control outputs from the moment both reset pins have been seen low:
``s_axis_tready``, ``desc_ready`` and ``meas_valid`` at every rising edge of
``clk_sample``, and ``hreadyout`` and ``hresp`` at every rising edge of
``hclk``. ``scan_out`` carries the last flop of each chain, whose value the
interface leaves undefined in functional mode, so it is not watched. Any X or Z bit is an error. The simulator starts
every register and memory at X. One run is used, ``+test=reset_tracker``
(``XCHECK_RUN``), which also resets the tracker in mid-traffic. The netlists
run with the kit's Verilog cells (``FUNCTIONAL``, no delays, no specify
blocks) and the testbench's SRAM models.

.. list-table:: Results
   :header-rows: 1

   * - View
     - Edges checked (``clk_sample``, ``hclk``)
     - Unknown outputs
     - Result
   * - RTL
     - 28,488, 22,257
     - 0
     - PASS
   * - Synthesized netlist
     - 28,488, 22,257
     - 0
     - PASS
   * - Routed netlist
     - 28,488, 22,257
     - 0
     - PASS

The routed netlist is that of commit ``ad52e50``. An earlier run also watched
``scan_out`` and failed on every layout netlist, where each scan output shows
the last flop of its chain, a datapath flop without reset, unknown until it
is first written.

Seen to fail: an RTL copy with the reset of the measurement queue's ``level``
register removed (``XCHECK_RTL`` names its file list) leaves ``meas_valid``
unknown from the first edge, ``meas_valid is ...x at a clk_sample edge`` at
58,487 edges, ``XCHECK FAIL``.

Idle power
----------

Idle, by the specification, means no window open, no extension running and no
prediction pending, while samples still arrive. ``scripts/power_timeline_tb.sv``
runs the workload on the RTL in the simulator and prints the time of every
change of the sequencer's window, extension and prediction state and of its
root clock-gate enables. ``scripts/idle_power.py`` takes the windows from it:

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
     - Length
   * - Sustained
     - the first prediction, 47,055.7 ns
     - the last return to idle, 749,428.7 ns
     - 17,981 samples
   * - Idle
     - the closing of the last root gate after it, 751,293.9 ns
     - the last accepted sample, 772,114.3 ns
     - 533 samples

The idle window opens 48 samples after the sequencer goes idle, once the last
burst's state update has closed the predictor's gate. It holds the end-of-run
host reads of the slot state. ``IDLE_WINDOW_NS="BEGIN END"`` sets another idle
window, which is refused if any part of it is busy.

``scripts/power_tb.sv`` runs the workload on the layout's netlist. One run for
each window ends at the window's end, and the simulator writes the activity
from the window's start as SAIF. A third run, to the end of the workload,
shows that the netlist completes it: every measurement matches and the
testbench passes. In
``scripts/window_power.tcl`` the router reads the database, the typical
Liberty (``tt_025C_1v80``) with the SRAMs' typical views, the functional
constraints and one window's activity, estimates the wires from the placement,
and writes ``report_power`` as a whole and by instance. Standard-cell power is
the total less the macros and pads.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Commit ``558bd30``
     - Commit ``ca11ca4``
   * - ``sustained_power_mw``
     - 66.4
     - 59.9
   * - ``idle_power_mw``
     - 14.6
     - 4.8
   * - ``idle_ratio_pct``
     - 21.9, FAIL
     - 8.0, PASS

Both runs are ``make cts LAYOUT_THREADS=6`` and then ``make idle-power``
on the clock-tree database (``4_cts``) of the trial outline, with the
floorplan and clock-tree scripts of commit ``558bd30``. Commit ``558bd30``
has the root gates and the gates of the measurement queue, the sequencer's
descriptor fields, windows and held results, the request queue's words and
the registers' configuration and counters. Commit ``ca11ca4`` adds the gates
of the other storage (specification, section Power). The same run on the
routed layout of commit ``ad52e50`` gave 14.6 of 66.8 mW, 21.9%. On the routed
layout of run 16 it gives 4.336 of 59.381 mW, 7.3% (4.337 of 59.416 mW in
Verilator), and on revision B's ECO database (run 17, ``POWER_RUN=revb_workload``
with revision B's copy) 4.321 of 57.285 mW, 7.5%.

The contributors are the sums of the instance report
(``idle_instances.json``) over the cell kinds and the units.

.. list-table:: Idle power by contributor (mW)
   :header-rows: 1

   * - Contributor
     - Commit ``558bd30``
     - Commit ``ca11ca4``
   * - Clock tree buffers
     - 6.73
     - 3.00
   * - Clock gates
     - 0.15
     - 0.22
   * - Flops of the sequencer
     - 5.07
     - 0.38
   * - Flops of the request queue
     - 0.61
     - 0.26
   * - Flops of the registers
     - 0.49
     - 0.03
   * - Flops of the ingest
     - 0.47
     - 0.17
   * - Flops of the replica control
     - 0.32
     - 0.12
   * - Flops of the correlator bank (result tail)
     - 0.24
     - 0.01
   * - Flops of the AHB slave
     - 0.16
     - 0.04
   * - Flops of the predictor, measurement queue, sample buffer and reset
       synchronizers
     - 0.19
     - 0.19
   * - Combinational cells
     - 0.15
     - 0.39
   * - Total
     - 14.57
     - 4.79

The toggle count of each flop's clock net in the idle window's activity file
(``idle.saif``) gives the clock edges that the flop saw in the window's 2,132
``clk_sample`` and 1,665 ``hclk`` cycles. With commit ``558bd30``, 1,533 flops
were clocked in at least 90% of the cycles of their clock (1,022 of them in
the sequencer), and all flops together saw 3.28 million edges. With commit
``ca11ca4``, 208 flops were (76 of them in the sequencer), and all together
saw 0.50 million edges. The
predictor's 823 flops take about 50 edges each, from the host reads of the
slot state in the window. The ungated tree of ``clk_sample`` and the
``hclk`` tree now make most of the idle power, 3.0 mW. In the sustained window
the same gates save 6.5 mW, 4.1 of it in the sequencer's flops. The
combinational power in idle rose by 0.24 mW, which this run does not break
down further.

Seen to fail: besides the run of commit ``558bd30`` above, an idle window of
one's own inside the bursts (``IDLE_WINDOW_NS="400000 420000"``) stops the
run before any simulation, ``the idle window is busy for 19980.5 ns, so it is
not idle by the specification``. The verdict passed the reports of an earlier
layout (37.2%) with ``IDLE_LIMIT_PCT=40`` and failed them at 15.
