Integration notes
=================

``jtx_link`` is hardened once and placed twice on the DAC, one copy for each link. These notes give what chip integration needs beyond the interface specification. The clock arrivals, the IR drop, the power, the scan chains, the exceptions and the worst slacks below come from run 048, the layout of release 1.2 (``make signoff`` at commit 7d94cd1 from the clock stage on the detailed placement of run 044, which started from an empty build folder), and its sign-off at commit 1cdbd45; every other figure comes from run 017 (commit a35b985) unless another run is named. The run records and the README's table of targets hold their reports. The SRAM has a typical timing view only, so a figure that rests on it is marked as an estimate.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final database. Each corner has an OpenROAD session of its own, which extracts the routes, writes the corner's SPEF, reads it back and writes the corner's timing model. The SS session also writes the LEF, the netlist and the pin order. One session for each mode then reads that mode's committed SDC on the SS parasitics and writes it out as the timer holds it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``jtx_link.gds``
     - layout, cells kept as instances, ASAP7 layer map
   * - ``jtx_link.lef``
     - abstract with pins and obstructions, supply pins on M9
   * - ``jtx_link_SS.lib``, ``jtx_link_TT.lib``, ``jtx_link_FF.lib``
     - timing models, one corner each
   * - ``jtx_link_SS.spef``, ``jtx_link_TT.spef``, ``jtx_link_FF.spef``
     - extracted parasitics; ASAP7 has one set of extraction rules, so the three are equal
   * - ``jtx_link.v``
     - final netlist; taps, fill and decap cells appear without connections and have no Liberty view
   * - ``jtx_link.func.sdc``, ``jtx_link.shift.sdc``
     - constraints of the two modes, each port budget written against the register clock pin nearest the mean arrival
   * - ``jtx_link.pins.csv``
     - pin order: edge, pin, layer and centre of every signal pin, along each edge

**Timing models.** Each model is written with one corner loaded, because with several loaded every model takes the slow corner's clock-to-output. The clock ports lose the constraints' driving cell before the model is written. ``write_timing_model`` counts that driver's delay into every arc, and the top drives the clocks from its own tree. Kept, the driver moved the arcs by 10 to 33 ps on run 019's repaired database (placement parasitics). The data inputs keep their BUFx4 driver, so the setup and hold arcs are taken at the input slew that the block is signed off with. A model holds:

- at each input, a setup and a hold value for a rising and for a falling input, against the rising edge of the input's clock
- at each output, the late clock-to-output delay as a table over the load
- at each clock pin, the insertion delay
- at each reset pin, a setup arc to its own clock, which the model makes from the reset's one-period bound; it is not a setup time, the check below does not compare its value, and the top bounds the reset pins as the block's constraints do

The arcs carry no derate and no uncertainty, so the top applies its own. Two limits of the models bear on the top's timing:

- The outputs have the late arrival only. The early arrival lay 21 to 33 ps before it at SS and 9 to 17 ps at FF on run 019's routed database, so hold at a receiver, such as the serializer's 40 ps on ``lane_data``, must be timed flat or taken from the block's output budget, not from the model.
- An output's table is the output cell's own delay over the load, set to the block's arrival at the net's whole capacitance. At the constraints' 4 fF it therefore leaves out the wire between the output cell and the pin, and reads early by about 3.1 ps per fF of that wire (BUFx2 at SS). This holds at any load that the top puts on the pin.

**Check.** ``make check-views`` (``scripts/check_views.py``) checks that:

- every view is present and begins as its format does
- the ports of the RTL top (``read_slang``), the LEF's signal pins, the pins of each Liberty model and the pin order are one set, with the same directions
- every pin lies on the side and layer of the table in the next section, each ``obs_in`` bit at the height of its ``obs_out`` bit, every LEF pin shape on the pin order's edge and layer with the same centre, and the LEF's supply pins on M9 only
- at each corner, every arc of the model agrees with the block's own timing of its port

