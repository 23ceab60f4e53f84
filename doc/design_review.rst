Design review
=============

The plan was reviewed before design work against the requirements, working
concrete cases through it. A second set of cases came from a later reading of
the plan. Each finding below changed the specification as stated and is covered
by a named testbench run (``+test=NAME``) or flow run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 64-sample guards, a burst predicted 17 or more samples early
       behind a previous burst had its centred window overlap the previous
       burst and was dropped; checked against the previous burst's latest
       lag, every second back-to-back burst was dropped; one NCO would
       derotate the previous burst's tail with the next burst's frequency.
     - high
     - The window opens at the later of its nominal start and the sample
       after the previous burst's last sample (its refined delay once known).
       The NCO switches there; lags cut from the front are not searched.
     - ``workload``: bursts predicted early by 0, 20 and 39 samples (half the 80 lags, less one) behind a
       previous burst, all measured.
   * - R2
     - Macros flush with the die edge put clock, chip-select, write-enable
       and address pins on the boundary, where they cannot be reached.
     - high
     - Every macro keeps 20 um from every die edge in a strip blocked for
       placement; gaps of at least 40 um; unused port 1 inputs tied off.
     - Floorplan check (macro-to-edge distance 20.2 um or more, orientation);
       the sign-off's routing and LVS checks find no open on any pin, macro
       pins included (run 13, ``runs/006-signoff-ad52e50.rst``).
   * - R3
     - The north band held about 65% of the cells in 38% of the free area,
       about 94% starting utilization.
     - high
     - Band heights follow measured cell area, row B sits low, the last lane
       groups extend into the north-east zone, no region starts above 60%.
     - Floorplan check of each region's starting utilization (54.6% worst);
       global route within full capacity in every routed run (record 003,
       run 13).
   * - R4
     - A reset of one domain alone left the request queue and read-return
       handshake out of step: stale read data after a host reset, a phantom
       13-entry queue after a tracker reset.
     - high
     - Each reset reaches the other domain through a bridge that clears both
       sides of the queue and of the read-return handshake.
     - ``reset_tracker`` and ``reset_host``: each reset alone with posted
       writes and a read in flight, then reads of known data.
   * - R5
     - The host's view of the tracker reset lagged, so writes were accepted
       into a tracker in reset, and an access just after release got ERROR.
     - medium
     - A tracker-space transfer that meets the tracker-reset flag waits up to
       eight cycles and ends with ERROR only if the flag is still set.
     - ``reset_tracker``: a write during the reset ends with ERROR; an access
       in the first cycle after release completes OKAY.
   * - R6
     - Ready bits did not record ownership: a bank in use could be reloaded,
       set ready again after being freed, or kept ready after a drop.
     - medium
     - Banks are free, ready or claimed; ready is set by a write-one bit;
       claimed at window start, freed at extension end or drop; host writes
       only to free banks.
     - ``host_race``: reload during use, second descriptor on a claimed bank,
       drop that frees its bank.
   * - R7
     - A dropped first-of-group burst let the next burst of the group add to
       the previous group's sums; a context number past the last context
       wrapped onto context 0.
     - medium
     - A valid bit per context; a starting burst writes instead of adding; a
       dropped first-of-group burst clears the bit; an out-of-range context
       drops the descriptor.
     - ``combining``: reuse after a dropped first-of-group burst, and an
       out-of-range context.
   * - R8
     - Measurements carried no burst identity and a full queue lost them.
     - medium
     - One measurement per accepted descriptor, in order, with slot and
       status; descriptors stop while eight measurements are undelivered.
     - ``drops`` (every drop reason) and ``backpressure`` (descriptor intake
       stops, nothing lost).
   * - R9
     - The sample buffer's read-address pins face away from the extension
       correlator, so address wires cross row B's gaps uncounted.
     - medium
     - The read-address register sits beside the macro; wires through row B's
       gaps are counted against their tracks.
     - Track count in the floorplan document (161 of 288 tracks in the
       busiest gap, listed against the aim of half); global route of the gaps
       within full capacity in every routed run (record 003, run 13).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset bridge asserted asynchronously cleared crossing logic of the
       domain that keeps running in the middle of its cycle, so the tracker
       could apply a mixture of two queued words, and the AHB state machine
       sampled an unsynchronized flag.
     - high
     - Each bridge synchronizes assertion and release and acts as a
       synchronous clear; the queue pointers cross through three flops so the
       clear arrives first.
     - ``reset_host`` (configuration kept, later writes applied intact),
       ``reset_tracker``; crossings check of the sign-off.
   * - S2
     - A tracker reset shorter than the eight-cycle wait during an AHB read
       lost the request, the flag cleared in time, and the slave waited for
       data forever.
     - high
     - A read waiting for data when the tracker reset is seen ends with
       ERROR, whether or not the reset has ended.
     - ``reset_tracker``: a 50 ns reset during a read.
   * - S3
     - The slot state was updated after each weak burst of a group, moving
       the next prediction, so the group's sums landed on different lags.
     - medium
     - A last-of-group flag in the descriptor; only that burst updates the
       slot, so every burst of a group is predicted from one state.
     - ``combining``: a group with a prediction error, all bursts peaking on
       one lag.
   * - S4
     - Lags cut from a group's first burst kept the previous group's sums,
       which the next full window added to.
     - medium
     - A burst that starts its context writes zero to its cut lags; later
       bursts leave cut lags alone.
     - ``combining``: a first-of-group burst with cut lags followed by a full
       window.
   * - S5
     - A replica made ready just after its burst was dropped could not be
       freed and was used by the next burst.
     - medium
     - A mark-free bit returns a ready, unclaimed bank to free.
     - ``host_race``: a bank made ready after its burst was dropped, freed
       and reloaded for the next burst.
   * - S6
     - Two bursts of one slot with a 64-sample guard, the slot predicted 16
       samples early: the second window starts 8 to 16 samples after the
       first burst's last sample, but the second burst is predicted only
       after the first burst's update, which needs that sample and the whole
       extension. A descriptor accepted 128 samples ahead, as the interface
       asks, is still dropped late. The model could not give that outcome
       and refused every such case.
     - medium
     - No change to the design: every burst is predicted from the state its
       slot's previous burst left. The interface now says that the second
       burst is dropped late when its window starts before the first one's
       update, and is sure of its window only when the first measurement is
       delivered 128 samples before it. The model drops it late when the
       first burst cannot be done by the window start, and still refuses
       cases that could end either way.
     - ``same_slot``: the second of two short bursts of slot 110 dropped
       late; a descriptor accepted while its slot's burst runs predicted
       from that burst's update. The model self-check covers both.

