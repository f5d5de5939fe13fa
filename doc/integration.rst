Integration notes
=================

``jtx_link`` is hardened once and placed twice on the DAC, once for each link. These notes cover what chip integration needs beyond the interface specification.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final routed database:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``jtx_link.gds``
     - layout, cells kept as instances, ASAP7 layer map
   * - ``jtx_link.lef``
     - abstract with pins and obstructions
   * - ``jtx_link_SS.lib``, ``jtx_link_TT.lib``, ``jtx_link_FF.lib``
     - timing models, one corner each, written in a session of their own
   * - ``jtx_link_SS.spef`` and the other corners
     - extracted parasitics
   * - ``jtx_link.v``
     - final netlist
   * - ``jtx_link.func.sdc``, ``jtx_link.shift.sdc``
     - constraints of the two modes
   * - ``jtx_link.pins.csv``
     - pin order: edge, pin, layer and centre of every signal pin, along each edge

The timing models are written from constraints without input drivers, because the model would otherwise count the driving cell into every arc and make hold at the top look better than it is.

Placement of the two copies
---------------------------

- The outline is 257.04 x 128.52 um at six lanes, twice as wide as tall, for the slot between the DSP and the serializer. The sample stream and ``obs_in`` enter on the west edge, ``lane_data`` and ``obs_out`` leave on the east edge, and AXI, SYSREF, resets, scan and the clocks other than ``wclk`` are on the south edge. ``wclk`` and ``wclk_rst_n`` are at the centre of the east edge.
- A mirrored copy must land on the same routing tracks as the original. Place it with ``place_macro`` on track, and check that its pins still face their neighbours.
- Each ``obs_in`` bit and its ``obs_out`` bit are at the same height, so the bus runs straight across the block on M6.
- Signals use M1 to M7. The supply pins are the M9 straps. The top level joins them from above.

Clocks
------

Every domain is built to a mean insertion of 330 to 350 ps at SS, to match the neighbours' trees of 350 ps, and the port budgets count from that mean arrival. The top level must deliver ``lclk``, ``dclk`` and ``aclk`` edge-aligned at the pins. A top-level tree that is balanced against a shorter block tree breaks hold at the ports.

The block's worst hold slack is +3.7 ps under sign-off (run 017), timed alone with its own clock arrivals and parasitics. The top must confirm hold inside both copies in flat timing, because the top's tree and wires move the arrivals at the block's pins.

The ``sysref`` period must be a multiple of 534 ``lclk`` cycles (six slots of 89 cycles). A period chosen for the four-lane format, such as 798 cycles, is not: every edge then sets ``STATUS.sysref_error``, and with ``CONTROL.realign`` set the link restarts at every edge.

Power
-----

The static IR drop limit of 3% per rail is the whole chip's, so it is shared between the top-level grid and the block's own grid. The block's share is measured with its supply fed at its M9 straps and each SRAM taken as 4 mW.

Test
----

``test_mode`` selects ``sclk`` for every register through each domain's clock mux, and each reset pin then drives its domain's reset directly. ``scan_en`` shifts the sixteen chains from ``scan_in`` to ``scan_out``: chains 0 to 8 on the ``lclk`` tree, 9 to 13 on ``dclk``, 14 on ``aclk`` and 15 on ``wclk``. Each chain is inverting where it holds an odd number of flops, because the ASAP7 scan flop has only an inverted output. The eight flops of the reset synchronizers are not on a chain.
