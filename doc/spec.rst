Echo tracker specification
==========================

The tracker measures the delay, Doppler and Doppler rate of the terminal's own
return bursts as their echoes arrive in the received sample stream. For each
burst it predicts delay and Doppler from the state of the burst's slot,
derotates the samples by the predicted Doppler, searches 4 x ``N_LANES`` lags
around the predicted delay by correlating the preamble with its replica,
refines the peak, and then correlates the whole burst against its stored
replica. The result is sent as one measurement and, for the last burst of a
group, updates the slot's state.

The block is one flat level, ``etrk``, on sky130hd with twelve SRAM macros.
Ports, formats, registers and reset behaviour are in ``doc/interface.rst``.

Three revisions are delivered. Revision A is the design as frozen. Revision B
adds burst format 1, whose bursts carry pilot blocks (see pilot blocks
below), as one functional ECO on revision A's routed database. Revision C is
revision B with the pilot blocks twice as frequent (see revision C below).
Whatever this text states without naming a revision holds for all three.
Every number below is reproduced exactly by the reference model
``model/etrk_model.py``; the testbench compares the design with it
measurement by measurement.

Notation
--------

All arithmetic is on integers. ``asr(x, k)`` is the floor of x / 2^k.
``tdiv(a, b)`` divides and truncates towards zero. ``sat(x, n)`` clamps x to
the signed n-bit range and ``satu(x, n)`` to [0, 2^n - 1]. ``bitlen(u)`` is the
number of bits of an unsigned u (0 for 0). Times are 24-bit sample counts; a
time difference is taken modulo 2^24 as a signed 24-bit number. ``N`` is
``N_LANES`` and the lags are 0 to 4N - 1.

The magnitude of a complex sum is
``mag(I, Q) = max(|I|, |Q|) + asr(min(|I|, |Q|), 1)``.

The normalized quotient ``nq(num, den)`` is used for both fractional
estimates. With ``s = max(0, bitlen(den) - 16)``, ``n = |num| >> s`` and
``d = den >> s``, it is 0 when d is 0 and otherwise
``sign(num) x min(128, floor(256 n / d))``, a value in [-128, 128] in units of
1/256 sample.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``etrk_ingest``
     - Input register, time base, second-order NCO, derotator
   * - Correlator bank
     - ``etrk_corr_bank``, ``etrk_corr_lane``
     - Lane chain with sample broadcast, replica chain and result chain
   * - Lag-sum
     - ``etrk_lag_sum``
     - Magnitude of each finished lag and its combination in the lag-sum banks
   * - Peak search
     - ``etrk_peak``, ``etrk_atan2``, ``etrk_divider``
     - Running maximum, parabolic interpolation, phase of the peak
   * - Extension correlator
     - ``etrk_extend``, ``etrk_atan2``, ``etrk_divider``
     - Early, prompt and late sums per segment over the whole burst
   * - State predictor
     - ``etrk_predictor``
     - Prediction over the transmit gap and the state update
   * - Burst sequencer
     - ``etrk_sequencer``
     - Descriptor queue, window timing, bank ownership, contexts,
       measurement order, counts
   * - Host interface
     - ``etrk_ahb``, ``etrk_cdc_fifo``, ``etrk_regs``
     - AHB-Lite slave, request queue into ``clk_sample``, registers
   * - Measurement queue
     - ``etrk_meas_queue``
     - Eight-entry output queue
   * - Wrappers
     - ``etrk_sram_*``, ``etrk_clock_gate``, ``etrk_sync``,
       ``etrk_reset_sync``
     - SRAMs, clock gates, synchronizers

Prediction
----------

When the predictor takes a descriptor (start T, slot s, carrier c) it reads the
slot's state: delay tau, Doppler D, rate R, last start T_last and the valid bit.
If the slot is not valid the prediction is tau_p = D_p = R_p = 0 and dt = 0.
Otherwise:

- ``dt = (T - T_last) mod 2^24``, and 0 if that is 2^23 or more.
- ``D_p = sat(D + asr(R dt, 16), 24)``.
- ``D_mid = sat(D + asr(R dt, 17), 24)``, the mean Doppler over the gap.
- ``m = asr(D_mid dt, 20)``.
- ``tau_p = sat(tau - asr(m K, 24), 24)``, with K the ``DELAY_PER_DOPPLER``
  register. K is the sample rate over the reference carrier frequency in
  units of 2^-24. A positive Doppler shortens the delay.
- ``R_p = R``.

