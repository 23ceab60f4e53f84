Revision B ECO
==============

Revision B is revision A with burst format 1 accepted (specification, pilot
blocks). It is made as one functional ECO on revision A's routed database.
Revision A's RTL, testbench and scripts stay as they are, so that ``make``
still rebuilds revision A's database, and the change to the RTL and the
testbench is the patch ``eco/revb.patch``, applied to a copy.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New flops
   * - Extension correlator
     - The format is taken with the burst's other parameters at its start. A
       pilot counter is loaded with 16 when symbol 256 j + 255 is read and
       more data follow. While it is not zero each sample read goes out
       without a symbol, so the replica read address, the products and the
       segment sums hold, and the three-sample window runs on over the pilot
       samples.
     - 6, on the correlator's gated clock
   * - Sequencer
     - Format 1 is accepted. The format bit is kept in each entry of the
       burst table and passed to the extension correlator. The span that
       bounds the next window after the refinement counts the pilot blocks
       (``owner_pilots`` beside ``owner_length``).
     - 8 on the entries' gated clocks, 1 beside ``owner_length``
   * - AHB-Lite slave
     - ``ID`` reads 0x4554_0002.
     - none
   * - Top level
     - One wire from the sequencer to the extension correlator.
     - none

No clock gate is added. The new flops take their enables as multiplexers at
their inputs, on the clock leaves that their neighbours already use, and join
the scan chains of those leaves. Note that synthesis of the patched RTL on its
own may give the pilot counter a clock gate of its own, as it does for other
enabled registers; the ECO does not take that gate over, and the frozen clock
tree of its sign-off configuration holds it to that.

The span at the window's opening is left as it is: before E_A + 16 the pilot
blocks cannot change a decision (specification, window timing), and a change
there would only add cells that no test can tell apart.

The testbench patch sets the expected ``ID`` and takes the latency check and
the printed figures from ``revb_workload`` and the short tracker reset from
``revb_reset_tracker``. The design description lists revision B's runs.

Cell estimate
-------------

The changed units were synthesized alone, before and after the patch, by
``make eco-cells`` on commit ``de05f50``, with the flow's synthesis
(``tools/README.rst``) at sky130_fd_sc_hd ss, 100 C, 1.60 V. No clock is
given, so each unit is built for area, and registers keep their names and
polarity as in the flow. These are estimates from a stand-alone synthesis,
not cells of the ECO's database.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Difference
     - Flops
   * - Extension correlator
     - 11,358
     - 11,353
     - -5
     - +6
   * - Sequencer (20 lanes)
     - 5,555
     - 5,594
     - +39
     - +9

The flops added are exact. The cell differences are not, because synthesis
draws the whole unit anew for a small change of its text: over seeds 0 to
3 the extension correlator's difference ran from -11 to +33 cells. Before
the ECO was made the change was put at about 90 cells: 69 for the extension
correlator from an earlier stand-alone synthesis (``tools/README.rst``),
about 20 for the sequencer counted from the change itself (9 flops, two
8-to-1 multiplexers of the format bit, two AND gates and two more adder
bits), and the two constant bits of ``ID``. The ECO then added 181 cells for
the patch (see Results), against the 250 cells added or moved that it may
use.

Building and testing
--------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make eco-rtl``
     - Copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/revb/src``,
       applies the patch without fuzz and points the copied design
       description at the copy
   * - ``make eco-bench``
     - Plays each run of the copy's design description in the simulator
       from the repository root, with its plusargs and the clock period, as
       the sign-off's bench check does, printing each run's line, figures and
       verdict, and fails if any run fails
   * - ``make eco-cells``
     - The cell estimate above
   * - ``make eco-patch``
     - Writes the patch again from the edited copy in ``build/revb/edit``,
       and refuses when the base has changed since that copy was made
   * - ``make eco-rebase``
     - Makes the edited copy again from the current base and the patch, with
       fuzz, and writes the patch against the current base
   * - ``make eco``
     - Synthesizes the copy, writes the edits and applies them to the routed
       base in ``BASE`` (default ``build/etrk``), and streams the GDS, all in
       ``build/revb``
   * - ``make eco-equiv``
     - Proves the ECO's netlist equal to the patched RTL, with the scan
       enable and test mode held low
   * - ``make eco-check-route``
     - The route check of the ECO's database
   * - ``make eco-checks``
     - The scan shift through every chain and the four-state run
       (``revb_reset_tracker``) on the ECO's netlist