For the last item one OpenROAD session a corner reads the final database, that corner's SPEF from the views and the functional constraints without the clock ports' driving cell, and removes the derates and the uncertainty. It cuts the paths between clocks and times each clock in turn, with every data input launched and every output captured at zero delay. A setup arc is then the period less the input's setup slack, a hold arc the negative of its hold slack, and a clock-to-output delay the period less the output's setup slack, which the check compares with the table at the constraints' load. A missing file, an unread line, a port group without arcs, or an arc on one side only fails the check. ``make check-views-fault`` runs it on copies of the views with the rising setup arc of ``sysref`` moved by 50 ps in the SS model and ``lane_data[17]`` dropped from the LEF, and must see both fail.

**Tolerance.** The model and the check use the same timer, libraries and SPEF, so their setup and hold values differ only by the model's single-precision numbers, under 0.02 ps on run 019's routed database. The exception is the register file's clock gates behind the AXI inputs, where the model's setup values lie up to 0.85 ps (SS) from the timer's own check, for a reason we did not find. We allow 1 ps for setup and hold, which is above both. The faults that the check is for are far larger: the clock ports' driving cell moves the arcs by 10 ps or more, and the median arc moves by 49 ps from SS to TT. For clock-to-output we allow 3 ps, which the table's own error reaches at about 1 fF of wire between the output cell and the pin. An output cell by its pin stays within that (``obs_out`` nets of 0.24 to 0.81 fF read at most 2.5 ps early at SS on run 019's routed database), and an output with a longer net fails, because the top would time its receiver on a clock-to-output that is early by more.

Run 019's routed database, before the ECO stage (copied outside the build folder, with the views and the check at four threads), gave the worst differences below. It has no port buffers yet, and its failures are the long output nets. Run 020's final database, built by the new flow with the port buffers where global placement left them, passed every item but two: the clock-to-output of the lanes (-5.6 ps at FF, output nets up to 3.96 fF) and of the AXI outputs (-3.4 ps at FF, up to 2.28 fF). The flow now sets every port buffer in front of its pin before detailed placement.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS, ps
     - TT, ps
     - FF, ps
     - Result
   * - sample stream, setup and hold (``dclk``)
     - +0.0003
     - +0.0003
     - -0.0002
     - pass
   * - observation bus, setup and hold (``dclk``)
     - +0.0003
     - +0.0003
     - +0.0003
     - pass
   * - observation bus, clock-to-output (``dclk``)
     - -2.51
     - -1.77
     - -1.36
     - pass
   * - lanes, clock-to-output (``wclk``)
     - -10.19
     - -6.92
     - -5.03
     - fail: nets up to 3.55 fF
   * - AXI, setup and hold (``aclk``)
     - -0.85
     - -0.54
     - -0.33
     - pass
   * - AXI, clock-to-output (``aclk``)
     - -31.29
     - -21.81
     - -16.46
     - fail: nets up to 7.3 fF
   * - SYSREF, setup and hold (``lclk``)
     - -0.0001
     - -0.0001
     - +0.0002
     - pass
   * - scan, setup and hold (every clock)
     - +0.0002
     - +0.0003
     - -0.0002
     - pass
   * - scan, clock-to-output (every clock)
     - -141.06
     - -91.01
     - -64.39
     - fail: nets up to 63 fF

The pin and file items all passed. The fault run failed the check as expected, with ``FAIL SS SYSREF setup lclk: 1 ports, 2 arcs, worst difference +49.9999 ps at sysref rise`` and ``FAIL LEF signal pins equal the RTL ports: 1670 pins against 1671 RTL ports, missing lane_data[17]``.

Placement of the two copies
---------------------------

The outline is 257.04 x 128.52 um, twice as wide as tall, for the slot between the DSP and the serializer. No pin is on the north edge. The pins are placed by the floorplan script, and the positions below are what that script gives for this outline before each pin is snapped to its layer's track. The pin order file of the views has the exact centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position
   * - west
     - ``smp_data``, ``smp_valid``
     - M4
     - four M4 tracks apart, centred on the edge (about y = 39.6 to 88.7 um)
   * - west
     - ``obs_in``
     - M6
     - over the two SRAM rows (see below)
   * - east
     - ``lane_data[119:0]``, then ``wclk`` and ``wclk_rst_n``, then ``lane_data[239:120]``
     - M4
     - lanes four M4 tracks apart from about y = 39.2 to 62.1 um and 66.3 to 89.1 um, ``wclk`` at about 63.8 um and ``wclk_rst_n`` at 64.7 um
   * - east
     - ``obs_out``
     - M6
     - at the height of the same bit of ``obs_in``
   * - south
     - ``lclk``, ``dclk``, ``aclk``, ``sclk``
     - M5
     - 0.96 um apart from about x = 127.1 um, at the centre of the edge
   * - south
     - ``sysref``, ``lclk_rst_n``, ``dclk_rst_n``, ``aclk_rst_n``, ``test_mode``, ``scan_en``
     - M5
     - 0.96 um apart from about x = 120.5 um, just west of the clocks
   * - south
     - AXI4-Lite, sorted by name
     - M5
     - a row that ends 4 um west of the macro field
   * - south
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, chain 0 first
     - M5
     - eight M5 tracks apart from 4 um east of the macro field

