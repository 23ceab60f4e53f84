The three last port mends laid out, and revisions B and C on that layout (runs 70 to 84)
========================================================================================

The layout of run 68 held the three last port mends, but its build folder
was lost with the machine, and its sign-off (run 69) had failed on the RTL
match, which the sign-off's reader could not run on the predictor. This
record covers the RTL change that lets that check run, the layouts that
followed, revision B's ECO and revision C's metal ECO on the final layout,
and the whole sign-off of all three. Every run here used seven layout
threads and, for the sign-off, eight.

RTL changes
-----------

The three mends that runs 57 to 68 laid out (record
``022-band-one.rst``) and the change of this record. Each mend's case fails
on the RTL before it; the specification's sections named state the rule.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Change
     - Cases
   * - A window that claims its bank and is then cut spoils the next
       burst's extension (specification, Window timing)
     - The sequencer advanced the lane epoch at every claim, and the
       records of opened bursts, the lag-sum contexts and the latency
       counters were indexed by its parity, so a claimed and cut burst
       gave the next opened burst the owner's parity. A cut that followed a
       later claim restored the feed end from before that claim.
     - A claim takes an epoch that neither the owner nor a claimed window
       not yet opened or cut holds, and each opening writes its own record.
       The sequencer keeps the entry of the last claim, and only a cut of
       that claim restores the feed end, from the owner's window; an
       assertion checks at each restore that no other claim is pending. The
       start cut is decided at the window start, so a claim cut before W_B
       no longer drops B.
     - ``cut_claim``, ``cut_after_claim``
   * - A measurement is computed from a second read of its slot
       (interface, Requests that meet; specification, Measurement and state
       update)
     - The update job read the slot again and recomputed the prediction from
       what it read.
     - The predictor keeps each burst's prediction under its table entry:
       D_p, R_p, dt, the valid bit and the rounding fraction of tau_p, 72
       bits an entry behind a clock gate each; d comes back from the prompt
       start less the peak lag, whose low 16 bits the sequencer passes with
       the update.
     - ``slot_overwrite``
   * - A descriptor given in time is dropped late behind four entries that
       have not passed the opening stage (interface, Descriptors)
     - The predicted windows were held in four records indexed by the
       entry number's two low bits, so a prediction waited while four
       entries lay between the opening and prediction pointers.
     - The window time, NCO frequency and NCO rate are held for each of the
       eight entries (40 and 22 bits of the last two, whose upper bits are
       sign copies), with the claim bit and epoch. The opening stage passes
       a second entry in the same cycle behind a skip or a drop when that
       entry is itself a skip or a drop without a claim, so every drop of a
       sample is decided before it.
     - ``late_predictions``, ``open_first_lag``
   * - The sign-off's RTL match stopped on the predictor (run 69: "these
       cells are in no Liberty file and no [[macro]]: $mem_v2")
     - The eight kept predictions were one unpacked array written by eight
       gated clocks, which the sign-off's reader took for a memory.
     - Each kept prediction is a register of its own generate block, as the
       sequencer's window records are (commit ``5acd914``). The logic is the
       same: the bench, coverage and equivalence pass on it, and the
       sign-off's RTL match passes (7 of 7 items).
     -

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - 70
     - ``5acd914``
     - kept predictions as registers; otherwise run 68's flow
     - 91,238 cells; placement -1.522 ns, tree +0.028 ns, route -0.932 ns,
       closure +0.131 ns at ss after one round, hold +0.092 ns at ff; no
       router violation, wiring fault or antenna violation; row B's gap 1
       carries 147 wires of 354 tracks
   * - 71
     - ``e7bf43e``
     - whole sign-off of run 70 with ``--record``
     - ``SIGNOFF FAIL etrk (not signed off): 27 passed; failed: electrical;
       open: goals``; the electrical item failed on one pin, the input of a
       trunk of the scan enable's fanout tree (1.508 ns of slew at ss
       against 1.5 ns)
   * - 72
     - ``f7a5c7e``
     - revision B's ECO on run 70: the patch's setup repaired on global
       routes with 0.15 ns of margin, then with 0.05 ns; a trial that
       weighted the base's nets three times the patch's in the first places
       of the new gates
     - 254 cells added with 0.15 ns (184 from the patch, 29 buffers of the
       limits repair and 43 of the setup repair), 247 with 0.05 ns (36 setup
       buffers; the rounds on extracted routes resized three cells and took
       setup from +0.049 to +0.145 ns); the weighted places took 34 and 65
       buffers and were dropped
   * - 73
     - ``96d94ef``
     - the fanout trees' roots reach their trunks over repeaters, built at
       placement
     - electrical 19 of 19 in the sign-off, but the whole placement moved:
       placement -4.602 ns, closure +0.114 ns, row B's gap 1 at 180 wires of
       354 tracks (floorplan check fails), and revision B's ECO at 252 cells
   * - 74
     - ``96d94ef``
     - run 73 with the tree builder's sink clusters at most 100 um across
       (200 um in the flow)
     - 2,708 clock buffers against 2,179, leaf ``clkbuf_16`` 315 against
       547; clock power 23.41 mW against run 73's 22.63 mW in the sign-off's
       power check, and one wiring fault; not taken
   * - 75
     - ``ea76488``
     - run 70's route, with the closure placing and routing the repeaters to
       the trunks on the routed database before its rounds
     - 23 repeaters; setup +0.127 ns at ss, hold +0.092 ns at ff, shift
       +1.074 ns; no router violation, wiring fault, antenna violation or
       net over a limit; electrical 19 of 19 in the sign-off (``--only
       electrical``); the placement of run 70, row B's gap 1 at 147 of 354
       tracks: the layout of revision A
   * - 76
     - ``612bf05``
     - revision B's ECO on run 75
     - 242 cells added and 0 moved (184 from the patch), 65 removed, one
       start cell resized in place; setup +0.168 ns at ss after two rounds
       on extracted routes, hold +0.093 ns
   * - 77
     - ``ea76488``
     - whole sign-off of run 75 with ``--record``
     - ``SIGNOFF OPEN etrk (not signed off): 28 passed; open: goals``
   * - 78
     - ``95e182c``
     - whole sign-off of revision B (run 76) with ``--record``
     - ``SIGNOFF FAIL etrk-eco (not signed off): 28 passed; failed:
       electrical; open: goals``: the ECO's copy of the identification bits
       read ``haddr[15]`` straight from its port, whose only load in the base
       is a hold delay cell, which the cone script did not take for a port
       buffer
   * - 79
     - ``24fd564``
     - revision C's metal ECO on run 76
     - the held and near ways skipped, since the spare XOR's input B had no
       free access point under the held wiring; the free way left no marker,
       wiring fault or antenna violation after seven router iterations;
       superseded by run 83
   * - 80
     - ``95e182c``
     - run 75's placement with the tree builder given ``clkbuf_4`` and
       ``clkbuf_8`` alone below the root
     - 3,529 clock buffers in 24 levels against 1,954 in 16; setup -0.435
       ns at ss after the closure's five rounds; clock power 22.49 mW
       against run 77's 22.31 mW; not taken
   * - 81
     - ``cf2f7cd``
     - revision B's ECO on run 75, reading input ports through a hold delay
       cell that is the port's only load
     - 242 cells added and 0 moved (184 from the patch), 65 removed, one
       start cell resized in place; setup +0.136 ns at ss, hold +0.093 ns
   * - 82
     - ``cf2f7cd``
     - whole sign-off of revision B (run 81) with ``--record``
     - ``SIGNOFF OPEN etrk-eco (not signed off): 29 passed; open: goals``
   * - 83
     - ``cf2f7cd``
     - revision C's metal ECO on run 81 (the names of ``eco/revc_edits.txt``
       found again unchanged)
     - held way: 4 router markers; near way: no marker, but setup +0.003 ns
       at ss in the timing of the spliced layout against the +0.087 ns goal;
       free way: no marker, wiring fault or antenna violation, setup +0.125
       ns, hold +0.093 ns, taken; 27 nets edited, 106 nets of revision B
       changed, 383 s in all
   * - 84
     - ``8dce463``
     - whole sign-off of revision C (run 83) with ``--record``
     - ``SIGNOFF OPEN etrk-revc (not signed off): 29 passed; open: goals``