Every run of revision B passes on the patched RTL, in ``make eco-bench`` and
in ``signoff run signoff/etrk-eco.toml --only lock,design,bench``, on the
commit that adds this document:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``revb_workload``, also with ``+jitter=1``
     - pass; 25.60 Msps, no burst lost, latency 42 cycles
   * - ``revb_edges``, ``revb_drops`` (also with ``+jitter=1``),
       ``revb_host_race``, ``revb_reset_tracker``
     - pass
   * - ``combining``, ``backpressure``, ``reset_host``, ``lag_sweep``
     - pass, with revision A's expected results, since they hold no format 1
       descriptor and read no ``ID``

Six faults were planted one at a time in scratch copies of the patched RTL
and the bench rebuilt: pilots ignored, a block of 15 samples, a block after
the last data, the refined span without pilot blocks, and format 1 dropped
each fail ``revb_workload`` and ``revb_edges``. Counting the pilot blocks in
the span at the window's opening as well passes both, as the specification
predicts, which is why that span is left as it is.

``signoff run signoff/etrk-eco.toml --only coverage,mutants`` on the same
commit passes coverage and catches 25 of 30 mutants over all modules and 12 of
20 in control logic, the figures of revision A, with the survivors that the
verification document lists for it. The one mutant drawn in the new logic
(the load of ``owner_pilots`` at the opening) is caught by ``revb_edges``.

ECO on the routed base
----------------------

The ECO is a script on revision A's routed database (``6_final.odb``), in
two steps.

``scripts/eco_cones.py`` reads the base's netlist, its DEF for the cell
places, and the netlist that synthesis makes of the patched RTL. Registers
keep their names in both, so every register, SRAM input and output port is
compared by its next state on 16,384 random patterns, with clock gates taken
as enables. A point that differs is mended by rectification where a single
net of the base, given a function of the new netlist, puts right every point
behind it, and otherwise by a copy of the point's cone. Copied gates take a
base net of the same random signature wherever there is one. Random
patterns miss what happens on one pattern in many thousands, so the
registers listed in ``eco/revb_points.txt`` get their cones copied gate for
gate instead: the identification bits of the host read data and the
extension correlator's changed and new registers. Below a register's own
input such a copy still takes a base net of the same signature if that net
is one on between an eighth and seven eighths of the patterns. Dead gates
of the old cones are then removed.

Each new flop is a scan flop on the clock leaf of a neighbouring flop of
its own unit whose clock gate covers its enable, and follows that neighbour
in its scan chain. The entry format bits can only join chain 3, which holds
every descriptor table entry, so the extension correlator's flops go to the
shorter chains of its own subtree. No chain grows by more than 12 flops over
the longest chain of the base.

``flow/eco.tcl`` applies the edits to the database with every start cell
locked, legalizes the new cells, destroys the wires of every net whose pins
changed and routes them again, globally and in detail. Setup of the new
cells alone is repaired on global routes with 0.05 ns of margin before the
detailed route. Buffers added there count against the 250 cells, while the
rounds on extracted routes described below resize cells in place and add
none; on run 70's base a margin of 0.15 ns took 254 cells and 0.05 ns took
247, the rounds then taking setup from +0.049 to +0.145 ns by three resized
cells (run record ``023-mends-laid-out.rst``). The router cures antennas with metal
bridges only, so that the base's antenna cells stay as they are. The stage
then checks that no start cell moved and that every shape of the supply
grid is unchanged, places fill, counts the cells added and moved against
the base, and times the result on the kit's extraction of the routed DEF.

Revision B's setup may not fall below the base's. The stage therefore reads
the base's setup at ss from its closing report and, while the extracted
setup is short of it, repairs setup on the extracted routes (at most two
rounds): start cells are only resized in place, a resized cell that no
longer fits goes back to its old size and is held, clock nets are held, and
hold cells go only where hold misses. The nets of changed cells are routed
again and the DEF is extracted again after each round; the stage stops with
an error if the base's setup is still not reached. Each round's slack and
every changed cell go into ``eco.log`` and ``build/revb/eco_repair.rpt``, and
cells that the repair adds are counted with the ECO's.