**Orientation.** The sample stream must stay on the west edge and the lanes on the east edge. Only the orientations that keep x as it is do that:

.. list-table::
   :header-rows: 1

   * - Orientation
     - West and east pins
     - South pins
     - Usable
   * - R0
     - west and east, as built
     - south
     - yes
   * - MX (mirrored about the x axis)
     - west and east, each edge's order reversed from north to south
     - north
     - yes
   * - MY, R180
     - swapped, samples and ``obs_in`` on the east edge
     - south (MY) or north (R180)
     - no
   * - R90, R270, MXR90, MYR90
     - on the north and south edges, outline 128.52 um wide and 257.04 um tall
     - west or east
     - no

Two copies stacked in the slot can therefore be R0 and R0, or R0 and MX. In an MX copy the clocks, resets, AXI, SYSREF and scan ports face north, and the lane bits and the ``obs`` bits run in the opposite order along their edges.

A mirrored copy cannot put all its pins on the top's tracks. We derived this from the kit's track offsets and the outline, assuming the top uses the same offsets, and did not check it on a database. The block's M4 pins lie on M4 tracks (48 nm pitch) and its M6 pins on M6 tracks (64 nm pitch). An R0 copy whose origin is on a multiple of 192 nm keeps both sets on the top's tracks. MX maps a height y to 128.52 um minus y, and then the M4 pins are on track only at an origin on a multiple of 48 nm and the M6 pins only at an origin 24 nm past a multiple of 64 nm, which no origin meets. The top must therefore check the mirrored pins against its tracks after placement and reach those that are off with an offset track or a short jog.

**Observation bus.** Each copy carries one 512-bit bus from its west edge to its east edge on M6. ``obs_in[i]`` and ``obs_out[i]`` are at the same height, so each bit runs straight across. The bits are on every second M6 track, clear of the M6 supply straps, in the middle of the height of each SRAM row: bits 0 to 255 over the south row (about y = 3.8 to 43.3 um) and bits 256 to 511 over the north row (about y = 85.7 to 125.0 um), rising with the bit index. In an MX copy each bit is at 128.52 um minus that height, so bits 0 to 255 lie over the north row. These heights are the floorplan script's for this outline, not read from the database. The floorplan check in CI fails on any bit whose two pins differ in height or on any pin off its edge, and it passed in run 017's CI run.

Inside, stage 0 sits in the west third and stage 1 in the east third, both on ``dclk``, so ``obs_out`` is ``obs_in`` two ``dclk`` cycles later. The stages have no reset and no clock gate, so the bus runs through a copy whose resets are asserted.

The block's abstract (LEF) marks every metal layer that the block uses as an obstruction over the whole outline, so the top routes nothing across a copy. Signals inside use M1 to M7, and M8 and M9 hold the supply mesh.

Clocks
------

The port budgets count from the block's own mean clock arrival at its registers, and each tree is built to the neighbours' insertion of 350 ps. The top must therefore deliver each clock edge at a copy's clock pin at the same time as at the clock pins of the neighbours on that interface, and balance its tree with the block's pin as a sink that has about 340 ps behind it. A top tree that takes the block's pin as a leaf with no insertion behind it clocks the block about 340 ps late against its neighbours and breaks hold at the input ports.