Floorplan review
----------------

The floorplan of the frozen outline changed the macro rows, so it was reviewed
again against the requirements and the floorplan document alone, with the
macros' views, working concrete cases (channel tracks, pin access, the lag-sum
and replica paths, the grid and its feed).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The channelizer abuts the west edge, so the west ends of the met5
       straps may not be fed; fed from the east alone a strap drops I R / 2,
       up to 84 mV (4.7%) over the bands at 150 mW.
     - high
     - None in the block: its supply pins are the strap ends on both edges,
       and the integration notes require the top to carry its met5 straps
       through the west neighbour or to join them from above at that edge.
       The share of the drop limit that the block uses is stated there.
     - The sign-off's static IR run, fed at both ends; an east-only feed is
       not run and stays open in the integration notes.
   * - F2
     - The drop estimate spread the load evenly over all straps, where a
       strap over the bands carries about 7.1 mA, not 4.0 mA (21 mV, 1.2%).
     - low
     - The estimate in the floorplan document counts the placed load; the
       figure of record is the sign-off's.
     - The sign-off's static IR run on the placed load.
   * - F3
     - LS3's port 0 is about 750 um from the south end of the opening, not
       within 500 um; a read over that distance cannot be driven from the
       pin (27.6 fF limit).
     - medium
     - LS3's read registers stand in the notch below LS3, so only the
       registered read data and the write leg cross; the document states
       the distances.
     - The sign-off's setup check on the LS3 read and write paths.
   * - F4
     - The crossing count leaves out nets that end inside the opening (lane
       group wiring, the lag-sum links to LS3), which could take half of its
       tracks.
     - medium
     - The opening is judged by global route overflow and its congestion
       map, not by the crossing count alone.
     - Global route of the frozen-outline run (overflow and congestion map in
       its run record).
   * - F5
     - The sample buffer's read address is not all on the north edge
       (addr1[2:6] and csb1 on the east edge, addr1[7:8] on the south edge),
       so the read address wires run along and under the macro.
     - low
     - The document says so; the address register stays beside the macro.
     - The sign-off's setup check on the read address paths.
   * - F6
     - Unused port 1 inputs of ten macros face closed gaps or edge strips,
       400 to 550 um from a row.
     - medium
     - The wrappers tie them (``csb1`` high, ``clk1`` and ``addr1`` low); the
       tie cells stand at the foot of the gaps and their wires run in them.
     - The sign-off's routing check (no open pin) and LVS.
   * - F7
     - Side address pins stand 149 to 205 um from any row, so their input
       buffers cannot stand within 100 um, and the SRAM views carry no
       antenna gate area.
     - low
     - The run-time SRAM views add a gate area to every input, so the router
       and antenna repair see these pins; the buffer is placed in the nearest
       rows.
     - The sign-off's antenna check on the GDS.
   * - F8
     - With the root gates in a column at the west edge, every gated subtree
       spanned the die: 0.45 ns of skew at the slow corner against the tree
       builder's 150 ps limit, and 5% OCV on about 4.4 ns of uncommon path.
     - medium
     - Each clock gate stands at the centre of the registers below it.
     - ``make clocks`` at both corners (run record of the frozen outline).
   * - F9
     - The 0.8 um offset from a multiple of 6.9 um aligns the macros' met3
       side pins to no track.
     - low
     - None: the offset was found by routing these macros on this kit, where
       other offsets left pins without access.
     - The router's pin access on the final layout (no unconnected pin).

Clock structure review (release 1.1)
------------------------------------

The proposed ``clk_sample`` structure copies every clock gate once per
cluster of its register clock pins, lets each copy drive its cluster
directly, puts a ``clkbuf_4`` over each cluster of ungated registers and each
ungated SRAM clock pin, and feeds all of these leaf drivers from an ungated
trunk of ``clkinv_16`` nodes and ``clkinv_8`` leaf inverters. It was reviewed
against the requirements, the plan's clock, power, floorplan and scan
sections, the floorplan document and the work-in-progress tree scripts.

