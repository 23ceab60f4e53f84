Interface of the echo tracker
=============================

The block ``etrk`` takes the received sample stream, burst descriptors from the
frame scheduler and host accesses, and returns one measurement for every
accepted descriptor. Everything seen at the ports and registers is defined
here. Revision B differs from revision A only where this text says so: it
accepts descriptors of format 1 and reads 0x4554_0002 in ``ID``. Revision C
is revision B with the pilot blocks of format 1 after every 128 data symbols
instead of every 256, and reads 0x4554_0003 in ``ID``. The arithmetic behind the measurement fields is defined in the
specification (``doc/spec.rst``), whose reference model is
``model/etrk_model.py``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_sample``
     - in
     - Tracker clock, 102.4 MHz, four times the sample rate.
   * - ``rst_sample_n``
     - in
     - Tracker reset, active low, asynchronous assertion.
   * - ``hclk``
     - in
     - AHB clock, 80 MHz, asynchronous to ``clk_sample``.
   * - ``hresetn``
     - in
     - AHB reset, active low, asynchronous assertion, released just after a
       rising edge of ``hclk`` as AHB-Lite requires.

``rst_sample_n`` is released inside the block through a two-flop synchronizer
of ``clk_sample``, so the tracker leaves reset two clock edges after the pin
rises. The ``hclk`` logic leaves reset with ``hresetn`` and takes an address
phase at the first ``hclk`` edge after the release.

Sample stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[31:0]``
     - in
     - I in [15:0], Q in [31:16], two's complement.
   * - ``s_axis_tvalid``
     - in
     - Sample valid.
   * - ``s_axis_tready``
     - out
     - High whenever the tracker domain is out of reset.

The stream is real time. A transfer is a clock edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. Samples must be at least four clocks apart. A
transfer that comes within three clocks of the previous accepted one is
discarded and counted in ``OVERRUN_COUNT``.

Every accepted sample gets the next value of the 24-bit time base, which
starts at 0 with the first sample after a tracker reset and wraps. All times
in descriptors and measurements are in these sample units. Two times are
compared by their difference taken as a signed 24-bit number.

Descriptors
-----------

``desc_data[63:0]``, ``desc_valid`` (in) and ``desc_ready`` (out) form a
valid/ready interface: a descriptor is accepted on a clock edge with both high.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``slot``
     - Slot whose state predicts this burst (0 to 255).
   * - [31:8]
     - ``start``
     - Nominal time of the first preamble sample at zero delay correction.
   * - [35:32]
     - ``length``
     - Burst length is 64 x (``length`` + 1) data symbols, 64 to 1,024.
       The pilot blocks of format 1 come on top.
   * - [37:36]
     - ``preamble``
     - Preamble length Lp is 32 x (``preamble`` + 1) samples, 32 to 128.
   * - [39:38]
     - ``bank``
     - Replica bank that holds the burst's replica.
   * - [43:40]
     - ``context``
     - Lag-sum context used to combine weak preambles.
   * - [44]
     - ``first``
     - First burst of a combining group.
   * - [45]
     - ``last``
     - Last burst of a combining group. A single burst has both flags set.
   * - [47:46]
     - ``format``
     - Burst format. 0 is a plain burst. 1 carries a 16-sample pilot
       block after every 256 data symbols in revision B and every 128 in
       revision C, and is reserved in revision A (see the specification,
       pilot blocks and revision C). 2 and 3 are reserved.
   * - [63:48]
     - ``carrier``
     - Ratio of the burst's carrier to the reference carrier, unsigned with
       14 fractional bits (0x4000 is the reference carrier).

``desc_ready`` is high when the tracker is out of reset, ``CONTROL.ENABLE`` is
set, the four-entry descriptor queue has room, and fewer than eight accepted
descriptors are still without a delivered measurement.

A descriptor must be accepted at least 128 samples before its nominal window
start (see the specification, window timing) to be sure of its window, except
behind a descriptor that waits for its slot (Requests that meet). One that
is accepted after its nominal window start is always dropped as late. Between
the two the outcome depends on the prediction's progress and is not specified.

Measurements
------------

``meas_data[95:0]``, ``meas_valid`` (out) and ``meas_ready`` (in) form a
valid/ready interface. ``meas_valid`` stays high with stable data until the
measurement is taken. Every accepted descriptor gives exactly one measurement,
in descriptor order.

