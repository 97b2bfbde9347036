include = "signoff/partition.limits.toml"
design = "designs/partition.json"

[files]
synth = "build/partition/synth/precoder_partition.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/partition/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# port budgets: 750 ps of each clk cycle outside the partition and 500 ps inside
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the chains run to the chip's pins, so they get more of the shift cycle than the other ports
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
# the peak window of the sustained run: all eight partitions mapping while the DFT streams
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# each active SRAM counts 2.5 mW: the window's three active SRAMs fall 3.57 mW short of
# 7.5 mW in run p16, shared out over the four instances
macro_mw.fakeram_256x64 = 0.89

# clock gating took the peak window from 22.53 to 19.64 mW (runs s04 and s05), and the unit gates
# of release 1.3 to 13.88 mW (run p24)
[[goal]]
figure = "power_mw"
max = 13.9

# unit clock gates: one closing a cycle early and one held open
[[fault]]
patch = "tests/faults/partition_gate_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/partition_gate_open.patch"
fails = "bench"
