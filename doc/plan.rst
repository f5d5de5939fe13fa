Terrace-JTX design plan
=======================

Terrace-JTX is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen single-port SRAMs, and sends them interleaved over six 40-bit lanes to the serializer. The lane count was set to six by the first synthesis (see Sizing). A 512-bit observation bus from the observation receiver to the predistortion block passes through the outline in two register stages. The DAC has two links, so the block ``jtx_link`` is hardened once and placed twice.

What is seen at the ports and registers is specified in the interface specification. This plan covers the structure, clocking, timing budgets and floorplan. The encoding, interleave, marker and ping-pong buffer scheme follows the RSDL ASIC functional specification (Cassini), sections 6.3.4 (sync pattern block), 6.3.5 (RS encoder block) and 6.3.6 (timing and control block).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``jtx_sample_buffer``
     - ``dclk`` to ``lclk``
     - Input register, acceptance and drop count, sample FIFO of six beats
   * - ``jtx_mapper``
     - ``lclk``
     - Cuts the sample stream into chunks of 10 or 24 symbols, inserts fill, escapes real samples equal to the fill code
   * - ``jtx_rs_encoder``
     - ``lclk``
     - RS(528,514), 24 symbols a cycle, remainder update in one cycle, realignment into buffer rows
   * - ``jtx_pingpong``
     - ``lclk``
     - Two SRAM sets of eight macros, preload of each group's first rows, interleaved read, transpose to lane order
   * - ``jtx_framer``
     - ``lclk``
     - SYSREF alignment, slot control, markers, test patterns, lane enables
   * - ``jtx_lane_fifo`` (one a lane)
     - ``lclk`` to ``wclk``
     - Eight-word mesochronous FIFO, written every ``lclk`` cycle and read every ``wclk`` cycle from a shared read start
   * - ``jtx_obs_stage`` (two)
     - ``dclk``
     - One 512-bit register stage each, no reset, no clock gate
   * - ``jtx_regs``
     - ``aclk`` to ``lclk``
     - AXI4-Lite slave, staged, pending and in-force copies, commit handshake by toggles
   * - wrappers
     -
     - ``jtx_sram`` (fakeram7_256x32), ``jtx_clock_gate`` (ICG), ``jtx_clock_mux``, ``jtx_sync``, ``jtx_reset_sync``

Group timing
------------

Every unit on ``lclk`` runs on a slot of 89 cycles, the time of one group. The write side takes 88 chunks (22 for each of four codewords) and idles one cycle. The read side sends one marker and 88 data words. Both sides follow one slot counter that the first SYSREF edge after reset starts, so the SYSREF period must be a multiple of 534 cycles (six slots, the least common multiple of 89 and the 3:2 and 2:1 clock ratios).

The pipeline, counted from the write-slot start ``Bg`` of group ``g``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``Bg + p``
     - mapper decides how many samples position ``p`` takes (``p`` from 0 to 87)
   * - ``Bg + p + 1``
     - mapper forms the chunk
   * - ``Bg + p + 2``
     - encoder input register, remainder update
   * - ``Bg + 4 + 22c + k``
     - row ``k`` of codeword ``c`` in the SRAM write register
   * - ``Bg + 92``
     - first read of the set, the cycle after its last write
   * - ``Bg + 93``
     - marker in the framer register, preload copied into a transpose half
   * - ``Bg + 94 + r``
     - data word ``r`` in the framer register
   * - ``Bg + 95`` on
     - lane FIFO write, then two synchronizer stages and the output register on ``wclk``

A codeword is treated as a shortened code with 14 leading zero symbols, so its first chunk holds 10 payload symbols behind 14 zeros and the next 21 chunks hold 24 each. Row 20 and row 21 of a codeword both complete with the codeword's last chunk. Row 21 (ten payload symbols and the parity) is therefore written one cycle later, in the cycle of the next codeword's first chunk, which completes no row. The rows of a group then fill 88 consecutive cycles.

