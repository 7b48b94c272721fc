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

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# scan_mode is static and held by case analysis in every mode, the flow's included
set_case_analysis [dict get $held scan_mode] [get_ports scan_mode] ;# test mode fixed for the whole mode
if {[dict exists $held scan_en]} {
  # scan_en is held as well in the functional mode, where no chain shifts
  set_case_analysis [dict get $held scan_en] [get_ports scan_en] ;# no chain shifts in this mode
}

# Drive and load. The slice's timing views leave the drivers out, since the top level
# times its own cells at the slice pins.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every clk port is registered next to its pin, and the outside part of each path gets
# 40% of the period, or the spine's part of it where that is longer (Physical design,
# section Slice budgets). The spine launches slice inputs late and captures slice outputs
# early, which gives the inputs their 30 ps of hold budget.
set spine_part {
  hreq_valid 680 hreq_data 740 dreq_valid 660 dreq_data 690 hreq_credit 560 dreq_credit 570
  flip_cmd_valid 670 flip_cmd_data 740 flip_req_ready 490
  flip_req_valid 570 flip_req_data 620 flip_done_valid 510 flip_done_data 570
  birsp_valid 460 birsp_data 530 bisnp_ready 410 bisnp_valid 530 bisnp_data 650
  ord_ready 400 rsp_ready 410 ord_valid 610 ord_data 570 rsp_valid 590 rsp_data 670 fatal 600
}
set inside_hold 30
if {![info exists spine_budgets]} { set spine_budgets 1 }
dict for {interface part} $spine_part {
  set outside [expr {$spine_budgets ? max(0.4 * $clk_period, $part) : 0.4 * $clk_period}]
  set ports [get_ports $interface*]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay {*}$core -max $outside $ports
    set_input_delay {*}$core -min $inside_hold $ports
  } else {
    set_output_delay {*}$core -max $outside $ports
    set_output_delay {*}$core -min 0 $ports
  }
}

# The slice number is tied at the top level, so its outside part is a tie cell alone.
set_input_delay {*}$core -max 100 [get_ports slice_id*]
set_input_delay {*}$core -min 0 [get_ports slice_id*]

# scan enable
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -min $inside_hold [get_ports scan_en]

# Chains leave a level through a lockup latch that opens on the falling edge, so scan data
# has half a period between levels and the outside part gets 40% of that half.
set scan_outside [expr {0.4 * $clk_period / 2}]
set_input_delay {*}$core -clock_fall -max $scan_outside [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -clock_fall -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max $scan_outside [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# the ring_clk chain, with the same half-period rule
set_input_delay {*}$ring -clock_fall -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -clock_fall -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# rst_n and ring_rst_n are asynchronous. Each is bounded by one period of its own clock
# and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# While scan_mode is 0, the resets reach the logic only through the synchronizers, and
# scan_mode holds off the bypass term that reads the port. The path left runs through
# the synchronizers' asynchronous clear, whose assertion may come at any time by design,
# so it is false in that case.
if {[dict exists $held scan_mode] && [dict get $held scan_mode] == 0} {
  set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_registers -data_pins]
}

# The flow leaves scan_en free to repair hold on the shift paths. It changes only
# between shift cycles of 10 ns, so at the functional period it has no setup check.
if {![dict exists $held scan_en] && $clk_period < 10000} {
  set_false_path -setup -from [get_ports scan_en]
}