Figures come from three sources, and nothing else was run. Cell delays,
slews, pin capacitances and internal power were taken from the Liberty files
(``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``) with the static timer
on single cells under lumped loads, with an input slew of 120 ps and flop
clock pins at 2.0 fF. A cluster of N flops spanning S um was given
0.7 x sqrt(N) x S um of wire at 0.17 fF/um. Wire lengths of the trunk are
rectilinear spanning trees over the cell positions of the trial tree with
1,628 leaf drivers (1,572 gate copies, 4-way trunk, 256 leaf inverters, 88
``clkinv_16``), and the timing paths quoted are from the static timer on that
trial's placed database with placement parasitics at ss, before repair. The
arrival figures are those the trial runs printed at the tree stage. All
figures are estimates before routing. None of the checks named under
'Covered by' has been run on the proposed structure, and those marked
(proposal) are not yet part of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Idle frame. Every root gate and storage gate is closed, but the whole
       trunk and every copy's ``CLK`` pin still toggle. At the typical corner
       and 102.4 MHz a closed ``sdlclkp_4`` takes 2.87 uW of internal power
       and 1.42 uW on its 4.28 fF ``CLK`` pin, 4.3 uW a copy. For the trial
       tree: copies 6.7 mW (1,556 gate pins), trunk inverter inputs 8.6 pF
       (2.9 mW), trunk wire 86 mm at 0.14 to 0.21 fF/um (4.0 to 6.0 mW),
       inverter internal power 2.1 mW, free drivers 0.6 mW, so 16 to 18 mW of
       idle clock. The specification allows 15% of 59.4 mW, 8.9 mW for all
       idle standard-cell power, of which about 1.3 mW is not clock (4.34 mW
       measured on run 16 less about 3 mW of ungated tree). Idle comes to
       about 30% against 15%. The storage gates make it worse: their
       registers are spread out, so copies drive 2 to 3 flops each
       (``g_held[1]`` in 29 copies for 72 pins) and a closed copy costs more
       than its flops would running ungated.
     - high
     - Gate where the trunk fans out, not at the register clusters. Group
       each root gate's clusters first, give each group of about 100 to 150
       flops one gate copy at the leaf-inverter level, and drive its clusters
       through clock buffers below it (about 250 copies in all). Storage and
       other unit gates under about 100 flops keep a single gate. In the
       trial tree the trunk above the leaf inverters has 39 mm of wire, so
       the ungated clock then comes to about 5 mW.
     - ``make idle-power`` on the tree-stage database (proposal); the
       estimate above, repeated on each trial tree (proposal).
   * - C2
     - Clock slew at the typical corner with a gate copy driving its flops
       directly. The rising output slew of ``sdlclkp_4`` at tt is 122 ps for
       8 flops over 60 um, 159 ps for 14 over 50 um (the script's defaults),
       187 ps for 16 over 60 um, 249 ps for 20 over 80 um and 314 ps for 24
       over 100 um, against the 150 ps limit. The second-level gates are
       ``sdlclkp_2``, which gives 313 ps for 16 flops over 60 um. The lane
       copies of the trial tree average 18.5 flops each. Repair does not
       catch this, because it works to the 1.5 ns transition limit of the
       constraints at the slow corner.
     - high
     - Bound each copy by load, not by pin count: at most about 40 fF on a
       ``sdlclkp_4`` output (about 10 flops within 50 um), or a
       ``clkbuf_8`` below the copy (see C1). Replace the ``sdlclkp_2``
       second-level gates by ``sdlclkp_4`` or put a buffer below them. Report
       the worst register clock slew at tt at the tree stage.
     - The sign-off's clock check (slew at typical); a tree-stage slew
       report at tt (proposal).
   * - C3
     - The trunk's inversion count is taken from the first leaf inverter
       alone. Halving stops at the leaf size, so when the parts at one level
       are of sizes L and L + 1 (L the leaf size), the L parts become leaves
       and the L + 1 parts get one more level. Their leaf drivers then see
       the opposite edge, half a period (4.88 ns) away. With binary halving
       and L = 10 this happens for 1,281 to 1,407 and 2,561 to 2,815 leaf
       drivers, and with L = 9 for 2,305 to 2,559: the 2,359 leaf drivers
       of the 14-pin trial would give 55 parts of 10, so 110 leaf inverters
       and 550 leaf drivers one inversion off. With 4-way splits and
       L = 10 it happens for 641 to 703 and 2,561 to 2,815. The trial trees
       happened to fall outside these bands.
     - high
     - Give every leaf the same depth: fix the number of levels from the
       leaf-driver count and halve every part to that depth, or pad shallow
       branches with an inverter pair. The trunk script must count the
       inversions to every leaf driver and stop with an error on any odd
       count.
     - A check in the trunk script on every leaf driver (proposal);
       ``make clocks`` and setup at ss would show half-period paths.
   * - C4
     - ``hclk`` is changed, although the proposal says it is not. The tree
       builder now gets ``hclk`` and each ``hclk`` gate's output as separate
       clock nets, so each gated subtree is built on its own and none is
       balanced against the root. In the trial trees the ``hclk`` arrivals
       at ss run from 0.65 to 1.59 ns (mean 1.48 ns, spread 0.93 ns,
       against 0.04 ns in run 16), and 0.26 to 0.60 ns at ff. The
       ``hreadyout`` register is ungated, so it sits on the root net at about
       0.65 ns, 0.83 ns before the mean at ss, against the 0.5 ns port
       register limit. Paths from ungated into gated ``hclk`` registers lose
       up to 0.34 ns of hold at ff.
     - high
     - Build ``hclk`` from its root alone as in release 1.0, so that the
       tree builder balances the gated subtrees with the free registers, and
       take only ``clk_sample`` out of its hands.
     - The sign-off's clock check (port registers within 0.5 ns at every
       corner); ``make clocks`` (``hclk`` spread back near 0.04 ns).
   * - C5
     - Burst start. Each copy keeps the gate's ``GATE`` net, so one enable
       now reaches many copies across the die: ``gate_lanes[3]`` reaches 137
       copies over 1,074 x 1,007 um from one ``sdfrtp_1``, ``gate_peak`` 103
       copies over 1,406 um of height, and one storage enable (a
       ``nand2b_1``) 53 copies over 1,949 um. The worst path before repair
       runs from ``u_sequencer.peak_taken`` through a ``nor2_1`` with 26
       copies on it (0.81 pF, 22.8 ns slew) and misses setup by 14.2 ns; all
       1,556 copies' enables fail at that stage (TNS -7,025 ns). After
       buffering the budget is enough: the copy's clock arrives at 3.06 ns
       against 3.70 ns at the launching register, so with 0.17 ns of
       pessimism removal, 0.30 ns uncertainty and the 0.45 ns ``GATE`` setup
       at ss about 1.2 ns of the period is gone before any logic, which
       leaves about 7.5 ns. The risk is that repair buffers these nets as
       chains, as it did the tracker reset (40 buffers, 7 ns late). The
       ``test_mode`` net has 1,582 ``SCE`` pins on one ``buf_4`` in the
       trial.
     - medium
     - Give each root enable and ``test_mode`` a planned fan-out tree over
       the copies, like the reset and ``scan_en`` trees, before repair. Keep
       storage gates with a combinational enable to one copy, or to copies
       within about 100 um of each other (see C1).
     - Setup at ss in the sign-off; a tree-stage timing report after the
       fan-out trees (proposal).
   * - C6
     - Second-level gates and the two-levels-up compensation. Moving a
       parent copy two levels up skips a ``clkinv_16`` and a ``clkinv_8``,
       about 0.38 ns at ss. The copy also drives its own flops, which
       therefore arrive about 0.38 ns early, while the flops behind the
       second gate (``sdlclkp_2``, 16 flops, 0.63 ns at ss) still arrive
       about 0.25 ns late. The two groups sit in one unit (lag-sum,
       predictor) and talk to each other, with 0.63 ns between them at ss
       (0.19 ns early and 0.06 ns late at ff). All copies of a second-level
       gate also hang on the single parent copy whose cluster held the
       original, so that copy's net runs outside its span to reach them
       (``clockgate$_20`` has 3 copies).
     - medium
     - Remove the second level. Give each second-level gate's registers a
       gate whose enable is the AND of both enables, since the parent's
       enable closes both anyway, so every register passes one gate. If the
       netlist must keep two levels, drive the second-level gates from a
       parent copy of their own that drives no flops, and cluster the
       second-level copies with it.
     - ``make clocks`` (arrivals of the lag-sum and predictor registers);
       setup at ss and hold at ff in the sign-off.
   * - C7
     - SRAM clock pins. A copy or ``clkbuf_4`` driving only a 6.9 fF macro
       pin switches in 0.32 to 0.33 ns at ss, against 0.51 to 0.66 ns for a
       copy driving 16 to 24 flops. In the trial trees every SRAM pin
       arrives before its read registers, by 0.08 to 0.51 ns (``LS1``
       0.50 ns, ``ST1`` 0.49 ns, ``LS3`` 0.45 ns, ``SB0`` read port
       0.51 ns). Reads gain that much over the 4.9 ns read budget. Writes
       (address, data, write enable, chip select) lose it, and the SRAMs
       carry 10% derate. This hits the ``LS3`` write leg (about 700 um) in
       particular. In release 1.0 the SRAM pins trailed their read registers
       by up to 0.47 ns, so the write paths were timed with the opposite
       sign.
     - medium
     - Hang each SRAM's clock driver from the leaf inverter that feeds its
       read registers, with a load-matched cell, aimed at the mean arrival
       of its read and write registers. For a gated SRAM, the same copy as
       its read registers is simplest, as in release 1.0.
     - ``make clocks`` (SRAM pin against its registers); setup at ss on the
       SRAM input paths in the sign-off.
   * - C8
     - Port registers. At the tree stage ``clk_sample`` arrivals at ss run
       from 3.08 to 3.94 ns about a mean of 3.55 ns, so the earliest
       register is 0.47 ns before the mean against the 0.5 ns limit, with
       routing still to come. The earliest are the ungated ones behind
       ``clkbuf_4`` (0.29 ns for 3 flops at ss, against 0.51 to 0.66 ns for
       a loaded copy). The ingest ``ready`` register that drives
       ``s_axis_tready`` is on the ungated clock.
     - medium
     - Make the free drivers match the copies: use the same ``sdlclkp_4``
       with its enable tied high (``SCE`` on ``test_mode``), with clusters
       of the same load, so delay and load track at every corner. Report the
       port registers' distance from the mean at the tree stage.
     - The sign-off's clock check (port registers at every corner).
   * - C9
     - Fast-corner hold. The new tree is shorter at ff (mean 1.50 ns
       against 1.84 ns) but wider (spread 0.38 ns against 0.24 ns in run
       16). Copy delays at ff run from 0.11 ns (2 flops) to 0.26 ns (24
       flops) and a ``clkbuf_4`` takes 0.12 ns, so ungated and lightly
       loaded clusters launch up to 0.15 ns ahead of loaded ones from load
       alone. Hold at the tree stage reads -0.150 ns with TNS -3.04 ns,
       against -0.092 ns and -1.89 ns for the tree builder's tree on the
       same placement at the same stage. The extra hold buffers land in the lane regions, where setup
       already misses on the broadcast paths.
     - medium
     - Equalize copy loads (merge clusters under about 8 flops into a
       neighbour of the same gate, C1 and C8), then compare the hold buffer
       count after repair with release 1.0's.
     - Hold at ff in the sign-off; hold buffer count in the tree-stage run
       record (proposal).
   * - C10
     - Scan shift. ``test_mode`` opens every copy, so every chain still sees
       its clock, but the chains were stitched gate by gate before the
       copies existed. A chain now crosses a cluster boundary at least once
       every 11 flops on average (18,074 registers in 1,628 clusters), and
       each hop meets the skew between two copies. Shift-mode
       hold at ff at the tree stage reads -0.150 ns, TNS -2.90 ns, against
       -0.092 ns and -1.89 ns before. Hops between gated subtrees already
       took about 3,200 hold cells once.
     - medium
     - Order each chain by copy after the copies are made: the flops of one
       copy in sequence, then copies under the same leaf inverter.
     - ``scan-sim`` on the tree-stage netlist; shift-mode hold at ff in the
       sign-off.
   * - C11
     - Synchronizers among the ungated flops. In the trial the 176 ungated
       sinks fall into 72 clusters (2.4 each), so a median cut can put the
       two stages of a reset or crossing synchronizer on different free
       drivers under different leaf inverters. Stage 1 to stage 2 is a
       direct ``Q`` to ``D`` path, so hold repair would put delay cells
       between the stages. The sign-off's crossing check wants each stage
       to feed the next flip-flop and nothing else.
     - low
     - Keep each synchronizer's stages, and each reset synchronizer, in one
       free-driver cluster by grouping on the instance before the split.
     - The sign-off's crossings check; hold at ff.