Results
-------

On revision A's layout of run 75 (commit ``ea76488``) the ECO (run 81,
commit ``cf2f7cd``) adds 242 cells and moves none, against the 250 allowed:
184 from the patch, 29 buffers from the repair of limits and 29 from the
setup repair on global routes. It removes 65 dead gates and two repair
buffers of the changed cones. The first round on the extracted routes read
+0.110 ns against the base's +0.127 ns and resized one start cell in place
(``_118832_`` from ``fa_2`` to ``fa_1``); the second read +0.136 ns.
Run record ``023-mends-laid-out.rst`` has the runs that led here, and
``010-revb-eco.rst`` those of release 1.0's ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 75)
     - Revision B (run 81)
   * - Standard cells as synthesized
     - 91,238
     - 91,208
   * - Flops
     - 19,506
     - 19,521
   * - Cells added and moved by the ECO
     - none
     - 242 and 0
   * - Router violations, unrouted nets, wiring faults, antennas
     - 0
     - 0
   * - Setup, ``func`` at ss on the largest RC
     - +0.127 ns
     - +0.136 ns (+0.110 ns before the repair rounds)
   * - Setup, ``shift`` at ss
     - +1.074 ns
     - +1.066 ns
   * - Hold, ``func`` and ``shift`` at ff on the least RC
     - +0.092 ns
     - +0.093 ns
   * - Scan chain lengths
     - 527, 1293, 14 of 1294
     - 527, 1297, 1296, 1294, 1302, 11 of 1294 or 1295
   * - Equivalence with its RTL
     - proved (``make equiv-final``, 36 s)
     - proved (``make eco-equiv``, 36 s)

Figures are those of ``make check-route`` on each database (``make
eco-check-route`` for revision B). The synthesized counts are those of the
flow's synthesis of each RTL (revision B's synthesis of the whole patched
RTL draws the unchanged units anew, hence fewer cells); the flops of
revision B are those of the routed database as well.

.. figure:: eco_layout.png
   :width: 60%

   Cells added by the ECO around the extension correlator, with the sample
   buffer SRAM below. The legend gives each colour. Drawn by
   ``scripts/eco_picture.py`` from the DEF of both databases (run 81 on
   run 75), 900 pixels wide.

Sign-off
--------

``signoff/etrk-eco.toml`` is revision B's sign-off configuration. It includes
the same locked limits as revision A's, takes the design description of the
patched copy, and names revision B's synthesized netlist, DEF and GDS under
``build/revb/``. Its frozen table compares the layout with revision A's
routed DEF: outline, ports, pins and their order, placement (every macro and
every start cell) and the clock tree are kept. The new flops and the gates that the
ECO removes are the exceptions, the latter by name, so the list follows the
base that the ECO was applied to. Wires on met4 and met5 are not kept,
because the router moves signal wires there beside the rerouted nets (477
nets on the trial base); the supply grid is held instead by the ECO stage,
which stops if any of its shapes changed. The ECO's own goal bounds the
cells added and moved to 250. The configuration also runs revision A's idle
gate check on revision B's bench.

The whole sign-off of revision B with ``--record`` on run 81 (run 82)
gives ``SIGNOFF OPEN etrk-eco (not signed off): 29 passed; open: goals``,
with frozen placement and clock tree (7 of 7), equivalence, the ECO's
cell goal (242 of 250) and setup (+0.136 ns) among the checks passed; the
four clock and power goals that revision A misses too stay open
(``signoff/pending``). Release 1.0's revision B passed its whole sign-off
(``runs/013-release.rst``), and release 1.1's was open on the same goals
(``runs/015-release-1.1.rst``).

Revision C plan
---------------

