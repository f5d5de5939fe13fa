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