The following cases were worked and showed no fault beyond the rows above.
The enable's hold at ff is safe, because a copy's clock arrives before that
of the register that launches its enable (3.06 ns against 3.70 ns at ss) and
the ``GATE`` hold in the fast library is -0.03 ns. After buffering, the root
enables' setup leaves about 7.5 ns, so they do not need the sequencer to open
the gates early. Scan shift works in principle, since every copy's ``SCE`` is
on ``test_mode`` and the 40 ns shift period leaves setup ample. ``scan-sim``
was not run on a trial netlist. The SRAM read path gains 0.08 to 0.51 ns from
the early SRAM clocks, and read data keep hold through the falling-edge
launch. The port repeaters (``clkinv_16`` every 700 um) and trunk nodes
switch in 0.10 to 0.20 ns at tt with slews of 0.10 to 0.20 ns at their
inverter inputs, and their outputs drive no register. The sign-off's
equivalence check proves clock gates as enables, and every copy carries the
original's ``GATE`` and ``SCE`` nets, so each register's clock function is
unchanged. The crossing check treats gated and buffered clocks as their
master's, so the copies and free drivers form no new domain. Neither check
was run on a trial netlist. The copies add about 35,000 um2 of cell area
(1,572 x 22.5 um2), about 1.6% of the standard-cell area, after the regions
have been removed.

