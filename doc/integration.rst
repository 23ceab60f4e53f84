Integration notes
=================

``etrk`` is delivered as one hardened block with its own clock trees, power
grid and scan chains. These notes give what the chip level needs to place,
connect, time and test it. Ports and registers are defined in the interface
document; the floorplan, grid and clock trees are derived in the floorplan
document.

Figures below are from the layout handed over, revision A's routed layout of
commit ``ea76488`` (``make route``, run 75 of the run table), and from its
whole sign-off, run 77 (``signoff run signoff/etrk.toml --record``), unless a
row says otherwise. The verdict of run 77 is SIGNOFF OPEN, so the layout is
not signed off. It passes 28 checks and leaves the goals check open on the
four clock and power goals given under Open items. Each figure stands in one
place here and names its run. Release 1.0 (commit ``819e26c``) is the last
release with SIGNOFF PASS. Release 1.1 (commit ``cbafb61``) was SIGNOFF OPEN
on the same four goals.

Views
-----

``make signoff`` builds the hand-off of all three revisions with no option.
``make views`` writes the hand-off views of revision A's routed database in
``$(BUILD)`` (``build/etrk`` by default) into ``$(BUILD)/handoff/``, ``make
eco-views`` those of revision B's ECO database into ``build/revb/handoff/``,
and ``make revc-views`` those of revision C's metal ECO database into
``build/revc/handoff/``. ``make checks``, ``make eco-idle-power`` and ``make
revc-idle-power`` measure the idle power of each. The views are built from
the committed sources and are not committed. For a database that the flow did
not make in that folder, such as a copy, name the folder and keep make from
rebuilding the database::

    make views BUILD=build/copy -o build/copy/6_final.odb

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``etrk.gds``
     - ``make gds``: the routed DEF with the cells' and SRAMs' layouts; pin
       shapes are on both the pin and the drawing datatype
   * - Abstract
     - ``etrk.lef``
     - the router's abstract writer, with every routing layer blocked over
       the whole block and the pins' antenna areas
   * - Netlist
     - ``etrk.v``
     - the router, without fill cells
   * - Timing, one file per corner
     - ``etrk_ss_100C_1v60.lib``, ``etrk_tt_025C_1v80.lib``,
       ``etrk_ff_n40C_1v95.lib``
     - the router's timing model writer, functional mode
   * - Parasitics, one file per corner
     - ``etrk_ss_100C_1v60.spef``, ``etrk_tt_025C_1v80.spef``,
       ``etrk_ff_n40C_1v95.spef``
     - the router's extraction
   * - Constraints by mode
     - ``etrk_func.sdc``, ``etrk_shift.sdc``
     - the router, from the block's constraints

Each corner is written in a session of its own (``flow/views.tcl``), which
reads that corner's cell library and no other, so that the fast view cannot
take the slow corner's clock-to-output and hide hold misses at the top.
Parasitics are extracted with the kit's rules, as the flow's own timing does:
the largest RC at ss_100C_1v60, the least at ff_n40C_1v95, and the nominal at
tt_025C_1v80.

The timing views are written from a copy of the functional constraints
without ``set_driving_cell``, because the model would otherwise count the
port's assumed driver into every arc and the chip's own driver then comes on
top of it. They keep the block's derates: 5% of on-chip variation on cells
and wires, and 10% instead on the SRAMs, whose views are typical only. The top
should therefore not derate the block's arcs again (a
``set_timing_derate -cell_delay`` of 1.0 on the block's library cell), or
accept that pessimism. The views hold the arcs and checks of the ports, the
minimum period and pulse width of each clock pin, and the early and late
insertion delay of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path``. They are of functional mode only: scan shift at the
top is timed flat, with the netlist, the parasitics and ``etrk_shift.sdc``.

The constraint files by mode stand alone: the port budgets that the block's
constraints tie to the mean clock arrival are written out with the register
that the slow corner's session found nearest that mean as their
``-reference_pin``, so the files need nothing outside the hand-off. The sign-off
picks that register again at each corner.

At the end of ``make views`` each file of the table is checked to exist and
hold data, and each timing view to carry its corner's temperature and voltage;
the target fails otherwise.

Placement and pins
------------------