``lclk``, ``dclk`` and ``aclk`` must be edge-aligned at each copy's pins, with rising edges together every six ``lclk`` cycles. Their crossings inside the block are timed as synchronous paths, so any offset between the three pins adds to those paths in full. The worst setup path over all in run 048 is a crossing, ``dclk`` to ``lclk`` in the sample buffer (+20.2 ps at SS), and a ``dclk`` edge that reaches the pin 20.2 ps after the ``lclk`` edge fails it. ``wclk`` has the frequency of ``lclk`` and any phase that stays fixed while the link runs. ``sclk`` is used only in shift mode and reaches every register through its domain's clock mux and tree.

Insertion at SS, pin to register clock pins, from the clock check on run 048's final database:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Mean insertion
     - Range
     - Skew
   * - ``lclk``
     - south, M5
     - 1125 MHz
     - 334.3 ps
     - 311.3 to 361.7 ps, SRAM clock pins 334.7 to 365.3 ps (estimate)
     - 50.4 ps
   * - ``dclk``
     - south, M5
     - 750 MHz
     - 339.7 ps
     - 319.0 to 367.1 ps
     - 48.1 ps
   * - ``aclk``
     - south, M5
     - 562.5 MHz
     - 340.1 ps
     - 331.1 to 356.0 ps
     - 24.9 ps
   * - ``wclk``
     - east, M4
     - 1125 MHz
     - 339.8 ps
     - 297.9 to 345.9 ps
     - 48.0 ps
   * - ``sclk``
     - south, M5
     - 100 MHz
     - 354.1 (``lclk`` registers), 350.2 (``dclk``), 377.1 (``aclk``), 463.2 ps (``wclk``), run 034
     -
     -

The block's targets are a mean of 330 to 350 ps at SS in every domain, skew of at most 80 ps, and the means of ``lclk``, ``dclk`` and ``aclk`` within 30 ps of each other. Those three means lie within 5.8 ps at SS, 6.7 ps at TT and 11.2 ps at FF. Against a neighbour built to 350 ps, the block's registers clock 15.7 ps (``lclk``), 10.3 ps (``dclk``), 9.9 ps (``aclk``) and 10.2 ps (``wclk``) early at SS. The earliest ``wclk`` register is the first stage of the lane run flag's falling-edge synchronizer, which the clock stage taps higher on its tree to centre the lane start detector, as it taps the ``dclk`` frame flop. That costs hold margin at the outputs and setup margin at the inputs, and only flat timing at the top shows the net effect.

SYSREF
------

``sysref`` is registered on ``lclk``, and its first rising edge after an ``lclk`` reset aligns the link. Its period must be a multiple of 534 ``lclk`` cycles (474.7 ns), which is six slots of 89 cycles, the least common multiple of the slot and the 3:2 and 2:1 clock ratios. A period chosen for the four-lane format, such as 798 cycles, is not a multiple: every edge then sets ``STATUS.sysref_error``, and with ``CONTROL.realign`` set the link restarts at every edge. Both copies align to the same multiblock only if both register the same edge in the same ``lclk`` cycle, so the top must route ``sysref`` to the two copies with the same arrival within the port budget below.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are the M9 straps of the block's mesh, 1.6 um wide, which run north to south over the core's height. A ``VDD`` strap and a ``VSS`` strap stand 3.2 um apart, centre to centre, and the pair repeats every 21.6 um across the core. The block's LEF gives their exact positions. An MX copy keeps the straps at the same x. Below them lie an M8 mesh of the same size, M7 straps every 10.8 um, M5 and M6 straps and the M1 and M2 rails. The top feeds the block on its M9 straps.

The specification's static IR drop limit of 3% per rail, with each SRAM at 4 mW, is the chip's. The drop of the top grid, from the bumps to the block's M9 straps, and the drop of the block's own grid add, so the limit is split as the plan derives it (section Power grid and IR drop). The block keeps 2.5% of the supply (17.5 mV at 0.7 V), measured with its supply fed at its M9 straps, and the top grid must keep its own drop to each copy's straps within 0.5% (3.5 mV).

Run 048 measured 2.27% (15.9 mV) on ``VDD``, the worse rail, under the block's share by 0.23 points, and sign-off judged it against 2.5%. The analysis takes each SRAM at the specification's 4 mW, as the sign-off limits set it, and not from the SRAM model. The block's power on the workload is 161.2 mW in run 048 (estimate, typical-only SRAM model), about 0.23 A a copy at 0.7 V.

