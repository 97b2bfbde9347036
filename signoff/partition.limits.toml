# precoder partition, hardened once and placed eight times
kind = "block"
kit = "asap7"

# twice the estimated 26,000 instances of one partition
cells = 52000

[limits]
# the partition's share of the 2.4% at peak power (3% at 1.25 times peak), split with the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# the partition's outline at RTL freeze, at 54% utilization; a later outline may only be smaller
[[goal]]
figure = "die_area_um2"
max = 20420