The window's integer delay is ``d = asr(tau_p + 128, 8)``, and its nominal start
is ``W = T + d - 2N``, so lag 2N is the predicted delay. The NCO's frequency is
``F0 = (D_p c) << 6`` (48 bits, units of 2^-48 cycles per sample) and its rate
``A = asr(R_p c, 10)`` (same units, per sample).

A descriptor of a slot that has an earlier burst still in flight is predicted
only after that burst has been dropped or its update step (which writes the
slot, if it is the last of its group) is done. The predictor works on one descriptor at a time, in order, and
finishes a prediction within 512 clock cycles of taking it.

Window timing
-------------

One NCO and one sample buffer serve one burst at a time.

- The window of burst B starts at its nominal start W_B: its replica enters
  the correlator and its bank is claimed if it is ready. A burst whose bank
  was not ready is dropped with ``DROP_BANK`` at the sample where its window
  would open, or with ``DROP_CUT`` if every lag is cut before then.
- The window opens at the first sample t with t >= W_B and t > A_last, where A
  is the last earlier burst that claimed its bank and was not dropped. The NCO switches to B at
  that sample, with phase 0 and frequency F0_B.
- Lag l of B is cut when W_B + l is before the opening. A cut lag is not
  searched. When every lag is cut, B is dropped with ``DROP_CUT``.
- A_last is the last sample that A needs. Until sample E_A + 16, with
  E_A = W_A + 4N + Lp_A - 2 the last sample of A's window, it is
  W_A + 4N - 1 + len_A, from A's latest lag. From sample E_A + 16 on it is
  s0_A + S_A when A was measured, and E_A when A was below threshold. The
  span S_A is len_A, plus 16 samples for each pilot block of a format 1
  burst. Before E_A + 16 the pilot blocks need not be counted: a burst with
  one has at least 320 symbols (192 in revision C), so W_A + 4N - 1 + len_A
  lies beyond E_A + 16 and no later window can open or be cut against that
  bound.
- A B whose nominal start W_B is at or before W_A + Lp_A - 1 cannot have an
  uncut lag, and is dropped with ``DROP_CUT`` at W_B without claiming its
  bank. A is taken as it stands at W_B. Otherwise ``DROP_CUT`` is decided
  when sample W_B + 4N - 1 passes without an opening, and the bank claimed
  at W_B is freed.

- The bound W_A + Lp_A - 1 is held with the claim that set it. Windows open
  or are cut in the order of their claims, so when the last claim is cut no
  other claim is pending and A is the burst that owns the sample stream (none
  after a reset), whose window gives the bound again. The cut of an earlier
  claim leaves the bound alone, because a later claim stands. A start is
  decided at W_B, with every cut decided before W_B taken into account.

- The sequencer holds the window W, F0 and A of every one of its eight
  table entries from the prediction until the window opens or the burst is
  dropped, so predictions are never held back by the openings. A drop is
  decided in the sample period before its sample, and two entries can be
  passed in one clock cycle, the second only as a drop without a claim or
  an entry already dropped. At four cycles a sample, three remain after the
  owner's refined end takes over at E_A + 16, enough for the six entries
  that can lie between the owner and the burst that opens behind them.

- The host's ``CONTROL.ENABLE`` gates descriptor intake only. Bursts already
  accepted complete.

Drop reasons are decided in time order: format, then context, when the
descriptor is accepted, late when it is predicted, then cut, then bank. The
first that applies is reported. A descriptor is late when its prediction finishes after
the time base has reached W_B, which is always the case for one accepted
after W_B.

Each descriptor's nominal window start must be later than the previous
descriptor's. Bursts predicted early by up to half the lags behind a previous
burst lose only their front lags.

Ingest and derotation
---------------------

The time base counts accepted samples. The NCO holds a 32-bit phase p and a
48-bit signed frequency F. For each accepted sample it derotates with the
current phase and then steps ``p = (p + asr(F, 16)) mod 2^32`` and
``F = F + A`` (48-bit wrap). At each window opening p = 0 and F = F0. After a
tracker reset p, F and A are 0.

