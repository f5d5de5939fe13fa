Runs
====

Each row is one run that decided something. Figures are from the run's own reports, at SS with the constraints of the commit named. Placement figures use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 000
     - e70e478
     - detailed placement, four lanes
     - +42.4 (``lclk``)
     - 0
     - +2.3 (ideal clocks)
     - 0
     - not routed
     - 6,300 after scan swap
     - first placement, in the commit message
   * - 001
     - e70e478
     - synthesis at four and six lanes
     -
     -
     -
     -
     -
     -
     - ``001-lane-count.rst``
   * - 002
     - 21d7aad
     - RTL sign-off checks (lock, design, bench, coverage, mutants)
     -
     -
     -
     -
     -
     -
     - ``002-function-signoff.rst``
