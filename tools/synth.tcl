# gatesyn tools/synth.tcl TOP OUT_DIR SDC [-blackbox MODULE] SOURCES..
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set boxes {}
if {[lindex $sources 0] eq "-blackbox"} {
  set boxes [list -blackbox [lindex $sources 1]]
  set sources [lrange $sources 2 end]
}
file mkdir $out
set_thread_count 8

# libraries, slow corner, all three Vt; the SRAMs last, since the first file sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]

# DFFHQx4 has Q and no scan twin; the plain flops keep QN so that SDFH can replace them.
# Clock gates are ICGx1 at RVT only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# registers as written, for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top $top -ignore_assertions {*}$boxes $sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt

# counts by kind and threshold voltage
set counts [dict create cells 0 flops 0 LVT 0 RVT 0 SLVT 0 gates 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
  dict incr counts cells
  dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { dict incr counts flops }
  if {[regexp {^ICG} $master]} { dict incr counts gates }
}
set report [open $out/counts.txt w]
dict for {name value} $counts { puts $report "$name $value" }
close $report
