Port mends, a new layout of revision A and revision B again
============================================================

Six faults were found at the ports, each on legal input, on revisions A, B
and C alike. Each got a mend at its cause and a case in the testbench that
fails on the RTL of ``ec10b4b``. Four mends are in the design and were laid
out in a new run of revision A (run 51), with revision B made again by its
ECO on it (run 52). Two mends passed the bench but left the layout unroutable
in the band between macro rows A and B, so they stand as unapplied patches
and their cases as listed misses. Runs 40 to 53 ran on a new machine of the
same kind, with eight layout threads unless noted.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Case
     - State
   * - A burst that claims its bank and is then cut spoils the next burst's
       extension
     - The sequencer advances the lane epoch at every claim, and the records
       of opened bursts are indexed by its parity, so a cut burst makes two
       opened bursts share one
     - A claim takes an epoch that no live window holds, and each opening
       writes its own record (``patches/lane_epochs.patch``)
     - ``cut_claim``
     - not applied, listed miss
   * - An opening at the sample where an unclaimed burst would have opened
       comes one sample late
     - The opening stage decides one entry per sample
     - Bank and cut drops are decided against the next sample's time, one
       entry a cycle, so every decision of a sample lands on it
     - ``open_chain``
     - in the design
   * - A dropped first-of-group burst clears its context before an earlier
       burst of that context opens
     - The clear lands when the drop is decided
     - The clear takes effect when the opening stage passes the dropped
       burst, in descriptor order (specification, Lag-sum; the model and
       the cases follow it)
     - ``context_drop``
     - in the design
   * - An access in the first ``hclk`` cycles after ``hresetn`` rises is
       acknowledged and ignored
     - The host side took ``hresetn`` through a two-flop synchronizer
     - The ``hclk`` flops take ``hresetn`` from the pin, timed as a bus input
       (5.6 ns), and the tracker side keeps its synchronizer
     - ``host_reset_edges``
     - in the design
   * - The first tracker-space read after a host reset can return the data
       of a read abandoned in the reset
     - The request queue took an answer that came in the cycle of a new read
     - The queue marks a read outstanding at the reset as abandoned and
       drops its answer
     - ``host_reset_read``
     - in the design
   * - A measurement is computed from a second read of its slot
     - The update job reads the slot again and recomputes the prediction
     - The predictor keeps each burst's prediction (88 bits) under its
       sequencer table entry (``patches/kept_predictions.patch``)
     - ``slot_overwrite``
     - not applied, listed miss

The testbench runs a list of cases in one run (``+test=a,b,c``), with both
resets and every checker cleared between cases, since the sign-off allows
12 runs. Merging the mends showed one fault of their own: a cut window freed
the epoch of the entry behind it, since the opening pointer had passed it
when the cut was written. Revision C's ``revc_edges`` case ran the epochs out
(an RTL assertion); the mend names the dropped entry, and ``cut_claim`` now
holds five cut windows between two resets, so revision A's bench sees the
same fault (it failed on the faulty commit and passed with the mend).

With all six mends (commit ``bea93bd``) the sign-off's design, bench,
coverage and mutant checks passed (16 of 16 bench items, coverage 3 of 3,
mutants 2 of 2), and so did revision B's and C's benches. With two of them
left out, the run holding their cases fails, and the coverage and mutant
checks, which need every run to pass, stand open with it.

The size limit is now the planned 85,000 cells (the size check allows 1.5
times that, 127,500). Synthesized counts: 87,458 (A), 87,553 (B) and 91,739
(C) on ``ec10b4b``; 87,783 for revision A with the four mends (run 51).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Band 1 (um)
     - Result
   * - 40
     - ``ec10b4b`` on the new machine
     - 87,458
     - 184.5
     - routed in 902 s, +0.120 ns, the figures of run 31
   * - 41
     - revision B on run 40
     -
     -
     - 224 cells added, as in run 35, 1,503 s
   * - 42
     - six mends, prediction table with slot tags
     - 91,070
     - 184.5
     - routed, +0.123 ns, hold +0.095 ns, 2 wiring faults after closure
   * - 43
     - run 42 with the cut mend
     - 95,623
     - 177.6
     - global route overflow: 938 nets across an edge with 668 tracks
       beside ``u_predictor.u_state0``
   * - 44
     - table by entry behind eight clock gates
     - 89,335
     - 184.5
     - overflow of 16,207 after repair: 1,378 nets across 999 tracks
       beside ``u_predictor.u_state1``
   * - 45
     - run 44 with the predictor in a region beside its memories
     -
     - 184.5
     - global route at 454% near the west end of band 1
   * - 46
     - table by entry with load multiplexers
     - 95,363
     - 177.6
     - global route overflow, 1,302 nets across 975 tracks
   * - 47
     - run 44 with routability-driven global placement
     - 89,335
     - 184.5
     - the same figures as run 44
   * - 48, 49
     - faults 1 to 5
     - 87,818
     - 184.5
     - routed; -1.140 ns after two closure rounds (one net at 0.593 pF),
       -0.369 ns after four, 451 router violations, 12 wiring faults, 88
       antenna violations
   * - 50
     - faults 4 and 5
     - 92,377
     - 177.6
     - overflow of 12,138 after repair (stopped)
   * - 51
     - faults 2 to 5
     - 87,783
     - 184.5
     - routed, +0.239 ns at ss, hold +0.097 ns, no wiring fault
   * - 52
     - revision B on run 51
     -
     -
     - 270 cells added of the 250 allowed, 0 moved, +0.243 ns, hold +0.096 ns

