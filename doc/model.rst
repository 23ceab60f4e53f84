Reference model and test vectors
================================

The reference model ``model/etrk_model.py`` reproduces the tracker's outputs
at the burst level, bit for bit, from the specification and the interface
description. It takes a scenario and returns every measurement in descriptor
order, together with the response and data of every host access. The
testbench runs are generated from it by ``tests/gen_cases.py``, which writes
``tests/cases/NAME/`` (``samples.hex``, ``script.hex``, ``expected.hex`` and a
readable ``summary.txt``). Every file under ``tests/cases`` is generated and
must not be edited by hand. The atan2, ``nq`` and the 24-bit normalization
come from ``model/etrk_atan2.py``, which the table generator also uses, and the
cases are generated again whenever that file changes.

What the model covers
---------------------

- Time base, restarted by each tracker reset, and the NCO and derotation of
  every sample with the sine table of the specification.
- Prediction from the slot state and ``DELAY_PER_DOPPLER``, the nominal
  window start, the bank claim, the opening rule with A_last and the
  E_A + 16 switch, cut lags, and the drop reasons with their priority.
- The correlation at every lag, lag-sum combining with context valid bits
  and zeroed cut lags, the peak search, the interpolation and the preamble
  phase.
- The extension correlator (early, prompt and late sums per segment, the
  discriminator, the phase slope and the quality), the measurement fields
  and the state update of the last burst of a group.
- Tracker registers, counters, replica bank states, the replica and slot
  memories seen by the host, ERROR responses of the address map, and the
  host status flags.
- Both revisions. Revision B accepts format 1, places its data symbols
  around the pilot blocks in the extension, counts the blocks in A_last and
  in the times of the extension's end, and reads its own ``ID`` value.

The model is not cycle accurate. Events that the specification places in
samples (window start, opening, E + 16) happen at their sample. Events with
no stated time (end of an extension, update of a slot, freeing of a bank,
application of a posted write) are given an interval of samples, using two
samples a host write, an extension that reads at least one sample a sample
period, and a few samples for each crossing.

Scenarios must stay clear of cases that the specification leaves open. The
model raises ``NotClearCut`` when a host access to a bank, slot, counter or
filter setting falls within eight samples of an interval that could change
its outcome, when a descriptor is accepted between 128 samples before its
window and its window start, when a descriptor waits for a burst of its slot
that is delivered less than 136 samples before its window but may finish
before it, when a claimed burst is cut less than eight samples before a window
that started behind it could open or be cut, when a burst is delivered near a
tracker reset, and when a burst is still in flight at the end of the samples.

A descriptor that waits for an earlier burst of its slot is predicted once
that burst is done. When the earliest end of that burst (its search window's
last sample and eight more, or its last sample, for a measured burst) is at
least four samples after the waiting burst's window start, the prediction
cannot finish in time, and the model gives ``DROP_LATE``.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``TrackerModel(n_lanes=24, revision="A")``
     - A tracker with its memories. ``N_LANES`` is any multiple of 4 from 8
       to 32, and ``revision`` is ``A`` or ``B``.
   * - ``Scenario(samples, descriptors, host_ops, resets, stalls)``
     - Sample words in stream order and the commands, each with the sample
       index at which it starts.
   * - ``DescriptorOp(index, word, accept)``
     - A descriptor offered at ``index``. ``accept`` is its acceptance index
       when ``desc_ready`` holds it back (measurement back-pressure).
   * - ``HostOp(index, kind, addr, size, data)``
     - ``kind`` is ``write``, ``read`` or ``read_error``. After a run it
       holds ``response``, ``value`` and ``mask`` (the bits that the
       specification fixes at that point).
   * - ``ResetOp(index, domain, cycles)``
     - ``tracker`` or ``host``. After a tracker reset at index k, sample k
       has time 0 and host commands at index k run while the tracker is in
       reset.
   * - ``StallOp(index, cycles)``
     - ``meas_ready`` low, used for delivery times.
   * - ``run(scenario)``
     - Returns the bursts that give a measurement, in order, each with its
       ``measurement`` word and the intermediate values (window, opening,
       peak, interpolation, phase, extension sums, update).

Generated runs
--------------