A set is read in the order codeword 0 to 3 of row ``q``, then row ``q + 1``. Four reads fill one half of the transpose register (960 bits), which then gives four data words while the other half fills. Rows 0 of the four codewords are kept in a 960-bit preload register as they are written, so data words 0 to 3 leave right after the marker while the reads of row 1 begin. The preload is copied into a transpose half at the marker, because the next group's rows 0 start to overwrite it one cycle later. SRAM read data goes into a capture register before any logic. No cycle is spare between the read of codeword 3 and the first data word of its block, so that word takes codeword 3 from the capture register while the half is loaded.

The SRAM has a single typical timing view, so every figure on an SRAM path is an estimate, and the constraints derate the macro by 10% either way.

Latency budget
--------------

The requirement is at most 156 ``lclk`` cycles from the input register to the lane pins for a group's first sample.

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - input register to sample FIFO readable on ``lclk``
     - 2 to 2.5
   * - wait for the group start, worst case
     - 2.5
   * - mapper, encoder and writing the group, up to the first read of the set
     - 92
   * - marker, then data word 0 from the preload, in the framer register
     - 2
   * - lane FIFO write, synchronizer and output register, worst ``wclk`` phase
     - 3.75
   * - total, worst group
     - 103 (102.75 rounded up)

The reference model (``python3 model/jtx_model.py --figures``, six lanes) gives 96 to 99 cycles from the input register to the framer register over every phase of a nine-in-ten source, and 98 to 103 at the pins with a lane delay of 2.75 to 3.75 cycles. The 53 cycles left under the requirement are not needed by the pipeline. At four lanes the same model gives 140 to 144 and 148.

Throughput is one group of 1285 samples every 89 cycles, so the lanes carry 259.9 Gb/s of payload capacity against 172.8 Gb/s offered at nine beats in ten, and about a third of the payload is fill. The requirement's figure of one group per 133 cycles is the four-lane format's. The lane rate stays 45 Gb/s.

Sample FIFO depth
-----------------

The mapper takes every available sample at each position, so the FIFO holds only what arrives while the mapper needs little: the ten-symbol chunk at the start of each codeword and the idle position at the end of the group. The model's search over every phase of the nine-in-ten pattern and of the slot found at most 2 beats waiting from availability to their last take, or 3 counted from the ``dclk`` edge after capture. Six entries leave three beats of margin, and an overflow drops the beat and sets a sticky status bit. With six lanes the mapper can take up to 15 samples a cycle while at most 10.7 arrive even at ten beats in ten, so the FIFO cannot fill and the overflow bit stays 0. It is kept as the guard that the four-lane format needs, and no bench run can set it.

Clocks
------

``lclk``, ``dclk`` and ``aclk`` come from one PLL, edge-aligned at the pins, in the ratio 3:2 and 2:1. Their crossings are timed as synchronous paths, register to register with no logic between. The tightest setup window is half an ``lclk`` period (444 ps), from a ``dclk`` edge to the next ``lclk`` edge. Hold binds where edges coincide, so the three trees are built to one insertion target and must end within 30 ps of each other.

``wclk`` is mesochronous and treated as asynchronous. Only the lane FIFOs cross into it. Because ``wclk`` has the frequency of ``lclk``, the writer writes one word every ``lclk`` cycle and the reader reads one every ``wclk`` cycle, so the occupancy is fixed at the restart and no pointer needs to cross. One read-start flag crosses through one ``jtx_sync`` and starts every lane's reader on the same ``wclk`` edge, so the lanes cannot start apart. The FIFO words are held for several cycles before the reader selects them. The start flag, the words and the resets are bounded by ``set_max_delay -ignore_clock_latency`` of one ``wclk`` period with ``set_false_path -hold``.

The FIFO has no overflow or underflow detection, because a mesochronous clock cannot drift. A ``wclk`` that stops or slips a cycle would move the lane words silently until the next restart. A single synchronizer could also resolve the start flag one cycle apart from one reset to the next where the ``wclk`` and ``lclk`` edges nearly coincide, which moved the latency by one cycle (review case S1, run 018). The start flag is therefore taken through two synchronizers, one with a falling first stage, and the lane start uses the one whose ``wclk`` edge lies farther from the flag's transition:

