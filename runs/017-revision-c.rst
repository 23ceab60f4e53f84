Revision C, a metal-only ECO on revision B
==========================================

Runs 31 to 33 rebuilt release 1.2's layouts in a new build folder on this
machine, with eight layout threads: revision A from the floorplan (run 31,
``make gds check-route`` on commit ``d1dbd58``), revision B by its ECO on it
(run 32, ``make eco eco-check-route eco-equiv eco-checks eco-idle-power
eco-views``, same commit) and revision C by the metal-only stage on
revision B (run 33, ``make revc``). No whole sign-off was run.

Revisions A and B
-----------------

Run 31 gave run 30's figures to the picosecond: setup +0.120 ns (func, ss),
+0.951 ns (shift, ss), hold +0.095 ns (ff), route check clean, 210 spare
clusters. ``make picture`` drew ``doc/layout.png`` from it with the spare
cells marked; seven spare cells of clusters 156, 157 and 202, on the east
edge, two tie cells among them, lie 345 to 491 um from the rest of their
cluster, where the legalizer moved them. That weakens those three clusters
and is not mended.

Run 32, revision B's ECO on run 31: 184 cells made by the patch and 70
removed, 224 cells added and 0 moved of the 250 allowed, one start cell
resized in place (``rebuffer12311``, ``inv_6`` to ``clkinv_4``). Its
detailed route took 20 minutes and hovered at 43 to 53 markers in the
sequencer rows at x 700 to 740 um, y 520 to 650 um before it closed. Repair
round 1 read +0.114 ns of extracted setup, round 2 +0.133 ns against the
base's +0.120 ns. ``make eco-check-route``: setup +0.133 ns (func, ss),
+0.970 ns (shift, ss), hold +0.096 ns (ff), no router, wiring or antenna
fault. ``make eco-equiv``: EQUIVALENT in 58 s. ``make eco-checks``: scan
shift 16 of 16 chains in 1,497 cycles, four-state run with no unknown
control output on the RTL, synthesis and layout. ``make eco-idle-power``:
4.884 of 58.231 mW, 8.4%. ``signoff run signoff/etrk-eco.toml --only
frozen`` with the except list renewed from ``eco_cells.txt`` passed 7 of 7
items. Scan chain 3 holds every descriptor table entry and takes the nine
new flops of those entries and of the owner, so it is 1,241 flops against
1,232 to 1,235 in the others, eight shift cycles (0.6%) more per pattern;
moving its links to other chains would rewire scan across the die for
that, so it is left and listed.

Revision C: the patch
---------------------

The patch is written by hand on run 32's routed netlist
(``eco/revc_edits.txt``): the pilot compare moves one NAND input from
``symbol[7]`` to ``symbol[6]``, ``ID`` bit 0 takes one spare NAND, and the
span in the sequencer takes five spares (three NANDs, an inverter and an
XOR) and reuses four gates of revision B beside the adder. 6 spares, no tie
connection, no dead gate, 35 connections changed, 26 nets changed, 20 cells
rewired (``build/revc/spares_used.txt``).

The stage times the bound edits at ss before any route. The first binding,
with the span's carry made by an ``a21oi`` and an inverter 50 um away, was
rejected: expected -0.353 ns at the full adder ``eco_273``, whose carry
path had 0.36 ns of extracted slack in revision B. Bindings that kept the
carry's gates beside the adder, with one fewer far branch at a time, gave
-0.061 ns, then +0.127 ns; two that avoided reusing the length registers'
hold gates gave +0.047 ns and +0.083 ns and were dropped. The committed
binding expects +0.127 ns (``build/revc/eco_metal_timing.txt``).

Revision C: the route
---------------------

Each way starts from the patched DEF; the nets it holds are special wiring,
the clock nets in every way.

Two runs of the committed binding, the first on commit ``d7bedb6``, the
second on ``b7fd5dd``, with the antenna rounds that
``tools/eco_metal_route.tcl`` gained after the first:

.. list-table::
   :header-rows: 1

   * - Way
     - Nets free
     - First run
     - Second run
   * - held
     - 26 edited
     - 399 markers, 92 s; 396 between two edited nets, shorts on met1 to
       met3 where the length registers, revision B's adder cells and spare
       cluster 129 meet (x 720 to 760 um, y 540 to 620 um), the 42-pin net
       ``_010850_`` and ``owner_length[2]``, ``[3]`` in most of them
     - 488 markers, 136 s; 477 between edited nets, the same places
   * - near
     - 26 + 215
     - 537 markers, 68 s
     - 537 markers, 74 s
   * - free
     - every signal net, 98,226
     - 0 markers and 0 wiring faults after 2,379 s; the final check found
       2 antenna violations (``net1739``, ``net9702``, nets the router had
       moved), which its own cure had left when the time ran out; 1,369
       other nets moved (li1 391, met1 1,308, met2 1,254, met3 795, met4
       566, met5 105)
     - 0 markers and 0 wiring faults, 4 antenna violations after two
       rounds that routed the faulted nets again with bridges (2, then 5,
       then 4 violations on other nets), 3,411 s

Both routes are bounded by wall time, so a run's outcome moves with the
machine's load: the held way gave 399 and then 488 markers on the same
inputs, the second run sharing the machine with a CI run for its first
half. No way ended clean, so the stage failed and revision C has no
routed database, equivalence, timing, views, idle power, scan or
four-state run, frozen check or picture (``make revc-picture`` is written
and not run).

Earlier bindings of the same session, on the same base, gave the held way
345 markers (of them 342 between edited nets) and the near way 453, and the
free way 6 and then 5 markers after 910 s and 1,224 s, all in the row B gap
channel at x 722 to 724 um, y 645 um, between nets that the router had
moved. A trial that held the other nets by dont_touch instead of special
wiring reached 0 markers in 113 s in the near way, but moved 528 nets that
it was meant to hold, clock nets among them, so dont_touch is no hold. Two
trials kept the wiring of the edited nets, or of those with ten pins or
more, and left the router to mend it: 594 and more than 700 markers.

The cause of the held and near ways' failure is the full reroute of the
edited nets among fixed wiring in the crowded sequencer rows: a net that
loses a pin loses all its wiring, so the 42-pin hold net ``_010850_``
(858 um of wire) and the length registers' nets are routed again from
nothing where the registers, revision B's adder cells and the spare
clusters meet. A trim of only the wire that leads to a lost pin would keep
them; the flow has none, and writing one is the next step. The free way
moves some 1,400 nets to make room and ends on antenna violations of nets
it moved; a metal-only change can cure those with bridges only, and the
two rounds of rerouting them did not converge.

Copy check
----------

``flow/held_copy_check.tcl`` on run 31's routed DEF: 0 router markers as
read, 99,836 nets copied into special wires, 0 markers after the copy. The
copy of held wiring into special wires makes no marker by itself.
