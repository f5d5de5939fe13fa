# Bad input for the lane edge margin check (make check-lane-edge-fault): dclk reaches the block's pin
# 250 ps after lclk, as a top that delivered the two clocks apart would. The frame then changes 250 ps
# later against the lane run flag, and the check must report the edge margin lost.
set_clock_latency -source 250 [get_clocks dclk]
