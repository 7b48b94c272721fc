include = "signoff/dcoh_slice.limits.toml"
design = "designs/dcoh_slice.json"

[files]
synth = "build/flow/slice/synth/dcoh_slice.v"
def = "build/flow/slice/final/dcoh_slice.def"
gds = "build/flow/slice/final/dcoh_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcoh_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# the ring registers cross into clk through a held-data toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["*cdc*.request", "*cdc*.ack"]
reason = "toggle request and acknowledge of each held-data crossing"

[[crossing]]
scheme = "qualified"
from = ["*cdc*.held"]
reason = "held data, loaded only on a synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through a two-stage synchronizer"

# port budgets of this level
# slice number, tied at the top level, so its outside part is a tie cell alone
[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring, 40% of the ring period outside
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring_clk chain, 40% of half the ring period
[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clk chains, 40% of half the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2352]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2352]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port: 40% of the period outside, 30 ps of hold budget at the inputs
[[timing.port]]
name = "*"
input_ns = [0.030, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
