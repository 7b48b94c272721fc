create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# the two clocks are unrelated, as in the engine
set_clock_groups -asynchronous -group clk -group ring_clk

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# inputs arrive with the tree's latency, so that only the skewed slice misses hold
set_input_delay -clock clk 500 [get_ports {data_in rst_n scan_in}]
set_output_delay -clock clk 100 [get_ports data_out]
# a ready that the outside needs 2.3 ns ahead of the edge, which two cycles cannot give
set_output_delay -clock clk 2300 [get_ports host_req_ready]
set_input_delay -clock ring_clk 100 [get_ports {ring_in ring_rst_n}]
set_output_delay -clock ring_clk 100 [get_ports ring_out]