Trunk repeaters
---------------

Run 71's electrical item failed on the input of one trunk buffer of the scan
enable's fanout tree::

    fail slew/func/ss_100C_1v60: 1 pins over; worst fanout_tree_1_trunk_0/A 1.508 ns (at most 1.5)

Each fanout tree's root stands at the middle of its four trunks and drives
them over one net of about 3 mm (0.87 pF). The sign-off's timer read 1.43
to 1.51 ns of slew at the scan enable's trunks and 1.13 ns at the reset's,
where the layout tool's timer read 0.46 ns at the worst, so neither the
closure's rounds nor the route check saw a miss. Built at placement (run
73), repeaters on those nets moved the whole placement: the floorplan check
then failed on row B's gap 1 (180 wires of 354 tracks against at most half)
and revision B's ECO took 252 cells. The closure now places them on run
70's routed database and routes their nets before its rounds (run 75): 23
buf_16 repeaters, about 300 um apart, and the placement, the trees and all
other wiring of run 70 stay. The electrical item passes (19 of 19).

Revision B's cell count
-----------------------

On run 70 the ECO took 254 cells: 184 from the patch, 29 buffers from the
repair of limits on global routes and 43 from the setup repair, which
aimed at 0.15 ns of margin over the estimate of global routes. On this base
that estimate read the patch's worst path 0.04 ns better than the
extraction, not worse as on release 1.0's base, and the rounds on extracted
routes resize cells in place and add none. With a margin of 0.05 ns the
setup repair took 36 buffers and the rounds took setup from +0.049 to
+0.145 ns by three resized cells: 247 cells. A trial that placed each new
gate nearer the base's nets it reads (their pins weighted three times) took
34 and 65 buffers and was dropped. On run 75 the ECO takes 242 cells.

