include = "signoff/dcoh.limits.toml"
design = "designs/dcoh.json"

[files]
synth = "build/flow/top/synth/dcoh.v"
def = "build/flow/top/final/dcoh.def"
gds = "build/flow/top/final/dcoh.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcoh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "dcoh_slice"
lef = "build/flow/slice/views/dcoh_slice.lef"
gds = "build/flow/slice/final/dcoh_slice.gds"
lib = { slow = "build/flow/slice/views/dcoh_slice_slow.lib", fast = "build/flow/slice/views/dcoh_slice_fast.lib", typical = "build/flow/slice/views/dcoh_slice_typical.lib" }
