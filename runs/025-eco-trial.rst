Run 025: the ECO stage of commit 3ed6756 on run 023's routed database
=====================================================================

Run 025 restarts the flow at the ECO stage on a copy of run 023's build folder, with the shift constraints of commit 3035427 and the ECO stage of commit 3ed6756, and writes the GDS and the views. It is a trial of the stage that changed, not a whole run: run 023's routed database still carries the shift-mode hold buffers that its repair stages put on the lane FIFO read paths under the old shift constraints. It ran at eight threads beside run 024, from 03:06 to 03:40 UTC, then ``signoff run --only slack,electrical,clocks`` with its own output folder and the view check (``scripts/check_views.py``) by hand.

The first attempt stopped in the functional session with ``[ERROR STA-2200] get_property object is null`` after ``pin 'axi_rdata[16]' not found``: commit 3035427 read the late arrival of every hold endpoint as a pin's property, and a functional hold endpoint under the new 6 ps target was an output port. Commit 3ed6756 reads a port's arrival from its worst path, and puts the delay cell of an output port that a buffer drives alone before that buffer.

::

   eco func: before, 18 setup endpoints under 6.0 ps, 0 hold endpoints under 0 ps, 9 under 6.0 ps
   eco func: 20 cells swapped to SLVT for setup
   eco func: after the edits, 0 setup and 0 hold endpoints failing
   eco shift: before, 0 setup endpoints under 6.0 ps, 6 hold endpoints under 0 ps, 27 under 6.0 ps
   eco shift: 0 hold endpoints left for functional setup
   eco apply: 69 edits, 44 cells placed, 87 nets routed again

Run 023's ECO stage had 48 shift-mode hold endpoints under 3 ps; with the lane FIFO reads out of shift-mode hold, 27 are under 6 ps. The apply route went 334, 2, 1, 0, and the cleaning session had nothing to do.

``signoff run --only slack,electrical,clocks``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.003678 hold_slack_ns=0.003149
   SIGNOFF PARTIAL jtx_link (not signed off): 3 passed

The worst setup path is ``samples.hold_data[247]_reg/QN`` to ``samples.entry[247]_reg/D`` (+3.7 ps at SS), and the ``g_lane[2].fifo.read_data[15]`` path of run 023 no longer carries an ECO cell. The view check passed 111 items and failed two, both at SS: ``obs_out`` (-4.0310 ps at ``obs_out[266]``, nets 0.54 to 1.36 fF) and ``lane_data`` (-3.9975 ps at ``lane_data[239]``, nets 0.53 to 1.29 fF). The ``scan_out`` items, whose pins had been driven by the ECO stage's hold cells, passed. The two that fail are driven by ``BUFx2`` buffers from synthesis; commit bf49547 gives them the port buffers' ``BUFx4``, which no whole run has judged yet.

What this run decided: the ECO stage of 3ed6756 closes setup, hold and slew on a routed database of the current flow, and run 024 was moved to that stage before its detailed route ended.