Revision C is revision B with the pilot blocks of burst format 1 after every
128 data symbols instead of every 256, still none after the last, and
``ID`` reading 0x4554_0003. It is made as a metal-only ECO on revision B's
routed database: only spare cells of the base (floorplan document, Spare
cells) and tie connections are rewired, and no cell is added, removed,
moved or resized. Its RTL and test changes are a second patch,
``eco/revc.patch``, applied over revision B's patched copy.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Spares (estimate)
   * - Extension correlator
     - The pilot counter is loaded when symbol 128 j + 127 is read and more
       data follow: ``symbol[6:0]`` is compared with 0x7f instead of
       ``symbol[7:0]`` with 0xff.
     - none where the compare's gate takes ``symbol[7]`` directly (that input
       is tied high instead), otherwise one or two gates
   * - Sequencer
     - The span after the refinement counts ``floor((L - 1) / 128)`` pilot
       blocks: ``owner_length[3:1]`` sixteens, which reach the span's bit 6,
       so the pilot term is added to ``owner_length + 1`` instead of being
       placed beside it.
     - about ten gates (a five-bit increment by one or two, and the new bits
       into the adder's inputs)
   * - AHB-Lite slave
     - ``ID`` reads 0x4554_0003: bit 0 of the read data is set on a read of
       ``ID``.
     - one or two gates beside the host interface

The stage (``make revc``) runs in these steps:

1. The patched copy is synthesized, and its netlist is ``files.synth`` of
   ``signoff/etrk-revc.toml``, so that equivalence is proved against
   revision C's RTL.
2. The functional patch is written by hand as gates and connections on
   revision B's routed netlist. The template ``eco/revc_edits.in``, whose
   comments derive each edit, names each cell of revision B by its role, and
   ``make revc-names`` writes ``eco/revc_edits.txt`` with the names that
   ``scripts/revc_names.py`` finds: each role is a gate that reads given
   registers, traced through buffers, and a role with no gate or more than
   one stops it (the cell places come from revision B's DEF). The stage
   finds the names again first and stops if ``eco/revc_edits.txt`` differs,
   since a patch with the names of another revision B can find every name
   on other cells. ``scripts/eco_spares.py`` binds each new gate to a free
   spare of its kind in the cluster nearest the cell it names, and writes
   the metal edits: disconnects and connects only. A gate that the patch
   leaves dead would keep its place with its inputs moved to the nearest tie
   cell's low output. ``make revc-edits-equiv`` applies the metal edits to
   revision B's netlist and proves the result equal to revision C's RTL
   before any route. The patch:

   .. list-table::
      :header-rows: 1

      * - Unit
        - Edit
        - Spares
      * - Extension correlator
        - The compare's NAND takes ``symbol[6]`` on the input that had
          ``symbol[7]``; another of its inputs has ``symbol[6]`` already.
        - none
      * - Sequencer
        - Bits 4 and 5 take the next lower length bit. The span's low bit at
          bit 6 is an XOR of ``owner_length[0]`` and ``~b`` (``b = pilots &
          owner_length[3]``), and the increment's carry into bit 7,
          ``owner_length[0] | b``, enters bit 7's full adder on its carry
          input. The carry starts the adder's longest path, so ``~b`` and
          the carry are made by two NANDs of revision B beside the adder,
          and a third gives ``~b`` for the XOR. These are the three NANDs
          nearest the adder that hold a register (``nand(enable,
          register)`` into the register's o21ai), and that part of each
          moves to a spare NAND.
        - four (three ``nand2_1``, one ``xor2_1``)
      * - AHB-Lite slave
        - Bit 0 of the read data becomes ``~rest | (group & ~(haddr[2] &
          stage1))``: the NAND that selects address 0x004 takes the
          synchronizer's stage in place of the address group, one spare NAND
          joins the group, and both OR inputs of the gate before
          ``hrdata[0]`` take it.
        - one ``nand2_1``

3. In a session read from revision B's database the edits are applied and
   timed at ss before any route: each rewired pin's slack on revision B's
   extracted wires moves by what the placement estimate of every net says
   the edits cost, and a spare's pin takes its estimate less the estimate's
   bias on the base. The worst must hold +0.087 ns, or the stage stops.
4. The edited nets keep their wiring, trimmed (``scripts/trim_wires.py``):
   the wire that served a pin which the patch took off a net goes, back to
   the nearest point that still joins kept pins, with the loose vias and
   patches, and a net that keeps fewer than two wired pins loses it all. Each
   trimmed net is checked for rings, dead ends, kept pins apart and removed
   pins still touched (``tests/test_trim.py`` sees the check fail on four bad
   trims); a net that fails is routed anew whole. The pins of each edited
   net, with their roles and shapes, are in ``eco_metal_pins.txt``.
5. The route is tried in up to three ways, each from the patched DEF in a
   session of its own: held (only the edited nets routed), near (also signal
   nets with wire within 10 um of a rewired cell and none on met4 or met5)
   and free (every signal net). In each, the nets held are turned into
   special wiring, which the router cannot move, and the clock nets are
   held in all three. The trim is applied between the start and the end of
   an incremental global route, so that the detailed route goes on from the
   kept wire. Before the route, each pin that the
   patch connects has its free access points counted under the held wiring
   (``scripts/access_points.py``); a way other than free is skipped if a pin
   has none. No router call has a time limit; each session has a deadline of
   3 h, and reaching it is an error of the stage. Wiring faults are mended
   by the router's finishing step, then by routing the net again (a trimmed
   net goes back to its trim); antenna violations are taken in up to two
   rounds, each a trial that is taken back unless it lowers the count.
6. A way that ends with no router marker, wiring fault or antenna violation
   is spliced into the patched DEF and timed as the route check times it
   (``make check-route`` on the spliced layout): it is the result if setup
   at ss holds +0.087 ns, hold at ff is at or above zero, and the route
   check's timer reads no more slew or load violations than on revision B.
   If no way qualifies, the way with no wiring fault and the fewest markers,
   then antenna violations, is kept as revision C's layout, the log and
   ``eco_metal_attempts.txt`` say so, and what its checks then fail stands
   in ``signoff/pending`` as ``etrk-revc`` rows. If every way leaves a
   wiring fault, the stage fails and revision C has no layout.
7. The final session checks router rules, wiring, antennas and unrouted nets
   on the whole design, and compares every net with revision B's DEF: a net
   that the way held must be byte for byte as it was, and the changed and
   freed nets are listed with their wire by layer. The record of the ways
   (``eco_metal_attempts.txt``) gives each way's access counts, markers after
   every router iteration, rounds, the markers left by rule, layer and nets,
   and the timing of a spliced layout.

``signoff/etrk-revc.toml`` has revision B's limits and goals and a
``[frozen]`` table whose start is revision B's routed DEF and which keeps
``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``ports`` and
``outline``. Revision C gets its own hand-off views, idle power, scan shift
and four-state runs, and a picture of the changed nets in ``doc/``.

Open
----

- The repair rounds keep a round that loses slack: on the 1.0 base the
  first round's repair took the extracted setup from +0.070 to -0.036 ns,
  and the second round's repair brought it to +0.099 ns. A round that
  makes setup worse is not taken back, and the repair's own view of a
  resized cell's nets differed from the extraction.
- The cone script compares by random patterns and proves nothing. Its
  points file was filled from the failures of the equivalence check, which
  is the proof; a new base or a new patch can need more entries.
- The frozen table names the removed cells of the base it was written for
  (``eco_cells.txt`` lists them); it holds those of run 75's base (65 cells,
  two repair buffers among them). Another base removes cells of other names,
  and the table has to follow.
- Scan chain 4 takes eight of the 15 new flops and is 1,302 flops long
  against 1,293 to 1,297 in the others (eight more shift cycles a pattern
  than the base's longest chain). It is left, since
  moving its links to other chains would rewire scan across the die.
- Revision C's route depends on revision B's wiring: the free way changed
  106 nets of revision B on run 81 (27 edited) and left no marker, where on
  release 1.2's revision B it left 5 router shorts and 47 antenna
  violations after three attempts (``runs/018-revision-c-trim.rst``). One
  rerouted net of the base can change its outcome; the stage repeats
  exactly on the same inputs.
- ``eco/revc_edits.txt`` holds the names of one revision B. A new base or a
  new ECO of revision B renames its cells, and ``make revc-names`` must be
  run again (the stage stops when the names differ). A revision B whose ECO
  builds these bits from other gates stops the search at the role that
  differs, and the template must then be derived again. The equivalence
  check is the proof that the patch is right.
- The three hold NANDs are taken by their distance from the adder alone.
  Their slack, and that of the paths that the spares lengthen, is first
  seen in step 3, which stops the stage below +0.087 ns.
