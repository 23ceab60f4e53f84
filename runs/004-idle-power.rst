Idle power and the storage clock gates
======================================

The idle-power check simulates the workload run on the gate-level netlist,
takes the activity of a sustained window (47,056 to 749,409 ns, 98.7% of it
busy) and of an idle window (751,274 to 772,114 ns: samples arrive, no window,
extension or prediction), and reports standard-cell power at the typical
corner with the macros left out.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sustained (mW)
     - Idle (mW)
     - Idle / sustained
   * - placed, ideal clocks, commit ``5158cca``
     - 58.9
     - 19.0
     - 32.3%
   * - routed with clock trees, run 9 of record 003
     - 72.2
     - 26.9
     - 37.2%

The limit is 15%. Of the idle power, 18.5 mW was the clock pins of 3,917
enabled flops on ungated clocks: the sequencer (1,943 flops, 9.6 mW), the
measurement queue (778, 3.9 mW), the request queue and host (608, 2.1 mW) and
the registers (371, 1.8 mW). On the routed layout the ungated clock tree added
7.9 mW, 5.2 of it in 416 leaf buffers. The 12,030 flops behind the root gates
took 0.1 mW in idle, so the root gates work.

The synthesis had turned enables into clock gates for only about 400 bits,
also with the register policy relaxed and with gates shut in reset, in trials
of the whole design; a module synthesized alone got gates for all its enabled
words. The storage of the measurement queue, the sequencer's descriptor
fields, predicted windows and held peak results, the request queue's words,
the registers' held request, configuration and counters now take their clocks
through gates of their own (commit ``d3b7a57`` and after), each enabled exactly
when it is written. The measurement is repeated on the routed layout of
these changes in a later record.

After the storage gates, on the routed layout of commit ``ad52e50`` (the
layout of record 006)::

    idle_power_mw 14.593
    sustained_power_mw 66.760
    idle_ratio_pct 21.9
    idle power FAIL against 15%

.. list-table::
   :header-rows: 1

   * - Layout
     - Sustained (mW)
     - Idle (mW)
     - Idle / sustained
   * - routed, run 9 of record 003
     - 72.2
     - 26.9
     - 37.2%
   * - routed, commit ``ad52e50``
     - 66.8
     - 14.6
     - 21.9%

Of the idle power, 7.5 mW is still in flops whose clocks run (the host
domain's 517 flops and the sequencer's pipeline stages among them) and 6.8 mW
in the clock tree itself. The miss stays listed.
