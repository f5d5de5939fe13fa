Run 006: six-lane placement from a fresh clone, and the logic checks before routing
==================================================================================

``make place`` ran in a fresh clone of commit 23dfb92 (the CI trial's build folder), at six lanes, with 8 threads. The figures are at SS with placement parasitics and ideal clocks, before any timing repair.

.. code-block:: text

   floorplan: die 244.080 x 122.040 um, core 239.760 x 117.720 um, cells 8047.6 um2, macros 5617.9 um2
   lclk  WNS     49.3 ps
   dclk  WNS    135.1 ps
   aclk  WNS    -38.7 ps
   wclk  WNS    205.9 ps
   TNS -229.2 ps

The only failing paths run from the AXI read address to the read data register. The address arrives 890 ps into the 1778 ps ``aclk`` period, which leaves about 790 ps for the decode and the read mux after uncertainty and setup. At placement the decode is still driven by an unsized inverter (167 ps into 8.8 fF):

.. code-block:: text

     890.0  890.0 ^ input external delay
      12.1  902.1 ^ axi_araddr[8] (in)
     167.1 1107.2 v _67440_/Y (INVx1_ASAP7_75t_R)
      ...
      31.3 1720.8 ^ axi_rdata[6]_reg/D (SDFHx1_ASAP7_75t_L)
     -38.7   slack (VIOLATED)

The miss is 2.2% of the ``aclk`` period, inside the 5% allowed at placement, and timing repair after the clock tree closes it (run 004: setup +6.6 ps over all clocks). The RTL is left as it is. Worst hold at placement is +27.1 ps with ideal clocks.

The congestion estimate of the report stage (layer adjustment 0.25, no clock rule) needed extra overflow iterations at six lanes, where the four-lane placement had none (29.6% usage, run 000). Global routing at six lanes is the open question of run 004.

Logic checks before routing
---------------------------

The repaired database of run 004 (``9_repair.odb``) and its synthesized netlist were given to sign-off in place of the final ones, to try the logic checks early:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  rtl          7 of 7 items passed, 202 s
         note: not a full proof: 280 of 36521 compare points rest on 20000 random cycles (encoder.parity[0] ...)

Gate-level simulation ran every bench run on the six-lane synthesized netlist (``build/flow-lanes6/1_synth.v`` of commit c6c6a92, three random starts and all ones) and passed them all (11 of 12 items). The twelfth item is the final netlist, which does not exist before routing.

The crossings entries (reset pins, the lane run flag, the ``wclk`` reset and the lane FIFO words) and the allowed constant AXI responses were written from the tool's drafts of this run. These results are for the pre-route netlist and will be repeated on the routed one.
