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
from = ["*u_cdc*.request_toggle*", "*u_cdc*.ack_toggle*"]
reason = "toggle request and acknowledge of each held-data crossing"

[[crossing]]
scheme = "qualified"
from = ["*u_cdc*.held*"]
reason = "held data, loaded only on a synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through a two-stage synchronizer"
