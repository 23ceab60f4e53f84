Closure electrical rounds (run 56)
==================================

Revision A's layout of run 51 broke the sign-off's slew and load limits on
five pins at ss (runs 53 and 54)::

    fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew17311/A 2.173 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew17310/X 590.6 fF (at most 495.3)

Cause
-----

All three nets behind the five pins run from above lag-sum bank 2 to below
it, in the east of the block, where driver and load are about 500 um apart.
Their routes went round the macros:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver and load
     - Routed length (um)
   * - ``net16290``
     - ``load_slew17310`` to ``load_slew17311``
     - 3,342
   * - ``net16292``
     - ``load_slew17312`` to ``load_slew17313``
     - 2,645
   * - ``net13199``
     - ``load_slew13198`` to ``_090813_``
     - 2,504

``net13199`` left the route stage over a limit and kept its detour through
the four rounds. The other two lie in the middle of two chains of 13 and 14
buffers, between the inverters ``rebuffer8077`` and ``rebuffer8078`` and
between ``rebuffer8087`` and ``rebuffer8088``. The repair buffers a net by
the straight distance between its pins, which cannot see a detour, so the
closure rounds put buffers at both ends of the long net, and the
incremental route of each round, which rerouted the nets around its
overflow in several passes, sent the new long net round the macros again.
The fourth round's reroute was never timed, since the loop ended after it.

The same two nets, routed again alone on run 51's database with every other
wire kept, took 537 and 546 um and met both limits, so the direct path past
the bank had room.

Fix
---

In the closure stage (``flow/closure.tcl``), a round whose setup and hold
are met routes each net over a slew, capacitance or fanout limit again
alone. A net that still breaks a limit after that is repaired, and routed
again with the nets of the changed cells. The rounds end on a round that
finds nothing or on the last round, which only times the result, and the
final extraction writes the nets that break a limit to
``6_final_electrical.rpt``. Revision B's ECO stage had the same kind of
round already.

Run 56 is the closure stage of commit ``581b0bd`` alone, on a copy of run
51's databases, whose stage hashes matched that commit's inputs up to the
route stage::

    closure: round 1, 3 nets over a slew, capacitance or fanout limit: net13199, net13204, net12992
    closure: round 2, 4 nets over a slew, capacitance or fanout limit: net16140, net16138, net13199, net16134
    closure: round 2, 4 nets over a limit routed again alone
    closure: round 3, 0 nets over a slew, capacitance or fanout limit
    6_final  0 nets over a slew, capacitance or fanout limit

Round 1 is the same as in run 51. ``net13199`` now takes 558 um. The stage
took 342 s with seven threads and a peak of 7.6 GiB, against about 8 minutes
for the four rounds of run 51. Commit ``f93971e``, which changes only the
repair branch, gave the same ``6_final.def`` and ``6_final.v`` byte for byte
(365 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 51 (sign-off run 54)
     - Run 56
   * - Setup, worst (ns, ss)
     - +0.239
     - +0.240
   * - Hold, worst (ns, ff)
     - +0.098
     - +0.098
   * - Electrical items of the sign-off
     - 15 of 19
     - 19 of 19
   * - Slack items of the sign-off
     - 45 of 45
     - 45 of 45
   * - Routing items of the sign-off
     - 5 of 5
     - 5 of 5
   * - Wire length (um)
     - 6,169,100
     - 6,160,500
   * - Design area (um2)
     - 3,887,814
     - 3,887,573

``signoff run signoff/etrk.toml --only electrical,slack,routing`` on run 56
passed slack and routing, and failed electrical only on the two pending rows
under which nothing failed any more. With those rows removed, ``--only
electrical`` passed 19 of 19 items.

Run 56 took only the branch that routes nets alone. The repair branch ran
in two trials outside the flow, with round 2 sent to it. Without the reroute
of the nets still over a limit, the repair left ``net13199`` as it was in
rounds 4 and 5, and the stage ended with ``closure: misses left after 5
rounds`` and that net in its report. With it, round 3 routed the two new
nets alone and round 4 found none.

Not checked
-----------

Run 56 had no whole sign-off, so DRC, LVS, antennas, equivalence and the
gate-level runs of its layout were not checked, and revision B was not
rebuilt on it. The rounds still end with a net over a limit where neither
the route alone nor the repair brings it within the limits; the stage then
reports it and goes on, and the sign-off's electrical item fails.
