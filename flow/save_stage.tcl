read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
}
