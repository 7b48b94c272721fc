# settings of both speed grades, on the same layout

[files]
synth = "build/flow/slice/synth/dcoh_slice.v"
def = "build/flow/slice/final/dcoh_slice.def"
gds = "build/flow/slice/final/dcoh_slice.gds"


[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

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
from = ["*cdc*.request", "*cdc*.ack", "*cdc*.dst_link"]
reason = "toggle request, acknowledge and link of each held-data crossing"

# Each crossing also synchronizes the other side's reset, so that a reset of either side
# makes the source send its value again.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.stage[1]", "u_regs.u_ring_reset.stage[1]"]
reason = "the released reset of one domain, synchronized into the other by each held-data crossing"

[[crossing]]
scheme = "qualified"
from = ["*cdc*.held"]
reason = "held data, loaded only on a synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer"

# scan_mode bypasses the reset synchronizers, so in the shift mode each reset comes
# straight from its port, as the tester drives it
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets bypass their synchronizers under scan_mode and are driven by the tester"

# slice_id is tied at the top level and never changes
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to the slice's number at the top level"

# the chains leave the slice through lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, open on the falling edge"

# bits 23:0 of a back-invalidate response are not part of its format
[[allow]]
what = "unread_input"
names = ["birsp_data[0]", "birsp_data[1]", "birsp_data[2]", "birsp_data[3]", "birsp_data[4]", "birsp_data[5]", "birsp_data[6]", "birsp_data[7]", "birsp_data[8]", "birsp_data[9]", "birsp_data[10]", "birsp_data[11]", "birsp_data[12]", "birsp_data[13]", "birsp_data[14]", "birsp_data[15]", "birsp_data[16]", "birsp_data[17]", "birsp_data[18]", "birsp_data[19]", "birsp_data[20]", "birsp_data[21]", "birsp_data[22]", "birsp_data[23]"]
reason = "reserved bits of the BIRsp, below its tag"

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

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10


[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10


# the slice alone: flip starts sent in each cycle around a host read of their page, the
# eight flip request slots started one at a time, a start in S4 while S5 writes the slot
# of another page, a read that finds every slot held, full output queues and resets
# while reads wait for slots
[[extra_bench]]
top = "dcoh_wake_tb"
files = ["tests/bench/dcoh_wake_tb.sv"]
plusargs = ["+test=start_race", "+test=slots", "+test=compare_cycle", "+test=held_slots", "+test=outputs_full", "+test=reset_wait"]

# the engine's ring reads of slice STATUS and PEAK through rst_n alone, and of PEAK through
# ring_rst_n alone after clearing writes, which reach the slice's own crossings
[[extra_bench]]
top = "dcoh_ring_reset_tb"
files = ["tests/bench/dcoh_ring_reset_tb.sv"]
plusargs = ["+test=clk_reset", "+test=ring_reset", "+test=release_parity", "+test=peak_ring_reset"]

# no input reaches a late wake of a waiting tracker entry
[[coverage.exclude]]
module = "dcoh_tracker"
text = ["late_wait_wake && late_wait_index"]
reason = "an entry starts to wait at S5 only on the back-invalidate queue entry that it allocates in that cycle, which owes no BIRsp yet, or on a flip request slot, which only a flip start releases, and a flip start occupies S5 itself, so no wait target is released in the cycle in which an entry starts to wait"


[[goal]]
figure = "utilisation_pct"
min = 53.0
max = 55.0