- A detector on ``wclk`` samples a ``dclk`` falling-edge frame that lies a quarter ``lclk`` period from every ``lclk`` edge, so its thresholds sit where both ``wclk`` edges have margin. The lane delay is 3 + P cycles, or 2 + P above P = 0.75, where P is the ``wclk`` phase in ``lclk`` periods.
- The choice is held in copies on ``lclk``, ``dclk`` and ``aclk``, each cleared only by its own domain's reset and joined by timed paths, and reaches ``wclk`` through one synchronizer. A cleared copy reloads from any other copy that holds a choice. A reset that leaves any of those three domains running keeps the choice, and with it the latency.
- A reset of ``lclk``, ``dclk`` and ``aclk`` together decides again. At a phase on the detector's threshold that can move the latency by one cycle, unless software restores the edge through ``CONTROL.lane_edge`` as the interface specification describes. This stays a known weakness.
- The detector's margin holds only while the ``lclk``-to-``dclk`` tree offset, the ``wclk`` skew between its capture flops and the difference of the two 150 ps crossing paths stay within 150 ps together, which leaves at least 72 ps of the quarter period for the first stage's setup and hold window and for ``wclk`` jitter. ``scripts/check_lane_edge.tcl`` (``make check-lane-edge``, run by ``make signoff``) reads that sum on the final database and the views' SPEF at SS, TT and FF, late and early arrivals taken at their two extremes, and fails above 150 ps. The two first stages of each comparison hang on one ``wclk`` tree, and their path up to its last common pin is read at one derate, as the removal of clock reconvergence pessimism does in timing sign-off; the launching ``lclk`` and ``dclk`` enter by their own ports and keep their extremes.
- Every buffer of the kit passes a falling edge 9 to 14% slower than a rising one at SS (its SS Liberty, BUFx2 to BUFx12f, at 10 ps of input slew and 0.7 fF), so the two falling-edge flops of the scheme see their edge late: on run 024 the ``dclk`` falling edge reached ``lane_edge_choice.frame_reg`` about 38 ps after ``lclk`` reached ``framer.lane_run_reg``, and the falling ``wclk`` edge reached ``lane_run_falling_crossing.stage1_reg`` about 30 ps after the rising edge reached its neighbours, which set the offset's centre near 47 ps (rising synchronizer) and 77 ps (falling). The clock stage therefore gives each of those two flops the tap on its own tree path that brings the offset nearest zero on its estimate: its present net, or a leaf buffer of its own beside it fed from a net higher on its path. The frame's tap is set first, against the rising synchronizer, then the falling synchronizer's. A tap is taken only where the flop's clock arrives no earlier than the latest other register of its domain less 65 ps (the 80 ps skew target less 15 ps for the change from the placement estimate to the extracted routes); run 030's frame tap on the root net of ``dclk`` set that domain's skew to 82.5 ps. Both flops only launch or capture a crossing into a synchronizer's first stage, which has a bound on its data delay and no hold check, so the earlier edge costs no other path. Every offset is judged as the ECO stage will leave it: that stage's aim later brings each domain's mean insertion on the extracted routes to 340 ps with pads ahead of the trees, which moves ``dclk`` against ``lclk`` by the difference of their means at the clock stage (+30.4 ps at the frame flop in run 038, where ``lclk`` took no pad; run 041), so that difference is added to each offset. A tap's wire loads the net that it hangs on, so the skew floor is taken again with the tap in place. After the frame's tap, ``framer.lane_run_reg`` takes pad buffers between its leaf and its clock pin, one at a time, while the offset comes nearer zero and the flop stays within 65 ps of the earliest other ``lclk`` register; its own ``lclk`` paths have over 600 ps of setup. No scan chain ends on that flop, since a chain end drives the ``scan_out`` buffer at the die edge (run 042).
- The two 150 ps paths and the detector are placed as one group. The detailed placement stage sets ``framer.lane_run_reg``, ``lane_edge_choice.frame_reg``, the cells on their paths, the three synchronizers and the detector's ``wclk`` flops together at the median of the pins that join them to the rest of the block, takes off the buffers that global placement put on the old wire, hangs the flag's other loads on a buffer (the clock stage's scan restitch keeps the next scan input on that buffer's branch), and gives the two launching flops and their inverters the SLVT flavour. Global placement had left the frame flop 130 um from its synchronizer, 0.11 ps over the bound on run 030, and with the group both paths kept 47 to 60 ps of the bound at SS on the global routes of run 035.

