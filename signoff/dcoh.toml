include = ["signoff/dcoh.limits.toml", "signoff/dcoh.sources.toml"]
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

# Scan flops, chains and lockup latches are added after synthesis. The functional mode
# holds scan_en at 0, and the RTL's scan outputs are tied low, so they are not compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched in the layout"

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
# register ring, 40% of the ring period outside
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# the link budgets hold in shift too
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dev_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# no input reaches a late wake of a waiting tracker entry
[[coverage.exclude]]
module = "dcoh_tracker"
text = ["late_wait_wake && late_wait_index"]
reason = "an entry starts to wait at S5 only on the back-invalidate queue entry that it allocates in that cycle, which owes no BIRsp yet, or on a flip request slot, which only a flip start releases, and a flip start occupies S5 itself, so no wait target is released in the cycle in which an entry starts to wait"

# the die frozen with the RTL: 695.682 x 364.77 um around slices of 160.92 x 160.416 um
[[goal]]
figure = "die_area_um2"
max = 253764.0
