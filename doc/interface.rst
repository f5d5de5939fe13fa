Terrace-JTX interface specification
===================================

The link takes a stream of 16-bit samples on ``dclk``, packs them into 10-bit symbols, encodes each block of 514 symbols as a systematic RS(528,514) codeword over GF(2^10), and sends groups of four codewords interleaved over ``LANES`` 40-bit lanes on ``wclk``. Each group is preceded by one marker word on every lane. A 512-bit observation bus passes through the block in two registered stages. The design has six lanes (``LANES`` = 6). The RTL also elaborates at four. Where a rule depends on the lane count, a row holds ``S = 4 * LANES`` symbols (24), a codeword takes ``R = 528 / S`` rows (22), and a slot takes ``SLOT = 4 R + 1`` cycles (89). The figures below are for six lanes.

This document is the reference for the testbench and the reference model. Times are counted in ``lclk`` cycles unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``lclk``
     - in
     - 1
     -
     - Link clock, 1125 MHz
   * - ``dclk``
     - in
     - 1
     -
     - Sample clock, 750 MHz, two cycles to every three of ``lclk``
   * - ``aclk``
     - in
     - 1
     -
     - Register clock, 562.5 MHz, one cycle to every two of ``lclk``
   * - ``wclk``
     - in
     - 1
     -
     - Serializer word clock, 1125 MHz, asynchronous to the others
   * - ``sclk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``lclk_rst_n``, ``dclk_rst_n``, ``aclk_rst_n``, ``wclk_rst_n``
     - in
     - 1 each
     - async
     - Domain resets, active low, asserted asynchronously
   * - ``smp_data``
     - in
     - 256
     - ``dclk``
     - Sixteen samples, sample ``i`` in bits ``16i+15:16i``, sample 0 first
   * - ``smp_valid``
     - in
     - 1
     - ``dclk``
     - ``smp_data`` holds a beat
   * - ``obs_in``
     - in
     - 512
     - ``dclk``
     - Observation bus from the observation receiver
   * - ``obs_out``
     - out
     - 512
     - ``dclk``
     - Observation bus to the predistortion block
   * - ``lane_data``
     - out
     - 40 x ``LANES``
     - ``wclk``
     - Lane ``l`` in bits ``40l+39:40l``
   * - ``sysref``
     - in
     - 1
     - ``lclk``
     - System reference, rising edge marks a multiblock boundary
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``aclk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no protection signals
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``sclk`` for every register
   * - ``scan_en``
     - in
     - 1
     - ``sclk``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``sclk``
     - Scan chains (``scan_out`` is tied low in the RTL and driven by the chains after insertion)

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``.

Clocks
------

``lclk``, ``dclk`` and ``aclk`` come from one PLL and have rising edges together at the pins every six ``lclk`` cycles. Taking a common edge as time 0, ``dclk`` edge ``m`` is at ``1.5 m`` and ``aclk`` edge ``k`` at ``2 k`` ``lclk`` periods. ``wclk`` has the frequency of ``lclk`` and a phase that is fixed while the link runs but not known.

Sample stream
-------------

A beat is taken from ``smp_data`` at a rising edge of ``dclk`` when ``smp_valid`` is high. The source sends at most nine beats in any ten ``dclk`` cycles. The samples of all accepted beats form one bit stream, each sample most significant bit first, in the order of the beats and of the sample index within a beat.

A group carries 1285 samples and leaves every 89 ``lclk`` cycles, so at nine beats in ten about a third of the payload is fill.

Samples are 16-bit two's complement values. The register ``FILL_CODE`` names one code as fill. A real sample equal to the fill code in force for its group is changed by one step toward zero before it enters the stream: a positive code is sent as code minus one, a negative code as code plus one, and code ``0x0000`` as ``0x0001``. A receiver can therefore drop every sample equal to the fill code and keep all real samples in order.

Group format
------------

A group carries four codewords. Each codeword holds 514 payload symbols and 14 parity symbols. The field is GF(2^10) with the primitive polynomial x^10 + x^3 + 1, and the generator polynomial is the product of (x - alpha^i) for i from 0 to 13, with alpha = x. Symbol ``j`` of a codeword (``j`` from 0 to 527) is the coefficient of x^(527-j). Symbols 0 to 513 are payload and 514 to 527 are parity, as in IEEE 802.3 Clause 91.

The bit stream fills the payload of codewords 0 to 3 in order, 10 bits per symbol, the first bit of a symbol being its most significant. A group takes exactly 20,560 bits, which is 1285 samples. Group position ``k`` means the ``k``-th sample of the group, counted from 0.

Lane format
-----------