Outcome. Row C1 was then measured: ``make idle-power`` on the tree-stage
database of a structure with 1,688 gate copies at the leaves gave 24.6 mW idle
against 80.9 mW sustained, 30.4%, where the 1.0 tree's ``4_cts`` database gave
7.3%. The structure was not adopted; release 1.1 keeps the 1.0 tree, and the
scripts, which stood behind ``make cts CLOCK_TREE=trunk`` at commit
``c5829a2``, were then taken out of the flow (``runs/014-clock-structure.rst``
says which of its rows they rebuild). Rows C3
and C4 were fixed in those scripts before the later trials (every branch of
the trunk is halved the same number of times and every leaf driver's
inversions are counted, with an error on an odd count; ``hclk`` is built by
the tree builder from its root while ``clk_sample``'s port is cut off from
the tree). Rows C2 and C5 to C11 apply to the scripted structure only and are
not covered, since it did not go into the layout. The trials and the
measurement are in ``runs/014-clock-structure.rst``.

Spare cells and revision C review (release 1.2)
-----------------------------------------------

Release 1.2 puts clusters of spare cells into revision A's base layers and
makes revision C (pilot blocks after every 128 data symbols) as a metal-only
ECO on revision B's routed database. The plan of that change was first read
against the requirements, the floorplan document, the specification's
revision B sections and the sign-off configurations, with cell delays from
the slow Liberty file and wire RC from the platform's layer table. Nothing
was run for it. Its findings and what answers each are below. Rows marked
(not yet run) name a test or run of a later step of the release that has not
been made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The regions where late changes land have no room for spares. Beside
       the replica banks the cells start at 49.7% of a 50% limit, which
       leaves 1,000 to 1,650 um2, seven to eleven clusters of about 140 um2,
       and the host strip is sized at exactly 60%. Band 1 has room for about
       150 clusters.
     - high
     - Each region is sized for its cells and its spare clusters together,
       at the region's own spare pitch, so that it keeps its starting
       utilization limit with the spares counted. The limits stay as they
       are, and band 1 gives up the height that band 2 needs.
     - Floorplan check of every region with the spares counted: every region
       within its limit on run 29 (``runs/016-spare-cells.rst``), after
       run 27 read 60.7% for the last lane group when band 2 was not grown.
   * - P2
     - 200 um of met2 costs 2 to 3 ps of RC, but a spare ``nand2_1`` or flop
       that drives the 27 fF of that wire adds 0.20 to 0.25 ns at ss and an
       ``xor2_1`` 0.6 ns, so a spare pitch set by wire delay leaves spares
       that no path of a tight unit can use.
     - high
     - The reach of a spare is derived per unit from the stage delay it
       adds at ss (the Liberty tables for the path's driver into the tap
       wire and the spare's pin, and for the spare into the wire back and
       the load, slews included, with the cluster's buffer first on long
       taps) against the setup slack of the unit's worst tenth of
       endpoints less the 0.087 ns goal. The pitch follows per unit, 70 um
       in the extension correlator once row Q2 is applied (see the
       floorplan document, Spare cells).
     - ``scripts/spare_reach.py`` on the slow-corner endpoint slacks of
       release 1.1's routed revision A (floorplan document); revision C's
       setup at ss after its ECO stage (not yet run).
   * - P3
     - Revision C would read revision B's ``ID`` (0x4554_0002), yet a
       320-symbol format 1 burst has one pilot block in revision B and two
       in revision C, so software cannot tell the parts apart.
     - high
     - Revision C reads 0x4554_0003, made by spare cells beside the host
       interface, with a row in the interface table.
     - Revision C's test reads ``ID`` and checks 0x4554_0003 (not yet run).
   * - P4
     - The record check compares each level with ``runs/signoff.csv``, which
       has no ``etrk-revc`` rows and whose ``etrk`` and ``etrk-eco`` rows are
       those of the layouts without spares, so the release run would end in
       SIGNOFF FAIL after four hours.
     - high
     - Before the release run each level's whole sign-off runs with
       ``--record`` on the release commit's layouts, and the file is
       committed.
     - The three record runs (not yet run).
   * - P5
     - The router moves neighbouring wires and clock trunks when it routes
       changed nets (revision B's ECO moved 477 nets on met4 and met5), so
       "only the changed nets are routed again" cannot hold as stated.
     - high
     - Revision C's stage holds the other nets' wiring where the router
       allows it and writes every net whose wiring changed, by layer.
     - The changed-net list of revision C's stage and its ``frozen`` check
       (not yet run).
   * - P6
     - A spare flop left on the ``clk_sample`` root becomes a leaf of its
       own, balanced to about 5 ns and running while idle.
     - low
     - Each spare flop takes the clock net of the nearest register of its
       unit and clock at placement, before the tree is built, so the tree
       builder puts it into that register's gated subtree.
     - ``make clocks`` and ``make idle-power`` on the layout with spares
       (not yet run).
   * - P7
     - ``hclk`` spares in every cluster would put host-domain flops far
       from the host interface and into the tracker's regions.
     - low
     - Only the clusters of the host strip carry ``hclk`` flops, and they
       join chain 0.
     - ``make scan-sim`` on run 30: 16 of 16 chains shift through, chain 0
       of 529 ``hclk`` flops with the host strip's 12 spares.
   * - P8
     - Spare flops of another kind, or without the asynchronous clear,
       could not take the place of the design's registers.
     - low
     - Spare flops are ``sdfrtp_1`` with their clear on the reset net of the
       nearest register of their unit and clock, ``D`` tied low, ``SCE`` on
       ``scan_en`` and stitched into the chains.
     - ``make xcheck`` on run 30 (0 unknown control outputs on the RTL, the
       synthesized and the layout netlist) and ``make scan-sim`` (16 of 16
       chains).
   * - P9
     - The sign-off's ``base_layers`` comparison counts fill cells, so a
       metal-only stage that refills the rows would fail it.
     - low
     - Revision C's stage leaves the fill as it is.
     - Revision C's ``frozen`` check with ``base_layers`` kept (not yet run).
   * - P10
     - Revision B's ``[frozen]`` except list names the removed gates of the
       base without spares by number, so it would not match the new base.
     - low
     - The list is written again from the ECO stage's cell report on the
       new base.
     - Revision B's ``frozen`` check on the new base (not yet run).
   * - P11
     - The README and the floorplan document give different region figures
       (49.5% and 59.3% against 49.7% and 59.6%).
     - low
     - Both take their figures from one floorplan check, named in each.
     - The floorplan check of run 29, quoted by the floorplan document and
       the README.

The detailed spare plan (floorplan document, Spare cells) and the revision C
plan (ECO document) were then reviewed against the requirements and the
specification alone. The review ran a copy of the reach model on the slow
Liberty tables and the platform's wire RC; nothing else was run. Its
findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A cluster at the centre of a 300 um square is 300 um of routed wire
       from the square's corner, not 150 um, so a spare there needs about
       1.56 ns of slack and serves fewer ingest and predictor paths than
       stated.
     - medium
     - The worst tap of a grid is taken as one pitch. ``scripts/spare_reach.py``
       gives the share of each unit's endpoints with the slack for it, and
       the floorplan document states it (60% of ingest and 63% of the
       predictor at 300 um). These units take no late change in the plan
       and keep the sparse grid.
     - ``make unit-slack`` on release 1.1's routed revision A.
   * - Q2
     - Beside the replica banks the pitch equals the 90 um reach. Counts
       rounded to the nearest integer space clusters up to 1.5 pitches
       apart (112 um in a band just under 135 um high), and on met1 rather
       than met2 the reach is about 75 um.
     - medium
     - Cluster counts are rounded up, so no two are more than a pitch
       apart. The reach is computed on met1's capacitance (70 um in the
       extension correlator), and the region beside the replica banks
       takes a 70 um pitch, the lanes 250 um.
     - Floorplan check of the region with its clusters counted: 49.5% beside
       the replica banks on run 29.
   * - Q3
     - Revision C's span change needs about ten gates three levels deep
       with two ``xor2`` and two ``xnor2``, so it spans two clusters. At the
       sequencer's 245 um reach the chain adds 1.62 ns against a 1.375 ns
       budget, and each tap slows the tapped net's other loads.
     - medium
     - Each cluster holds two ``xor2_1`` and two ``xnor2_1``. Revision C's
       mapping binds each changed cone to the nearest one or two clusters
       and holds the sum of its stages, hops and added loads to the slack of
       each endpoint it touches, at ss on extracted wires.
     - Revision C's setup and hold at ss and ff before and after its stage
       (not yet run).
   * - Q4
     - Reaches above about 620 um take a ``nand2_1`` driver past its 1.5 ns
       slew and 93 fF capacitance limits.
     - low
     - The reach stops where the tap would break either limit (485 um).
     - ``scripts/spare_reach.py``.
   * - Q5
     - A spare flop on the nearest register's clock can sit under a
       storage gate that opens only on claim or release, and cannot then
       count. Most registers have no clear.
     - medium
     - Each spare flop takes the clock and clear nets that most registers of
       its unit or region share, and the floorplan document lists the gate
       of every group.
     - The spare report of the placement stage of run 29, whose clocks the
       floorplan document lists (no spare flop under a storage gate).
   * - Q6
     - With a block every 128 symbols the Doppler rate slope reads high by
       up to 12.5% (odd segment counts), 11.7% at 1,024 symbols, against 6.25%
       in revision B. The reference model reproduces the bias, so the
       testbench cannot find it.
     - medium
     - The specification's revision C section states the bias for every
       burst length. Correcting it needs cells, which a metal-only change
       does not allow.
     - Specification, revision C (not yet written).
   * - Q7
     - Statements of the specification become false in revision C. The
       first block now starts 128 samples after the burst's start, inside
       the lags that a preamble window searches after the peak, and the
       edge lengths of 256 to 1,024 symbols become multiples of 128.
     - low
     - The revision C section restates the window and edge cases, and
       revision C's cases include a pilot block inside the searched lags.
     - Revision C's cases (not yet run).
   * - Q8
     - The plan gave 0.9 ns and 1.4 ns for the multiplexer and the full
       adder alone. Those figures include a 25 um tap; with none they add
       0.70 to 0.80 ns and 0.92 to 1.27 ns.
     - low
     - The figures are given with their tap, and the multiplexer is used
       where its delay fits.
     - ``scripts/spare_reach.py``.