Resets
------

Each domain has its own reset pin, active low, asserted asynchronously and released through the domain's synchronizer. The flops behind the synchronizer have synchronous resets, so the clock must run while a reset is asserted. Assertion takes effect within three cycles of the domain's clock and release within three. Each copy has its own four pins.

The interface specification (section Resets) gives what a reset of each domain alone does, and it requires no order. A domain can be reset alone at any time, in mid-traffic. From power-up we bring a copy out of reset in this order:

#. With every clock running, assert all four resets and hold them for at least three cycles of each domain's clock.
#. Release ``lclk_rst_n``, ``wclk_rst_n`` and ``dclk_rst_n``, in any order. The lane FIFOs restart once both ``lclk`` and ``wclk`` are out of reset, and the lanes send zeros until the link is aligned and its first group is sent.
#. Release ``aclk_rst_n``, write the registers and commit. While the link is unaligned a commit is taken within eight ``lclk`` cycles.
#. Send the first ``sysref`` edge. Beats that arrive before it are dropped and counted in ``DROP_COUNT``.

Every reset must be released before the ``sysref`` edge that is meant to align the link. A later ``lclk`` reset unaligns the link until the next edge, and a later ``wclk`` reset restarts the lane FIFOs. After anything that may stop ``wclk`` or move its phase, such as a relock of the serializer's clock, software resets ``wclk``, which restarts the lane FIFOs, and then asks for a new lane edge decision (``CONTROL.lane_edge`` = 3). The lane FIFOs start on the ``wclk`` edge that the lane edge choice names, and that choice is kept through every combination of resets that leaves ``lclk``, ``dclk`` or ``aclk`` running, so the ``lclk`` to ``wclk`` delay, and with it the latency, comes back the same (review case S1). Software that resets ``lclk`` and ``aclk`` together and wants the reset values in force holds ``lclk_rst_n`` for at least eight ``lclk`` cycles after it asserts ``aclk_rst_n``; with a shorter hold the last commit may stay in force. A reset of ``lclk``, ``dclk`` and ``aclk`` together decides again, and at a ``wclk`` phase on the detector's threshold that can move the latency by one cycle unless software restores the edge through ``CONTROL.lane_edge``, as the interface specification describes.

Test
----

``test_mode`` selects ``sclk`` for every register through each domain's clock mux, and each reset pin then drives its domain's reset directly. With ``scan_en`` high the sixteen chains shift from ``scan_in`` to ``scan_out`` at up to 100 MHz. Chains are built per domain, so none crosses a tree:

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Ports
   * - 0 to 8
     - ``lclk``
     - ``scan_in[8:0]``, ``scan_out[8:0]``
   * - 9 to 13
     - ``dclk``
     - ``scan_in[13:9]``, ``scan_out[13:9]``
   * - 14
     - ``aclk``
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - ``wclk``
     - ``scan_in[15]``, ``scan_out[15]``

