include = "signoff/gyor_vmu.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
