Run 037: the hold cells on the worst setup paths, traced and guarded
====================================================================

Release 1.0's worst setup path at SS ran through ``hold11958``, an ``HB4xp67`` of 166 ps, on ``samples.hold_data[180]_reg`` to ``samples.entry[436]_reg``. Run 032's databases were gone, so the cells were traced on run 034 (the whole run of 73e3800), whose worst setup paths on the global routes were the same kind of path. Cells were matched stage by stage by the pins they drive, across ``8_cts.odb``, ``9_repair_func.odb``, ``9_repair.odb``, ``10_groute_func.odb`` and ``10_groute.odb``, and hold was read on fresh global routes of ``10_groute.odb`` with and without each cell.

Origin
------

Every sample buffer bit has the same shape: ``samples.hold_data[N]_reg/QN``, one inverter, six ``entry`` D pins. Each cell below is absent from ``9_repair.odb`` and present in ``10_groute_func.odb``, so the global route stage's functional session put it in, on the launching register's own net, ahead of the inverter. Figures in ps.

.. list-table::
   :header-rows: 1

   * - Cell
     - worst-path endpoints, setup at SS
     - endpoints it mended, functional hold at FF without it
     - worst-path endpoints without it, hold at FF (functional / shift)
   * - ``hold11930``
     - entry[309] +5.1 (worst), entry[53] +5.5
     - [565] 5.4, [1077] 8.9
     - [309] 28.8 / 31.4, [53] 26.1 / 28.7
   * - ``hold11810``
     - [440] +10.4, [184] +11.1
     - [1208] -1.3, [696] 9.8, [952] 10.0
     - [440] 20.5 / 23.1, [184] 17.4 / 20.0
   * - ``hold11929``
     - [255] +13.7, [511] +14.8
     - [767] 4.8, [1279] 5.7, [1535] 7.7, [1023] 8.1
     - [255] 28.2 / 30.8, [511] 27.0 / 29.6
   * - ``hold11782`` (run 032's ``hold11958`` has this place)
     - [436] +34.1
     - [1204] -12.0, [948] -0.6, [1460] 1.0, [692] 3.2
     - [436] 17.5 / 20.1

Each cell bought 100 to 110 ps of hold at SS and 45 to 52 ps at FF, and cost 135 to 145 ps of setup at SS (entry[309]: 147.6 to 5.1 ps). The requirement that it mended is real, functional mode at FF, but it belongs to sibling endpoints under the stage's 10 ps target; the worst-path endpoints needed no hold at any corner in either mode. Several corners in one session were ruled out (one-corner FF and SS sessions agreed to 0.1 ps), and so was the shift-mode ``sclk`` skew (functional FF binds: the ``lclk`` capture leaf is 53 ps after the ``dclk`` launch leaf there, 47 ps in shift mode).

Cause and fix
-------------

Hold repair buffers the first net of a failing path that it may, here the launching register's shared net, and takes ``HB4xp67`` as the most delay per area, whatever the need. Its own setup check let the cell through, and the setup guard of run 019 did not apply: it worked only in shift sessions, on endpoint nets, at 40 ps. The guard (``flow/layout_setup.tcl``) now lists every pin, endpoints and cell inputs alike, whose functional setup at SS is under 200 ps (the 10 ps setup margin and the slowest delay cell at SS, 186 ps on run 034's repair database), and every hold repair of the repair and global route stages keeps untouched the nets that feed a listed pin that is short of hold. In a functional session endpoint nets stay free, so the cell lands right before the endpoints that need it; in a shift session they are kept too, and the ECO stage judges them against functional setup as before.

Trial on run 034's ``8_cts.odb`` (repair and global route stages, four threads), read on fresh global routes of each ``10_groute.odb``:

.. list-table::
   :header-rows: 1

   * -
     - run 034
     - guard
   * - setup WNS at SS
     - +5.13 (entry[309] through ``hold11930``)
     - +6.74 (``mapper.raw[225]``, no hold cell)
   * - functional hold SS / TT / FF
     - 15.87 / 15.57 / 7.47
     - 16.15 / 14.85 / 6.04
   * - shift hold SS / TT / FF
     - 11.02 / 15.57 / 7.47
     - 10.52 / 14.85 / 7.44
   * - hold delay cells, share of cell area
     - 1,674 (1.82%)
     - 1,757 (1.91%)
   * - nets kept (repair func / shift, global route func / shift)
     - 0 / n.a. / 0 / 250
     - 71 / 5 / 99 / 0

Of the 20 worst setup paths of the trial only ``entry[1269]`` (+18.6 ps) keeps hold cells, and it needs them: without both it reads -30.9 ps at FF and -8.1 ps at SS in functional mode. The trial stopped at global route; the ECO stage, extraction and sign-off of the change are the whole run's. The ECO stage's own guard (150 ps) now lists cell inputs as well, which its hold step does not read.