``python3 tests/gen_cases.py`` writes every run and prints its bursts and
measurements. Noise and replica symbols come from fixed seeds. Each burst
has random 4-bit replica symbols, loaded into its bank by host writes and
marked ready. Its echo is the symbol sequence at 1,024 per replica unit
(about a quarter of full scale, weaker in the combining run), delayed by the
slot's true delay with linear interpolation and rotated by the slot's
Doppler and Doppler rate at the burst's carrier, in Gaussian noise of
standard deviation 400 (50 in ``lag_sweep``, 100 in ``open_chain``). A burst of format 1 sends the same fixed 16-symbol
pilot block, of symbols at plus or minus 7, after every 256 data symbols but
the last; one run also sends it after the last.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - 34 bursts back to back with 64-sample guards, lengths 64 to 1,024,
       every preamble length, all measured; bursts predicted early by 0, 20
       and 39 samples (half the 80 lags, less one) behind a long burst
   * - ``combining``
     - weak groups of three, a group whose first burst is dropped late and
       whose next burst must not add to stale sums, an out-of-range
       context, and a first burst with cut lags over stale sums
   * - ``drops``
     - one measurement per descriptor through every drop reason, below
       threshold, and the priority between pairs of reasons; drops that
       wait behind a measured burst while another descriptor is dropped late
   * - ``host_race``
     - writes and reads of a claimed bank, a second descriptor on a claimed
       bank, a drop that frees its bank, a ready bank freed and reloaded,
       register and slot accesses of every size, ERROR responses
   * - ``backpressure``
     - ``meas_ready`` low until eight bursts wait and a ninth descriptor is
       held, then released
   * - ``reset_tracker``
     - a tracker reset with a burst in its extension and a pending window,
       accesses during and just after it, replica and slot memories kept
   * - ``reset_host``
     - a host reset while a burst runs, configuration kept, accesses just
       after it
   * - ``revb_workload``
     - revision B: 34 bursts of formats 0 and 1 back to back with 64-sample
       guards after each span, lengths 64 to 1,024 with 320 among them, all
       measured; bursts predicted early by 0, 20 and 39 samples behind a
       burst with pilot blocks
   * - ``revb_edges``
     - revision B: a window that opens on the sample after a span of three
       pilot blocks with its peak on the first uncut lag, a window that only
       a pilot block's 16 samples keep shut (``DROP_CUT``), a 256-symbol
       burst followed by a pilot block that is not part of it, formats 2
       and 3 and format 1 with a preamble longer than the burst
       (``DROP_FORMAT``), and bursts of 320 and 768 symbols off the reference
       carrier
   * - ``revb_drops``, ``revb_host_race``, ``revb_reset_tracker``
     - the runs above on revision B: the drop run with formats 2 and 3 where
       revision A's has format 1, and ``ID`` read as 0x4554_0002
   * - ``lag_sweep``
     - a peak in every lane and lag phase, weak peaks on both edges of every
       lane, and a burst whose first uncut lag is the first lag of each lane
   * - ``same_slot``
     - two bursts of one slot with a 64-sample guard, the second dropped
       late behind the first's update, and a second burst accepted while
       the first runs and predicted from its update
   * - ``cut_claim``
     - a burst that claims its bank and is cut between two bursts that open,
       with every slot invalid: once with the third window opening on the
       first sample after the first burst's span, once with it opening two
       samples after the first burst's search window ends, once behind
       three cut bursts, and then five times as the first without a reset
   * - ``open_chain``
     - bursts whose bank is not ready, one and then two, deciding at the
       same sample as a ready burst that opens with its peak on its first
       uncut lag
   * - ``context_drop``
     - a first-of-group burst dropped on its format while an earlier burst of
       its context, first or second of its group, waits to open, with every
       burst below threshold

``summary.txt`` gives for each run the intent of each step and, per burst,
the window, opening, cut lags, peak, interpolation, phase, extension
results, status, and the measured against the true delay and Doppler.
Where a reset's outcome could depend on cycle timing, the summary says how
the run avoids it.

``tests/test_model.py`` checks the model itself: twelve bursts with known
fractional delays are measured within a quarter sample and 1e-4 cycles per
sample, the drop run gives its intended statuses, a descriptor inside the
unspecified margin is rejected, and a wrong expected delay is caught. A cut
burst that claimed its bank leaves the next bursts' measurements as they are
without it, and a dropped first-of-group burst clears its context behind the
earlier bursts of that context. For
revision B, twelve 1,024-symbol bursts with three pilot blocks each meet the
same bounds, and fail them when their echoes are sent without the pilot
blocks; the drop run gives revision A's statuses, and the edge run gives the
openings, cut lags and drops that the specification's rules set.

Revision C
----------

Revision C's model, case generator, model checks and cases are not in this
tree. They are part of revision C's patch, which applies over revision B's
copy (``make revc-rtl``), and the cases are generated again there by the
patched generator. In that model each revision carries its ``ID`` value, its
formats and its pilot spacing (256 data symbols in revision B, 128 in
revision C). Its runs ``revc_workload``, ``revc_edges``, ``revc_drops``,
``revc_host_race`` and ``revc_reset_tracker`` take the place of revision B's
in revision C's testbench, and the testbench finds them through the
``+cases`` plusarg, which names the copy's case folder. The generator gives
the cases of revisions A and B unchanged, byte for byte.

What the model leaves out
-------------------------

- Cycle timing: the latency registers, ``TIME``, the busy bits of
  ``STATUS`` and ``HOST_STATUS`` [2] are not predicted, and reads of them
  carry a zero mask except where their value is fixed.
- Overruns of the sample stream, which the testbench never causes.
- A read abandoned by a host reset, which the script cannot express.
- Time base wrap, which no run reaches.
