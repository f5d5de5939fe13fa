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
