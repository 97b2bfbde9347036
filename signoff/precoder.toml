include = ["signoff/precoder.limits.toml", "signoff/precoder.sources.toml"]
design = "designs/precoder.json"

[files]
synth = "build/precoder/synth/precoder.v"
def = "build/precoder/final.def"
gds = "build/precoder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/precoder/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/precoder/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/precoder/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "precoder_partition"
lef = "build/partition/abstract/precoder_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/abstract/precoder_partition_SS.lib", typical = "build/partition/abstract/precoder_partition_TT.lib", fast = "build/partition/abstract/precoder_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# test ports: a fifth of each clock's period outside, chain 16 on apb_pclk and the rest on clk
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the data ports keep their functional budgets while the chains shift
[[timing.port]]
name = ["srs_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["weight_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# the tester holds both resets released while the chains shift
[[timing.port]]
name = ["rst_n", "apb_presetn"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[power]
# the peak window of the sustained run: all eight partitions mapping while the DFT streams
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
