# The flow reads this file alone, at the functional period and with scan_en free. The
# mode files set the period and the held test controls first.
if {![info exists clk_period]} { set clk_period 1000 }
if {![info exists held]} { set held {scan_mode 0} }

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clk and ring_clk are asynchronous. Every crossing samples held data behind a toggle
# synchronizer, so its data paths are bounded by one clk period and have no hold check.
# In the shift mode that period is 10 ns, which also bounds scan_en at the ring_clk flops.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_mode is static and held by case analysis in every mode, the flow's included
set_case_analysis [dict get $held scan_mode] [get_ports scan_mode] ;# test mode fixed for the whole mode
if {[dict exists $held scan_en]} {
  # scan_en is held as well in the functional mode, where no chain shifts
  set_case_analysis [dict get $held scan_en] [get_ports scan_en] ;# no chain shifts in this mode
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# The layout flow repairs the engine's data ports with a margin on both checks, which it
# sets here once the tree is built. Sign-off reads the budgets without it.
if {![info exists port_margin]} { set port_margin {setup 0 hold 0} }
set late [dict get $port_margin setup]
set early [expr {-[dict get $port_margin hold]}]

# host link, left edge
set_input_delay {*}$core -max [expr {470 + $late}] [get_ports {host_req_valid host_req_data* host_rsp_ready host_bisnp_ready host_birsp_valid host_birsp_data*}]
set_input_delay {*}$core -min $early [get_ports {host_req_valid host_req_data* host_rsp_ready host_bisnp_ready host_birsp_valid host_birsp_data*}]
set_output_delay {*}$core -max [expr {470 + $late}] [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_bisnp_valid host_bisnp_data* host_birsp_ready}]
set_output_delay {*}$core -min $early [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_bisnp_valid host_bisnp_data* host_birsp_ready}]

# device fabric, top edge
set_input_delay {*}$core -max [expr {640 + $late}] [get_ports {dev_req_valid dev_req_data* dev_cpl_ready}]
set_input_delay {*}$core -min $early [get_ports {dev_req_valid dev_req_data* dev_cpl_ready}]
set_output_delay {*}$core -max [expr {640 + $late}] [get_ports {dev_req_ready dev_cpl_valid dev_cpl_data*}]
set_output_delay {*}$core -min $early [get_ports {dev_req_ready dev_cpl_valid dev_cpl_data*}]

# memory ports, bottom edge
set_input_delay {*}$core -max [expr {530 + $late}] [get_ports {mem0_req_ready mem1_req_ready}]
set_input_delay {*}$core -min $early [get_ports {mem0_req_ready mem1_req_ready}]
set_output_delay {*}$core -max [expr {530 + $late}] [get_ports {mem0_req_valid mem0_req_data* mem1_req_valid mem1_req_data*}]
set_output_delay {*}$core -min $early [get_ports {mem0_req_valid mem0_req_data* mem1_req_valid mem1_req_data*}]

# scan enable, with the budget of the host link beside it
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Chains leave a level through a lockup latch that opens on the falling edge, so scan data
# has half a period between levels and the outside part gets 40% of that half.
set scan_outside [expr {0.4 * $clk_period / 2}]
set_input_delay {*}$core -clock_fall -max $scan_outside [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -clock_fall -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max $scan_outside [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# register ring, 40% of its period outside
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# the ring_clk chain, with the same half-period rule
set_input_delay {*}$ring -clock_fall -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -clock_fall -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# rst_n and ring_rst_n are asynchronous and reach the spine's reset synchronizers and each
# slice's own. Each is bounded by one period of its own clock and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]

# A slice's view counts the scan bypass of its reset synchronizers into the setup time of
# its rst_n pin. The slices stand up to 700 um from the port, so their pins get two periods.
# The bounds name the port as well, since they must win over the port's own.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -to [get_pins u_slice*/rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n] -to [get_pins u_slice*/rst_n]
set_max_delay -ignore_clock_latency 10000 -to [get_pins u_slice*/ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# While scan_mode is 0, the resets reach the spine's logic only through the synchronizers,
# and scan_mode holds off the bypass term that reads the port. The path left runs through
# the synchronizers' asynchronous clear, whose assertion may come at any time by design,
# so it is false in that case. The slices' own reset pins keep their bounds.
if {[dict exists $held scan_mode] && [dict get $held scan_mode] == 0} {
  set spine_data [lmap pin [all_registers -data_pins] {
    expr {[regexp {^u_slice\d+/(ring_)?rst_n$} [get_full_name $pin]] ? [continue] : $pin}
  }]
  set_false_path -from [get_ports {rst_n ring_rst_n}] -to $spine_data
}

# The flow leaves scan_en free to repair hold on the shift paths. It changes only
# between shift cycles of 10 ns, so at the functional period it has no setup check.
if {![dict exists $held scan_en] && $clk_period < 10000} {
  set_false_path -setup -from [get_ports scan_en]
}

# The chains run through the slices in the order of their numbers, so the hop from
# slice 3 to slice 4 crosses the die, and each chain leaves through the spine's lockup
# latch, half a period after the edge. These paths carry scan data only at the shift
# period, and at the functional period they keep their hold checks alone.
if {$clk_period < 10000} {
  set_false_path -setup -to [get_pins {u_slice4/scan_in*}]
  set_false_path -setup -to [get_ports scan_out*]
}

# The chains enter u_slice0 from the scan inputs. In the functional mode scan_en is 0, so
# each slice's first scan flop takes its D and not this data, which the flat run shows by
# case analysis. The slice's timing view has no scan_en condition on the arc, so the path
# is set false for setup at the functional period here.
if {[dict exists $held scan_en] && [dict get $held scan_en] == 0} {
  set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    -to [get_pins {u_slice0/scan_in*}]
}