The sine table is ``S[i] = round(2047 sin(2 pi (i + 0.5) / 1024))`` for i from
0 to 255. With ``k = p[31:22]``, quadrant ``q = k[9:8]`` and ``i = k[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - S[i]
     - S[255 - i]
   * - 1
     - S[255 - i]
     - -S[i]
   * - 2
     - -S[i]
     - -S[255 - i]
   * - 3
     - -S[255 - i]
     - S[i]

A sample (x_I, x_Q) becomes

- ``y_I = sat(asr(x_I cos + x_Q sin + 1024, 11), 16)``
- ``y_Q = sat(asr(x_Q cos - x_I sin + 1024, 11), 16)``

The 16-bit (y_I, y_Q) is written to the sample buffer at address t mod 1024.
The lanes take ``z = (asr(y_I, 4), asr(y_Q, 4))``, 12 bits each.

Correlator bank
---------------

The replica symbol n of a burst is r_n = (r_I, r_Q), 4-bit signed, from its
bank. The correlation at lag l is

``C_l = sum over n = 0 .. Lp - 1 of z[W + l + n] conj(r_n)``

with ``z conj(r) = (z_I r_I + z_Q r_Q) + j (z_Q r_I - z_I r_Q)``, in 24 bits per
part (with 12-bit samples, 4-bit symbols and Lp at most 128 no sum overflows).

Lane k holds lags 4k to 4k + 3. The derotated sample is broadcast to every lane
and held for four clocks, one clock for each of the lane's lags. The replica
moves one tap a sample along a chain of 4N taps, with first and last flags
beside each symbol, so tap l holds the symbol that lag l needs and each lag
starts (clear) and ends its integration on its own. Each lag accumulates in a
one-cycle loop, a 24-bit add with a clear mux. The sample, the lane phase and
the replica pass through the same register stages along the bank. A lag whose
first symbol meets a sample of another burst is cut and gives no result.

Samples and replica symbols carry the two-bit epoch of their burst, which the
sequencer assigns at the claim. A claim takes an epoch that neither the owner
of the sample stream nor any window claimed and not yet opened or cut holds.
At 20 lanes at most three are held, because claims are at least 32 samples
apart and a window opens or is cut within 4N samples. The epochs of the last
two openings therefore differ, and the lag-sum unit and the sequencer find the
burst of a result among those two by its epoch.

A result chain carries each finished lag to the bank's tail, one register a
lane. A lane puts its result on the chain at the end of the sample period in
which the lag finished, so results reach the tail in lag order and never meet.

Lag-sum
-------

Lag l lives in lag-sum bank ``g = floor(l / N)`` at word ``x N + (l mod N)``
of context x. There are ``floor(256 / N)`` contexts (12 at 20 lanes); a larger
context number drops the burst with ``DROP_CONTEXT``. Each context has a valid
bit.

A burst starts its context when it is the first of its group or the context is
not valid. When its window opens the context becomes valid, and if it starts
the context, the words of its cut lags are written with 0. For each uncut lag
l with magnitude ``m_l = mag(C_l)``:

- a starting burst writes ``M_l = m_l``;
- any other burst writes ``M_l = satu(word + m_l, 32)``.

The words of cut lags of a burst that does not start its context are left
alone. A first-of-group burst that is dropped clears its context's valid bit
(``DROP_CONTEXT`` aside) in descriptor order: the clear takes effect after
every earlier descriptor of that context has opened or been dropped. An
earlier burst that opens after the drop therefore still joins its own group's
sums, and the next burst of the dropped burst's group starts the context
afresh. The combined magnitudes M_l go on to the peak search.

Peak search
-----------

The peak is the uncut lag l* with the largest M_l, the lowest lag on a tie, and
M* its value. When M* is below ``PEAK_THRESHOLD`` the burst ends with
``BELOW_THRESHOLD`` and quality ``satu(asr(M*, 10), 16)``, and its bank is
freed.

Otherwise:

- With a = M at l* - 1 and c = M at l* + 1, when both lags exist and are uncut,
  ``delta = nq(c - a, 2 (2 M* - a - c))``, the vertex of the parabola through
  the three points; else delta = 0.
- The preamble phase ``phi = atan2(C_l*)``, 16 bits for a full circle.
- The prompt start is ``s0 = W + l*``.

The refined state (s0, delta, phi) is loaded into the extension correlator.

Extension correlator
--------------------

The burst of length L = 64 K is taken in K segments of 64 samples, using the
16-bit samples y from the sample buffer and the replica r_n, n from 0 to L - 1.
For segment k, over n = 64 k to 64 k + 63:

- ``E_k = sum y[s0 + n - 1] conj(r_n)``
- ``P_k = sum y[s0 + n] conj(r_n)``
- ``L_k = sum y[s0 + n + 1] conj(r_n)``

in 28 bits per part. When s0 is the opening itself (the peak is the first
uncut lag), the sample y[s0 - 1] precedes the opening, belongs to no burst and
is taken as 0. After each segment:

- ``ES += mag(E_k)``, ``PS += mag(P_k)``, ``LS += mag(L_k)`` (34 bits);
- ``SP += P_k`` (complex, 34 bits a part);
- for k >= 1, ``CR += P'_k conj(P'_{k-1})`` with ``P' = asr(P, 10)`` in each
  part (complex, 40 bits a part).

