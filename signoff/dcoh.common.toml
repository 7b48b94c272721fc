# settings of both speed grades, on the same layout

[files]
synth = "build/flow/top/synth/dcoh.v"
def = "build/flow/top/final/dcoh.def"
gds = "build/flow/top/final/dcoh.gds"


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
from = ["u_reset_sync.stage[1]", "u_ring_reset_sync.stage[1]"]
reason = "the released reset of one domain, synchronized into the other by each held-data crossing"

[[crossing]]
scheme = "qualified"
from = ["*cdc*.held"]
reason = "held data, loaded only on a synchronized toggle"

# Each slice synchronizes its own resets, which its own run checks. The ring stages pass
# the ring's reset on to the next slice's ring inputs.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*"]
reason = "each slice has its own reset synchronizers, checked in the slice's own run"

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

# The scan inputs have no setup check into u_slice0 in the functional mode, so the check
# of crossings takes them as unclocked there.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice0.scan_in"]
modes = ["func"]
reason = "scan data reaches the slices' first scan flops only while scan_en is 1, in the shift mode, where the path is timed; in the functional mode scan_en is 0 and those flops take their D inputs"

# the chains leave the spine through lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain's spine segment, open on the falling edge"

# bits 23:0 of a back-invalidate response are not part of its format
[[allow]]
what = "unread_input"
names = ["host_birsp_data[0]", "host_birsp_data[1]", "host_birsp_data[2]", "host_birsp_data[3]", "host_birsp_data[4]", "host_birsp_data[5]", "host_birsp_data[6]", "host_birsp_data[7]", "host_birsp_data[8]", "host_birsp_data[9]", "host_birsp_data[10]", "host_birsp_data[11]", "host_birsp_data[12]", "host_birsp_data[13]", "host_birsp_data[14]", "host_birsp_data[15]", "host_birsp_data[16]", "host_birsp_data[17]", "host_birsp_data[18]", "host_birsp_data[19]", "host_birsp_data[20]", "host_birsp_data[21]", "host_birsp_data[22]", "host_birsp_data[23]"]
reason = "reserved bits of the BIRsp, below its tag"

# the bits below the line address of responses, completions and snoops are zero by format
[[allow]]
what = "constant_output"
names = ["host_rsp_data[0]", "host_rsp_data[1]", "host_rsp_data[2]", "host_rsp_data[3]", "host_rsp_data[4]", "host_rsp_data[5]", "host_rsp_data[6]", "host_rsp_data[7]", "host_rsp_data[8]", "host_rsp_data[9]", "host_rsp_data[10]", "host_rsp_data[11]", "host_rsp_data[12]", "host_rsp_data[13]", "host_rsp_data[14]", "host_rsp_data[15]", "host_rsp_data[16]", "dev_cpl_data[0]", "dev_cpl_data[1]", "dev_cpl_data[2]", "dev_cpl_data[3]", "dev_cpl_data[4]", "dev_cpl_data[5]", "dev_cpl_data[6]", "dev_cpl_data[7]", "dev_cpl_data[8]", "dev_cpl_data[9]", "dev_cpl_data[10]", "dev_cpl_data[11]", "dev_cpl_data[12]", "dev_cpl_data[13]", "dev_cpl_data[14]", "dev_cpl_data[15]", "dev_cpl_data[16]", "host_bisnp_data[0]", "host_bisnp_data[1]", "host_bisnp_data[2]", "host_bisnp_data[3]", "host_bisnp_data[4]", "host_bisnp_data[5]", "host_bisnp_data[6]", "host_bisnp_data[7]", "host_bisnp_data[8]", "host_bisnp_data[9]", "host_bisnp_data[10]", "host_bisnp_data[11]", "host_bisnp_data[12]", "host_bisnp_data[13]", "host_bisnp_data[14]", "host_bisnp_data[15]", "host_bisnp_data[16]", "host_bisnp_data[17]", "host_bisnp_data[18]", "host_bisnp_data[19]", "host_bisnp_data[20]", "host_bisnp_data[21]", "host_bisnp_data[22]", "host_bisnp_data[23]", "host_bisnp_data[24]"]
reason = "bits below the line address, zero in the response, completion and BISnp formats"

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

# ring reads of STATUS, STRAY and PEAK through rst_n alone, ring_rst_n alone after CTRL.quiesce,
# and slice PEAK kept through ring_rst_n alone after 0 to 4 clearing writes
[[extra_bench]]
top = "dcoh_ring_reset_tb"
files = ["tests/bench/dcoh_ring_reset_tb.sv"]
plusargs = ["+test=clk_reset", "+test=ring_reset", "+test=release_parity", "+test=peak_ring_reset"]

# no input reaches a late wake of a waiting tracker entry
[[coverage.exclude]]
module = "dcoh_tracker"
text = ["late_wait_wake && late_wait_index"]
reason = "an entry starts to wait at S5 only on the back-invalidate queue entry that it allocates in that cycle, which owes no BIRsp yet, or on a flip request slot, which only a flip start releases, and a flip start occupies S5 itself, so no wait target is released in the cycle in which an entry starts to wait"