.. list-table:: Measurement fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``slot``
     - The descriptor's slot.
   * - [10:8]
     - ``status``
     - Outcome, see below.
   * - [11]
     - ``updated``
     - The burst updated its slot's state.
   * - [15:12]
     - reserved
     - 0.
   * - [39:16]
     - ``delay``
     - Measured delay correction, signed, 8 fractional bits, in samples
       relative to ``start``.
   * - [63:40]
     - ``doppler``
     - Measured Doppler at the reference carrier, signed, in units of
       2^-28 cycles per sample.
   * - [79:64]
     - ``rate``
     - Doppler rate, signed, in units of 2^-44 cycles per sample squared.
   * - [95:80]
     - ``quality``
     - Correlation strength, unsigned.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``MEASURED``
     - Preamble found and burst extended.
   * - 1
     - ``BELOW_THRESHOLD``
     - Preamble peak below ``PEAK_THRESHOLD``; no extension.
   * - 2
     - ``DROP_LATE``
     - The descriptor came after its window should have opened.
   * - 3
     - ``DROP_CUT``
     - The previous burst left no lag of the window.
   * - 4
     - ``DROP_BANK``
     - The replica bank was not ready when the window opened.
   * - 5
     - ``DROP_CONTEXT``
     - The lag-sum context is out of range.
   * - 6
     - ``DROP_FORMAT``
     - Reserved format (2 or 3, and 1 in revision A), or a preamble
       longer than the burst.

Where several drop reasons apply, the one decided first is reported: format,
then context, when the descriptor is accepted, late when it is predicted, then
cut, then bank (specification, window timing). A dropped burst reports 0 in ``delay``,
``doppler``, ``rate`` and ``quality``. A burst below threshold reports its
predicted delay, Doppler and rate, and the quality of its peak.

Host interface
--------------

AHB-Lite slave on ``hclk``: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
``hready``, ``hwdata[31:0]`` in, and ``hrdata[31:0]``, ``hreadyout``, ``hresp``
out. ``hburst``, ``hprot`` and ``hmastlock`` are ignored; bursts are taken as
single transfers. Little-endian byte lanes.

The address space has three parts.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Contents
     - Access
   * - 0x0000 to 0x00FF
     - Host registers on ``hclk``
     - word
   * - 0x0100 to 0x01FF
     - Tracker registers
     - word
   * - 0x4000 to 0x4FFF
     - Replica banks, 0x400 bytes each, bank n at 0x4000 + 0x400 n
     - byte, halfword, word
   * - 0x8000 to 0x8FFF
     - Slot state, 16 bytes a slot
     - byte, halfword, word

An access outside these ranges, a byte or halfword access in a register range,
a misaligned access or one wider than a word ends with a two-cycle ERROR
response and has no effect. Host registers
answer at once. Every other access goes through an eight-entry request queue
into the tracker domain, in order. A write is posted: its data phase ends
without waiting unless the queue is full. A read waits with ``hreadyout`` low
until its data return from the tracker domain, after every earlier write has
been applied.

Host registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - 0x000
     - ``ID``
     - Read-only. 0x4554_0001 in revision A, 0x4554_0002 in revision B,
       0x4554_0003 in revision C.
   * - 0x004
     - ``HOST_STATUS``
     - [0] tracker in reset (live); [1] tracker reset seen, sticky, write 1
       to clear, cleared by ``hresetn``, set when a tracker reset begins while
       the AHB domain is out of reset; [2] request queue empty.

Other offsets of the range read 0 and ignore writes.

Tracker registers
~~~~~~~~~~~~~~~~~

