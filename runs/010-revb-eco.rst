Revision B ECO on the routed base
=================================

Revision B was applied as an ECO (``make eco``) to two routed bases of
revision A: first to a trial base that the flow built from commit
``3694155`` with a closure stage that was still being changed, then to the
final base, the layout of run 16 (commit ``b8c2829``). Each run
synthesized the patched copy, wrote the edits with ``scripts/eco_cones.py``
and applied them with ``flow/eco.tcl``, with four layout threads. The ECO
stage took 7 to 11 minutes, of which about 4 were the final extraction.

What failed on the trial base
-----------------------------

The first ECO netlist was routed clean and met timing, but the equivalence
check found it unequal to the patched RTL, with a trace of nine cycles to a
difference on the ``hrdata[1]`` port (``make eco-equiv`` exit 1). The new
identification value reaches ``hrdata`` only on a read of its
address, and the 16,384 random patterns with which the cone script compares
next states never made one, so the script saw no change there and left
revision A's value in place. The two bits are now named in
``eco/revb_points.txt`` and copied gate for gate. The second netlist then
ended the check undecided after 905 s with the extension correlator's
``issuing`` and ``symbol[4]`` to ``symbol[9]`` among the points that differ:
their rectification by random patterns had been wrong where the end of the
replica meets a zero pilot count, about one pattern in 2^18. Copying those
registers' cones exactly, but letting the copy take balanced base nets of
the same signature, still left ``hrdata[0]`` and ``symbol[4]`` unequal,
because a balanced net of the base can hold the old function. The rule that
passed takes a base net into an exact copy only if it is balanced and rests
on no changed or new register, and takes none for the identification bits.

The same runs found three faults of the stage itself. New nets were named
with bare brackets, so the netlist writer took them for bits of a bus and
the scan trace could not read the new flops; names are now escaped as the
database keeps them. Two start cells moved by up to 1.4 um during repair,
before the second legalization; start cells are now locked from the edits
to the route. And a pilot counter gate loaded a net of the extension
correlator's worst path: without a margin in the patch's setup repair the
extracted setup fell from 0.125 ns to 0.025 ns, with 0.15 ns of margin on
global routes it stayed at 0.125 ns.

On the final base the cone script stopped at once, since repair had put a
``bufinv_8`` on scan chain 6 and the script did not follow the chain through
it; it now does.

Final base
----------

On the final base the ECO ran twice: first at commit ``7cb60a0``, whose
database went through the whole sign-off (below), then at commit
``8dd7322``, which reads input ports behind their own buffers in the copied
cones. The second database is the one that the documents describe. It adds
218 cells and moves none: 181 from the patch (15 flops, the exact copies and
the rectifications) and 37 from repair (buffers for the slew of the reset
and scan enable nets that the new flops load, and for setup). It removes 69
dead gates. The supply grid's 62,474 shapes are unchanged. The route check
of both databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Router violations, unrouted nets, wiring faults, antennas
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Setup, ``func`` at ss, largest RC (ns)
     - +0.088
     - +0.070
   * - Setup, ``shift`` at ss (ns)
     - +1.110
     - +1.093
   * - Hold, ``func`` at ff, least RC (ns)
     - +0.100
     - +0.099
   * - Cells added and moved
     - none
     - 218 and 0, of 250
   * - Scan chains (flops)
     - 517, 1204, 14 of 1205
     - 517, 1208, 1207, 1214, 12 of 1205

Setup in ``func`` is 18 ps worse than the base's (16 ps at ``7cb60a0``). The
worst path is the predictor's ``doppler[7]`` to ``mean_doppler[15]``, which
the patch does not touch: its data arrive 24 ps later, most of it on the net
of ``load_slew1894`` and the next gate (0.551 pF against 0.541 pF), where the
router moved wires beside the rerouted nets. This miss of the ECO's own
target is open.

``make eco-equiv`` proved the ECO netlist equal to the patched RTL, with
the scan enable and test mode held low and the scan outputs left out:

::

    equiv-final: exit 0 after 42 s

Checks
------

``make eco-checks`` on the final ECO netlist (commit ``8dd7322``), written
afresh from its database:

::

    chain  3 length 1214 shifts through after 1214 PASS
    1470 cycles shifted, 0 of 16 chains failed
    SCAN PASS
    rtl: BENCH PASS xcheck: 29119 clk_sample and 22750 hclk edges checked, 0 unknown control outputs
    synth: BENCH PASS xcheck: 29119 clk_sample and 22750 hclk edges checked, 0 unknown control outputs
    layout: BENCH PASS xcheck: 29119 clk_sample and 22750 hclk edges checked, 0 unknown control outputs

