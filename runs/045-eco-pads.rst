Run 045: the ECO stage's pads ahead of the lclk mux, on run 044's routed database
==================================================================================

``SIGNOFF_RECORD=1 make signoff`` at a5772d8 in a fresh clone whose build folder is a copy of run 044's, from 00:02 to 01:10 UTC (1 h 8 min). Only ``flow/eco.tcl`` differs among the stage inputs, so make ran again from the ECO stage: the synthesis, placement, tree and detailed route are run 044's. A first start copied a comment change in ``flow/layout_config.tcl``, which is an input of every layout stage, and began the clock stage again; it was stopped within a minute and the settings went back to their bytes (a5772d8).

Change
------

The aim's pads go between the clock port and the clock mux where the mux drives the tree's own buffers (``lclk`` in this layout), and after the mux where it drives a pad of the clock stage (``dclk`` and ``aclk``), so no cell of the routed tree changes::

    eco aim: lclk   332.2 ps before, 1 pads and 1 flavour swaps,  344.4 ps after (9.1 ps of the split net's wire added back)
    eco aim: dclk   318.1 ps before, 1 pads and 0 flavour swaps,  335.3 ps after (0.3 ps ...)
    eco aim: aclk   320.7 ps before, 1 pads and 0 flavour swaps,  337.8 ps after (0.5 ps ...)
    eco aim: wclk   338.6 ps before, 0 pads and 0 flavour swaps,  338.6 ps after (0.0 ps ...)

The functional judge now read ``pingpong.g_half[0].g_row[0].held[196]_reg/SI`` under its 6 ps hold target and put ``eco_func_hold_10`` (``HB2xp67``) before it. ``eco apply: 105 edits, 104 cells placed, 209 nets routed again``; the apply route went 355, 26, 18, 0 with no DRT-1231 stop.

Verdict
-------

``SIGNOFF PASS jtx_link: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``. ``signoff run signoff/jtx_link.toml --release`` on this build, from a worktree of a5772d8 with an empty ``signoff/pending``, 00:50 to 01:10 UTC, gave ``SIGNOFF PASS jtx_link: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the lock compared.

The project's checks passed 14 of 15. ``make check-lane-edge`` failed at SS::

    LANE EDGE SS lane_run_falling_crossing: ... d from -151.9 to 10.0 ps, |d| at most 151.9 ps against 150.0 (over), edge margin 70.3 ps of 222.2
    LANE EDGE SS lane_run_crossing: ... d from -128.5 to 11.8 ps, |d| at most 128.5 ps against 150.0 (ok)

The miss stands in ``signoff/pending`` as ``lane_edge_margin``, so no release was named from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 043
     - run 044
     - run 045
   * - setup at SS; hold
     - +14.8; +1.6 ps (shift, SS)
     - +17.4; -0.6 ps (func, SS)
     - +17.4; +2.6 ps (shift, SS, ``regs.acknowledge_reg`` to ``regs.acknowledge_seen_reg``)
   * - worst setup path at SS
     - through two hold cells
     - not read
     - ``mapper.read_pointer[2]_reg`` to ``mapper.raw[230]_reg``, no hold cell
   * - lane edge, largest abs(d) at SS, TT, FF
     - 86.6, 65.1, 54.4 ps
     - 144.0, 112.7, 93.2 ps
     - 151.9, 118.0, 96.5 ps
   * - insertion means at SS, ``lclk``, ``dclk``, ``aclk``, ``wclk``
     - 334.2, 342.1, 339.0, 339.5 ps
     - 338.2, 338.0, 341.3, 338.6 ps
     - 345.6, 338.0, 341.3, 338.6 ps
   * - skew at SS; spread SS / TT / FF
     - 51.6, 27.6, 23.8, 44.8 ps; 7.9 / 10.4 / 15.5 ps
     - 58.5, 52.9, 24.6, 46.0 ps; 3.3 / 5.0 / 10.8 ps
     - 58.9, 52.9, 24.6, 46.0 ps; 7.5 / 9.4 / 13.6 ps
   * - clock slew at TT; worst signal slew
     - not read; 0.2988 ns
     - not read
     - 46.9 ps; 0.2983 ns
   * - hold-fix share, SLVT share, cells
     - 2.07%, 19.4%, 54,321
     - 1.78%, 20.3%, 54,263
     - 1.82%, 20.3%, 54,337
   * - IR drop (``VDD``), power
     - 2.27%, 160.9 mW
     - not read; 161.1 mW
     - 2.27%, 161.2 mW

Lane start offset
-----------------

The pad ahead of the mux left ``lclk`` 7.4 ps later than run 044's pad after it, because the aim's reading lost the port's run to the mux (9.1 ps) instead of the mux's run to the tree, and ``lclk`` launches the lane run flag. The clock stage of run 044 had put the offset at +3.7 ps (rising first stage) and -10.6 ps (falling), with the aim's expected shift added and one delay buffer on ``framer.lane_run_reg``'s clock, and the final routes centre it near -58 and -71 ps. ``scripts/probe_lane_edge.tcl`` (unit derates, offset at the centre of the arrivals) on this run's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - ``dclk`` at the frame flop
     - ``lclk`` at the flag flop
     - frame part; flag part
     - d
   * - clock stage (``8_cts.odb``, placement estimate)
     - 374.1 ps
     - 386.1 ps
     - 83.9; 136.5 ps
     - -52.6 ps
   * - detailed route (``12_route.odb``, the aim's extraction)
     - 330.9 ps
     - 365.9 ps
     - 50.8; 117.5 ps
     - -66.7 ps
   * - final (``final.odb``, the SS view's SPEF)
     - 352.6 ps
     - 379.2 ps
     - 72.5; 130.8 ps
     - -58.3 ps

The offset was already near -53 ps on the clock stage's own database by this reading, while the clock stage's tap report read -19.1 ps before it added the aim's expected shift (+22.8 ps, ``lclk``'s mean less ``dclk``'s on its estimate). Two errors therefore add up: the clock stage's reading differs from the probe's by about 33 ps on one database, which was not traced, and the aim moved ``lclk``'s mean against ``dclk``'s by -6.5 ps on the extracted routes (+14.1 to +7.6 ps), not by the -22.8 ps that the clock stage expected. Taking the flag flop's delay buffer out would move d by about 20 ps on the clock stage's estimate; it was not tried.

The picture (``layout.png``), the worst paths (``045-worst-paths.txt``) and ``signoff.csv`` come from this run.
