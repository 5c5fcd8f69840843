# =============================================================================
# stitch.tcl : scan chains by location, eight in clk and one in pclk
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [lmap {plain scan} $scan_flops { set scan }]

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
            sg13g2_buf_*   { set iterm [$inst findITerm A] }
            default        { return "" }
        }
    }
}

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "stitch: [$inst getName] is clocked from '$clock', not clk or pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# A chain may not end on a synchronizer's first stage, nor share its last
# flop's output with a functional port
proc fit_to_end {inst} {
    if {[string match *first_stage* [$inst getName]]} {
        return 0
    }
    set q_net [[$inst findITerm Q] getNet]
    return [expr {[llength [$q_net getBTerms]] == 0 && [fit_to_start $inst]}]
}

# The registers that a level's tree clocks late on purpose take neither end
# of a chain, since the scan pins' registers are held to the port skew bound
proc fit_to_start {inst} {
    if {![info exists ::chain_end_exclude]} {
        return 1
    }
    foreach pattern $::chain_end_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

# Cuts the flops into vertical stripes of equal count; each chain runs up the
# west half of its stripe and back down the east half, so it starts and ends
# near the scan pins on the south edge
proc order_chains {entries count} {
    set entries [lsort -integer -index 0 $entries]
    set total [llength $entries]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $entries $first $last]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set order [lmap entry [concat $up $down] { lindex $entry 2 }]

        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && ![fit_to_end [lindex $order $end]]} {
            incr end -1
        }
        if {$end < 0} {
            error "stitch: chain $chain has no flop that may end it"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        set start 0
        while {$start < [llength $order] - 1 && ![fit_to_start [lindex $order $start]]} {
            incr start
        }
        if {$start == [llength $order] - 1} {
            error "stitch: chain $chain has no flop that may start it"
        }
        set order [concat [list [lindex $order $start]] [lreplace $order $start $start]]
        lappend chains $order
    }
    return $chains
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low: the tie cell goes and the last flop
# drives the port
proc drive_port {name index q_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            } else {
                error "stitch: $name is driven by [$inst getName]"
            }
        }
        if {[llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }

    # The port reads the chain only while scan_en is high, so in functional
    # mode it stays low as the RTL ties it
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$index]
    [$gate findITerm A] connect $q_net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm X] connect $out_net
    $bterm connect $out_net

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

set chain_file [open $flow_dir/scan_chains.txt w]
foreach clock {clk pclk} {
    set port $scan_first_port($clock)
    foreach chain [order_chains [dict get $flops $clock] $scan_chains($clock)] {
        set previous [port_net "scan_in\[$port\]"]
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        drive_port "scan_out\[$port\]" $port $previous
        puts $chain_file "chain $port $clock [llength $chain] [join [lmap inst $chain { $inst getName }] " "]"
        puts "stitch: chain $port on $clock, [llength $chain] flops"
        incr port
    }
}
close $chain_file