Each functional clock passes a ``jtx_clock_mux`` that selects ``sclk`` when ``test_mode`` is high, so in shift mode every register is clocked by ``sclk`` through its own domain's tree.

The neighbours' trees are built to 350 ps, and our port budgets count from our own mean arrival. A shorter tree would pass our sign-off and fail hold at integration. Every domain, ``wclk`` included, is therefore built to a mean insertion of 330 to 350 ps at SS, padded after the clock mux where the tree is small. The clock stage judges the trees on global-route estimates, which read longer than the extracted routes (7 to 46 ps on run 011), so it builds each domain to 345 ps on that estimate. The ECO stage then reads every domain's mean insertion on the same run's extracted routes and brings it to 340 ps, with pad buffers for whole steps of about 15 ps and other flavours of the mux and pads for the rest. The pads go after the clock mux where the clock stage has padded the domain, and between the clock port and the mux where the mux drives the tree's own buffers, so that the routed tree keeps every cell (run 044). A padded domain is trimmed to 337.5 ps, because the pads' own nets carry no wire when they are judged (run 020). In run 022 the four means ended within 338.6 to 341.4 ps at SS. Leaves have at most 24 sinks within 45 um, for the 60 ps clock slew at TT. Skew is at most 80 ps in every domain. The trees start at the south edge centre (``wclk`` at the east edge centre). Clock nets route on M4 to M7, and the trunks, the nets that drive only the tree's buffers, gates and muxes, keep twice the layer's spacing. Double width is not used, because the kit's width tables allow no width between the minimum and five times it. The leaf nets keep the default rule, because with the spacing rule on every clock net the detailed route did not converge (run 011). The SRAM clock pins are balanced with the registers. A register that the tree builder leaves on a trunk net more than 50 um from its driver gets a leaf buffer of its own beside it, fed from the parent of the nearest leaf, as the SRAM clock pins do: run 022 left the falling-edge ``lane_edge_choice.frame_reg`` 112 um from its trunk buffer, at 87.5 ps of clock slew at TT. Their 50 ps input hold is met by delay cells on the SRAM input pins in the channels, because an early SRAM clock built from buffers shrinks at FF.

Resets
------

Each domain has its own reset input. ``jtx_reset_sync`` asserts asynchronously and releases after two edges of its domain's clock, and every flop outside it uses a synchronous reset, because the ASAP7 scan flop has no asynchronous reset. A two-clock FIFO is one reset unit: either side's reset clears both pointers. The commit handshake between ``aclk`` and ``lclk`` is realigned by either reset without creating a request. Every clock-gate enable includes its domain's reset, so a gated bank takes its reset without traffic.

Scan
----

Full scan in sixteen chains, built per clock domain so that no chain crosses a tree: nine on ``lclk``, five on ``dclk``, one on ``aclk`` and one on ``wclk``. Flops are swapped for their scan twins and stitched by our own odb scripts, since the flow's scan replacement does not work on ASAP7. The chains are stitched by location after placement and again after the clock tree. The second order walks each domain's leaves from the latest clock down, taking the nearest leaf within 10 ps of the latest one left, so that a hop to another leaf never captures more than 10 ps after it launched. Each chain then ends on its flop nearest the ``scan_out`` pin, and starts and ends behind a buffer at its pins. The pins of the ``lclk`` and ``wclk`` chains lie east of the macro field and those of the ``dclk`` and ``aclk`` chains west of the AXI row, near their registers. No chain ends on a synchronizer's first stage. The two falling-edge flops of the lane edge detector are not on a chain, because behind a rising-edge flop a falling-edge flop takes the new bit half a cycle later and the chain loses a stage.

