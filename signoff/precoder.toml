include = "signoff/precoder.limits.toml"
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
lib = { slow = "build/partition/abstract/precoder_partition_ss.lib", typical = "build/partition/abstract/precoder_partition_tt.lib", fast = "build/partition/abstract/precoder_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
