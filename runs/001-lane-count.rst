Run 001: cell count at four and six lanes
=========================================

The plan sets ``LANES`` from the first synthesis: the lane count stays 4 unless the count at 6 is nearer the requirement's estimate of about 50,000 instances after scan insertion. Scan insertion swaps flops for their scan twins and adds no instances, so the synthesized counts stand for it.

Both runs used ``make synth LANES=4`` and ``make synth LANES=6`` on the RTL of commit e70e478 (flow/synth.tcl, SS libraries, LVT, RVT and SLVT).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Buffers
     - Ties
     - Cells less buffers and ties
     - SRAM macros
   * - 4
     - 34,538
     - 9,040
     - 568
     - 2
     - 33,968
     - 10
   * - 6
     - 45,576
     - 11,676
     - 835
     - 2
     - 44,739
     - 16

The four-lane count is 15,462 below 50,000 and the six-lane count 4,424 below it, with or without buffers and ties. By the plan's rule the design therefore moves to six lanes. The plan's first estimate of about 9,000 um2 of cells for four lanes was high: the placed four-lane design had about 6,300 um2 after the scan swap (run notes of the first placement, die 205.2 x 102.6 um).

The six-lane group format (24 symbols a cycle, 22-row codewords, an 89-cycle slot, 16 macros) was written into the specification and the review table before the floorplan was drawn again. The RTL was written for both lane counts from the start, so the change is the top's default parameter and the flow's lane count.
