Run 041: where the lane start offset moves between the clock stage and the final routes, on run 038's databases
================================================================================================================

``scripts/probe_lane_edge.tcl`` (a diagnostic that names no verdict) read the arrivals that make up the lane start offset d on three of run 038's databases: ``8_cts.odb`` with the placement estimate of the clock stage, ``12_route.odb`` with the extraction that the ECO stage's aim reads (``eco_aim.spef``), and ``final.odb`` with the views' SS SPEF. Every derate was set to 1 and each arrival taken at the centre of its late and early values, at SS under the functional constraints, one session each. The check itself (``scripts/check_lane_edge.tcl``) was not changed or run again here.

Why it was read
---------------

In run 038 the clock stage chose the lane start taps for d of +2.6 ps (rising synchronizer), while the lane edge margin check read d from -30.5 to +104.9 ps at SS on the final routes, a centre near +37 ps. The shift had not been traced.

Result
------

.. list-table::
   :header-rows: 1

   * - SS, no derate, centre
     - clock stage (placement estimate)
     - routed, before the ECO aim (extracted)
     - final (extracted)
   * - ``lclk`` at ``framer.lane_run_reg``
     - 355.2 ps
     - 335.3 ps
     - 335.3 ps
   * - ``dclk`` falling edge at ``lane_edge_choice.frame_reg``, less 0.75 ``lclk`` periods
     - 368.0 ps
     - 347.8 ps
     - 378.2 ps
   * - ``wclk`` at the rising first stages
     - 346.0 ps
     - 334.1 ps
     - 340.5 ps
   * - flag data path, flop clock to first stage
     - 68.9 ps
     - 69.0 ps
     - 69.0 ps
   * - frame data path, flop clock to first stage
     - 61.4 ps
     - 63.2 ps
     - 63.2 ps
   * - d, rising synchronizer
     - +5.4 ps
     - +6.7 ps
     - +37.1 ps

Both capturing first stages hang on one ``wclk`` leaf, so ``wclk`` cancels out of d, which follows the ``dclk`` arrival at the frame flop against the ``lclk`` arrival at the flag flop. From the placement estimate to the extracted routes both launching clocks came about 20 ps earlier, and d stayed within 1.3 ps. The whole shift, +30.4 ps, came in the ECO stage's aim, which brings each domain's mean insertion on the extracted routes into the middle of the 330 to 350 ps window. It found ``dclk`` at 313.5 ps and ``lclk`` at 334.4 ps, and added two pad buffers and three flavour swaps to ``dclk`` (+22.6 ps at the domain's mean, +30.4 ps at the frame flop's falling edge) and nothing to ``lclk``::

   eco aim: lclk   334.4 ps before, 0 pads and 0 flavour swaps,  334.4 ps after
   eco aim: dclk   313.5 ps before, 2 pads and 3 flavour swaps,  336.1 ps after

The clock stage builds every tree to 345 ps on the placement estimate, but ``lclk``, the largest tree, takes no pads and ended at 367.3 ps there, 24.4 ps after ``dclk``. The clock stage's tap choice therefore judges d with the two launching domains 24 ps further apart than the ECO stage leaves them. The margin that the check reads (45.1 ps of its 150 ps bound at SS in run 038) carries that shift.

Not done
--------

No fix was tried. Two are open: the clock stage could choose the lane start taps with each domain's mean set to the ECO stage's aim, or the ECO stage could choose the frame flop's tap again on the extracted routes after its aim. Neither was run.
