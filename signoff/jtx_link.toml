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
# The ECO stage edits the routed database: hold buffers out, delay cells in, the signal nets routed again;
# the patch stage adds delay cells and buffers and routes their nets. Everything else must stay as the
# detailed route left it.
[frozen]
start = "$flow/12_route.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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
reason = "the lane run flag is a level that starts every lane FIFO reader through one wclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["wclk_reset_sync.stage2"]
reason = "the wclk reset reaches the lane FIFOs' lclk side as a level through an lclk synchronizer, so both sides restart as one unit"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].fifo.entry[*]_reg"]
reason = "lane FIFO words are held for several cycles before the wclk reader selects them; the read pointer runs from the synchronized lane run flag"
