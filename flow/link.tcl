# =============================================================================
# link.tcl : link a netlist against the library list
# =============================================================================

source $::env(TECH_DIR)/libraries.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get $liberty slow] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

foreach inst [[ord::get_db_block] getInsts] {
    puts "linked [$inst getName] [[$inst getMaster] getName]"
}
