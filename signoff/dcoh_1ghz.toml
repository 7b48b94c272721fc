include = ["signoff/dcoh_1ghz.limits.toml", "signoff/dcoh.sources.toml", "signoff/dcoh.common.toml"]
design = "designs/dcoh_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/dcoh_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_shift.sdc"]

# the slice as hardened, with the run of the same grade for its power and its level
[[macro]]
name = "dcoh_slice"
lef = "build/flow/slice/views/dcoh_slice.lef"
gds = "build/flow/slice/final/dcoh_slice.gds"
report = "build/signoff/dcoh_slice_1ghz/report.json"
lib = { slow = "build/flow/slice/views/dcoh_slice_slow.lib", fast = "build/flow/slice/views/dcoh_slice_fast.lib", typical = "build/flow/slice/views/dcoh_slice_typical.lib" }

# scan ports at 1 GHz: chains leave a level through a lockup latch, so the
# outside part gets 40% of half the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