Every lane sends one 40-bit word per ``wclk`` cycle. A group occupies 89 consecutive words on each lane, called a read slot: one marker word and then 88 data words.

Data word ``r`` of a read slot (``r`` from 0 to 87) on lane ``l`` holds symbol ``LANES * r + l`` of each codeword: codeword 0 in bits 39:30, codeword 1 in 29:20, codeword 2 in 19:10 and codeword 3 in 9:0. A burst of four consecutive symbols on one lane therefore hits each codeword once.

The marker word holds the register ``MARKER`` in bits 39:8, the lane's number from ``LANE_NUMBER`` in bits 7:4 and the group count modulo 16 in bits 3:0. The group count is 0 for the first group after alignment and rises by one at every write slot.

All lanes send their marker words in the same cycle. A lane sends zeros in every word, markers included, in each of these cases:

- the lane is disabled in ``CONTROL``;
- the link is not aligned, or the read slot is the first after alignment (its set holds nothing yet);
- the group was not sent because the link was disabled at its write-slot start;
- ``lclk`` or ``wclk`` is in reset, or the lane FIFOs have not yet restarted after a reset.

Test patterns
-------------

``TEST_SELECT`` chooses, for each lane, what replaces the lane's words. The choice applies whether or not the link is aligned, but a disabled lane still sends zeros.

.. list-table::
   :header-rows: 1

   * - Value
     - Lane sends
   * - 0
     - group data and markers
   * - 1
     - PRBS31
   * - 2
     - the lane's ``TEST_WORD``, every cycle
   * - 3
     - zeros

PRBS31 is the sequence b(n) = b(n-31) xor b(n-28), started with b(0) to b(30) all ones. One generator serves every lane. It is restarted by ``lclk`` reset and advanced by 40 bits every ``lclk`` cycle, selected or not, so word 0 is 0xFFFFFFFE00. Word ``n`` holds b(40n) in bit 39 down to b(40n+39) in bit 0. The cycle that shows word 0 depends on the release of the reset, so a receiver checks the pattern by the recurrence, ignoring the first 31 bits after a change of selection.

Multiblock timing and SYSREF
----------------------------

Everything on ``lclk`` runs in slots of 89 cycles. ``sysref`` is registered on ``lclk``. Let ``E`` be the first cycle in which the register reads 1 after reading 0. After reset the link is unaligned, and the first rising edge of ``sysref`` aligns it: write slot 0 starts in cycle ``B0 = E + 1``, and write slot ``g`` starts in cycle ``Bg = B0 + 89 g``. The ``sysref`` period must be a multiple of six slots (534 cycles), so that every edge meets ``dclk`` and ``aclk`` in the same phase.

While aligned, each later rising edge is checked. An edge is on time when ``E + 1`` is a write-slot start. An edge that is not on time sets the sticky bit ``STATUS.sysref_error``. If ``CONTROL.realign`` is 0, nothing else changes. If it is 1, the link restarts on that edge exactly as after reset: it is unaligned in cycle ``E``, write slot 0 starts in ``E + 1``, and the group count starts again at 0. The sample FIFO is emptied, so beats taken up to time ``E + 1`` never reach a group. The framer register holds the old words up to cycle ``E`` and zeros from ``E + 1`` until the marker of the new group 0. A change still waiting for its write-slot start is taken in cycle ``E`` and applies from the new group 0. A read side still waiting for the marker of an abandoned group applies from cycle ``E + 2``, or from ``E + 1`` where that marker was due in cycle ``E + 1``. An edge is judged by the ``realign`` value in force in cycle ``E``, including a change that applies at a write-slot start in that cycle.

Pipeline timing
---------------

The timing below is exact. The reference model follows it, so the model and the RTL agree on every lane word.