In shift mode ``sclk`` reaches the ``lclk`` and ``dclk`` registers about 180 ps before the ``wclk`` registers (run 022), so every crossing into ``wclk`` is a same-clock path with that much hold skew. Hold buffers put in for it stay in the functional mode. On the two crossings bounded at 150 ps, the lane run flag into ``lane_run_crossing`` and the frame into ``frame_crossing``, they cost the functional bound (run 022: two 114 ps buffers, 93 ps over). Both first stages are chain flops, which store their scan input while ``scan_en`` is high, so the shift constraints give their D pins no hold check. The same holds for the lane FIFO read registers' D pins from the FIFO entries, the crossing that the functional mode bounds without a hold check: run 023 put three 110 ps hold buffers on each such path in shift mode, on the functional read path from the read pointer as well. The gate-level shift test would fail if a chain flop stored D. A capture cycle can race at those two flops, and the integration notes ask the test program to mask them.

Floorplan
---------

The outline is a rectangle twice as wide as tall at 50% utilization (standard cells and macros over the core). Data flows west to east.

- The macro field holds eight columns of two SRAMs. Column ``c`` holds bits ``32c+31:32c`` of set A (north row, flush with the north core edge) and of set B (south row, flush with the south edge). Column 7 holds only bits 239:224. Each macro's pins are on one long edge. The columns stand in mirrored pairs whose pins face one shared channel of 14 um, and the backs of neighbouring pairs abut. The channels hold tap cells and the hold buffers on the SRAM inputs. The eight columns take 122.9 um.
- The field is not placed at a fixed position. The floorplan script splits the core width left over by the field between the west and east regions in the ratio of their units' cell area. Synthesis maps each unit on its own before flattening, so every cell carries its unit's instance name and the split counts all of them. At six lanes the west units (sample buffer, mapper, encoder, registers and observation stage 0) have 4,582 um2 and the east units (framer, lane FIFOs and observation stage 1) 1,403 um2, so the field spans x = 101.6 to 224.5 um of a 252.7 um core (run 010).
- The west region holds the input registers by the west pins, the sample FIFO, the mapper and the encoder, with the register file at the mouth of the corridor.
- The corridor between the two SRAM rows holds the ping-pong controller and carries the write and read buses.
- The east region holds the framer, the lane FIFOs and the lane output registers by the east pins.
- The observation bus runs over the SRAM rows on M6 (the SRAMs block M1 to M4). Stage 0 sits in the west third and stage 1 in the east third. The ``obs_in`` and ``obs_out`` pins of each bit are at the same height.
- Power uses M1 and M2 rails, M5 and M6 straps (M5 over the SRAMs' M4 rails), M7 straps and an M8 and M9 mesh whose M9 straps are the block's supply pins. M6 and M8 both run east to west, so the M7 straps are what joins them. They stand every 10.8 um, twice the mesh's density, because the drop peaks at the SRAM rows (run 012). Signals route on M1 to M7.

Timing repair and margins
-------------------------

Every repair judges setup at SS and hold at SS, TT and FF, in functional and shift mode, each mode in a session of its own. Port buffers and one tie cell per tied pin go in before placement, and the design repair before the trees breaks nets longer than 100 um. Every buffer that is alone on a port's net, the flow's and the ones that synthesis left, is set in front of its pin before that repair and takes the port buffers' cell (``BUFx4`` on inputs, ``BUFx8`` on outputs, whose lower drive resistance makes the output wire cost half as much), so that the wire that the views leave out stays short and costs little (run 022 read the lane outputs up to 10 ps early in the models while synthesis buffers stood away from their pins).

- After the trees the block is routed globally, and setup and hold are repaired on those routes, with a hold target of 5 ps. Hold buffers must keep 10 ps of setup.
- On the final global routes the design repair runs again with a fifth of the slew limit in hand, with ``scan_en`` and ``test_mode`` freed from their case analysis as before the trees, since the resizer leaves nets under case analysis alone (run 022 read up to 51 SE pins over the limit, at 0.364 ns at SS). Hold is then repaired again, to 10 ps. We measured the margin on run 019: of the endpoints within 15 ps of the target on global routes, 99% read at most 10.3 ps (functional) or 10.4 ps (shift) less once extracted after detailed routing. With 10 ps about 20 to 30 endpoints a mode are left under 0 ps, against 30 and 48 with run 019's 5 ps.
- A shift session cannot see functional setup. Each functional session therefore writes its endpoints within 40 ps of a setup failure at SS, and the shift session after it keeps their nets out of hold repair. Their shift-mode hold is mended by the ECO stage only where functional setup stays above 10 ps. The ECO stage's functional session writes every endpoint within 150 ps of a setup failure, more than the slowest delay cell, and its shift session takes a cell's cost as the late arrival that it adds at the pin (run 023 took it as twice the hold gained, 24 ps for a cell that cost 40 ps, and functional setup ended at -5.6 ps). Run 017's worst setup path (+3.1 ps) carried a 154 ps hold buffer that shift mode had asked for at FF for 3 to 5 ps of hold (run 019).
- The ECO stage judges the routed block on its extraction and aims at 6 ps of hold, 6 ps of setup and 90% of the slew limit, which leaves room for the new routes of the nets that it changes and of the tree pads (run 023: a shift-mode port path that it had left at 3 ps or more read -2.6 ps at sign-off).
- A slew miss on a net with one load gets buffers along the straight course to it, and one on a net of several loads a larger driver. Where the driver is a buffer of the largest size already, the farther half of its loads, by distance from it, takes a second buffer of the same cell at their centre, fed from the net. Runs 026 and 027 failed sign-off on the scan-enable pins of a net of 91 loads within 13 by 7 um behind a ``BUFx24`` of the design repair (up to 0.377 ns against 0.32 ns), which the stage had seen and could not mend.

Power grid and IR drop
----------------------

The specification's static IR drop limit is 3% per rail, with each SRAM taken as 4 mW, and it holds for the chip. The drop in the top grid, from the bumps to the block's M9 straps, and the drop in the block's own grid, from those straps down to the cells and SRAMs, add. The limit is therefore split between the two levels:

- The block keeps its own drop within 2.5% of the supply (17.5 mV at 0.7 V). Sign-off measures it with the supply fed at the block's M9 straps.
- The top grid keeps 0.5% (3.5 mV) for its path from the bumps to the block's straps.

Run 017 reads 2.28% (16.0 mV) on the worse rail, 0.22 points inside the block's share. Sign-off judged that run against the 3% limit in force then, not against 2.5%.

Sizing
------

The RTL elaborates at ``LANES`` = 4 and 6. The lane count must carry the input at nine beats in ten (172.8 Gb/s of payload), so three lanes (130 Gb/s) is not a candidate. ``LANES`` stays 4 unless the cell count at 6 is nearer 50,000 than the count at 4. The first synthesis gave 34,538 cells at four lanes and 45,576 at six (run 001), so the design has six lanes.

The floorplan script derives the outline from the synthesized netlist. It takes the cell area after the scan swap, adds a fifth for the clock trees and timing repair (the growth measured in run 008), adds the SRAMs and the tap cells, and divides by the 50% target to get the core area. The die is twice as wide as tall with a margin of 2.16 um, and the row count is raised until the north core edge lies on the M4 track phase of the SRAM pins. On run 010's netlist this gave 8,293 um2 of cells (9,951 um2 with the growth) and 5,618 um2 of SRAM, a core of 252.72 x 124.20 um (31,387.8 um2) and a die of 257.04 x 128.52 um (33,034.8 um2). The sorted netlist of run 017 gives the same outline. Run 017's final database holds 9,423.6 um2 of standard cells (57,015 cells without fill, decap and taps) at 48.4% utilization by the project's layout check.
