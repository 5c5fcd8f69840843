# =============================================================================
# stage_netlist.tcl : Verilog netlist of one stage's database
# =============================================================================

source flow/common.tcl

open_stage $::env(STAGE) typical
write_verilog $::env(NETLIST)