*Acceptance.* While the link is unaligned, or is in a group that is not sent, beats are dropped at the port and counted in ``DROP_COUNT``. Acceptance starts at a write-slot start ``Bg`` of a group that is sent, after alignment or after the link is enabled again: the first beat accepted is the one taken at the first ``dclk`` edge strictly after the ``lclk`` edge that ends cycle ``Bg`` (time ``Bg + 1``). Acceptance stops in the same way after the edge that ends cycle ``Bg`` of a group that is not sent. On a realignment in cycle ``E``, beats taken up to time ``E + 1`` are accepted and then emptied from the FIFO without being counted, and acceptance for the new group 0 starts after time ``E + 2``. The sample FIFO holds six beats, and a source that keeps the nine-in-ten rule never fills it (the plan gives the reference model's worst case). A beat that meets a full sample FIFO is dropped, is not counted in ``DROP_COUNT``, and sets the sticky bit ``STATUS.overflow``.

*Availability.* A beat taken at ``dclk`` edge time ``D`` (in ``lclk`` periods) can be used by the mapper from cycle ``floor(D + 1.5) + 1`` on.

*Mapping.* Write position ``p`` of a group (``p`` from 0 to 88) is cycle ``Bg + p``. Position ``p = 22c + j`` with ``c`` from 0 to 3 takes the chunk of codeword ``c`` for encoder step ``j``: 10 payload symbols for ``j = 0`` (behind 14 zero symbols, as a shortened code) and 24 for ``j`` from 1 to 21. Position 88 takes nothing. For each position the mapper needs the samples that overlap the chunk and were not taken before. It takes as many of them as are available in that cycle, in stream order, and uses the fill code for the rest. Samples that are not needed stay in the FIFO for the next position. When a group is not sent, the mapper still takes every available sample, and those samples are discarded.

*Lane words.* The lane words of group ``g`` leave the framer register in these ``lclk`` cycles: the marker in ``Bg + SLOT + 4`` (93) and data word ``r`` in ``Bg + SLOT + 5 + r``. The lane FIFOs then carry every word to ``wclk`` with a delay that is the same on every lane and depends on the lane start edge (next section). Let ``P`` be the time from an ``lclk`` rising edge to the next ``wclk`` rising edge, in ``lclk`` periods (0 to 1). The word that leaves the framer register at an ``lclk`` edge appears on ``lane_data`` at the ``wclk`` edge ``3 + P`` periods later, or ``2 + P`` periods later where ``P`` is above 0.75 and the falling edge is chosen. Over every phase the delay therefore lies between 2.75 and 3.75 periods.

*Latency.* The latency of a group is counted from the ``dclk`` edge at which the input register takes the beat holding the group's position 0 to the ``wclk`` edge at which lane 0 shows data word 0 of that group, in ``lclk`` periods rounded up. It is defined only for groups whose position 0 is a real sample. For a source that starts at a fixed ``dclk`` offset from ``sysref`` and a fixed ``wclk`` phase, the sequence of latencies is the same after every reset. The requirement is at most 156 cycles.

Lane start edge
---------------

The lane FIFO readers start when the run flag of the lane FIFOs, an ``lclk`` level, is seen on ``wclk``. Where a ``wclk`` edge lies close to an ``lclk`` edge, a synchronizer could take the flag one cycle apart from one restart to the next. The link therefore takes the flag on one of the two ``wclk`` edges, the lane start edge, chosen so that it lies at least a quarter period from the ``lclk`` edge: the falling edge where ``P`` is below 0.25 or above 0.75, and the rising edge elsewhere. Near ``P`` = 0.25 and ``P`` = 0.75 either edge is safe and either may be chosen. Near means within 150 ps of the threshold, the detector's offset budget in the plan. Both edges give the same lane delay at ``P`` = 0.25. At ``P`` = 0.75 the falling edge gives one cycle less.

A phase detector compares ``wclk`` with a reference taken from the falling edges of ``dclk``, which lie a quarter ``lclk`` period away from the ``lclk`` edges. It needs ``lclk``, ``dclk`` and ``wclk`` running and out of reset, and gives a result about 40 (at most 100) ``lclk`` cycles after all three are running. A result from before an ``lclk`` reset, or from samples in which the reference stopped, is never used. The choice, once made, is held in three copies, on ``lclk``, ``dclk`` and ``aclk``. Each copy is cleared by its own domain's reset only, and a cleared copy reloads from any other copy that holds a choice. The detector's result is taken only when no copy holds a choice, or when software asks for a new decision, so the edge and the lane delay stay the same across every reset that leaves one of ``lclk``, ``dclk`` and ``aclk`` running. A ``wclk`` reset never changes the choice.

``CONTROL.lane_edge`` is a write-side field. It acts when its commit is taken:

.. list-table::
   :header-rows: 1

   * - Value
     - Effect
   * - 0 (auto)
     - The choice is kept, or taken from the detector where no copy holds one.
   * - 1 (rising), 2 (falling)
     - The choice is this edge while the value is in force, whether or not the detector runs. It stays held when the field returns to 0.
   * - 3 (decide)
     - The detector's next result replaces the choice. The request is served within eight cycles of the commit's take while the detector has a result, and otherwise by its first result. Each commit taken with this value asks again, so software writes 0 before its next commit.

An edge forced within a quarter period of the ``lclk`` edge may give a lane delay one cycle off the rule, and the delay may change from one restart to the next.

A change of the choice restarts the lane FIFOs on the new edge: the lanes stop within four cycles, the new edge takes effect after eight cycles with the lanes stopped, and the lanes start eight cycles later. Lane words that are in the FIFOs or leave the framer register in that time are lost, which costs the read slot in progress. A commit that leaves the choice as it is restarts nothing. ``STATUS.lane_edge`` shows the ``aclk`` copy: 0 while no choice is held, 1 for the rising edge and 2 for the falling edge.

After a reset of ``lclk``, ``dclk`` and ``aclk`` together (a reset of every domain, for example) no copy is left, and the lanes start on the detector's new result. Where ``P`` lies near 0.75 that result can differ from the one before, and the latency then moves by one cycle. Software that must keep the latency across such a reset reads ``STATUS.lane_edge`` once the link runs, and after the reset writes that value into ``CONTROL.lane_edge`` and commits it before the first ``sysref`` edge. After anything that may stop ``wclk`` or move its phase, such as a relock of the serializer's clock, software resets ``wclk`` (``wclk_rst_n``), which restarts the lane FIFOs, and then asks for a new decision (value 3).

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. Bits not listed read 0 and ignore writes. An address not listed reads 0 and ignores writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4A54, [15:8] version 0x01, [7:0] ``LANES``
   * - 0x004
     - ``CONTROL``
     - RW, committed
     - [0] ``link_enable`` (1), [1] ``realign`` (0), [LANES+7:8] ``lane_enable``, one bit per lane, all ones at reset (0x3F), [17:16] ``lane_edge`` (0)
   * - 0x008
     - ``FILL_CODE``
     - RW, committed
     - [15:0] fill code (0x8000)
   * - 0x00C
     - ``MARKER``
     - RW, committed
     - [31:0] marker pattern (0x1ACFFC1D, the CCSDS attached sync marker)
   * - 0x010
     - ``LANE_NUMBER``
     - RW, committed
     - [4l+3:4l] number sent by lane ``l`` (``l``)
   * - 0x014
     - ``TEST_SELECT``
     - RW, committed
     - [2l+1:2l] pattern for lane ``l`` (0)
   * - 0x018
     - ``COMMIT``
     - WO
     - a write with bit 0 set commits the staged values; reads 0
   * - 0x01C
     - ``STATUS``
     - RO, W1C
     - [0] ``pending`` (RO), [1] ``aligned`` (RO), [2] ``sysref_error`` (W1C), [3] ``overflow`` (W1C), [5:4] ``lane_edge`` (RO)
   * - 0x020
     - ``DROP_COUNT``
     - RO
     - [31:0] beats dropped at the port while not accepting, wrapping
   * - 0x100 + 8l
     - ``TEST_WORD_LOW``
     - RW, committed
     - [31:0] bits 31:0 of lane ``l``'s test word (0)
   * - 0x104 + 8l
     - ``TEST_WORD_HIGH``
     - RW, committed
     - [7:0] bits 39:32 of lane ``l``'s test word (0)

Write strobes apply to every RW register byte by byte and are ignored for ``COMMIT`` and ``STATUS``. The address is decoded in full, so an address that is not a multiple of four reads 0. A read of a committed register returns the staged value, which may differ from the value in force. ``STATUS`` and ``DROP_COUNT`` show an event within four ``aclk`` cycles.

Committing changes
------------------

Committed registers have three copies: the staged copy that AXI writes, the pending copy that a commit fills, and the copy in force on ``lclk``. A write to ``COMMIT`` with bit 0 set copies every staged register into the pending copy and sets ``STATUS.pending``. A commit written while ``pending`` is 1 is ignored.

While the link is aligned, a pending change is taken at the first write-slot start ``Bg`` that comes at least eight ``lclk`` cycles after the ``COMMIT`` write is taken on AXI. A commit taken in the eight cycles before ``Bg`` applies at ``Bg`` or at the next write-slot start, and the order is free. The write-side fields (``link_enable``, ``realign``, ``lane_edge`` and ``FILL_CODE``) apply from group ``g`` on. The read-side fields (``lane_enable``, ``MARKER``, ``LANE_NUMBER``, ``TEST_SELECT`` and the test words) apply from the marker of group ``g`` on, so every group is sent with one complete set of settings. ``pending`` reads 1 until the read-side fields are in force. While the link is unaligned, a pending change is taken within eight ``lclk`` cycles, both sides at once. A commit taken in the eight cycles before the ``sysref`` edge that aligns the link applies from group 0 or group 1, and which is free.

A write to ``STATUS`` clears each sticky bit whose written bit is 1. The clear reaches the bit's own domain within four ``aclk`` cycles, so a read in those cycles may still show it. An event in the cycle of the clear leaves the bit set.

AXI4-Lite behaviour
-------------------

The address and the data of a write may arrive in either order or together. A channel's handshake takes place in a cycle in which its valid and ready are both high. The slave holds a handshake on one channel, with that channel's ready low, until the other channel's handshake arrives, takes the write in that cycle and answers with ``axi_bvalid`` in the next cycle. It takes a read when ``axi_arvalid`` and ``axi_arready`` are high, and answers with ``axi_rvalid`` in the next cycle. Each channel has at most one transaction outstanding: a ready output is low while its response waits for ``axi_bready`` or ``axi_rready``. The ready outputs are low during ``aclk`` reset and rise within two cycles after it.

A read and a write to the same register taken in one cycle do not interact: the read returns the value before the write. A read of ``STATUS`` in the cycle of a commit returns ``pending`` before the commit. Reads have no side effects.

Resets
------

Each domain has its own reset input, synchronized inside the block. Assertion takes effect within three cycles of the domain's clock and release within three. A reset pin is held low for at least three cycles of its domain's clock. A shorter pulse may take effect only in part. An ``aclk_rst_n`` pulse that spans no rising ``aclk`` edge can leave the pending copy and the request as they were. No port accepts a transfer while the logic behind it is in reset. Until a reset, or a stop of the lanes for a new edge, takes effect, a lane may show any of the last few words written, and the read slot in progress is lost. The table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``lclk_rst_n``
     - The link becomes unaligned and waits for the next ``sysref`` edge. The sample FIFO and the lane FIFOs restart, the lane FIFOs on the lane start edge kept in the ``dclk`` and ``aclk`` copies, about 20 cycles (at most 40) after the release. The settings in force are loaded from the pending copy, which holds the last commit (or the reset values), and ``pending`` clears. A request for a new lane edge decision that was not yet served is dropped. The lanes send zeros. The PRBS generators restart. ``STATUS.sysref_error`` clears.
   * - ``dclk_rst_n``
     - The sample FIFO restarts. Beats are dropped during the reset and are not counted, and ``DROP_COUNT`` and ``STATUS.overflow`` clear. The group in progress is completed with fill samples. Acceptance starts again at the next write-slot start of a group that is sent. The phase detector stops, and the lane start edge is kept. The observation bus is not affected.
   * - ``aclk_rst_n``
     - The staged and pending copies return to their reset values, ``pending`` clears, and no change is requested. A write of which only the address or the data has been taken is dropped without a response. A pending change that ``lclk`` takes before the reset has taken effect there still completes. The settings in force stay as they are, ``CONTROL.lane_edge`` included, and the link keeps running. The ``aclk`` copy of the lane start edge is reloaded within four cycles.
   * - ``wclk_rst_n``
     - The lane FIFOs restart on the same lane start edge, and ``lane_data`` is zero until they do. The rest of the link keeps running.

Resets of several domains add up in the same way. A reset asserted within eight ``lclk`` cycles of another domain's release counts as overlapping it. Where ``lclk_rst_n`` and ``aclk_rst_n`` overlap, the settings in force after both releases are the reset values if ``lclk_rst_n`` is released at least eight ``lclk`` cycles after ``aclk_rst_n`` is asserted, and otherwise they may be the last commit, since the ``aclk`` reset clears the pending copy two ``aclk`` cycles after it takes effect and the ``lclk`` reset loads whatever the pending copy holds until its release. The lane start edge and the lane delay are kept by every combination that leaves ``lclk``, ``dclk`` or ``aclk`` running, in any order of release. A reset of all three clears the edge, and the lanes wait for the detector as described in the section on the lane start edge, so they start only once ``dclk`` and ``wclk`` run too, unless ``CONTROL.lane_edge`` forces an edge.

A two-clock FIFO restarts as one unit: a reset on either side clears both its pointers. The lane FIFOs restart together, so their lanes stay aligned.

Observation bus
---------------

In functional mode ``obs_out`` equals ``obs_in`` two ``dclk`` cycles earlier, whatever the resets. The two stages have neither reset nor clock gate.

Scan
----

With ``test_mode`` high every register is clocked by ``sclk`` through its own domain's clock mux and tree, and with ``scan_en`` high the sixteen chains shift from ``scan_in`` to ``scan_out``. In test mode each reset pin drives its domain's reset directly, without the synchronizer, so a tester controls it in every cycle. Chains are built per clock domain: nine on ``lclk``, five on ``dclk``, one on ``aclk`` and one on ``wclk``. The chains are added after synthesis, so the RTL ties ``scan_out`` low. A scan test can leave any value in the copies of the lane start edge, so leaving test mode needs a reset of ``lclk``, ``dclk`` and ``aclk`` together.
