Clock structure for release 1.1: gate copies and a scripted trunk
===================================================================

Release 1.0 (run 18) clocks ``clk_sample`` with a mean insertion of 5.03 ns
and a register arrival spread of 0.72 ns at ss, through 10 to 14 levels and
1,453 leaf buffers, and its clock network takes 20.1 mW of the block's
154.0 mW at the workload. Record ``011-clock-clusters.rst`` traced the cause:
the root-level gates each drive a large subtree (four lane gates of 2,424
registers, the extension correlator's gate of 1,907), the tree builder
balances every branch to the deepest gated subtree, and each level of
``clkbuf_16`` costs 0.3 to 0.5 ns at ss.

The aims for 1.1 were 3.0 ns of insertion, 0.3 ns of spread, 15 mW of clock
power and 150 mW for the block, with idle power within the specification's
15% and setup no worse than +0.087 ns. Three kinds of structure were tried:
the tree builder's own tree over copies of the gates, a scripted trunk down
to gate copies at the leaves, and a scripted trunk down to gate copies
higher in the tree with buffer levels below them. None met the insertion or
the spread aim; the one nearest on insertion raised sustained standard-cell
power by 22 mW and idle power past the specification's limit. Release 1.1
therefore keeps the 1.0 tree, and the four aims stay open in
``signoff/pending``.

How the trials were judged
--------------------------

Each trial started from the placement of run 18 (``3_place`` of commit
``819e26c``) and stopped after the tree, before repair. The figures are the
mean of the early and late arrival of the rising edge at every
``clk_sample`` register at ss and ff, on placement wires, read the way the
flow's ``make clocks`` reads them on routed wires, by a scratch script that
is not part of the flow and was not committed.

Which rows the committed files rebuild. The trial scripts
(``flow/clock_gates.tcl``, ``flow/clock_trunk.tcl``,
``flow/clock_balance.tcl`` and ``flow/cts_trunk.tcl``) stood in the flow at
commit ``c5829a2`` and were taken out of ``flow/`` and the Makefile after it,
since the release does not use them. At ``c5829a2``, ``make cts
CLOCK_TREE=trunk`` on run 18's placement builds the structure of the last row
(copies of at most 256 registers) with the scripts' default settings; the
command is ``git checkout c5829a2`` and then ``make cts CLOCK_TREE=trunk`` in
a build folder that holds run 18's placement. The first row is the tree that
the default flow's tree stage (``make cts``) builds before its repairs, which
every commit rebuilds. The other rows, and the routed trial below, were built by
development versions of the scripts that no commit holds; whether the
settings at the top of the scripts at ``c5829a2`` (``GATE_GROUP_SIZE`` and
the rest, by environment) rebuild any of them was not tried.

.. list-table:: Tree stage, ``clk_sample`` registers, placement wires
   :header-rows: 1

   * - Structure
     - Clock cells (buffers, inverters; gates)
     - Mean at ss (ns)
     - Spread at ss (ns)
     - Mean, spread at ff (ns)
   * - 1.0 tree rebuilt on the same placement
     - 2,282; 88
     - 4.560
     - 0.403
     - 1.813, 0.172
   * - Same, with the tree builder's ``-clone_clock_gates``
     - identical to the row above: the builder made no copy
     - 4.560
     - 0.403
     - 1.813, 0.172
   * - Every gate copied per cluster of at most 24 pins within 90 um, the
       builder's tree above and below the copies
     - 1,758; 1,639
     - 5.259
     - 0.275
     - 2.056, 0.148
   * - Same copies as leaves of the builder's tree (``-leaf_gates``), no
       buffer below them
     - 685; 1,639
     - 5.425
     - 0.705
     - 2.172, 0.294
   * - Copies of at most 64 pins within 200 um, a scripted ``clkbuf_16``
       trunk to 16 taps, the builder's trees below the taps
     - 3,144; 875
     - 5.538
     - 2.458
     - 2.190, 0.960
   * - Copies of at most 24 pins within 100 um driving their registers,
       scripted ``clkinv_16`` trunk with a buffer at the pin
     - 731; 1,582
     - 3.305
     - 0.884
     - 1.401, 0.382
   * - Copies of at most 32 pins within 80 um, one level of leaf buffers
       below each, scripted inverter trunk, sizing rounds
     - about 2,500; 1,698
     - 3.613
     - 0.775
     - 1.521, 0.293
   * - Copies of at most 256 registers within 400 um, a middle and a leaf
       level of buffers below each, scripted inverter trunk
     - 3,216; 458
     - 3.955
     - 1.689
     - 1.649, 0.756

Idle power decided it
---------------------

The structure with copies at the leaves was run through ``make idle-power``
on its tree-stage database (copies of at most 32 pins, 1,688 gates), and the
1.0 tree's ``4_cts`` database beside it, with the workload's activity:

.. list-table::
   :header-rows: 1

   * - Tree
     - Idle (mW)
     - Sustained (mW)
     - Idle share
   * - 1.0 tree, ``4_cts``
     - 4.326
     - 59.022
     - 7.3%, passes 15%
   * - Copies at the leaves, scripted trunk
     - 24.591
     - 80.919
     - 30.4%, fails 15%

While idle the whole ungated trunk and every copy's clock pin still switch,
and a closed ``sdlclkp_4`` still draws about 4.3 uW at 102.4 MHz; at the
workload the trunk and the extra cells add 22 mW of standard-cell power. The
review of the structure (``doc/design_review.rst``, clock structure review,
row C1) had estimated 16 to 18 mW of idle clock power for it. Gating high in
the tree, as 1.0 does, is what keeps idle power at 7%; gating near the
leaves moves the deep part of the tree from the gated side to the ungated
side.

Routed trial
------------

One structure with copies at the leaves (copies of at most 32 pins within
80 um, one leaf buffer level, an inverter trunk from a ``clkbuf_16`` at the
pin through two repeaters, six inverter levels to 512 leaf inverters, and the
sizing rounds) was taken through routing and the closure stage with a
development version of the scripts, to see what routing adds:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 16, ``make clocks``)
     - Routed trial (``make clocks``)
   * - ``clk_sample`` mean insertion at ss (ns)
     - 5.029
     - 4.112
   * - Spread at ss (ns)
     - 0.717
     - 0.821
   * - Mean, spread at ff (ns)
     - 1.843, 0.236
     - 1.552, 0.277
   * - ``func`` setup at ss, flow's closing report (ns)
     - +0.088
     - +0.361
   * - Hold at ff, flow's closing report (ns)
     - +0.100
     - +0.088
   * - Standard cells; clock gates
     - 97,185; 88
     - 99,521; 1,698
   * - Router DRC, wiring faults
     - 0, 0
     - 0, 0

