Run 033: two trials of the detailed placement and clock stages on run 030's databases
=====================================================================================

Both trials ran the stages by hand at eight threads in a clone whose build folder held copies of run 030's ``6_stitch.odb`` or ``7_dpl.odb``, and were judged on the clock stage's report ``lane_edge_taps.txt`` (placement estimate at SS). Neither went on to routing.

Trial A: lane start taps inside the skew target (commit 7d9d9b8)
----------------------------------------------------------------

The clock stage of 7d9d9b8 on run 030's ``7_dpl.odb``. A first version, which barred any tap earlier than the domain's earliest other register, left d at 74.3 and 104.8 ps, near the offsets that failed the lane edge margin before the taps, and was not kept. The committed version allows taps down to the domain's latest other register less 65 ps (the 80 ps target less a 15 ps margin)::

   lane_edge_choice.frame_reg               dclk registers other than this one  329.1 to  354.3 ps, taps from  289.3 ps
   lane_edge_choice.frame_reg               tap on clknet_2_1_0_dclk_mux                             d   39.7 ps, clock  306.3 ps
   lane_edge_choice.frame_reg               tap on clknet_0_dclk_mux                                 d   12.0 ps, clock  280.0 ps, outside the skew target
   lane_edge_choice.frame_reg               clocked by clkbuf_tap_frame_1, d   39.7 ps
   lane_run_falling_crossing.stage1_reg     wclk registers other than this one  328.9 to  338.6 ps, taps from  273.6 ps
   lane_run_falling_crossing.stage1_reg     clocked by clkbuf_tap_falling_2, d   -5.0 ps
   lane_run_crossing                        d   39.7 ps
   lane_run_falling_crossing                d    1.0 ps

Run 030's stage took the root tap (280.0 ps), which set dclk's skew at SS on the extracted routes to 82.5 ps. The trial's frame tap lies 48 ps before the domain's latest register on this estimate. Whether the skew and the lane edge margin both pass on extracted routes is open until a whole run.

Trial B: the frame reference flop beside its synchronizer (not kept)
-------------------------------------------------------------------

Detailed placement set ``lane_edge_choice.frame_reg`` beside ``lane_edge_choice.frame_crossing.stage1_reg`` before legalization, to shorten the 150 ps frame path that run 030 missed by 0.11 ps, followed by the clock stage of 7d9d9b8. The detector's offset went the wrong way::

   lane_edge_choice.frame_reg               present tap clknet_lane_edge_choice_frame_reg            d  211.7 ps, clock  362.6 ps
   lane_edge_choice.frame_reg               clocked by clkbuf_tap_frame_4, d  130.8 ps
   lane_run_falling_crossing.stage1_reg     clocked by clkbuf_tap_falling_2, d   86.1 ps

d rose by about 130 ps at the present tap, against an expected fall with a shorter frame path; the cause was not examined. With d near 131 ps at this stage (run 027 grew by about 40 ps from this estimate to the extracted routes), the lane edge margin check would fail, so the change was not committed. The frame path's 150 ps bound stays a listed weakness.