At the end:

- ``dtau = nq(LS - ES, ES + PS + LS)``, the early-minus-late discriminator.
- The residual phase slope: for K = 1, rho = 0. Otherwise CR is shifted right
  (asr, both parts alike) by the fewest bits that fit both parts in 24-bit
  signed, ``psi = atan2`` of the result taken as a signed 16-bit angle, and
  ``rho = 64 psi``, in 2^-28 cycles per sample at the burst's carrier.
- The residual derotation turns SP by the preamble phase: with the sine table
  at index ``phi[15:6]``, ``quality = satu(asr(max(0, asr(SP_I cos + SP_Q sin,
  11)), 8), 16)``.

The replica bank is freed when the extension ends.

Pilot blocks (revision B)
-------------------------

A burst of format 1 carries a pilot block of 16 samples after every 256 data
symbols that more data symbols follow. Its length field and its replica count
data symbols only, so the replica bank holds the L data symbols as in
format 0. A burst of L data symbols has ``P = floor((L - 1) / 256)`` pilot
blocks (0 to 3) and spans ``S = L + 16 P`` samples from s0. Data symbol n
lies at sample

``p(n) = s0 + n + 16 floor(n / 256)``

and in format 0 at p(n) = s0 + n, with S = L. For segment k, over
n = 64 k to 64 k + 63, the extension correlator takes

- ``E_k = sum y[p(n) - 1] conj(r_n)``
- ``P_k = sum y[p(n)] conj(r_n)``
- ``L_k = sum y[p(n) + 1] conj(r_n)``

and all that follows the segment sums is as in format 0. Over a pilot block
the correlator holds its replica read address and its sums while the sample
address runs on over the 16 pilot samples. The cases at the edges are
settled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Data that end where a pilot block would follow (L of 256, 512, 768 or
       1,024)
     - The burst ends with its last data symbol, so no burst ends inside a
       pilot block. A pilot block sent after the last data symbol is not part
       of the burst: it is not read and not counted in S, and the next window
       may open on it. The late sample of the last symbol is the sample after
       the burst, as in format 0.
   * - A pilot block at a segment boundary
     - 256 symbols are four segments, so every pilot block lies between
       segments 4j + 3 and 4j + 4 and none is split. Early and late samples
       are the time neighbours of the prompt sample: the late sample of
       symbol 256 j + 255 is the block's first sample and the early sample of
       symbol 256 (j + 1) its last. CR pairs the two segments around a block
       like any others, although their prompt sums lie 80 samples apart
       instead of 64, and rho is not corrected for that. With three of
       fifteen pairs across a block, the slope of a 1,024-symbol burst reads
       up to 5% high.
   * - A preamble window that a pilot block would reach
     - A search window ends at W + 4N + Lp - 2, at most 254 samples after W,
       and the first pilot block starts at s0 + 256, at least 256 samples
       after W, so a burst's own preamble search never meets a pilot block at
       any lane count. For the next burst, A_last counts the span S_A (see
       window timing): its lags that would meet A's pilot blocks are cut like
       those that meet A's data, and it is dropped with ``DROP_CUT`` when its
       whole window lies within A's span.
   * - Format 1 in revision A
     - Dropped with ``DROP_FORMAT`` when accepted, like formats 2 and 3,
       which every revision drops.

Revision C
----------

Revision C is revision B with one change to burst format 1. A pilot block of
16 samples follows every 128 data symbols that more data symbols follow,
instead of every 256, and ``ID`` reads 0x4554_0003. The rules of the pilot
blocks section hold with 128 in place of 256. A burst of L data symbols has
``P = floor((L - 1) / 128)`` pilot blocks (0 to 7) and spans
``S = L + 16 P`` samples from s0, and data symbol n lies at sample

``p(n) = s0 + n + 16 floor(n / 128)``.

Format 0 is unchanged, and so are the descriptor, the replica (data symbols
only) and the measurement.

