# =============================================================================
# common.tcl : libraries, constraints and checkpoints for every stage
# =============================================================================

source flow/config.tcl
source $::env(TECH_DIR)/libraries.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

proc read_libraries {corners} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_wire_values {} {
    dict for {layer values} $::layer_rc {
        set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc open_stage {name corners} {
    read_libraries $corners
    read_db $::flow_dir/$name.odb
    set_wire_values
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
    puts "saved $::flow_dir/$name.odb"
}

# A constraint that matches nothing or can't run stops the stage
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
        error "constraints: $sdc gave warnings"
    }
}
