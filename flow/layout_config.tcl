# ROUTING
# The detailed route of run 008 failed on M2 to M4, where these adjustments had been lowest, so the
# global route now keeps more of those layers in reserve.
set clock_layers M4-M7
set route_layer_adjustments {M2 0.35 M3 0.30 M4 0.20 M5 0.10 M6 0.0 M7 0.0}
# The global router gives the clock nets Prim-Dijkstra topologies, which trade total wire for a shorter
# path from the driver to each load, where the default tree of least wire runs round a leaf's ring of
# registers. Run 047's sign-off read 63.1 ps of slew at TT against 60 ps at the far registers of one
# lclk leaf, whose driver sits amid its 24 registers: the routed wire reached them through about 2.1
# kohm, and no other leaf read over 46.1 ps. New global routes of run 046's global-route database, read
# at TT on the global routes, put that leaf at 67.4 ps, the slowest of all, with the default trees, and
# the slowest leaf at 44.9 ps (that leaf at 40.1 ps) with alpha 0.9, for 0.06% more wire in all
# (783,933 against 783,468 um). Alpha 0.5 read 49.1 ps at the slowest leaf.
set clock_routing_alpha 0.9

# CLOCK TREE
# The ECO stage aims each domain's mean insertion at SS on the extracted routes at the middle of the 330
# to 350 ps window, with pad buffers at the clock mux (after it, or between the clock port and the mux
# where the mux drives the tree's own buffers) and flavour swaps on the cells ahead of the tree. It can
# only add delay in steps, so the clock stage builds each tree to 5 ps inside the upper edge on its
# global-route reading, which read longer than the extracted routes for every domain on run 011 (by 7
# to 46 ps).
set clock_insertion_target 340.0
set clock_build_target 345.0
proc clock_target {clock} {
  return $::clock_build_target
}
set clock_pad_step 15.0
set clock_pads_max 30
set clock_pad_buffer BUFx2_ASAP7_75t_L
# Early branches are lifted to within this of the latest register, 20 ps inside the skew limit.
set clock_skew_goal 60.0
set clock_root_buffer BUFx12f_ASAP7_75t_L
# BUFx12f throughout: with BUFx8 leaves the register trees were about 10 ps slower.
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_gate_cell ICGx3_ASAP7_75t_L
# Leaves of 30 sinks over up to 60 um left seven register clock pins of one leaf at 65.9 ps of slew at TT
# on run 011's final database, against sign-off's 60 ps; smaller and tighter leaves keep a margin.
set clock_cluster_size 24
set clock_cluster_diameter 45
set macro_clock_pin clk
# Largest step up in clock arrival at SS from one scan flop to the next on another leaf.
set chain_hop_window 10.0

# TIMING REPAIR
set setup_margin 10.0
set hold_margin 5.0
set hold_buffer_percent 20
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# FILL
set filler_cells {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}


# PROJECT CHECKS
set hold_fix_share_max 8.0
set slvt_share_max 28.0
set clock_insertion_window {330.0 350.0}
set clock_skew_max 80.0
set clock_spread_max 30.0