.. list-table:: Pilot blocks, span and slope bias of format 1
   :header-rows: 1

   * - L
     - P, revision B
     - S, revision B
     - Slope high by, revision B
     - P, revision C
     - S, revision C
     - Slope high by, revision C
   * - 64
     - 0
     - 64
     - 0.00%
     - 0
     - 64
     - 0.00%
   * - 128
     - 0
     - 128
     - 0.00%
     - 0
     - 128
     - 0.00%
   * - 192
     - 0
     - 192
     - 0.00%
     - 1
     - 208
     - 12.50%
   * - 256
     - 0
     - 256
     - 0.00%
     - 1
     - 272
     - 8.33%
   * - 320
     - 1
     - 336
     - 6.25%
     - 2
     - 352
     - 12.50%
   * - 384
     - 1
     - 400
     - 5.00%
     - 2
     - 416
     - 10.00%
   * - 448
     - 1
     - 464
     - 4.17%
     - 3
     - 496
     - 12.50%
   * - 512
     - 1
     - 528
     - 3.57%
     - 3
     - 560
     - 10.71%
   * - 576
     - 2
     - 608
     - 6.25%
     - 4
     - 640
     - 12.50%
   * - 640
     - 2
     - 672
     - 5.56%
     - 4
     - 704
     - 11.11%
   * - 704
     - 2
     - 736
     - 5.00%
     - 5
     - 784
     - 12.50%
   * - 768
     - 2
     - 800
     - 4.55%
     - 5
     - 848
     - 11.36%
   * - 832
     - 3
     - 880
     - 6.25%
     - 6
     - 928
     - 12.50%
   * - 896
     - 3
     - 944
     - 5.77%
     - 6
     - 992
     - 11.54%
   * - 960
     - 3
     - 1,008
     - 5.36%
     - 7
     - 1,072
     - 12.50%
   * - 1,024
     - 3
     - 1,072
     - 5.00%
     - 7
     - 1,136
     - 11.67%

The cases at the edges are settled as in revision B.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Data that end where a pilot block would follow (L a multiple of 128)
     - The burst ends with its last data symbol and S does not count the
       block sent after it. The next window may open on that block, and the
       late sample of the last symbol is the block's first sample.
   * - A pilot block at a segment boundary
     - 128 symbols are two segments, so every pilot block lies between
       segments 2j + 1 and 2j + 2 and none is split. The late sample of
       symbol 128 j + 127 is the block's first sample and the early sample
       of symbol 128 (j + 1) its last.
   * - A preamble window that a pilot block reaches
     - The first block starts at s0 + 128 and a search window ends at
       W + 4N + Lp - 2, which can lie beyond it (at 20 lanes, for a peak
       near lag 2N and preambles of 96 or 128 symbols). A preamble has at
       most 128 symbols, so the peak lag never meets a pilot sample. Later
       lags meet the block as they would meet later data symbols in
       format 0, and with a 128-symbol preamble the peak's late neighbour
       ends on the block's first sample. The search takes the
       samples as they arrive, so no rule changes.
   * - The next window against a span with pilot blocks
     - A_last counts S_A from E_A + 16 on, as in revision B. A burst with a
       pilot block has at least 192 symbols, so before E_A + 16 the bound
       W_A + 4N - 1 + len_A is at least W_A + 4N + 191, beyond
       E_A + 16 = W_A + 4N + Lp_A + 14 for every preamble.

Window and end timing follow the span. The extension correlator reads the
S + 2 samples from s0 - 1 to s0 + S, up to 1,138 for 1,024 symbols. It ends
with the late sample of the last data symbol, at s0 + S, and the replica bank
is freed then. The span can exceed the 1,024-sample buffer, as it does in
revision B (1,072 samples). The extension starts by sample
E + 16, at most 4N + Lp + 14 samples after s0, and reads up to one sample a
clock cycle, four a sample period, so it overtakes the incoming samples long
before the buffer wraps onto any sample it still needs.

Latency and throughput are those of revision B. The pilot blocks follow the
preamble, so the preamble search, the refinement and the latency are those
of format 0, against the limit of 80 cycles. The sample port takes the full
25.6 Msps without stalls. A format 1 burst occupies S samples of the stream,
so a 1,024-symbol burst takes 1,136 samples (90.1% data) against 1,072
(95.5%) in revision B, and the next window can open on sample s0 + S + 1.
The ``revc_workload`` run of the testbench (``make revc-bench``) measured
25.60 Msps, no lost burst and a ``LATENCY_MAX`` of 42 cycles.

