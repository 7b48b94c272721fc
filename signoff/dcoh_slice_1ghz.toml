include = ["signoff/dcoh_slice_1ghz.limits.toml", "signoff/dcoh_slice.sources.toml", "signoff/dcoh_slice.common.toml"]
design = "designs/dcoh_slice_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/dcoh_slice_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_slice_shift.sdc"]

# port budgets of this level at 1 GHz
# clk chains, 40% of half the period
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

# every other port: 40% of the period outside, 30 ps of hold budget at the inputs
[[timing.port]]
name = "*"
input_ns = [0.030, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