The four-state run is ``revb_reset_tracker`` on revision B's bench. All
twelve runs of revision B's bench pass on the patched RTL of the final base
(``make eco-bench``). An earlier ``make eco-checks`` read a netlist left from
the first ECO run, because the rule marked the database as old; it failed the
``ID`` read and the scan trace, and the rule now writes the netlist afresh.

Sign-off
--------

``signoff run signoff/etrk-eco.toml`` on the database of commit ``7cb60a0``
(started at 16:00) failed one item:

::

    FAIL  electrical   18 of 19 items passed, 722 s
            fail port_buffers: 19 ports meet logic with no buffer or pad between: haddr[10], haddr[11], haddr[12], haddr[13], haddr[14] and 14 more
    PASS  slack        45 of 45 items passed, 740 s
    PASS  frozen       6 of 6 items passed, 1150 s
            note: placement: frozen.except allows 69 changes
            note: clock_tree: frozen.except allows 15 changes
    PASS  lvs          12 of 12 items passed, 2660 s

The exact copy of the identification bits had taken the host's address and
control inputs straight from the ports, where the base reads them behind
buffers. Commit ``8dd7322`` reads each input port behind its own buffer, and
the ECO of that commit is the final one (218 cells, setup +0.070 ns). The
other 27 checks that had reported when this record was written passed,
among them equivalence, RTL, coverage, mutants, gate-level simulation,
crossings, clocks, power, IR and routing; DRC, goals and the record had not
reported. A quick run of the frozen and goal checks alone had passed the
frozen table and ``eco_cells`` = 220 against 250.

Whole sign-off of the final database
------------------------------------

The ECO was made again from commit ``4c45887``, whose cone script has the
same port-buffer fix as ``8dd7322``, on the base of run 16, with four layout
threads. It gave the same figures: 218 cells added and none moved, 69 gates
removed (the same names as the frozen table's exceptions), route check clean,
setup +0.070 ns in ``func`` at ss and hold +0.099 ns at ff. ``make
eco-equiv`` proved it equal to the patched RTL (exit 0 after 57 s), and
``make eco-checks`` shifted through all 16 chains (1,470 cycles) and passed
the four-state run on the RTL, the synthesized netlist and the layout's
netlist.

``signoff run signoff/etrk-eco.toml`` on that database, from a second working
tree of the repository (where the lock check reads N/A):

::

    SIGNOFF FAIL etrk-eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for etrk-eco: run once with --record, and commit it

Every check passed but the record, which compares the run's main figures
with ``runs/signoff.csv`` and had no row of revision B to compare with.

Recorded sign-off
-----------------

The frozen table then kept the ports as well (``ebf5bc8``), and
``signoff run signoff/etrk-eco.toml --record`` ran on the same database from
the project's working checkout, where the locked limits are found, so the
lock check was compared. It wrote the 17 rows of ``etrk-eco`` to
``runs/signoff.csv`` (commit ``819e26c``):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1618 s
    PASS  lvs          12 of 12 items passed, 2499 s
    PASS  drc          3 of 3 items passed, 3833 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS etrk-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision B against revision A (whole sign-off)
   :header-rows: 1

   * - Figure
     - A, run 16
     - B, run 17
   * - Setup, func at ss
     - +0.087 ns
     - +0.069 ns
   * - Hold, ff
     - +0.100 ns
     - +0.099 ns
   * - Clock slew at typical
     - 124.9 ps
     - 130.4 ps
   * - Port register from the mean arrival
     - 0.286 ns
     - 0.282 ns
   * - IR drop
     - 0.45% (8.0 mV)
     - 0.45% (8.0 mV)
   * - Placed cells
     - 97,185
     - 97,334
   * - Power at the workload
     - 154.0 mW
     - 152.2 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean

The run took about 65 minutes. A whole ``make signoff`` on a clean checkout then
rebuilt both revisions and compared them with these rows
(``013-release.rst``).

Idle power
----------

``make idle-power`` with revision B's copy, its bench and its own workload
(``POWER_RTL``, ``POWER_BENCH`` and ``POWER_RUN=revb_workload``) on the ECO
database of commit ``8dd7322``, which differs from the final one only in the
19 port loads that the fix moved behind their buffers: 4.32 mW idle against
57.32 mW sustained standard-cell power, 7.5%, within the 15% limit.
On the final database, rebuilt from a clean checkout of ``819e26c`` and run
in the simulator: 4.321 mW against 57.285 mW, 7.5%. Revision A's layout
read 7.3%.

What was not run
----------------

The ECO was not tried with a repair round on the extracted routes, which
might recover the 18 ps of setup.