The residual phase slope keeps revision B's bias. CR pairs the segments
around a block like any others, although their prompt sums lie 80 samples
apart instead of 64, and rho is not corrected for that. Of the K - 1 pairs of
a burst of K segments, P lie across a block. While the residual turns little
within a segment, the angle of CR is close to the mean of its terms' angles
weighted by their magnitudes, so with segments of equal magnitude the slope
reads high by ``16 P / (64 (K - 1)) = P / (4 (K - 1))`` of its value, as in the
table above. For 1,024 symbols, 7 of 15 pairs lie across a block and the
slope reads 11.7% high, against 3 of 15 pairs and 5.0% in revision B. The
largest bias is 12.5%, for every length of 128 j + 64 symbols (j blocks over
2j pairs), against 6.25% in revision B (320, 576 and 832 symbols). On six
bursts with little noise and a residual of 3e-4 cycles per sample, the
model's slope is 1.1172 times format 0's for 1,024 symbols and 1.1246 times
for 320 symbols in revision C, and 1.0481 and 1.0612 times in revision B
(the model check ``test_pilot_slope_bias`` of revision C). The bias passes
into D_m and the rate update. Correcting it is not part of revision C.

Measurement and state update
----------------------------

The measurement and the update of a burst use the values of its own
prediction: d, tau_p, D_p, R_p, dt and the slot's valid bit. The predictor
keeps D_p, R_p, dt, the valid bit and the low eight bits of tau_p + 128 for
each of the eight entries that the sequencer can hold. The update takes d
back from the window, which is s0 - l*, and tau_p from d and those eight
bits. A host write to the slot after the prediction therefore changes
neither. The update reads the slot again for the update count alone.

For a measured burst:

- ``rho_ref = tdiv(rho 16384, c)`` (0 when c is 0), the residual at the
  reference carrier.
- ``tau_m = sat((d - 2N + l*) 256 + asr(delta + dtau, 1), 24)``.
- ``D_m = sat(D_p + rho_ref, 24)``.

When the burst is the last of its group, the slot is updated:

- if it was valid, with ``e_tau = tau_m - tau_p`` and ``e_D = D_m - D_p``:
  ``tau' = sat(tau_p + asr(G_tau e_tau, 16), 24)``,
  ``D' = sat(D_p + asr(G_D e_D, 16), 24)`` and
  ``R' = sat(R + tdiv(G_R e_D, dt), 16)`` (R' = R when dt is 0);
- otherwise tau' = tau_m, D' = D_m and R' = 0;
- T_last = T, valid = 1, the update count is incremented (saturating at 127)
  and the quality is stored.

The measurement carries tau_m, D_m, the rate (R' when the slot was updated,
else R_p) and the quality.

atan2
-----

``atan2(I, Q)`` of 24-bit signed parts gives the angle of I + jQ in 16 bits for
a full circle. It reduces the input to the first octant (absolute values, and a
swap so that v <= u), normalizes u into [2048, 4095] by a shift of both parts,
and evaluates atan(v / u) on that domain from a table of quadratic patches.
The patch is found by a binary split of the (u, v) domain and evaluated in
Horner form on offsets from the patch's centre, the method of "Black-box
approximation of bivariate functions for FPGAs" (Thomas, Imperial College
London), sections on segmentation by binary split and the 2D Horner form. The
octant is then restored. atan2(0, 0) is 0. The table is generated by
``scripts/gen_atan2.py``, which checks every point of the normalized domain
against the exact angle; the largest error is given in
``doc/atan2.rst``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Replica banks REP0 to REP3
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 4
     - one burst a bank, one symbol a byte, port 0 only
   * - Sample buffer SB0, SB1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - 1,024 samples, address bit 9 selects the macro; port 0 writes,
       port 1 reads
   * - Lag-sum banks LS0 to LS3
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - bank g holds lags gN to gN + N - 1 of every context, port 0 only
   * - Slot state ST0, ST1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - side by side as 512 x 64 bits, word 2 s + w of slot s, port 0 only

Every SRAM is clocked by ``clk_sample`` and gives read data after the falling
edge, so read data go straight into a register beside the macro. Chip select is
high on every idle cycle. The unused port 1 of a port-0-only macro is tied off
(``csb1`` high, ``clk1`` and ``addr1`` low). Host accesses share port 0 with the
tracker and wait for a free cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Contents
   * - ``clk_sample``
     - 9.765625 ns (102.4 MHz)
     - 0.30 ns, 0.05 ns
     - all tracker logic and all twelve SRAMs
   * - ``hclk``
     - 12.5 ns (80 MHz), asynchronous
     - 0.35 ns, 0.05 ns
     - AHB-Lite slave and the write side of the request queue

In the ``shift`` mode both clocks run at 40 ns with ``scan_en`` and
``test_mode`` at 1. In ``func`` both are 0.

