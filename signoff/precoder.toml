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

# crossings
# toggle handshakes and the BIST status, each through a two-flop sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_config_link.acknowledge", "u_tap_controller.mbist_request", "u_bist_control.state", "u_bist_control.fail"]
reason = "configuration request and acknowledge toggles, the BIST request into the core, and the BIST state and fail flags into the TAP domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_loading", "u_apb_regs.hold_floor", "u_apb_regs.hold_clear"]
to = ["u_config_link.cfg_loading", "u_config_link.cfg_floor", "u_config_link.clear"]
reason = "The APB side loads them only with a request toggle, while no transfer is outstanding, and holds them until the synchronized acknowledge returns. The core takes them on the synchronized request and never while its reset is asserted. The link reset clears them only at an apb_pclk edge with no transfer outstanding. When a core reset meets a transfer, they keep their value through the reset's first apb_pclk edge and are cleared at the next, more than one apb_pclk period after the assertion, by which time rst_n has stopped the core's takes."

[[crossing]]
scheme = "qualified"
from = ["u_config_link.snap_*"]
to = ["u_apb_regs.shadow_*"]
reason = "The core's status snapshot is written only by a take of a new synchronized request, never while the core reset is asserted, and has no reset, so it holds its value through a core reset. The shadow registers load it on the synchronized acknowledge, which follows the take, and never while the link reset is asserted. The next take waits for the next request, which the APB side makes only after that load."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_link_reset.stage1", "u_link_reset.stage2", "u_port_reset.stage1", "u_port_reset.stage2"]
reason = "the core reset's synchronizers, in the clk and apb_pclk domains"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset's synchronizer"

# The synchronizers drive every reset in every mode, test mode included, so the raw ports reach only them
# and the column reset registers, which pass the core reset to the partitions.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_deal_stage_*.reset_out_n"]
reason = "rst_n clears the column reset registers at once, and the partitions take their output as a synchronous reset that holds for at least two clk cycles; release is synchronized, since each column register's D comes from the core reset synchronizer or the previous column and still holds the cleared value when the port is released"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap_controller.*"]
reason = "IEEE 1149.1 TRST clears the TAP asynchronously; it is released with tap_tck low and TMS high, as the integration notes require, so no tck edge meets the release"

# unit clock gates: one closes a cycle early, one stays open with no beat
[[fault]]
patch = "tests/faults/precoder_dft_gate_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/precoder_dft_gate_open.patch"
fails = "bench"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above 23, and writes to reserved bits change nothing"

[power]
# the peak window of the sustained run: all eight partitions mapping while the DFT streams
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# clock gating took the peak window from 198.41 to 171.74 mW (runs s04 and s05), and the unit gates
# of release 1.3 to 123.4 mW, of which the top's own cells draw 12.39 mW and eight partitions of
# 13.88 mW the rest (runs p24 and t13)
[[goal]]
figure = "power_mw"
max = 123.5
