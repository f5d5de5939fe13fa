Design review
=============

Findings R1 to R9 come from the first review of the plan, and S1 to S6 from a second one, both before design work and both reading only the requirements and the plan. When the first synthesis moved the design to six lanes, a review of the six-lane plan gave N1 to N5. With six lanes R6 is closed (259.9 Gb/s of capacity against 172.8 Gb/s of input), R8 is replaced by N1, and R1 and R7 keep their fixes with new figures (N2, and 672 SRAM input pins in place of 420). Each row gives the failing case, its severity, the fix in the plan or the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Up to 21 samples wait for the group start, so first-sample latency reached 157.5 cycles against a budget with no line for the wait.
     - high
     - Budget line for the wait, read of a set in the cycle after its last write, preload of rows 0. Latency defined for group position 0 and a fixed source offset.
     - ``latency``, reference model
   * - R2
     - A reset of one side of a two-clock FIFO leaves stale words or a false count, and a gated register file never takes its reset.
     - high
     - Each two-clock FIFO is one reset unit, every clock-gate enable includes the domain's reset.
     - ``reset_lclk``, ``reset_dclk``, ``reset_wclk``
   * - R3
     - Traffic before the first SYSREF overflows the FIFO, or a free-running slot counter sends a mixed set under a valid marker.
     - high
     - Unaligned state: beats dropped and counted, lanes zero, read side zero for the first slot, aligned status bit.
     - ``sysref``
   * - R4
     - A change applied at one boundary reaches the write side and the marker one group apart, and a one-cycle acknowledge is missed by ``aclk``.
     - high
     - Pending copy, write-side fields at the write-slot start, read-side fields at that group's read-slot start, toggles across the clocks.
     - ``registers``
   * - R5
     - Trees built to 300 ps (and less for ``wclk``) while the port budgets assume the neighbours' 350 ps fail hold at integration.
     - high
     - Every domain built to 330 to 350 ps at SS, checked by a project script.
     - clock script on the routed database (not built yet)
   * - R6
     - The sizing rule could pick three lanes, which cannot carry the input.
     - high
     - A lane count must carry the input at nine beats in ten.
     - first synthesis at ``LANES`` = 4 and 6 (``runs/``)
   * - R7
     - An SRAM clock made early with buffers keeps its offset only at SS, so SRAM input hold fails at FF.
     - medium
     - SRAM clock pins balanced with the registers, delay cells on the SRAM inputs.
     - hold at FF in sign-off (not run yet)
   * - R8
     - With five 14 um channels east of the macros, the east region is 17 um wide.
     - medium
     - Macro field from about x = 75 um with a channel west of each macro but the first.
     - floorplan check in CI
   * - R9
     - With fill code 0x7FFF, a real full-scale sample sent as code plus one becomes 0x8000.
     - medium
     - A real sample equal to the fill code moves one step toward zero.
     - ``fill``
   * - S1
     - A synchronizer that resolves the lane start one ``wclk`` cycle apart after two resets gives two latencies, and separate synchronizers can start two lanes one cycle apart.
     - medium
     - One read start for all lanes, crossed through one synchronizer, so lanes cannot start apart. The latency step at a marginal ``wclk`` phase is not fixed.
     - ``latency``, ``reset_wclk`` (lanes); the latency step is open
   * - S2
     - A reset of ``aclk`` or ``lclk`` alone leaves the commit toggles out of step, so the link loses or keeps its settings by the parity of earlier commits.
     - high
     - The handshake is one reset unit realigned without a request. An ``aclk`` reset keeps the settings in force, an ``lclk`` reset reloads the pending copy.
     - ``reset_aclk``, ``reset_lclk`` with odd and even commit counts
   * - S3
     - A second commit while a change is half applied mixes two settings in one group or cancels both.
     - high
     - ``pending`` stays 1 until the read-side fields are in force, and a commit while pending is ignored.
     - ``registers``
   * - S4
     - Disabling the link sends stale groups behind fresh markers and fills the FIFO with old samples.
     - medium
     - A group not sent gives zeros on every lane, beats are dropped at the port, and the mapper drains the FIFO.
     - ``patterns``
   * - S5
     - With fill code 0x0000, a real zero sample is dropped by the receiver as fill.
     - medium
     - A real sample equal to 0x0000 fill is sent as 0x0001.
     - ``fill``
   * - S6
     - A ``dclk`` reset of this link zeroes the observation bus between two other blocks.
     - medium
     - The observation stages have no reset and no clock gate.
     - ``reset_dclk``
   * - N1
     - Eight macro columns, each with its own 14 um channel, make a field 164.9 um wide, which leaves no east region on a core of about 240 um.
     - medium
     - The field is placed by the area of the west and east units rather than at x = 75 um, which leaves 40 um west and 35 um east of it on a 240 um core. Mirrored pairs that share a channel (122.9 um of field) were kept in reserve. The seven channels of run 008 took 8,200 um2 out of global placement and packed the rest of the core to 61%, so the field now uses the pairs.
     - floorplan check in CI, runs 004 and 010
   * - N2
     - The latency budget and the FIFO text still gave four-lane figures (136 cycles to the first read where six lanes take 92).
     - medium
     - Budget recomputed from the six-lane schedule and the model rerun at six lanes.
     - ``latency``, reference model
   * - N3
     - No cycle is spare between the last SRAM read of a row and the transpose half, so a separate read capture register delays every data word from word 4 on.
     - medium
     - The read data is registered in a capture register, and the first word of each block takes codeword 3 from that register.
     - ``workload``, ``kat``
   * - N4
     - ``lane_enable`` was given as [15:8] with "all ones" for six lanes, so ``CONTROL`` could read 0xFF01 or 0x3F01.
     - low
     - Field [13:8], reset 0x3F, bits 15:14 read 0.
     - ``registers``
   * - N5
     - The SRAM has a single typical timing view, yet SRAM path figures were quoted as slow and fast corner results.
     - low
     - SRAM path figures are marked as estimates on a typical-only model, and sign-off derates the macro by 10%.
     - timing reports (estimates)