Each reset is asserted asynchronously in its own domain. ``rst_sample_n`` is
released through a two-flop synchronizer, and ``test_mode`` selects the raw pin
instead. ``hresetn`` reaches the ``hclk`` flops straight from the pin, because
AHB-Lite releases it just after an ``hclk`` edge and a master may start a
transfer at the next edge, while a synchronizer would still hold the slave in
reset. Into the other domain each reset passes as a level through a two-flop synchronizer, asserted
and released synchronously, and acts there as a synchronous clear of the
crossing logic, so the domain that keeps running never sees an asynchronous
edge. The Gray pointers of the request queue cross through three flops, so the
clear always arrives before a pointer that the reset moved. A read waiting for
data when the tracker's reset is seen ends with ERROR, even if the reset has
ended by then.

A tracker reset shorter than the pointer crossing would let the tracker side
leave reset before the cleared write pointer had reached it, and replay old
requests. After its own reset the tracker side therefore waits for a
write-side-cleared flag from ``hclk``, and then two more cycles, before it
takes requests; if no clear happened on the ``hclk`` side, that side performs
one on request.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Request queue pointers
     - Gray-coded, three-flop synchronizers
   * - Request queue words
     - held data, qualified by the synchronized write pointer
   * - Read data to ``hclk``
     - toggle handshake through two flops, data held until acknowledged
   * - Reset of each domain into the other
     - level through a two-flop synchronizer
   * - Request-queue clear handshake
     - one-bit levels through two-flop synchronizers each way

Each crossing path is bounded by a maximum delay of 9.5 ns with its hold check
cut. No other path crosses between the clocks.

Latency budget
--------------

The budget below is by design; the testbench's workload run measures 42
cycles, since the peak search and the hand-off finish sooner than budgeted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register, NCO and derotation
     - 7
   * - Broadcast to the last lane
     - 3
   * - Local copy, lane product, combine and final accumulate
     - 5
   * - Result chain to the tail and magnitude
     - 4
   * - Lag-sum read, add and write
     - 4
   * - To the peak search and final compare
     - 5
   * - Interpolation divider and atan2, in parallel
     - 14
   * - Refined state formed and carried to the extension correlator
     - 6
   * - Total, against a limit of 80
     - 48

The limit of 80 cycles excludes contention, the wait of a burst B whose
refined state is ready while the extension correlator still works on the
previous measured burst A. When A's samples are written before
the correlator reaches them, it reads one a cycle and ends S_A + 86 cycles
after A's refined state was loaded (S_A + 42 for a single segment), the last
segment, the discriminators and the residual derotation included. B's state is
loaded 4 cycles after that end, unless the state update of the burst before A
is still running then, so at the full sample rate

``latency_B = latency_A + S_A + 90 - 4 (E_B - E_A)``.

B opens after A_last (see window timing), at E_A + 2 or later when len_A is
Lp_A and at E_A + 16 or later otherwise, and its search ends at least
Lp_B - 1 samples after it opens. The wait is therefore largest for a B with a
32-symbol preamble and one uncut lag that opens as early as A allows, behind
an A with a 128-symbol preamble and its peak near lag 0. At 20 lanes:

.. list-table::
   :header-rows: 1

   * - Burst A
     - S_A
     - E_B - E_A
     - latency_B - latency_A
   * - 128 symbols
     - 128
     - 33
     - 86
   * - 192 symbols
     - 192
     - 47
     - 94
   * - 192 symbols of format 1, revision C
     - 208
     - 47
     - 110

A longer span holds B's opening until s0_A + S_A + 1, and each further sample
delays B's search by 4 cycles against 1 cycle of the extension, so it leaves
less. A burst that waited itself had a window close behind its own
predecessor's span, and its successor is then held for less than the table
gives. With the budget above, a burst's latency under contention is at most
48 + 110 = 158 cycles, and 48 + 94 = 142 outside format 1 of revision C.

Power
-----

Idle means no window open, no extension running and no prediction running,
while samples still arrive. Root-level clock gates stop the ingest datapath,
each group of N/4 lanes, the lag-sum unit, the peak search, the extension
correlator and the predictor; the time base runs on. The sequencer opens
each gate at least four cycles before its unit works, so the gate enables are
not timing critical. Idle standard-cell power must stay within 15% of the
sustained-workload power.