The block is 2,658.34 x 1,898.56 um. Pin positions below are the pin centres
in the DEF of run 75, in um from the block's south-west corner (y along the
west and east edges, x along the north edge). Revisions B and C have the same
pins. West and east pins are met3 shapes 0.80 um deep and 0.30 um wide, and
north pins are met2 shapes 0.485 um deep and 0.14 um wide. The south edge has
no pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position (um)
     - Clock
     - Budget outside the block (ns)
   * - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - 503.5 to 673.5
     - ``clk_sample``
     - 3.9 in, 3.9 out
   * - ``desc_data[63:0]``, ``desc_valid``, ``desc_ready``
     - west
     - 465.5 to 661.3
     - ``clk_sample``
     - 5.1 in, 5.1 out
   * - ``clk_sample``, ``rst_sample_n``
     - west
     - 564.7, 491.3
     -
     -
   * - ``meas_data[95:0]``, ``meas_valid``, ``meas_ready``
     - east
     - 333.5 to 615.1
     - ``clk_sample``
     - 4.4 out, 4.4 in
   * - ``hclk``
     - north
     - 2,605.7
     -
     -
   * - ``hresetn``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hsel``, ``hready``, ``hwdata``
     - north
     - 2,507.2 to 2,627.8
     - ``hclk``
     - 5.6 in
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - north
     - 2,508.2 to 2,621.3
     - ``hclk``
     - 6.2 out
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - 2,501.7 to 2,625.0
     - ``scan_in[0]``, ``scan_out[0]`` on ``hclk``, the rest on ``clk_sample``
     - see below

The budgets count from the mean clock arrival at the block's port registers,
so the chip's tree must deliver each clock to its pin with the skew that the
chip's budget allows. The channelizer must abut the west edge (3.9 ns outside
the block), while the scheduler may sit across the die (5.1 ns). The block was
timed with a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each
output. The test ports' budget is a quarter of the clock period in each
mode.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid runs met1 rails, met4
straps and met5 straps; the met5 straps run east to west across the whole
block, over the SRAMs, and their ends on the west and east edges are the
block's supply pins. Each strap is 3.2 um wide at a 60 um pitch: ``VSS``
straps are centred at y = 19.04 + 60 k um (k = 0 to 31) and ``VDD`` straps at
y = 49.04 + 60 k um (k = 0 to 30), so each edge has 32 ``VSS`` and 31 ``VDD``
pins on met5. The abstract blocks met5 over the whole block, so the chip's
grid cannot cross it: the chip's met5 straps must run at the same heights and
width and meet every strap end on both edges. This joint has not yet been
built at a top.

The block's static drop is measured from those strap ends, each an ideal
source, with the power of the workload at the typical corner, in which each
SRAM takes 6.3 to 11.7 mW by its typical view. The whole sign-off of run 77
measured 0.45% (8.08 mV) on ``VSS``, the worse rail, and 0.44% (7.95 mV) on
``VDD``, against the specification's 3% per rail. The drops of the levels
add, so if the chip holds the sum to the same 3%, the chip's grid may drop at
most 2.5% of the supply (45 mV) to the block's pins. A strap end that the
chip leaves unconnected raises the block's own share.

Clocks
------

``clk_sample`` (102.4 MHz) and ``hclk`` (80 MHz) are asynchronous to each
other and enter at their pins with no source latency assumed. Each has its
own tree inside the block, and the chip's tree must allow for the insertion
delay below.

.. list-table:: Insertion delay to the registers (ns), runs 75 and 77
   :header-rows: 1

   * - Clock
     - Corner
     - Least
     - Mean
     - Most
     - Sign-off mean
   * - ``clk_sample``
     - ss_100C_1v60
     - 4.908
     - 5.115
     - 5.410
     - 5.115
   * - ``clk_sample``
     - tt_025C_1v80
     - not reported
     - not reported
     - not reported
     - 2.834
   * - ``clk_sample``
     - ff_n40C_1v95
     - 1.807
     - 1.869
     - 1.962
     - 1.870
   * - ``hclk``
     - ss_100C_1v60
     - 1.811
     - 1.850
     - 1.888
     - 1.849
   * - ``hclk``
     - tt_025C_1v80
     - not reported
     - not reported
     - not reported
     - 1.001
   * - ``hclk``
     - ff_n40C_1v95
     - 0.643
     - 0.664
     - 0.681
     - 0.663

Least, mean and most are the arrivals at the registers from ``make clocks``
(``flow/clock_report.tcl``) on the routed database of run 75. It reads the
same extraction as the sign-off and reports the slow and fast corners only.
The last column is the mean register arrival of the whole sign-off of run 77.
The spread of ``clk_sample``, 0.502 ns at the slow corner, comes from the
gated subtrees, and the sign-off's setup and hold checks include it.

Clock-domain crossings
----------------------

Every crossing between ``clk_sample`` and ``hclk`` lies inside the block, in
the request queue of the host interface and its reset bridges. The block's
constraints bound each one to 9.5 ns with ``set_max_delay
-ignore_clock_latency`` and cut its hold check, and the sign-off's timing and
crossing checks cover them. The timing views leave these bounded paths out,
since they hold no path between two registers of the block, so a top that is
timed on the views needs no constraint for them.

