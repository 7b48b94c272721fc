include = ["signoff/dcoh_slice.limits.toml", "signoff/dcoh_slice.sources.toml", "signoff/dcoh_slice.common.toml"]
design = "designs/dcoh_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/dcoh_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_slice_shift.sdc"]

# port budgets of this level at 850 MHz
# clk chains, 40% of half the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2352]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2352]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port: 40% of the period outside, 30 ps of hold budget at the inputs
[[timing.port]]
name = "*"
input_ns = [0.030, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# interfaces whose outside part is the spine's measured part, longer than 40% (Physical
# design, section Slice budgets)
[[timing.port]]
name = "hreq_valid"
input_ns = [0.030, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hreq_data*"
input_ns = [0.030, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dreq_valid"
input_ns = [0.030, 0.660]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dreq_data*"
input_ns = [0.030, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hreq_credit"
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dreq_credit"
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_cmd_valid"
input_ns = [0.030, 0.670]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_cmd_data*"
input_ns = [0.030, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_req_ready"
input_ns = [0.030, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_req_valid"
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_req_data*"
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_done_valid"
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_done_data*"
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "birsp_data*"
input_ns = [0.030, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bisnp_valid"
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bisnp_data*"
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ord_valid"
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ord_data*"
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_valid"
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_data*"
output_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fatal"
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