Storage outside the root gates takes its clock through gates of its own, each
enabled by the write or the valid bits of its registers. A register behind
such a gate holds, at every port, the values that it held as an enabled
register on the free clock. Every gate is an ``etrk_clock_gate`` and is open
while ``test_mode`` is set.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gate enable
   * - Sequencer
     - descriptor register
     - accepted descriptor
   * -
     - descriptor fields, predicted windows, held peak results (per entry)
     - write of the entry
   * -
     - burst table and context bits
     - an entry between allocation and start, a prediction or update
       request, an opening, cut or bank drop
   * -
     - claim results (feed end, epochs, held epochs, claimed banks)
     - claim, opening, cut of a claimed burst
   * -
     - preamble feed and its delay line to the lanes
     - claim, feed active, symbols in the delay line
   * -
     - opening settings (NCO frequency and rate, epoch, context)
     - the cycle after any write that can move them, and once after reset
   * -
     - cut lags at the opening
     - a window waiting to open
   * -
     - owner of the sample stream and opening records
     - opening, peak result, refined end not yet taken
   * -
     - peak results, extension, update, result
     - peak done, peak result held or extending, hand-off, update done
   * -
     - latency counters and result
     - counter running, extension start
   * -
     - time ahead of the start check
     - an entry between start and allocation
   * - Predictor
     - kept predictions (per entry)
     - end of a prediction for the entry
   * - Ingest
     - time base, next time of the sample buffer
     - accepted sample, buffer write
   * - Correlator bank
     - result tail
     - result leaving the last lane
   * - Replica control
     - bank ownership, host read data
     - claim, release or mark, access start or byte read
   * - Host interface
     - AHB address phase, ``hrdata``
     - accepted transfer, host-register read or read return
   * -
     - request queue words, head word, read-return word
     - push into the word, head load, response taken
   * - Registers
     - held request, response word
     - request taken, response
   * -
     - configuration, counters
     - register write, counted event or clear
   * -
     - bank marks
     - register write, marks to clear
   * - Measurement queue
     - entries, head
     - push into the entry, push or valid head

While idle the flops on the free clocks are the trunk that decides when
work starts: the sequencer's pointers, counts, drop and gate controls, the
ingest port register and stage valid bits, the request queue's pointers and
synchronizers, the AHB slave's state and the reset synchronizers.

The figures below are from ``make idle-power`` on the clock-tree database
(``4_cts``) that ``make cts`` builds from each commit, with the floorplan and
clock-tree scripts of commit ``558bd30`` on the trial outline. The idle window
holds the end-of-run host reads of the slot state, which open the predictor's
gate for each read.

.. list-table::
   :header-rows: 1

   * - RTL
     - Sustained (mW)
     - Idle (mW)
     - Idle / sustained
     - Flops clocked in 90% of the idle cycles or more
   * - commit ``558bd30``, before the storage gates of this section
     - 66.4
     - 14.6
     - 21.9%
     - 1,533
   * - commit ``ca11ca4``
     - 59.9
     - 4.8
     - 8.0%
     - 208

Their contributors are listed in the document on the scan, four-state and
idle-power checks, section Idle power.

RTL freeze and outline
----------------------

The RTL is frozen as of this revision of the specification. Later RTL changes
need a reason from a report, a review or a failing test, and are recorded in
``runs/``. Revision B leaves the frozen RTL as it is and changes a copy of it
through the ECO's patch (see the revision B ECO), and revision C changes
revision B's copy through a second patch.

The outline is fixed where the starting utilization (synthesized
standard-cell area with scan flops over the core area left free by the macros
and their 20 um halos) is 55% at an aspect ratio of 1.4 : 1. With the frozen
RTL's 995,266 um2 of standard cells and 3,193,888 um2 of macros with halos:

- core area = 995,266 / 0.55 + 3,193,888 = 5,003,463 um2;
- the flow insets the core by 4 sites (1.84 um) at the west and east edges and
  by 2 rows (5.44 um) at the south and north edges, so the die is 3.68 um
  wider and 10.88 um taller than the core;
- die height H from (1.4 H - 3.68) (H - 10.88) = 5,003,463 um2: 1,897.2 um,
  rounded up to whole rows of 2.72 um: 1,898.56 um (698 rows);
- die width = 1.4 x 1,898.56 = 2,657.98 um, rounded up to whole sites of
  0.46 um: 2,658.34 um;
- die area 2,658.34 x 1,898.56 um = 5,047,017 um2 (5.05 mm2), with a core of
  2,654.66 x 1,887.68 um (5,011,189 um2), on which the frozen RTL starts at
  54.8%.

This outline is the default of the floorplan script. An earlier version of
this derivation took the die equal to the core (2,646.8 x 1,893.1 um), which
starts at 55.9% once the core is inset. ``TARGET_UTILIZATION`` still sizes a
trial outline for another target.
