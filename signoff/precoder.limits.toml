# precoder top: spine logic and block outline, with eight partitions
kind = "block"
kit = "asap7"

# twice the estimated 18,000 instances of the top's own logic
cells = 36000

[limits]
# the top's share of the 2.4% at peak power (3% at 1.25 times peak), split with the partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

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

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["srs_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["weight_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the outline at RTL freeze: eight partitions in two rows of four, 9.8 um channels and a 40.5 um spine
[[goal]]
figure = "die_area_um2"
max = 205500

[[goal]]
figure = "bench_carrier_cycles"
max = 90000

[[goal]]
figure = "bench_rbg_cycles"
max = 5000
