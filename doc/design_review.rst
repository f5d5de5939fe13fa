Design review
=============

Findings R1 to R9 come from the first review of the plan, and S1 to S6 from a second one, both before design work and both reading only the requirements and the plan. When the first synthesis moved the design to six lanes, a review of the six-lane plan gave N1 to N5. With six lanes R6 is closed (259.9 Gb/s of capacity against 172.8 Gb/s of input), R8 is replaced by N1, and R1 and R7 keep their fixes with new figures (N2, and 672 SRAM input pins in place of 420). Findings S1a to S1l come from a review of the design of the fix for S1, made before its RTL was written, that read the requirements, the plan and the design note of the fix. Each row gives the failing case, its severity, the fix in the plan or the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument.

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
     - A synchronizer that resolves the lane start one ``wclk`` cycle apart after two resets gives two latencies, and separate synchronizers can start two lanes one cycle apart. Run 018 shows the lane delay at 2664 or 3552 ps from one reset to the next at a ``wclk`` phase on the ``lclk`` edge.
     - medium
     - One read start for all lanes, taken on the ``wclk`` edge that lies at least a quarter period from the ``lclk`` edge, chosen by a phase detector against a ``dclk`` falling-edge reference and held in copies on ``lclk``, ``dclk`` and ``aclk`` (specification, section "Lane start edge"). A reset of all three clears the choice, and software restores it through ``CONTROL.lane_edge``.
     - ``latency_phase``, ``latency``, ``reset_wclk``; run 018
   * - S1a
     - The fix's note kept the choice only in ``lclk`` and ``wclk`` copies, so a reset of ``lclk`` and ``wclk`` together, the common case and part of the ``latency`` run, decides again. Its proposed wording narrowed the specification's rule to resets that leave one of them running.
     - high
     - Copies on ``lclk``, ``dclk`` and ``aclk`` joined by timed paths, none on ``wclk``. The latency rule is unchanged. A reset of ``lclk``, ``dclk`` and ``aclk`` together still decides again, which is listed as a weakness in the specification, with the software restore of S1h.
     - ``latency_phase`` (``lclk`` and ``wclk`` together and in both release orders, every domain together), ``latency`` at the threshold with a restore after a reset of every domain
   * - S1b
     - The margin at the chosen edge rests on tree offsets, the difference of the two crossing paths and ``wclk`` skew between the capture flops, which no limit bounds, and in the note's scheme the two data paths added.
     - high
     - The detector samples the ``dclk`` reference on ``wclk``, as the lane start flag is sampled, so their data paths subtract. Both are bounded at 150 ps in the constraints. ``make check-lane-edge`` reads the offset on the final database at SS, TT and FF against 150 ps.
     - ``make check-lane-edge`` (run 048: 108.9 ps at SS)
   * - S1c
     - Loose rules for the copies: a held copy following later flickering decisions, reload winning a race only by speed, copies that follow each other to none, two ``wclk``-to-``lclk`` synchronizers gating the start flag, and an undefined code 3.
     - medium
     - A copy clears only on its own reset and otherwise takes only held values. The ``lclk`` copy takes the detector's result only when no copy holds one or on request. The start waits for a settled select sequenced on ``lclk``. Code 3 reads as none. RTL assertions check the copies and that the select is still for three ``wclk`` cycles before a start.
     - ``latency_phase``, ``reset_wclk``, assertions in every run
   * - S1d
     - A frame one ``dclk`` cycle off after an ``lclk`` restart inverts the detector's count, and a decision would still be legal.
     - medium
     - The detector counts only after sixteen valid windows in a row, and only windows whose last five samples repeat with the frame's period, so a stopping ``lclk`` or ``dclk`` gives no valid window. After an ``lclk`` reset a result counts only once valid has been seen low. The ``lclk`` copy reloads rather than decides whenever a copy holds a choice.
     - ``latency_phase`` (release orders, ``dclk`` reset after ``lclk``), ``reset_lclk`` (short resets of all three)
   * - S1e
     - The lane start waits for ``dclk`` after a reset of ``lclk`` and ``wclk``, against the reset table, and the note's eight-in-a-row rule had no time bound near a threshold.
     - medium
     - With the ``aclk`` and ``dclk`` copies the wait arises only when ``lclk``, ``dclk`` and ``aclk`` are all reset. The result is sampled once after a fixed settle time, about 40 ``lclk`` cycles. A forced edge starts the lanes without ``dclk``. The specification states the dependency.
     - ``latency_phase``, ``reset_wclk``
   * - S1f
     - The flow bars negative-edge flops and has no scan twin for them.
     - medium
     - Two negative-edge flops only: the ``dclk`` frame flop and the first stage of the falling-edge lane start synchronizer. Their mapping to DFFLQN and SDFL and their place in the chains belong to the flow.
     - synthesis of the fix (run 018, last section)
   * - S1g
     - A mux between the falling flop and the synchronizer breaks the synchronizer structure, and the note's ``aclk`` status path used an exception on a timed crossing.
     - medium
     - Two whole synchronizers for the start flag, one with a falling first stage, selected after their last stages. The status is the ``aclk`` copy itself, read without a crossing. Every ``wclk`` crossing has a ``[[crossing]]`` entry and a bound with its reason.
     - crossings check in sign-off (not run on the fix)
   * - S1h
     - Software cannot tell a held rising edge from no choice, cannot restore the choice after a reset of every domain, and cannot ask for a new one after a relock of the serializer's clock.
     - medium
     - ``STATUS.lane_edge`` shows none, rising or falling. ``CONTROL.lane_edge`` forces an edge or asks for a new decision.
     - ``reset_wclk`` (forced edge, copies, decision, auto), ``latency`` (restore)
   * - S1i
     - A scan test can leave a value in the copies that survives later single resets.
     - low
     - The specification requires a reset of ``lclk``, ``dclk`` and ``aclk`` together after test mode.
     - specification only
   * - S1j
     - The note's lane delay range (3 to 4.33 cycles) was wrong.
     - low
     - The delay is 3 + P or 2 + P lclk periods (2.75 to 3.75 over every phase) in the specification and the reference model.
     - model self-test, every bench run's lane delay
   * - S1k
     - At a threshold phase the detector's synchronizer sees an edge in its aperture every third cycle.
     - low
     - Either result is safe there, and the result is used only when no copy holds a choice or on request.
     - ``latency`` at the threshold
   * - S1l
     - A simpler scheme: detect on ``dclk`` and hold the choice on the related domains only.
     - low
     - Adopted for the copies. Detection stays on ``wclk`` with the note's ``dclk`` falling-edge reference, because sampling ``wclk`` on ``dclk`` would add the two crossing delays into the margin of S1b instead of subtracting them.
     - ``latency_phase``, ``latency``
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