A chain inverts where it holds an odd number of flops, because the ASAP7 scan flop has only an inverted output. The eight flops of the reset synchronizers are on no chain. The project's scan shift simulation shifted all 16 chains of run 048's final netlist. In run 048 chains 0 to 7 hold 1,012 flops each, chain 8 1,005, chains 9 to 12 319, chain 13 315, chain 14 801 and chain 15 287 (the clock stage's log; the flow also writes them to its scan chain report).

Shift is the only test mode that the block times. Capture (``test_mode`` high, ``scan_en`` low) is not timed, and ``test_mode`` and ``scan_en`` are held constant in both modes, so neither is timed as a changing signal. ``scan_en`` reaches every scan flop and every clock gate's test enable, and its delay was not measured. In shift mode the D pins of ``lane_run_crossing.stage1_reg`` and ``lane_edge_choice.frame_crossing.stage1_reg`` have no hold check: both are chain flops that store their scan input while ``scan_en`` is high, and their D paths come from ``lclk`` and ``dclk`` registers whose trees reach ``sclk`` well before the ``wclk`` tree (86 to 113 ps at SS in run 034). A balanced ``sclk`` distribution was tried and not kept, because it moved the hold misses to the ports and the sample buffer (run 036). A capture cycle on ``sclk`` can race at those two flops, so a test program that captures must mask both, as for any synchronizer's first stage.

Flat timing through the ports
-----------------------------

The block's Liberty models leave out the paths inside the block, so the top must time both copies flat, from each copy's final netlist and its SPEF per corner (read with the copy's instance path), in both modes at SS, TT and FF. No input port reaches an output port through logic alone. Every output comes from a register, from a buffer behind one, or from a tie cell (``axi_bresp``, ``axi_rresp``).

The port budgets are the specification's, counted from the block's mean clock arrival at its registers. The time left inside is the period less the budget and the setup uncertainty, before the register's own setup time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max, ps
     - Min or receiver hold, ps
     - Left inside, ps
     - At the port inside
   * - ``smp_data``, ``smp_valid`` (in)
     - ``dclk``
     - 670
     - 60
     - 623
     - input register by the west pins
   * - ``obs_in`` (in)
     - ``dclk``
     - 730
     - 60
     - 563
     - stage 0, in the west third
   * - ``obs_out`` (out)
     - ``dclk``
     - 730
     - 60
     - 563
     - stage 1, in the east third
   * - ``lane_data`` (out)
     - ``wclk``
     - 360
     - 40
     - 502
     - lane output registers by the east pins
   * - ``axi_*`` inputs
     - ``aclk``
     - 890
     - 60
     - 834
     - address decode into the byte clock gates' enables and the read data gate
   * - ``axi_*`` outputs
     - ``aclk``
     - 890
     - 60
     - 834
     - registers
   * - ``sysref`` (in)
     - ``lclk``
     - 400
     - 60
     - 462
     - framer register

The AXI write address, strobes and valids reach clock gate enables, and a gate is clocked earlier than the registers behind it, so those inputs have less time than the table shows. In shift mode every port is timed on ``sclk`` with 2000 ps and a minimum or receiver hold of 60 ps. In functional mode the scan ports carry nothing, and each is held to its chain's clock with a maximum of half that clock's period and a minimum of 0.

The resets and the ``wclk`` crossings are exceptions, and the top's flat constraints must carry them for each copy under its instance path. Each reset pin is bounded by one period of its own clock, ignoring clock latency, with no hold check. The ``aclk`` and ``dclk`` bounds are part of the function: the commit request, the pending copy and the sample FIFO's write pointer take their reset two cycles of their own clock after it arrives, and the bound makes sure that the ``lclk`` synchronizers of those resets have seen it first. The lane FIFO words into ``wclk``, the lane edge decision into its ``lclk`` synchronizer, the lane edge select into its ``wclk`` synchronizer and the ``wclk`` reset into its ``lclk`` synchronizer are each bounded by one ``wclk`` period (888.9 ps), ignoring clock latency, with no hold check. The lane run flag into the first stages of its two ``wclk`` synchronizers and the ``dclk`` frame reference into its ``wclk`` synchronizer are bounded by 150 ps alike, ignoring clock latency, with no hold check, so that the lane start edge keeps its margin (Terrace-JTX design plan, Clocks). Sign-off counted 26 exceptions over 760 endpoints in run 048. In shift mode the reset pins are timed like any other input, because there they reach the registers through logic alone.

Every port path met its budget under sign-off in run 048, whose worst slack over all endpoints, ports included, was +20.2 ps for setup at SS and +4.5 ps for hold over both modes and all three corners (shift mode at SS, at ``samples.beat_data[44]_reg`` from ``smp_data[44]``). Those figures cover the SRAM paths, which are estimates. The run's records give no slack per port.

Inside the block, the least hold slack in run 048's sign-off reports is at FF: +6.0 ps in shift mode and +6.9 ps in functional mode, from ``samples.drop_count[5]_reg`` to ``regs.drop_count_seen[5]_reg`` (the shift report at SS lists its ten worst paths, all from ports). The sign-off command's notes report hold inside a block 4 to 6 ps worse in flat timing than alone, so flat timing may show small hold misses inside a copy that the block's own sign-off does not. Such a miss must go back to the block, because the block's views cannot show it. No flat timing of two copies has been run, because this repository has no top.
