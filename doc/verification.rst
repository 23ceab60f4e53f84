Verification
============

The top-level testbench ``etrk_tb`` checks ``etrk`` at its ports against the
reference model of the specification. It was written from the specification
and the interface definition alone. Each run plays one set of vectors from
``tests/cases/NAME/`` (samples, script and expected measurements, in the
format the model's generator writes) and adds its own protocol checks, which
need no model. The design has its default ``N_LANES``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``etrk_tb``
     - Clocks, resets, host command and reset threads, directed checks, run
       end and report
   * - ``etrk_stream_driver``
     - One sample every four ``clk_sample`` cycles, paused only by a tracker
       reset
   * - ``etrk_desc_driver``
     - Descriptors in file order, each held until accepted
   * - ``etrk_meas_checker``
     - Measurement stalls, every measurement against the expected list,
       stable data while stalled
   * - ``etrk_ahb_master``
     - AHB-Lite master with pipelined address and data phases, wait states,
       two-cycle ERROR with the next transfer cancelled and sent again, and a
       check of every response
   * - ``etrk_ahb_monitor``
     - Protocol rules of the slave, the tracker-reset wait and first-cycle
       accesses
   * - ``etrk_port_checker``
     - Stream, descriptor and measurement ports around the tracker reset
   * - ``etrk_gate_checker``
     - Bound to the clock-gate cell inside every clock-gate wrapper; counts
       gated clock edges while the testbench marks the tracker idle. Only
       the idle-gating bench compiles it (see below).

``clk_sample`` runs at ``+period_ns`` (9.765625 ns by default) and ``hclk`` at
12.5 ns with an unrelated phase. ``scan_en`` and ``scan_in`` are held at 0,
and ``test_mode`` is set only for the test-mode reset check at the end of
every run. Every run ends with a single line, ``BENCH PASS`` or
``BENCH FAIL``, and has a watchdog sized from its script.

Checks in every run
-------------------

- Every measurement, in order, equals the expected one. A mismatch prints the
  fields that differ (slot, status, updated, delay, Doppler, rate, quality).
  A measurement beyond the expected list fails, and so does a missing one.
- Every script read returns its expected bits with OKAY, and every script
  access ends with the response the script states.
- ``s_axis_tready`` is high from the fourth ``clk_sample`` edge after
  ``rst_sample_n`` rises; ``s_axis_tready``, ``desc_ready`` and ``meas_valid``
  are low while the pin is low and for two edges after it rises.
- ``meas_data`` holds while ``meas_valid`` is high and ``meas_ready`` low.
- The slave is ready and OKAY with no transfer in its data phase and during
  the host reset; every ERROR takes two cycles; an unmapped address and a byte
  or halfword access to a register range end with ERROR; host registers
  answer with no wait.
- A tracker-space access whose address phase comes three or more ``hclk``
  edges after ``rst_sample_n`` fell, with the pin low until it ends, ends
  with ERROR after at most eight wait cycles.
- An access in the first ``hclk`` cycle after each reset ends completes
  OKAY. After a tracker reset its address phase is the first whole cycle
  after the pin rises; after a host reset it is the third ``hclk`` edge after
  the pin rises, as for a master released through its own two-flop
  synchronizer. The testbench places one such read (of
  an unlisted tracker register, which reads 0) after every reset it applies,
  and fails when any of them is missing.
- At the start, with the tracker still in reset: ``ID`` is 0x4554_0001,
  ``HOST_STATUS`` [0] is set, unmapped and narrow accesses end with ERROR, and
  tracker-space reads and writes end with ERROR. After the tracker reset:
  ``HOST_STATUS`` [0] clears, [1] clears on a write of 1, and [2] is clear
  just after two posted writes and set once the queue drains.
- At the end: the seven status counters equal the measurements received with
  each status since the last tracker reset (unless the script sets
  ``CONTROL.COUNT_CLEAR``), ``OVERRUN_COUNT`` is 0, ``STATUS`` shows idle with
  nothing queued or outstanding, ``TIME`` equals the samples accepted since
  the last tracker reset (or one less).
- After the last case, with ``hresetn`` low: ``rst_sample_n`` falls,
  ``test_mode`` is set two edges later, and three edges later
  ``s_axis_tready``, ``desc_ready`` and ``meas_valid`` must be low. The pin
  then rises just after an edge, and ``s_axis_tready`` must be high one edge
  later, two edges before the synchronizer would release the tracker. The
  pin falls again before ``test_mode`` is cleared.
- With ``+gate_check=1``, in the idle-gating bench only: no clock gate
  passes an edge while the tracker is idle. The testbench
  marks an idle interval from the ports, as the specification's idle state
  (no window open, no extension running, no prediction pending) seen from
  outside: every accepted descriptor has its measurement delivered, no
  descriptor is offered, the host bus has nothing queued or in flight and
  both resets are high, for 128 ``clk_sample`` cycles in a row. The interval
  ends at once when a descriptor or a host request appears. Samples keep
  arriving in the intervals inside the stream. The checker is bound to the
  kit's clock-gate cell, so it finds every gate wrapper, gates added later
  included, and also works on a flattened netlist. Every run must check at
  least 500 idle cycles and find at least one gate. The sign-off does not let
  its main bench reach inside the design, so this check is a second bench
  of the same top in the sign-off configuration (``extra_bench``: the same
  files with ``tb/etrk_gate_checker.sv``, runs ``combining`` and ``drops``
  with ``+gate_check=1``). It counts for the mutation check, but not at a
  release.
- At the end, on replica bank 3 and slot 255: byte, halfword and word writes
  land in their byte lanes and read back; a write to a ready bank is dropped
  and counted in ``BANK_REJECT_COUNT``; marking ready and free is seen in
  ``REPLICA_CONTROL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 54 16

   * - Run
     - Adds
     - Review rows
   * - ``+test=workload``
     - Back-to-back bursts at the full sample rate, including bursts predicted
       early behind a previous burst. Reads ``LATENCY_MAX`` and
       ``LATENCY_LAST`` at the end: the largest is at most 80 cycles, and both
       are non-zero when a burst was measured. Prints the figures below.
     - R1
   * - ``+test=combining``
     - Weak-preamble groups, context reuse after a dropped first-of-group
       burst, an out-of-range context, cut lags of a group's first burst.
     - R7, S3, S4
   * - ``+test=drops``
     - Every drop reason, one measurement per descriptor in order. Then,
       eight times, a format or context drop that waits behind a measured
       burst while a later descriptor is dropped late, so that a waiting drop
       meets a late drop in every entry of the burst table.
     - R8
   * - ``+test=host_race``
     - Host and tracker on one replica bank, slot or register.
     - R6, S5
   * - ``+test=backpressure``
     - Measurement stalls long enough to stop descriptor intake.
     - R8
   * - ``+test=reset_tracker``
     - The script's tracker reset in mid-traffic. At the end, posted writes
       and a read in flight meet a 50 ns tracker reset: the read ends with
       ERROR within 100 ``hclk`` cycles, ``HOST_STATUS`` [1] is set, the
       configuration is back at its reset values, the counters, bank states
       and ``TIME`` are 0, and writes and reads of known data then agree.
       Then, twice, nine or ten posted configuration writes drain and a
       tracker reset pulse of about 1 ns is placed where the synchronized
       reset ends before the next ``hclk`` edge, so the host side never sees
       it: the configuration must read its reset values and ``TIME`` 0, so
       no queued write is applied again.
     - R4, R5, S1, S2
   * - ``+test=reset_host``
     - The script's host reset in mid-traffic. At the end, a host reset meets
       a read in flight: the read is abandoned, the first read after the
       reset returns 0 from an unlisted register (not the abandoned data),
       the tracker's configuration is kept, and later writes and reads agree.
     - R4, S1
   * - ``+test=lag_sweep``
     - One burst's peak in every lane and lag phase and at both ends of the
       search, then weak peaks on both edges of every lane, whose neighbours
       lie in two lanes, so that a fault in one lane's arithmetic reaches the
       interpolation. Then, behind a burst whose preamble is the whole burst,
       a short burst whose first uncut lag is the first lag of lane 1 to 19
       in turn, with its peak on that lag; its search ends while the first
       burst's extension still runs.
     - R1
   * - ``+test=same_slot``
     - Two bursts of one slot with a 64-sample guard, the slot predicted 16
       samples early: the second is accepted in time and dropped late
       behind the first burst's search. Then a descriptor accepted while the
       burst of its slot runs is predicted from that burst's update.
     - S6
   * - ``+test=cut_claim``
     - A burst that claims its bank inside the previous burst's span and is
       cut, between two bursts that open, with the window behind it opening
       on the first sample after that span. Then the same with the cut burst
       between a burst whose preamble is the whole burst and one that opens
       two samples after its search window ends, and then with three cut
       bursts in a row, so that four claims lie between the two openings.
       Last, the first arrangement five times over without a reset, each cut
       burst still holding its claim when the next burst claims, so that a
       lane epoch left held by a cut burst soon leaves a claim with none.
       The outer bursts are measured as without the cut bursts.
     -
   * - ``+test=open_chain``
     - Bursts whose bank is not ready and a ready burst all deciding at the
       first sample after the previous burst's span, first one and then two
       ahead of the ready one: each drop is decided there, and the ready
       burst opens there with its peak on its first uncut lag.
     -
   * - ``+test=context_drop``
     - A first-of-group burst dropped at acceptance while an earlier burst of
       its context waits to open, with every burst below threshold so that
       the quality shows the combined peak. The earlier burst keeps its own
       group's sums, whether it starts the group or continues it, and the
       dropped burst's next group member starts the context afresh.
     -
   * - ``+test=host_reset_edges``
     - Host resets of 37.5 and 50 ns while a long burst is extended, each
       ended by a write of ``PEAK_THRESHOLD`` whose address phase meets the
       first, second or third ``hclk`` edge after the pin rises, alone or
       behind a read of ``HOST_STATUS``. The read shows [0] set in the first
       two cycles, and the write waits and is read back.
     - R5
   * - ``+test=host_reset_read``
     - A host reset of 33 ns meets a read of slot state held behind a
       prediction after 3, 6 or 10 wait cycles. The reads of
       ``PEAK_THRESHOLD`` in the third cycle after the pin rises and after
       it return their own data, not the abandoned word.
     - R4, S1
   * - ``+test=open_first_lag``
     - Ten arrangements of a measured burst A, six entries and a burst C,
       all offered at once, in which C opens on the sample where the six are
       decided, with its echo 0.3 sample past its first uncut lag (lag 0 to
       40), so that an opening one sample late cuts the echo's main lag.
       The six are bank drops, format drops and, in two arrangements, a
       claim cut as late as the windows behind it allow (eight samples
       before A's last sample or the takeover, whichever comes first),
       ahead of bank drops and format drops in mixed orders. In five
       arrangements A's refined end is already the bound, so the decisions
       have the four cycles of one sample; in the other five A has 64
       symbols and its refined end takes over at E_A + 16, which leaves
       three. On the current RTL all ten C bursts are measured as without
       the six entries. On a scratch copy whose opening stage takes one
       decision a cycle, each of the ten fails.
     -
   * - ``+test=slot_overwrite``
     - The host writes the upper half of word A of a slot while a 512-symbol
       burst of that slot is in its window. The measurement follows the
       state that the prediction read, and the update is the slot's last
       write.
     - S6

A run can name several cases separated by commas. They then run one after
another in one simulation, and before each case both resets are asserted,
every driver, checker, request queue and counter of the testbench is cleared
and the case's own files are loaded. Each case keeps its own watchdog and
end-of-case checks, as when it runs alone, and is followed by a line
``case NAME: PASS`` (or ``FAIL``). The run passes only when every case
passes. The design's memories keep their contents through a reset, so a case
must not depend on what an earlier case left in them. The sign-off runs
``open_chain``, ``context_drop``, ``host_reset_edges`` and
``host_reset_read`` as one such run, and ``host_race``, ``cut_claim``,
``slot_overwrite``, ``late_predictions``, ``cut_after_claim`` and
``open_first_lag`` as another.

The start of every run also covers R5 (writes during the tracker reset end
with ERROR, an access in the first cycle after it completes OKAY).

The workload run prints three figures, each on its own line:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE msps X``
     - Samples accepted per microsecond, from the testbench's own count
       between the first and last accepted sample (25.6 expected)
   * - ``FIGURE lost_bursts N``
     - Expected measurements with status ``MEASURED`` that were not
       received, or not received as ``MEASURED``
   * - ``FIGURE latency_cycles N``
     - ``LATENCY_MAX`` read at the end of the run

Revision B
----------

Revision B's testbench is this one with the ECO's patch (see the revision B
ECO): it expects ``ID`` to read 0x4554_0002, and takes the latency check and
the figures from ``revb_workload`` and the short tracker reset from
``revb_reset_tracker``. Its runs, eleven in all:

.. list-table::
   :header-rows: 1
   :widths: 24 60

   * - Run
     - Adds
   * - ``+test=revb_workload``, also with ``+jitter=1``
     - Back-to-back bursts of formats 0 and 1, with pilot blocks in 15 of
       34, and bursts predicted early behind a burst with pilot blocks.
       Prints the figures.
   * - ``+test=revb_edges``
     - The edge rules of the pilot blocks, reserved formats, and bursts of
       320 and 768 symbols off the reference carrier.
   * - ``+test=revb_drops``, also with ``+jitter=1``
     - The drop run with formats 2 and 3 in place of format 1.
   * - ``+test=revb_host_race``, ``+test=revb_reset_tracker``
     - Revision A's runs, with ``ID`` read as revision B's.
   * - ``+test=combining``, ``+test=backpressure``, ``+test=reset_host``,
       ``+test=lag_sweep``
     - Revision A's runs as they are.

Running
-------

The RTL is listed in ``tb/rtl.f`` (package first), the SRAM and clock-gate
cell models in ``tb/models.f`` and the testbench in ``tb/bench.f``. From the
repository root, with Verilator 5::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
        --top-module etrk_tb -f tb/rtl.f -f tb/models.f -f tb/bench.f \
        --Mdir build/etrk_tb -o etrk_tb
    build/etrk_tb/etrk_tb +test=workload +period_ns=9.765625

``+trace`` prints every completed host transfer. For the idle-gating check,
add ``tb/etrk_gate_checker.sv`` after ``-f tb/bench.f`` and run with
``+gate_check=1``.

Unit testbenches
----------------

``make unit``, a CI step, writes vectors with
``tests/unit/gen_unit_vectors.py`` from the reference model and runs four
unit testbenches in the simulator. Each must print its own pass line.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``atan2_tb``, ``divider_tb``
     - 200,000 atan2 and 100,000 divider results and their latency against
       the model (see the atan2 document)
   * - ``peak_tb``
     - 2,000 bursts into ``etrk_peak``, one result every three to six
       clocks from the first uncut lag to the last. Lag, magnitude, epoch
       and the threshold compare of every burst, and delta and phase of
       every burst above the threshold, against a reference search in the
       generator that takes the lowest lag on a tie. The directed bursts
       hold equal maxima apart and side by side, a tie at the first and at
       the last lag, all magnitudes equal, and a single lag. Most random
       bursts draw from a few magnitudes, so 1,220 of the 2,000 hold a
       tie. ``busy`` is checked during the search, ``peak_done`` as one
       pulse, and the results as held until the next burst is done.
   * - ``host_tb``
     - The host interface and its request queue against a memory behind
       the queue: ordered traffic, error responses, back-pressure, each
       reset alone with a read in flight, short tracker resets and a
       tracker reset in mid-traffic, at the default clocks and seed 1

Not checked
-----------

- The latency registers are not compared with a count of the testbench's
  own, because the moment the refined state reaches the extension correlator
  is not visible at the ports. Only the limit of 80 and consistency are
  checked.
- Which way an order-free race ends is taken from the model, and posted
  writes lost in a reset are not checked for their values.
- ``HOST_STATUS`` [1] after the reset at power-up, which begins while the host
  domain is also in reset, is not checked, because the interface does not
  say whether it counts as seen. Nor is it checked after the reset pulse
  between two ``hclk`` edges, which the host side cannot see, although the
  interface says that [0] and [1] are set within two ``hclk`` cycles.
- That every storage write happens while its clock gate is open is not
  checked apart. The gated storage is flip-flops, which take no write while
  their gate is closed, and the SRAMs run on the ungated clock, so a gate
  opened too late shows as a wrong measurement or read, which the other
  checks catch.
- Test mode, scan shift and other values of ``N_LANES`` are not run. The
  idle-power measurement uses the workload run's activity but is not made
  here.

Mutants
-------

The sign-off's mutation check, ``signoff run signoff/etrk.toml --only
lock,design,bench,coverage,mutants``, on the RTL of commit ``ad52e50``, in
the fourth row of commit ``664ac06``, and in the last two rows of commit
``abe35a2`` with ``--only design,bench,mutants`` on three cores:

.. list-table::
   :header-rows: 1

   * - Bench of commit
     - All modules (at least 85%)
     - Control logic (at least 70%)
   * - ``558bd30``, ten runs
     - 25 of 30 (83%)
     - 12 of 20 (60%)
   * - ``8f9b408``, eleven runs and the idle-gating bench
     - 28 of 30 (93%)
     - 16 of 20 (80%)
   * - ``8f9b408``, the eleven runs alone, as at a release
     - 26 of 30 (87%)
     - 16 of 20 (80%)
   * - ``664ac06``, eleven runs with the ``desc_ready`` check, and the
       idle-gating bench (run 15's whole sign-off)
     - 29 of 30 (97%), two more equivalent
     - 16 of 20 (80%)
   * - ``abe35a2``, twelve runs and the idle-gating bench
     - 27 of 30 (90%), 25 (83%) by the twelve runs alone
     - 17 of 20 (85%), 16 (80%) by the twelve runs alone
   * - ``1f75d48``, the same with the test-mode reset check
     - 28 of 30 (93%), 26 (87%) by the twelve runs alone
     - 17 of 20 (85%), 16 (80%) by the twelve runs alone
   * - ``5acd914``, the same with the kept predictions as registers
       (sign-off run 71)
     - 30 of 30 (100%) and two proved equivalent, 28 (93%) by the twelve
       runs alone
     - 17 of 20 (85%), 16 (80%) by the twelve runs alone

The check of commit ``8f9b408`` (lock, design, bench, coverage and mutants)
took 8 minutes 29 seconds on four threads. That of commit ``1f75d48`` took
3 s for the design, 65 s for the bench and 150 s for the mutants. Up to
commit ``1f75d48`` the sign-off did not try its survivors for equivalence,
since it reported a loop or a cell that its prover cannot model. On commit
``5acd914`` (sign-off run 71) it proves two of the draw equivalent
(``read_lane_delay`` and the read-return synchronizer's ``stage`` without
reset, the last two rows of the table below), and the three control
survivors are the ingest's ``time_out``, the atan2 start and the
lag-sum unit's ``magnitude_address`` of that table.

Caught since then, and by what:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``lag_sum_busy`` stuck at 1 in the peak search's gate enable, and
       ``gate_predictor`` stuck at 1 in the predictor's gate enable
     - The idle-gating bench: the gate stays open while the tracker is idle.
   * - Bit 2 of the late status of the prediction stage stuck at 1, which
       clears bit 2 of one entry's stored status at every late drop
     - ``drops``: a format or context drop waiting in that entry while
       another descriptor is dropped late reports status 1 or 2.
   * - The request queue's read-side flag stuck in the host side's clear on
       request, and ``settle`` stuck in the read side's head load
     - ``reset_tracker``: after the reset pulse between two ``hclk`` edges,
       old configuration writes are applied again.
   * - A lane's ``local_sample_epoch`` loaded on every cycle but the
       sample's first
     - ``lag_sweep``: the lane's first lag, as a burst's first uncut lag,
       is cut and the peak moves.
   * - The extension hand-off inverted as the load of ``update_fraction``
     - ``lag_sweep``: a refined state loaded behind the hand-off zeroes the
       delay fraction before the update reads it.
   * - ``reset_in_n`` stuck at 1 in the tracker reset synchronizer's
       test-mode path, so that with ``test_mode`` set the tracker is never
       reset
     - The test-mode reset check at the end of every run: ``s_axis_tready``
       stays high with the pin low. No run set ``test_mode`` before.

These survive, and no port behaviour can tell them from the design, so they
stay listed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can catch it
   * - ``feed_preamble_last`` in the sequencer without reset
     - It is read only through ``feed_step``, which needs ``feed_active``.
       That has a reset and is set only in the cycle that loads
       ``feed_preamble_last`` at a window start.
   * - ``feed_end`` in the sequencer without reset
     - It is read only together with ``feed_end_valid``, which has a reset
       and is set only when ``feed_end`` is loaded at a window start, or
       restored from the owner's window with ``owner_valid``, which is set
       only by an opening that loads that window.
   * - The ingest's ``time_out`` loaded on every cycle but stage 5
     - The value it loads changes only in the stage-2 cycle of the next
       accepted sample, and the port discards any transfer within three
       clocks of an accepted one, so the register holds the same value in
       the cycle that writes the sample buffer. Late samples (the
       ``+jitter`` runs) leave more clocks between samples and change
       nothing.
   * - The peak search's atan2 taking the sign of I on every cycle but the
       start
     - It then takes the sign one cycle before the start. The running
       maximum changes only on a lag result, the start comes two cycles
       after a burst's last result, and the next burst's first result comes
       at least a preamble later.
   * - The lag-sum unit's ``magnitude_address`` loaded on every cycle but
       the magnitude's
     - The address it loads changes only on a result, and results come at
       least three clocks apart (asserted in the unit), so it is the same
       value in both cycles.
   * - The extension's ``product_step`` counting on every multiplier done
       in every state
     - The multiplier's done pulse comes only while the state machine waits
       for it in one of the two wait states, which count it already.
   * - ``read_lane_delay`` in the replica controller without reset
     - It is loaded on every clock and read only together with
       ``read_valid_delay`` [1], which has a reset and is set two clocks
       after a byte read is issued. Those two clocks load
       ``read_lane_delay`` [1] with that byte's lane, with or without the
       reset, and within a reset the byte lane is 0 from the first edge.
   * - ``stage`` of the read-return toggle's synchronizer into ``hclk``
       without reset
     - It only differs after a host reset that meets a set toggle, and then
       for one cycle, between the first and second ``hclk`` edges after the
       release. A host reset of three ``clk_sample`` periods or more clears
       the toggle before the release, and a read cannot wait for data
       before the second edge, which is the earliest its request is queued.
       A scratch copy with the mutant passed ``host_reset_read`` with its
       33 ns host reset shortened to 20 and 12 ns, below that minimum. At
       6 ns the design itself fails that case.

One mutant found outside the sign-off's draw is listed here rather than
above, since only a unit testbench catches it. The peak search taking a
magnitude equal to the running maximum as a new peak (``>=`` for ``>`` in
``new_best`` of ``etrk_peak``) passed all twelve runs of revision B's bench
(``make eco-bench`` on a scratch copy of commit ``de05f50``), although the
specification takes the lowest lag on a tie. Whether any run meets a tie was
not traced. ``peak_tb`` (see Unit testbenches) kills it: with the mutant in
a scratch copy of ``etrk_peak.sv``, each of the 1,220 bursts with equal
maxima reported a later lag and failed, and the other 780 passed. The
top-level runs were not repeated on the mutant, and the sign-off's mutation
check, which runs only the top-level bench, has not drawn it.

Revision C's bench under the committed configuration: ``signoff run
signoff/etrk-revc.toml --only lock,design,bench,coverage,mutants`` on
commit ``d1dbd58``, after ``make revc-rtl``, passed all five (lock, design
14 of 14, bench 16 of 16, coverage with lines 98.7% and branches 97.9%,
mutants 2 of 2 items, 532 s on five cores). It caught 29 of 30 mutants over
all modules (96.7%) and 16 of 20 in control logic (80.0%), the figures
measured before with a scratch copy of the configuration; by revision C's
own bench alone, which is what binds at a release, 90.0% and 75.0%. The
survivors are ``feed_preamble_last`` without reset and the four control
mutants of the table above (ingest ``time_out``, the atan2 start, the
lag-sum ``magnitude_address`` and the extension's ``product_step``), each
with the reason given there.
