# =============================================================================
# signoff_timing.tcl : a layout opened for timing at one corner
# =============================================================================

# Opens the final database at one corner with SPEF and SDC; a parasitics file
# that is missing or draws a warning stops the caller NAME
proc open_signoff_timing {name corner spef sdc} {
    if {$spef eq "" || ![file isfile $spef]} {
        error "$name: no parasitics file '$spef'"
    }
    open_stage final [list $corner]
    set ::clock_tree_built 1

    # The parasitics come before the constraints, because the port budgets
    # pick their reference register by timing as the constraints are read
    with_output_to_variable messages {
        read_spef $spef
    }
    read_constraints $sdc
    set_propagated_clock [all_clocks]

    stop_on_warnings $name $messages $spef
}

# Nets without parasitics are only warned of at the first timing update, so
# the update runs here, and a warning of it or of MESSAGES stops the caller
proc stop_on_warnings {name messages what} {
    with_output_to_variable update_messages {
        worst_slack -max
    }
    append messages $update_messages
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
        error "$name: $what gave warnings"
    }
}

# Opens the database of a flow stage at one corner with SDC on estimated
# parasitics: from the global routes kept in the database, else from the
# stage's guide file, else from the placement. Returns the words that say
# which ("estimated from ..."), for the report's header. Warnings of the
# estimates or of the first timing update stop the caller NAME; those of
# reading a guide file are passed on in the words returned.
proc open_stage_timing {name stage corner sdc} {
    set odb $::flow_dir/$stage.odb
    if {![file isfile $odb]} {
        error "$name: no database $odb"
    }
    open_stage $stage [list $corner]
    set block [ord::get_db_block]

    # The clock entry buffers come with the trees
    set entry [lindex $::clock_ports 0]_entry
    set ::clock_tree_built [expr {[$block findInst $entry] ne "NULL"}]

    set guide $::flow_dir/$stage.guide
    lassign [count_routed_nets $block] routed wired
    set guide_messages ""
    if {$routed == 0 && [file isfile $guide]} {
        with_output_to_variable guide_messages {
            read_guides $guide
        }
        puts -nonewline $guide_messages
        lassign [count_routed_nets $block] routed wired
        if {$routed == 0} {
            error "$name: $guide gave no route to any net"
        }
        set source "estimated from the global routes read from $guide"
    } elseif {$routed > 0} {
        set source "estimated from the global routes kept in $odb"
    } else {
        set source "ESTIMATED FROM THE PLACEMENT ALONE: $odb keeps no global route and there is no $guide"
    }

    with_output_to_variable messages {
        if {$routed > 0} {
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    read_constraints $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    stop_on_warnings $name $messages "the estimates of $stage"

    if {$routed > 0} {
        append source ", $routed of $wired nets of two or more pins routed"
    }
    if {!$::clock_tree_built} {
        append source "; no clock tree yet ($entry missing), clocks ideal"
    }
    set codes [lmap {- code} [regexp -all -inline {\[WARNING ([A-Z]+-[0-9]+)\]} $guide_messages] { set code }]
    if {[llength $codes]} {
        append source "; read_guides warned [join $codes {, }]"
    }
    return $source
}

# Signal and clock nets of two or more pins with a global route, and all such
# nets
proc count_routed_nets {block} {
    set routed 0
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr wired
        if {[llength [$net getGuides]] > 0} {
            incr routed
        }
    }
    return [list $routed $wired]
}