Run 51 was routed with seven layout threads; ``make route`` with seven
threads in another build folder gave the same ``6_final.def`` byte for byte,
and seven is now the default, so a clean checkout builds this layout again.

Revision A's whole sign-off ran twice on run 51's layout with ``--record``:
run 53 on ``f0e714a`` (33 minutes at ``-j 12``) and run 54 on ``c11b464``,
after the pending list took the items that run 53 failed (the electrical
item's repair buffers, the gate-level runs of the run with the two unmended
cases, and the coverage and mutant checks, whose rows run 53 had read before
they were added). Run 53::

    SIGNOFF FAIL etrk (not signed off): 23 passed; failed: coverage, mutants, gatesim, electrical; open: bench, goals

    fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew17311/A 2.173 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew17310/X 590.6 fF (at most 495.3)
    fail clock_latency_ns: 5.5295 (at most 3)
    fail clock_skew_ns: 1.4168 (at most 0.3)
    fail clock_power_mw: 20.539 (at most 15)
    fail power_mw: 155.9 (at most 150)
    figures: setup_slack_ns=0.23923 hold_slack_ns=0.097851 synth_cells=87783

DRC (3 of 3), LVS (12 of 12), routing, antenna, IR, equivalence, crossings
and slack (45 of 45) passed. The register arrival spread, 1.42 ns against
0.59 ns in release 1.2, is the clock tree of this placement and was not
looked into.

The predictor's table costs 704 flops. With scan flops the predictor grew
from 53,897 to 89,895 um2 (78,883 um2 by entry behind gates), all of it in
band 1, between the predictor's state memories and the sample buffers. The
band is 184.5 um high and carries the sequencer's and the predictor's traffic
east and west. What decides whether it routes is not the table alone:

- Synthesis keeps its medium-effort build in some runs (runs 43, 46 and 50),
  by 0.1 to 0.8% of its estimate. That netlist has 4,000 to 6,000 more
  cells, its lanes are about 0.6% larger, and the floorplan, which sizes band
  2 from the lanes, moves row B down by 6.9 um, so band 1 is 177.6 um high.
  Run 50, with only the host mends, overflowed so.
- The tree builder's leaf count moves with placement: 1,173 leaf buffers in
  run 40, 1,321 with the table alone, 1,623 with the table and faults 2 and
  3, and 1,351 in run 51, for about the same number of registers.
- After repair, the incremental route of run 40 left an overflow of 5,369
  that its passes cleared, run 51 7,672, runs 48 and 50 11,677 and 12,138,
  and the runs with the table 16,207 and more.

The closure now takes up to four rounds on the extracted wires and stops at
the first round that finds nothing; in run 48 the second round's reroute
left one net at 0.593 pF, and the third and fourth brought the worst path
from -1.140 to -0.369 ns.

Not done
--------

- Revision C was not built on the new base. Its patch is now a template
  (``eco/revc_edits.in``) whose names ``scripts/revc_names.py`` finds on
  revision B by structure; on run 52 the role ``compare`` (the pilot
  counter's compare gate) has no candidate, so ``make revc`` stops there.
- Revision B's whole sign-off (run 55, on ``f8cfaa2``) failed on its frozen
  list, which named an antenna diode that the ECO removes and that is no
  start cell, and on the gate-level pending row, named for revision A's run;
  both were mended after it and checked with ``--only frozen,gatesim``, and
  the whole sign-off was not run again. Its ECO added 270 cells, 20 more
  than its goal of 250 (a pending row).
- The mends of faults 1 and 6 need room in band 1. A floorplan that keeps
  row B where the frozen outline put it, whatever the lanes' synthesis, is
  the first step, and was not tried.