A top that is timed flat, with the netlist and the parasitics, must keep
them: it reads the ``set_max_delay`` and ``set_false_path -hold`` lines of
``etrk_func.sdc`` under the block's instance path, and must not make the two
clocks asynchronous with ``set_clock_groups`` where the block's paths are
concerned. In OpenSTA such a clock group turns the bounded paths into
unconstrained ones.

Resets
------

``rst_sample_n`` resets the tracker domain and ``hresetn`` the AHB domain.
Both are active low and assert asynchronously. ``rst_sample_n`` is released
through a two-flop synchronizer of ``clk_sample``, so it needs no timing
against the clocks at the chip level, and the block bounds the pin to its
flops at 9.5 ns. ``hresetn`` must be released just after a rising edge of
``hclk``, as AHB-Lite requires, because the ``hclk`` flops take it straight from
the pin. Its release is timed at those flops with the 5.6 ns input budget of
the other AHB inputs. ``hresetn`` must stay low for at least three
``clk_sample`` periods so that the tracker side sees it, and ``rst_sample_n``
for at least three ``hclk`` periods so that the AHB side sees it. What a reset
of one domain alone does to the other is defined in the interface document,
section Reset of one domain.

Test
----

In functional mode the chip must hold ``scan_en`` and ``test_mode`` at 0. In
shift mode both are 1 and both clocks run at 25 MHz; ``test_mode`` opens every
clock gate and takes each reset straight from its pin, so the tester controls
the resets and holds them steady around the shift clocks. Each of the 16
chains runs from ``scan_in[k]`` to ``scan_out[k]``, and none mixes clocks.
The lengths are from the chain list that the placement step writes
(``build/etrk/scan_chains.txt``) for the layout of run 75. On that layout's
netlist ``make checks`` shifted through all 16 chains in 1,550 cycles with no
chain failing.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0
     - ``hclk``
     - 527
   * - 1
     - ``clk_sample``
     - 1,293
   * - 2 to 15
     - ``clk_sample``
     - 1,294

``make scan-sim`` traces every chain of the layout's netlist and shifts a
sequence through it (the checks document, section Scan shift).

SRAM views
----------

The kit's SRAMs have a typical Liberty view only (tt, 25 C, 1.80 V). The
block uses that view at every corner, with the 10% derate above, so its timing
at the slow and fast corners, the SRAM paths inside the timing views, the
power figures and the drop are estimates that rest on it.

Idle power
----------

The specification holds standard-cell power while idle between bursts to 15%
of that of the sustained workload. ``make idle-power`` measures it on a
layout's netlist (``tools/checks.mk``, described in the checks document,
section Idle power): it runs the workload on the RTL to find a sustained and
an idle window, runs the workload on the layout's netlist in the simulator with
activity files, and reports power at the typical corner for each window,
macros left out. It takes the latest database in ``build/etrk`` (``BUILD``
or ``CHECK_DB`` name another), writes into ``build/checks`` (``CHECKS`` moves
it), and prints the verdict, which is also kept in
``build/checks/power/verdict.txt``. The run takes about 10 minutes.

.. list-table:: Idle power at the typical corner, macros left out
   :header-rows: 1

   * - Layout
     - Idle (mW)
     - Sustained (mW)
     - Idle over sustained
   * - Revision A, run 75
     - 6.804
     - 62.409
     - 10.9%
   * - Revision B, run 81
     - 6.792
     - 60.359
     - 11.3%
   * - Revision C, run 83
     - 6.786
     - 55.852
     - 12.1%

All three are within the limit.

Open items
----------

- The ``clk_sample`` tree misses both of its goals in run 77. Its mean
  insertion at the slow corner (Clocks) is above the goal of 3.0 ns, and its
  register arrival spread is above the goal of 0.3 ns. The chip's tree must
  allow for the insertion above.
- With the workload at the typical corner, the clock network takes 22.31 mW
  in run 77 against a goal of 15.0 mW, and the whole block 158.35 mW against
  150.0 mW.
- Revision B (the ECO of run 81 on run 75) and revision C (the metal-only ECO
  of run 83 on revision B) keep revision A's outline, pins, grid and clock
  tree, so the figures above hold for them, apart from their own timing
  views, slack, clock slew and idle power. Revision B's ECO lengthens four
  scan chains, chain 4 the longest at 1,302 flops, and revision C keeps
  revision B's chains. Revision B's figures are in the ECO document, section
  Results, and revision C's in run 83 of the run table. Their views are built
  by ``make eco-views`` and ``make revc-views``, as shown under Views, and
  their whole sign-offs are runs 82 and 84.
- The joint of the chip's met5 straps with the block's strap ends, and a top
  timed on these views, have not been tried.
- There is no timing view of shift mode.