Unlisted offsets read 0 and ignore writes. Counters are 16 bits, saturate at
0xFFFF, and are cleared by a tracker reset or ``CONTROL.COUNT_CLEAR``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Bits
   * - 0x100
     - ``CONTROL``
     - 0
     - [0] ``ENABLE``: descriptors are taken while set. [1]
       ``COUNT_CLEAR``: write 1 to clear all counters and ``LATENCY_MAX``;
       reads 0.
   * - 0x104
     - ``STATUS``
     - 
     - Read-only. [0] window open; [1] extension running; [2] prediction
       running (a descriptor that waits for its slot's earlier burst counts in
       [6:4] only); [3] idle; [6:4] descriptors queued; [11:8] bursts
       outstanding.
   * - 0x108
     - ``PEAK_THRESHOLD``
     - 0
     - [31:0] least combined peak magnitude that is measured.
   * - 0x10C
     - ``DELAY_GAIN``
     - 0x8000
     - [15:0] delay gain, unsigned, 16 fractional bits.
   * - 0x110
     - ``DOPPLER_GAIN``
     - 0x8000
     - [15:0] Doppler gain, unsigned, 16 fractional bits.
   * - 0x114
     - ``RATE_GAIN``
     - 0x1000
     - [15:0] rate gain, unsigned.
   * - 0x118
     - ``DELAY_PER_DOPPLER``
     - 0
     - [15:0] delay drift per unit of Doppler, unsigned, see the
       specification.
   * - 0x11C
     - ``REPLICA_CONTROL``
     - 
     - Write: [3:0] mark bank n ready (free to ready), [11:8] mark bank n
       free (ready to free; no effect on a claimed bank). Read: [7:0] two
       bits a bank, bank n in [2n+1:2n]: 0 free, 1 ready, 2 claimed. Both
       bits of one bank in one write act on its state before the write: a
       free bank becomes ready and a ready bank free.
   * - 0x120
     - ``MEASURED_COUNT``
     - 0
     - Read-only. Measurements with status ``MEASURED``.
   * - 0x124
     - ``BELOW_THRESHOLD_COUNT``
     - 0
     - Read-only. Status ``BELOW_THRESHOLD``.
   * - 0x128
     - ``DROP_LATE_COUNT``
     - 0
     - Read-only. Status ``DROP_LATE``.
   * - 0x12C
     - ``DROP_CUT_COUNT``
     - 0
     - Read-only. Status ``DROP_CUT``.
   * - 0x130
     - ``DROP_BANK_COUNT``
     - 0
     - Read-only. Status ``DROP_BANK``.
   * - 0x134
     - ``DROP_CONTEXT_COUNT``
     - 0
     - Read-only. Status ``DROP_CONTEXT``.
   * - 0x138
     - ``DROP_FORMAT_COUNT``
     - 0
     - Read-only. Status ``DROP_FORMAT``.
   * - 0x13C
     - ``BANK_REJECT_COUNT``
     - 0
     - Read-only. Host writes dropped because their replica bank was not
       free.
   * - 0x140
     - ``OVERRUN_COUNT``
     - 0
     - Read-only. Samples discarded for coming too soon.
   * - 0x144
     - ``LATENCY_LAST``
     - 0
     - Read-only. [15:0] latency of the last refined burst, in
       ``clk_sample`` cycles.
   * - 0x148
     - ``LATENCY_MAX``
     - 0
     - Read-only. [15:0] largest latency since the last clear.
   * - 0x14C
     - ``TIME``
     - 0
     - Read-only. [23:0] time base.

Latency is counted from the clock edge at which the last sample of a burst's
search window is accepted at the port, to the clock edge at which its refined
state is loaded into the extension correlator. Bursts below threshold and
dropped bursts do not update the latency registers. The specification's limit
of 80 cycles excludes contention, the wait for an extension correlator that is
still busy with the previous burst (specification, latency budget).

Replica banks
~~~~~~~~~~~~~

Symbol n of bank b is the byte at 0x4000 + 0x400 b + n: I in [3:0], Q in [7:4],
two's complement. A bank holds data symbols only; the pilot blocks of format 1
are not stored. A bank is free, ready or claimed.

- The host writes a free bank and then marks it ready in ``REPLICA_CONTROL``.
- The window of a burst claims its bank when it starts (at its nominal
  start), if the bank is ready. If the bank is free or claimed, the burst is
  dropped with ``DROP_BANK`` (or ``DROP_CUT``, see the specification) and the
  bank is left as it is.
- A claimed bank is freed when its burst's extension ends, when the burst is
  below threshold, or when it is dropped after the claim.
- A host write to a bank that is not free is dropped and counted in
  ``BANK_REJECT_COUNT``. A host read of a claimed bank returns 0; reads of
  free or ready banks return the stored data.
- The host returns a ready bank that it no longer wants (for example after its
  burst was dropped) to free by ``REPLICA_CONTROL`` [11:8]. The host must
  free or check a bank before loading it.