Port buffer of revision B
-------------------------

Run 78 failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: haddr[15]

The ECO copies the cone of the identification bits gate for gate, and new
logic reads an input port through the port's buffer. On run 75 the only
load of ``haddr[15]`` is a hold delay cell (``dlygate4sd1_1``), which the
cone script did not take for that buffer, so the copy read the port's net.
It now takes a delay cell that is a port's only load as the buffer (commit
``cf2f7cd``), and run 81's ECO reads its output; the cell count is
unchanged.

Clock power
-----------

The clock network takes 22.31 mW in run 77 against 20.1 mW in release 1.1,
and the block 158.35 mW against 154.0 mW. Of run 71's clock power, 16.0 mW
is in the 883 ``clkbuf_16`` of the trees (per-instance power of the
sign-off's power check). Two trials changed only the
tree builder's settings: sink clusters of at most 100 um on run 73's
placement (run 74) gave 2,708 clock buffers and 23.41 mW against run 73's
22.63 mW, and ``clkbuf_4`` and ``clkbuf_8`` alone below the root on run
75's placement (run 80) gave 3,529 buffers in 24 levels, 22.49 mW against
22.31 mW, and setup -0.435 ns. Neither was taken.

Checks
------

``make check-route``, ``make checks``, ``make check-floorplan`` and ``make
equiv-final`` pass on run 75: no router violation, wiring fault or antenna
violation, setup +0.127 ns (func, ss) and +1.074 ns (shift, ss), hold
+0.092 ns (ff), 16 of 16 scan chains in 1,550 cycles, the four-state run on
the RTL, netlist and layout, idle power 10.9%, every region within its
limit and row B's gap 1 at 147 of 354 tracks, and EQUIVALENT. Revision B of
run 81 (``make eco-check-route``, ``eco-equiv``, ``eco-checks``,
``eco-idle-power``) and revision C of run 83 (``make revc-check-route``,
``revc-equiv``, ``revc-edits-equiv``, ``revc-checks``, ``revc-idle-power``)
pass the same way: setup +0.136 and +0.125 ns, hold +0.093 ns, 16 of 16
chains in 1,558 cycles, idle power 11.3% and 12.1%.

``.ci/run`` with an empty ``HOME`` on clean checkouts of ``95e182c`` and
``8dce463`` with empty build folders passed all 18 steps in 19 minutes each,
and each routed DEF was byte for byte that of run 75.

The block's pins are where ``flow/floorplan.tcl`` places them in their
edge regions, and they have moved since release 1.0 (``clk_sample`` from
y = 557.9 to 564.7 um); the integration notes give run 75's positions.

Not done
--------

- The four clock and power goals stay missed, and the clock network
  power, the block power and the mean insertion are higher than release
  1.1's.
- No whole ``make signoff`` ran from a clean checkout on this layout.
