include = ["signoff/gyor_vmu.limits.toml", "signoff/coverage_top.toml", "signoff/gyor_vmu.power.toml"]
design = "design.json"

[files]
synth = "build/gyor_vmu/results/asap7/gyor_vmu/base/1_2_yosys.v"
odb = "build/gyor_vmu/results/asap7/gyor_vmu/eco/6_final.odb"
gds = "build/gyor_vmu/results/asap7/gyor_vmu/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gyor_vmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gyor_vmu/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "vmu_bank"
lef = "build/vmu_bank/results/asap7/vmu_bank/eco/vmu_bank.lef"
gds = "build/vmu_bank/results/asap7/vmu_bank/eco/6_final.gds"
lib = { slow = "build/vmu_bank/results/asap7/vmu_bank/eco/vmu_bank_slow.lib", fast = "build/vmu_bank/results/asap7/vmu_bank/eco/vmu_bank_fast.lib" }

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["seq_*", "rf_*", "scan_*", "test_mode", "ptw_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["l2_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