Slot state
~~~~~~~~~~

Each slot holds two 64-bit words, A at 0x8000 + 16 slot and B at
0x8000 + 16 slot + 8, each as two little-endian 32-bit halves.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - A
     - [23:0]
     - delay, as in the measurement
   * - A
     - [47:24]
     - Doppler, as in the measurement
   * - A
     - [63:48]
     - rate, as in the measurement
   * - B
     - [23:0]
     - ``start`` of the burst that last updated the slot
   * - B
     - [24]
     - valid
   * - B
     - [31:25]
     - update count, saturating at 127
   * - B
     - [47:32]
     - quality of the last update
   * - B
     - [63:48]
     - reserved, written 0

The slot state is memory and is not cleared by any reset: the host writes it
before a slot's first descriptor (word B with valid clear is enough).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write to a replica bank and a window claiming it
     - The write is applied if it reaches the tracker domain while the bank is
       free, and is otherwise dropped and counted.
   * - Host marks a bank ready as a window that names it opens
     - Order free: the burst either claims the bank or is dropped with
       ``DROP_BANK``. The host sees which in the measurement.
   * - Host marks a bank free while a window claims it
     - The claim wins if it comes first; a claimed bank is never freed by
       the host.
   * - Host write to a slot's state while a burst of that slot is in flight
     - Order free: the burst's prediction read and its update write are
       separate accesses, and the last write wins. The measurement and the
       updated delay, Doppler and rate are computed from the state that the
       prediction read. Write a slot only when no descriptor for it is
       outstanding.
   * - Host write to a gain or threshold register during a burst
     - The new value applies to each step that starts after the write is
       applied.
   * - Two descriptors of one slot in flight
     - The second is predicted only after the first has updated the slot
       (or has finished without an update). It is dropped late when that
       comes after its nominal window start, and is sure of its window only
       when the first burst's measurement is delivered at least 128 samples
       before that start. Descriptors behind the second are predicted after
       it, in order, so they can be dropped late too.
   * - Descriptor queue full
     - ``desc_ready`` is low; no descriptor is lost.
   * - Measurement queue full
     - Eight measurements wait; ``desc_ready`` is low while eight accepted
       descriptors have no delivered measurement, so none is lost.
   * - Windows that overlap
     - A window opens at the later of its nominal start and the sample after
       the previous burst's last sample, and lags cut from its front are not
       searched (specification, window timing).

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Tracker domain
     - AHB domain
   * - ``rst_sample_n`` low
     - All tracker state, queues, configuration, counters, replica bank
       states (to free) and lag-sum context valid bits are cleared. Bursts in
       flight give no measurement. ``s_axis_tready``, ``desc_ready`` and
       ``meas_valid`` are low. Memory contents are kept.
     - ``HOST_STATUS`` [0] and [1] are set within two ``hclk`` cycles. The
       request queue is emptied; posted writes not yet applied are lost. A
       read waiting for data ends with ERROR. A new access to the tracker
       space waits with ``hreadyout`` low for up to eight cycles, and ends
       with ERROR if the tracker is still in reset.
   * - ``hresetn`` low
     - Keeps running with its configuration. Requests not yet applied are
       lost; a read in flight is abandoned.
     - The slave and the request queue are cleared; ``hreadyout`` is high
       and ``hresp`` OKAY.

An access in the first ``hclk`` cycle after either reset ends completes
normally, after at most the wait above. ``hresetn`` must stay low for at least
three ``clk_sample`` periods so that the tracker side sees it, and
``rst_sample_n`` for at least three ``hclk`` periods so that the AHB side sees
it. For the first two ``hclk`` cycles after ``hresetn`` rises,
``HOST_STATUS`` [0] reads 1 and tracker-space accesses wait. A transfer that
completes within three ``hclk`` cycles after ``rst_sample_n`` falls may be
accepted and then lost with the request queue.

Test ports
----------

``scan_en``, ``test_mode`` and ``scan_in[15:0]`` are inputs and
``scan_out[15:0]`` outputs. In functional mode ``scan_en`` and ``test_mode``
are 0, and ``scan_out`` carries the last flop of each chain, whose value is
not defined. With ``test_mode`` set, every clock gate is open and each reset comes
straight from its pin. Chain 0 holds the ``hclk`` flops, chains 1 to 15 the
``clk_sample`` flops.