Routing added 0.5 ns to the tree-stage mean, so 3.0 ns would need a tree
stage near 2.5 ns. Setup gained 0.27 ns from the shorter tree, which shows
what a shorter tree is worth; idle power, the spread and the port registers
(in the trial of copies that drive their registers directly, the earliest
register sat 0.47 ns before the mean at the tree stage, against the 0.5 ns
limit) kept it out of the release. No sign-off was run on it.

What limits the aims
--------------------

- The die is 2.66 by 1.90 mm with the clock pin on the west edge. At ss a
  ``clkbuf_16`` at the pin and two repeaters take 0.9 ns to bring the edge
  to the middle of the die, each branch level of the trunk takes 0.25 to
  0.5 ns depending on its wire, a gate 0.3 to 0.7 ns and a leaf buffer
  0.3 to 0.45 ns. About eight stages are needed between the pin and 18,591
  registers, which puts the mean near 3.5 ns at the tree stage and 4 ns routed
  for any of the structures above.
- The spread comes from unequal loads on the gates and leaf buffers (0.4 to
  1.5 ns from a copy's clock pin to its leaf buffer's output in one trial),
  branches of the trunk that cross a row of SRAMs, and the second-level
  gates behind the lag-sum and predictor gates. Halving across wide empty
  bands, sizing rounds and hanging gate-driving copies higher took it from
  1.2 to 0.78 ns at the tree stage, not to 0.3 ns. The sizing rounds stop at
  the smallest and largest cells and swing back and forth between rounds.
- Clock power and idle power pull against each other: fewer buffers come
  from gating lower in the tree, which raises idle power past the
  specification's limit.

Next steps that these trials point to, not tried: copies that drive a fixed
load (an equal number of leaf buffers of equal size) so that the leaf stages
match by construction; a trunk from a pin nearer the middle of the west edge
or from two pins; and gating at the trunk's last inverter level, with about a
hundred copies, which the review estimates at 5 mW of idle clock.

Release 1.1 against 1.0
-----------------------

Whole sign-offs with the 1.1 goals from the working checkout (runs 21 and
22, commit ``3364b64``) against those of the release run of 1.0 (runs 18 and
19). Revision A's layout is that of 1.0; revision B is rebuilt by the ECO
stage with its repair rounds on the extracted routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.0 and 1.1
     - B, 1.0
     - B, 1.1
   * - Tree levels; leaf and tree buffers (``clk_sample``)
     - 10 to 14; 1,453 and 2,015
     - as A
     - as A
   * - Insertion, spread at ss (ns)
     - 5.029, 0.719
     - not recorded here
     - 5.034, 0.712
   * - Insertion, spread at ff (ns, ``make clocks``, run 16)
     - 1.843, 0.236
     - not recorded here
     - not recorded here
   * - Clock network, block power (mW)
     - 20.07, 154.05
     - not recorded here, 152.2
     - 19.63, 152.23
   * - Idle power over sustained
     - 7.3%
     - 7.5%
     - 7.5%
   * - Setup at ss, hold at ff (ns)
     - +0.087, +0.100
     - +0.069, +0.099
     - +0.099, +0.099
   * - Clock slew at typical (ps)
     - 124.9
     - 130.4
     - 130.4
   * - Verdict
     - 1.0 PASS; 1.1 OPEN (goals)
     - PASS
     - OPEN (goals)

