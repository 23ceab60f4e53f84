Integration notes
=================

``etrk`` is delivered as one hardened block with its own clock trees, power
grid and scan chains. These notes give what the chip level needs to place,
connect, time and test it. Ports and registers are defined in
``doc/interface.rst``; the floorplan and grid are derived in
``doc/floorplan.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/etrk/handoff/``. They are built from the committed sources and are not
committed themselves. The Liberty views leave out the crossings' bounded
paths, which the view writer drops, so they may be tighter than the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``etrk.gds``
   * - Abstract
     - ``etrk.lef``
   * - Timing, one file per corner
     - ``etrk_ss_100C_1v60.lib``, ``etrk_tt_025C_1v80.lib``,
       ``etrk_ff_n40C_1v95.lib``
   * - Netlist
     - ``etrk.v``
   * - Parasitics, one file per corner
     - ``etrk_<corner>.spef``
   * - Constraints
     - ``etrk_func.sdc``, ``etrk_shift.sdc``

Placement and pins
------------------

The block is a 1.4 : 1 rectangle. Samples, descriptors, ``clk_sample`` and
``rst_sample_n`` have their pins on the west edge, measurements on the east
edge, and the AHB-Lite port, ``hclk``, ``hresetn`` and the test ports on the
north edge. The south edge has no pin. The channelizer must abut the west edge
(the sample inputs have 3.9 ns of the period outside the block), while the
scheduler may sit across the die (5.1 ns).

Clocks and resets
-----------------

``clk_sample`` (102.4 MHz) and ``hclk`` (80 MHz) are asynchronous to each
other and enter at their pins with no source latency assumed. The block's
port budgets count from the mean clock arrival at its port registers, so the
chip's clock tree must deliver each clock to the pin with the skew the chip
budget allows. Both resets are asynchronous, active low, and synchronized
inside; ``hresetn`` must stay low for at least three ``clk_sample`` periods.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are the ends of the met5
straps on the west and east edges, which the chip's met5 straps continue. The
block's own static drop is held within 3% of the supply per rail from those
feed points, with each SRAM taken at 6 mW. The chip's grid drop adds to this,
so the chip budget must leave the block its share. The whole sign-off of
commit ``ad52e50`` measured 0.47% (8.4 mV) per rail inside the block at the
typical corner, which leaves 2.5% of the supply to the chip's grid if the
chip keeps the same 3% for the sum.

Test
----

Full scan with 16 chains: chain 0 holds the ``hclk`` flops and chains 1 to 15
the ``clk_sample`` flops, balanced, none mixing clocks. ``scan_in[k]`` feeds
chain k and ``scan_out[k]`` ends it. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` opens every
clock gate and takes each reset straight from its pin.

Known limits
------------

The SRAM views have a typical corner only, so the block is timed with a 10%
derate on the macros at the slow and fast corners, and figures that rest on
them are estimates. The SRAMs' address and mask inputs carry a 0.04 ns
transition limit at the end of their own tables, which no cell meets; the
block holds them to the 1.5 ns of its constraints instead.
