Clock tree of the layout with the port mends
============================================

Run 51 (the layout with the port mends) clocks ``clk_sample`` with a mean
insertion of 5.53 ns and a register arrival spread of 1.42 ns at ss, against
4.73 ns and 0.585 ns in release 1.2 (run 37). The tree stage's script is the
same in both layouts, so the difference comes from the placement and from
how the tree builder answers it. No change of the tree stage was found that
meets release 1.2's tree-stage figures on run 51's placement without more
clock cells, and the flow's tree is unchanged.

Where the time goes
-------------------

``make clocks`` on run 51's routed layout and on its route check's
extraction, and ``make clocks-tree`` on the tree stage rebuilt from run 51's
placement (``make cts``, four threads)::

    clock        corner               registers    least     mean     most     skew
    clk_sample   func_ss_100C_1v60        18466    5.313    5.530    6.733    1.419   routed
    clk_sample   func_ff_n40C_1v95        18466    1.892    1.988    2.402    0.510   routed
    clk_sample   func_ss_100C_1v60        18466    4.919    4.971    5.108    0.189   tree stage
    clk_sample   func_ff_n40C_1v95        18466    1.902    1.960    2.020    0.119   tree stage

The routed spread is set by the 111 registers that arrive after 6.3 ns, all
below the lag-sum gate (109 of the unit's own and the two flops of spare
cluster 189). The earliest registers are the extension
correlator's atan2 stage at the west edge (5.313 ns). The latest, the
``u_lag_sum.input_i`` and ``input_q`` registers near (2,620, 1,065) um, reach
the gate through five trunk buffers (the gate's clock pin at 2.85 ns routed)
and then six buffers of the gate's own subtree, which wanders north and
south: (2,346, 615), (2,128, 656), (2,129, 976), (2,389, 1,167),
(2,624, 634), and a ``clkbuf_4`` leaf at (2,625, 1,074) for four registers.
The last two stages take 0.44 and 0.33 ns at the tree stage and 0.80 and
0.97 ns routed. The lag-sum unit's registers lie in clumps up to
1,000 um apart (383 near y = 550 um, 35 further west on the same row, 61 near
y = 1,450 um and 15 near y = 1,060 um), and the tree builder joined the small
middle clump to a branch of the southern one.

At the tree stage the whole tree is 0.77 ns deeper than release 1.2's,
because the builder balances every register against its slowest gated
subtree, which is the lag-sum gate's in both layouts. Its clock pin comes
0.22 ns later and its subtree takes 0.61 ns longer:

.. list-table:: Tree stage, ss, placement wires
   :header-rows: 1

   * - Figure
     - Release 1.2 placement (run 40)
     - Run 51 placement
   * - Mean, spread (ns)
     - 4.200, 0.250
     - 4.971, 0.189
   * - Clock pin of the lag-sum gate (ns)
     - 2.21
     - 2.43
   * - Lag-sum gate output to its registers, mean (ns)
     - 1.67
     - 2.28
   * - Its eight nested gates reached after the gate output (ns)
     - 0.8 to 1.1, through 2 or 3 buffers
     - 1.4 to 1.7, through 4 or 5 buffers
   * - Path depth; tree buffers
     - 10 to 13; 1,585
     - 11 to 16; 1,849
   * - Builder's note CTS-0995 (far cells joined in twos to fours)
     - given
     - not given

The nested gates need their clock about 0.6 ns ahead of the registers (a
gate and a leaf buffer), so where the builder hangs them deep in the lag-sum
subtree, that subtree is stretched by the same amount and every other
register waits with it. On run 51's placement the builder neither hung them
high nor took its deep-tree way of joining far cells, which it took on
release 1.2's placement.

Trials
------

Each trial rebuilt the tree on run 51's placement and stopped before repair
(the unchanged tree then reads 4.968 and 0.191 ns, the full stage 4.971 and
0.189 ns). Clock cells are those that the clock ports reach through buffers
and gates. The trial scripts were scratch copies of ``flow/cts.tcl`` and are
not committed.

.. list-table:: Tree stage, ``clk_sample``, ss, placement wires
   :header-rows: 1

   * - Tree
     - Mean, spread (ns)
     - Buffers (16, 8, 4); gates
     - Clock cell area (um2)
   * - Unchanged flow
     - 4.968, 0.191
     - 704, 906, 310; 88
     - 34,345
   * - Sink clusters of at most 24 sinks
     - 4.441, 0.204
     - 747, 816, 386; 88
     - 34,753
   * - Clusters of 20, 32 or 40 sinks
     - 5.762, 5.503, 4.766; spreads 0.195, 0.316, 0.416
     - 1,974 to 2,017 buffers
     - 32,713 to 33,269
   * - Cluster spans of 100, 150 or 300 um (200 in the flow)
     - 5.813, 4.717, 5.028; spreads 0.353, 0.243, 0.197
     - 2,051 to 2,717 buffers
     - 37,357 to 41,428
   * - Skew limit 0.3 ns; buffers at most 400 um apart
     - 4.754, 0.366; 6.409, 0.254
     - 2,364; 2,032
     - 37,052; 36,576
   * - Nested gates beside their parent gates
     - 5.530, 0.202
     - 683, 932, 387; 88
     - 34,756
   * - Lag-sum gate copied per clump (four copies)
     - 5.710, 0.339
     - 762, 1,020, 361; 92
     - 37,839
   * - Every root gate copied per clump of loads within 250 um (79 copies)
     - 4.187, 0.360
     - 759, 1,103, 224; 167
     - 39,567
   * - Same, clumps under 16 loads joined to the nearest (27 copies)
     - 5.008, 0.346
     - 845, 631, 328; 115
     - 34,832
   * - Same at 400 um (22 copies)
     - 5.400, 0.290
     - 726, 1,216, 273; 110
     - 39,380
   * - Unchanged flow on release 1.2's placement (run 40)
     - 4.204, 0.229
     - 888, 563, 206; 88
     - 33,448

The builder's result moves by up to 2.2 ns with settings that change the
tree's structure only a little. On run 51's placement the three best trees on
mean insertion are three of the four on which it gave note CTS-0995. With the
lag-sum gate copied, the predictor's gate became the slowest subtree (its
registers also lie in clumps up to 1,000 um apart). Only the tree with every
root gate copied per clump reached release 1.2's mean insertion, and it
missed the spread (0.360 ns) and took 15% more clock cell area and 166 more
buffers. No trial met all three aims (mean at most 4.20 ns, spread at most
0.25 ns, no more clock cells than the unchanged flow), and none was routed.

Not done
--------

- No trial was routed, so the routed spread of any of them is unknown. The
  tree stage reads long clock wires low (0.77 ns on two stages in run 51), so
  a tree-stage spread alone does not foretell the routed one.
- Copies of the root gates change idle power and the netlist's gate count;
  neither ``make idle-power`` nor the equivalence check was run on them.
- The next steps that these trials point to are a trunk built by script to
  fixed points, with the builder's trees below the root gates only, so that
  the builder's choice of trunk no longer sets the depth, and root gate
  copies limited to clumps that hold a nested gate or lie over 500 um from
  the gate.