Review of the remaining release 1.2 work
----------------------------------------

A reading of what had landed for release 1.2 (rows G1 to G6) and a review of
the plan for the rest of the release (rows H1 to H5) gave these findings.
Revision A was rebuilt from the floorplan on commit ``d1dbd58`` (run 31,
figures identical to run 30's), revision B by its ECO on it (run 32) and
revision C by the metal-only stage on revision B (run 33); the runs are in
``runs/runs.rst`` and revision C's in ``runs/017-revision-c.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The held route's cause was stated but not shown: freeing 568
       neighbouring nets left its 2,481 markers as they were.
     - serious
     - The copy of held wiring into special wires was checked alone
       (``flow/held_copy_check.tcl``): on run 31's routed DEF it makes no
       marker (0 before, 0 after, 99,836 nets copied), so the copy is ruled
       out. Each attempt's markers are now classed by rule, layer and nets
       (``scripts/classify_markers.py``). On run 33's held route, 396 of
       399 markers lie between two edited nets: shorts on met1 to met3
       where the length registers, revision B's adder cells and spare
       cluster 129 meet (x 720 to 760 um, y 540 to 620 um), with the 42-pin
       hold net ``_010850_`` and ``owner_length[2]`` and ``[3]`` in most.
       The cause is that an edited net is routed again from nothing among
       fixed wiring in crowded rows; a net that loses one pin loses all its
       wire. A trial that held the other nets by dont_touch reached 0
       markers but moved 528 nets it was meant to hold, clock nets among
       them: dont_touch does not hold a net's wires, so holding is done by
       special wiring alone. A trim of only the wire that led to a lost pin
       is not written.
     - Runs 31 and 33 (``runs/017-revision-c.rst``).
   * - G2
     - The free route was stopped at 813 markers after 17 minutes with no
       trend recorded.
     - serious
     - Every attempt records its markers after each router iteration and
       each wall time (``eco_metal_attempts.txt``), and each route has a
       time bound. Revision B's own ECO route on the release base spent 20
       minutes at 43 to 53 markers in the same sequencer rows (x 700 to
       740 um, y 520 to 650 um), so the slowness lies in that region's
       crowding, which revision B's cells add to. The free way of run 33
       reached 0 markers after 2,379 s, but moved about 1,400 nets and
       ended on antenna violations of nets it had moved.
     - Runs 32 and 33.
   * - G3
     - 108 spare gates and 350 connections against the plan's dozen, and
       the old cones' gates left connected.
     - serious
     - The cone synthesis is replaced by a patch written by hand on
       revision B's routed netlist (``eco/revc_edits.txt``): the pilot
       compare drops ``symbol[7]`` by moving one input of its NAND to
       ``symbol[6]`` (no spare), ``ID`` bit 0 takes one spare NAND, and the
       span takes five spares in the sequencer, 6 spares and 35 connections
       in all. No gate is left dead; a removed gate's inputs would go to a
       tie cell (``scripts/eco_spares.py``).
     - Run 33; revision C's equivalence.
   * - G4
     - ``doc/layout.png`` showed the layout without spares.
     - low
     - Drawn again from run 31 with each spare cell marked in a colour of
       its own in the legend. It shows seven spare cells of three clusters
       (156, 157 and 202, two tie cells among them) legalized 345 to 491 um
       from their clusters on the east edge, listed as a weakness.
     - ``make picture`` on run 31.
   * - G5
     - Revision C's mutant figures came from a scratch configuration.
     - low
     - Measured again with the committed ``signoff/etrk-revc.toml``: 29 of
       30 and 16 of 20, as before (90.0% and 75.0% by revision C's own
       bench alone); the five survivors are those listed in the
       verification document.
     - ``signoff run signoff/etrk-revc.toml --only
       lock,design,bench,coverage,mutants`` on commit ``d1dbd58``.
   * - G6
     - Run 30 named a working tree, and ``runs/signoff.csv`` held run 29's
       and the old base's rows.
     - medium
     - Runs 31 to 33 name their commits. The record rows come only from the
       three recorded sign-offs on one commit (runs 37 to 39).
     - Runs 37 to 39 (``runs/018-revision-c-trim.rst``).
   * - H1
     - Records taken before revision C's route is settled go stale.
     - serious
     - Revision C's route was settled first (run 36), and the records were
       taken after it, back to back, on one commit.
     - Runs 36 to 39.
   * - H2
     - Revision B's route could cover the spares' pins before revision C.
     - serious
     - Revision C starts from revision B's database. The free access points
       of every pin the patch connects are counted before each way (row
       J3): the two outputs of spare cluster 129's NANDs keep 7 of 15,390
       via positions under the held way, so access there is nearly closed
       by revision B's and the base's met1.
     - Run 33 for the markers; run 36 for the count.
   * - H3
     - Revision C has little setup to spend, and the carry of the span
       sits on a path with 0.36 ns of slack in revision B.
     - serious
     - The stage times the bound edits at ss before any route: each
       rewired pin's extracted slack in revision B moves by what the
       placement estimate says the edits cost, and a binding under
       +0.087 ns stops the stage. The first binding (carry through two
       spares 50 um away) was rejected at -0.353 ns; the committed one
       builds the carry from three NANDs and an inverter beside the adder
       and expects +0.127 ns.
     - Run 33's timing record; run 36's route check of the spliced layout,
       in which the free way's detours took the span's path to the
       figure given in row J2's run record.
   * - H4
     - ``make signoff`` stopped at the first failing sign-off.
     - serious
     - It builds the three layouts and their checks first, then runs the
       three sign-offs, keeps each status and fails at the end; each
       revision's checks run with ``-k``.
     - The records (runs 37 to 39) ran the three sign-offs one at a time;
       ``make signoff`` as a whole was not run.
   * - H5
     - The release run's length is a guess, and revision C's route had no
       time bound.
     - serious
     - The time bound is gone (row J1): each session has a deadline that is
       an error. The release run's length is estimated from the step times
       of runs 35 to 39 in ``runs/018-revision-c-trim.rst``; the release run
       was not taken.
     - Run 33; runs 35 to 39 for the step times.

Review of revision C's route and the release records
-----------------------------------------------------

A reading of what had landed after runs 31 to 33 (rows J1 to J5) and a
review of the plan for revision C's third attempt by reading (rows K1 to
K5) gave these findings. Run 34 is revision B's ``slack``, ``electrical``,
``routing`` and ``antenna`` checks on run 32's layout, run 35 revision B
rebuilt with the electrical round, and run 36 revision C's stage on run 35;
the trials on run 32 and the records are in ``runs/018-revision-c-trim.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Every route of the stage ran under a time limit, on which the router
       acts before it trips (late nets are not routed again in the last
       quarter, the antenna cure gets what is left); run 33's free way
       ended inside that quarter, so a record run and a release run could
       differ.
     - serious
     - No router call has a time limit. Each routing session has a deadline
       of 3 h (the tool's own, through ``session_deadline`` in
       ``tools/eco_metal_route.tcl``), and reaching it is an error of the
       stage, never a result. The session's thread count is pinned at 8.
       Two runs of the free way's session on one commit, the second beside
       the first, gave the same markers after each of 76 iterations and
       the same routed DEF (sha256 ``3e1aabb6d8cf...``). The repeat ran
       beside the stage, not beside a CI run.
     - Run 36 (no limit: the free way ran 1,656 s to its end) and its
       repeat.
   * - J2
     - The held and near ways removed each edited net's wiring whole, so
       the 42-pin ``_010850_`` and the length registers' nets were routed
       again from nothing in the block's most crowded rows.
     - serious
     - ``scripts/trim_wires.py`` keeps each edited net's wiring less the
       wire that served a pin the patch removed, back to the nearest point
       that still joins kept pins, drops loose pieces with their vias and
       patches, and checks each trimmed net (no ring, no dead end, kept
       pins joined, no removed pin touched); the route sessions write the
       trimmed wiring again between the incremental global route's start
       and end. On run 35: 15 nets trimmed, 5 left with fewer than two
       wired pins, 6 new; ``_010850_`` keeps 488 of 502 elements. The held
       and near ways still did not close (593 and 588 markers,
       nearly all between two edited nets): the edited nets cross each
       other in rows where every other net is held.
     - ``tests/test_trim.py`` (the check fails on a ring, a dead end, a
       removed pin touched and kept pins apart; CI step ``trim-check``);
       run 36.
   * - J3
     - Row H2's count of free access points was never taken, though the
       markers gather around spare cluster 129.
     - serious
     - ``scripts/access_points.py`` counts, for each pin the patch
       connects, the via positions on the 5 nm grid whose met1 pad with
       its spacing meets no met1 of a net that the way holds. A way other
       than free is skipped when a pin has none; the free way always runs.
       Under the held way the outputs of ``spare_129_nand2_1_0`` and
       ``_1_1`` keep 7 of 15,390 positions: six met1 tracks run over the
       cells. No pin has none, so no way was skipped. No binding was
       replaced.
     - Run 36's record of each way's counts.
   * - J4
     - The free way's antenna rounds moved other nets and made new
       violations (2, then 5, then 4); the router's cure acts neither on
       nor over wire read from a file or made by a script.
     - serious
     - Each antenna round is a trial: the faulted nets lose the wire that
       the session read or wrote by script (a trimmed net goes back to its
       trim), the router routes them again, and the round is kept only if
       the violations fall with no marker or wiring fault added; otherwise
       it is taken back with its wiring and the rounds end, and the way
       keeps its best round.
     - Run 36; the trial on run 32 (the free way with length bounds left 11, and its round's 75 were taken back).
   * - J5
     - The crowding at x 700 to 760 um, y 520 to 650 um is the base's.
     - medium
     - ``scripts/window_tracks.py`` gives that window's tracks by layer from
       the routed DEF (the router's global map is not written in a form
       that it reads): met3 carries 174 of its 191 horizontal tracks in
       revision A (91%) and 175 in revision B, met1 73% and met5 83% with
       the grid; revision B adds 4 tracks on met2 and 44% more wire across
       it. A next base would keep placement there at half density (a soft
       blockage, as in the channels), so that met3 falls under 80%, and
       put spare cluster 129 outside the window. The base is not changed in
       this release.
     - ``runs/018-revision-c-trim.rst``.
   * - K1
     - An access count that stopped the stage would leave revision C with
       no layout on the one binding that meets setup.
     - serious
     - The count skips a way, never the stage, and the free way always
       runs.
     - Run 36's record.
   * - K2
     - The wiring round destroyed a faulted net's whole wiring, and a full
       global route per session does not go on from kept wire.
     - serious
     - A trimmed net with a wiring fault goes back to its trim, so only
       what the router added goes; other nets lose their wiring as before.
       The trim sits inside the incremental global route.
     - Run 36; the trim check.
   * - K3
     - An antenna round that stopped the stage when its count did not fall
       would end the held way before near and free ran.
     - serious
     - A round that does not lower the count is taken back and ends that
       way's rounds only; the fallback ranks ways by wiring faults, then
       markers, then antenna violations.
     - Run 36.
   * - K4
     - A time limit kept as a failure bound still changes the result.
     - serious
     - Covered by J1: no limit; the session deadline is an error.
     - Run 36 and its repeat.
   * - K5
     - The route check built every pending key from ``etrk``, and ``make
       signoff`` ran each revision's checks in one make call without
       ``-k``.
     - serious
     - ``scripts/check_route.py --level`` takes the level from its caller
       (``ROUTE_LEVEL``: ``etrk``, ``etrk-eco``, ``etrk-revc``); ``make
       signoff`` runs each revision's checks with ``-k``, keeps each status
       and times each part.
     - ``make revc-check-route`` on run 36; the release run not run.
