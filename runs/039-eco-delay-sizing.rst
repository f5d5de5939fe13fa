Run 039: the ECO stage sizes delay cells down on setup paths, on run 038's routed database
=========================================================================================

The ECO stage of commit 447104e ran by hand at eight threads in a clone whose build folder held run 038's ``12_route.odb``, followed by the GDS, the views and ``signoff run --only electrical,slack,clocks,routing,frozen``. The earlier stages were not run again.

The change
----------

Run 038 missed setup at SS by 0.16 ps at ``samples.entry[762]_reg``, through ``hold10828`` on its launching net and ``hold12066`` before it, both ``HB4xp67`` from the repair and global route stages. The functional judge now takes every delay cell on a path under 20 ps of setup at SS to the smallest delay cell with which every endpoint behind it keeps the hold target and 10 ps more at every corner; shift-mode hold is judged after it in the shift session, as before. The judge had read that endpoint at +6.0 ps, just at its setup target, so the stage had swapped nothing on it in run 038::

   eco func: hold10828 HB4xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, setup at samples.entry[762]_reg/D 6.0 to 64.3 ps
   eco func: hold12066 HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, setup at samples.entry[762]_reg/D 64.3 to 124.3 ps
   eco func: 40 delay cells on setup paths made smaller

All 40 were sample buffer cells. The shift session found the same shift-mode hold misses as in run 038 (2 under 0 ps, 7 under 6 ps) and mended them with its own delay cells.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - run 038
     - run 039
   * - setup at SS
     - -0.16 ps (``samples.entry[762]_reg``, two hold cells)
     - +11.3 ps (``mapper.read_pointer[1]_reg`` to ``mapper.raw[30]_reg``, no hold cell)
   * - hold, functional FF / shift SS
     - +7.3 / +5.2 ps
     - +7.3 / +5.0 ps
   * - ECO edits, cells placed, nets routed again
     - 50, 40, 77
     - 90, 80, 153
   * - apply route by pass
     - DRT-1231 stop, then 321, 23, 7, 0
     - DRT-1231 stop at the same pin, then 353, 22, 7, 0
   * - ECO stage
     - 29.5 min
     - 25.3 min
   * - ``signoff run --only``
     -
     - electrical, slack (45 of 45), clocks, routing, frozen pass (``SIGNOFF PARTIAL``, 5 passed)

No whole ``make signoff`` has used the change, so the project's checks (layout, clocks, views, lane edge) were not run on this database, and release 1.1 waits for that run.
