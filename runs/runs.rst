Runs
====

Every run that decided something, in order. Slack figures are in ns, in
``func`` at the slow corner (ss, 100 C, 1.60 V) with derates, uncertainty and
scan flops, and with ideal clocks before the clock tree. Cells are standard
cells without taps, fill and decap. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - 0856697
     - 24
     - detailed placement
     - 91,409
     - -0.094
     - -1.26
     - +0.195 (ideal)
     - not routed
     - not routed
     - 5.31
     - ``001-first-count.rst``
   * - 2
     - 5158cca
     - 20
     - detailed placement
     - 86,747
     - +0.287
     - 0.00
     - not read
     - not routed
     - not routed
     - 5.31
     - ``002-twenty-lanes.rst``
