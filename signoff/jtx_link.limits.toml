# Terrace-JTX link: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.5              # per rail, with each SRAM at 4 mW: the block's share of the chip's 3%, the top grid keeps 0.5%

[routing]
top_layer = "M7"               # signal routing on M1 to M7

[power]
macro_mw.fakeram7_256x32 = 4.0

# CLOCKS: setup uncertainty 3% of the period, hold uncertainty 8 ps
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 1.333334
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = "wclk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS: max and min delays; an output's min is the receiver's hold
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.06, 0.67]

[[timing.port]]
name = "obs_in*"
modes = ["func"]
input_ns = [0.06, 0.73]

[[timing.port]]
name = "obs_out*"
modes = ["func"]
output_ns = [-0.06, 0.73]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [-0.04, 0.36]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.06, 0.89]
output_ns = [-0.06, 0.89]

[[timing.port]]
name = "sysref"
modes = ["func"]
input_ns = [0.06, 0.40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS from the bench
[[goal]]
figure = "bench_lclk_per_group"
max = 89                       # one group per slot at six lanes, 45 Gb/s a lane

[[goal]]
figure = "bench_max_latency_lclk"
max = 156

# OUTLINE at RTL freeze: 257.04 x 128.52 um, twice as wide as tall, near 50% utilization
[[goal]]
figure = "die_area_um2"
min = 32900
max = 33100
