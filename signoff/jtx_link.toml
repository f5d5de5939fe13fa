include = "signoff/jtx_link.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["lclk", "dclk", "aclk"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# ECO
# The ECO stage edits the routed database: pad buffers at the clock muxes, delay cells and buffers in,
# flavours swapped, and only the nets of new or resized cells routed again. Everything else must stay as
# the detailed route left it.
[frozen]
start = "$flow/12_route.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
# The ECO stage aims each tree on its extracted routes: pad buffers after the clock mux, or ahead of it where
# the mux drives the tree's own buffers, and other flavours of the mux and the pads ahead of the tree's root.
# The rest of every tree stays as routed. The list names what this layout's ECO stage changed: run 048's
# aim added one pad each to dclk and aclk and swapped no flavour, so the clock muxes
# (*_select.select_gate), which runs 045 and 047 swapped, are not listed.
except = ["*_pad_*"]
reason = "the ECO stage aims each clock tree at its insertion target with pad buffers after the clock mux, or ahead of it where the mux drives the tree's own buffers"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jtx_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtx_link.shift.sdc"]

# PORT BUDGETS OF THE PROJECT'S OWN
# In functional mode the scan ports carry nothing and are held to their chain's clock with half a period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# In shift mode every port is timed on sclk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.06, 2.0]
output_ns = [-0.06, 2.0]

# MACROS
[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# POWER
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY by the specification"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lclk_rst_n", "dclk_rst_n", "aclk_rst_n", "wclk_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["framer.lane_run_reg"]
reason = "the lane run flag is a level taken by two wclk synchronizers, one with its first stage on the falling edge; the chosen one, selected on wclk, starts every lane FIFO reader"

[[crossing]]
scheme = "synchroniser"
from = ["lane_edge_choice.frame_reg"]
reason = "the dclk frame reference, a level high from 0.75 to 2.25 lclk periods after each common edge, is sampled on wclk by the phase detector through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["lane_edge_choice.detect_valid_reg", "lane_edge_choice.detect_falling_reg"]
reason = "the phase detector's valid and result bits reach lclk through two-flop synchronizers; valid rises sixteen wclk cycles after the result settles and lclk takes the result only after seeing valid in two cycles"

[[crossing]]
scheme = "synchroniser"
from = ["lane_edge_choice.edge_used[1]_reg"]
reason = "the lane edge select is a level that changes only while the lane run flag has been low for eight lclk cycles, and reaches wclk through a two-flop synchronizer that no reset touches"

[[crossing]]
scheme = "synchroniser"
from = ["wclk_reset_sync.stage2"]
reason = "the wclk reset reaches the lane FIFOs' lclk side as a level through an lclk synchronizer, so both sides restart as one unit"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].fifo.entry[*]_reg"]
reason = "lane FIFO words are held for several cycles before the wclk reader selects them; the read pointer runs from the synchronized lane run flag of the chosen edge"
