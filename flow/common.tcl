# =============================================================================
# common.tcl : libraries, constraints and checkpoints for every stage
# =============================================================================

# A level other than scd names its own settings, which read scd's first
if {[info exists ::env(FLOW_CONFIG)]} {
    source $::env(FLOW_CONFIG)
} else {
    source flow/config.tcl
}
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
    if {[stage_number $name] >= [stage_number $::spare_stage]} {
        check_spares_kept $name
    }
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
    puts "saved $::flow_dir/$name.odb"
}

proc stage_number {name} {
    if {![regexp {^(\d+)_} $name -> number]} {
        error "stage $name has no number"
    }
    return $number
}

# A constraint that matches nothing or can't run stops the stage. The grade
# file comes first, since every constraints file takes clk's functional
# period from it.
proc read_constraints {sdc} {
    if {![file isfile $::grade_sdc]} {
        error "constraints: no grade file $::grade_sdc"
    }
    with_output_to_variable messages {
        read_sdc $::grade_sdc
        read_sdc $sdc
    }
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
        error "constraints: $sdc gave warnings"
    }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The spares inserted at placement, by cell, with the cluster count under the
# key clusters
proc read_spare_record {} {
    set path $::flow_dir/spares.txt
    if {![file isfile $path]} {
        error "spares: no record $path"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set record [dict create]
    foreach line $lines {
        if {![regexp {^(\S+) (\d+)$} $line -> key count]} {
            error "spares: unreadable line '$line' in $path"
        }
        dict set record $key $count
    }
    if {![dict exists $record clusters] || [dict size $record] < 2} {
        error "spares: $path holds no clusters or no cells"
    }
    return $record
}

proc count_spares {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

# A stage that lost a spare stops before it saves anything
proc check_spares_kept {stage} {
    set record [read_spare_record]
    set counts [count_spares]
    set found {}
    set lost {}
    dict for {cell expected} [dict remove $record clusters] {
        set count [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        lappend found "$cell $count"
        if {$count < $expected} {
            lappend lost "$cell $count of $expected"
        }
    }
    if {[llength $lost]} {
        error "spares: $stage lost spare cells: [join $lost {, }]"
    }
    puts "spares: $stage holds every spare of [dict get $record clusters] clusters: [join $found {, }]"
}

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------

# The SRAM inputs get a wider hold margin than the registers, because their
# hold times are large and move most between the corners. The extra
# uncertainty on the macro clock pins lasts for the repair in SCRIPT only.
proc with_macro_hold_margin {script} {
    set macro_clocks [macro_clock_pins]
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin - $::hold_margin}] $macro_clocks
    uplevel 1 $script
    set_clock_uncertainty -hold 0.05 $macro_clocks
}

proc repair_hold {} {
    with_macro_hold_margin {
        use_hook hold_repair
        repair_hold_to_margin $::hold_margin
    }
}

# Test capture times both domains on one clock, so hold between them is
# repaired under capture's constraints, after the functional repair, by
# repair_hold or by the REPAIR script given
proc repair_capture_hold {domain_margin {repair repair_hold}} {
    use_constraints $::mode_sdc(capture)

    # Same-edge hold between the domains may be repaired to a margin of its
    # own, which the integration notes give as the clock-pin skew allowed
    set domain_pins [domain_capture_pins]
    puts "capture hold: [llength $domain_pins] registers reached from the other domain"
    set_clock_uncertainty -hold [expr {0.05 + $domain_margin - $::hold_margin}] $domain_pins

    foreach step {before after} {
        if {$step eq "after"} {
            uplevel 1 $repair
        }
        puts [format "capture hold %s repair: wns %.3f ns slow, %.3f ns fast" $step \
            [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    }
    set_clock_uncertainty -hold 0.05 $domain_pins
    use_constraints $::flow_sdc
}

# The tree is followed from each port through buffers, inverters and clock
# gates to the cells that it clocks
proc clocked_cells {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::antenna_cell} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$master ne $::macro_cell && ![string match spare_* [$inst getName]]} {
                lappend cells [$inst getName]
            }
        }
    }
    return [lsort -unique $cells]
}

# The clock pins of the registers that the other domain's registers reach
# with less than a nanosecond of hold slack, in capture
proc domain_capture_pins {} {
    set pins {}
    foreach {from to} {pclk clk clk pclk} {
        foreach path [find_timing_paths -from [get_cells [clocked_cells $from]] \
            -to [get_cells [clocked_cells $to]] -path_delay min -slack_max 1.0 \
            -group_path_count 100000 -endpoint_path_count 1] {
            set cell [get_cells -of_objects [get_property $path endpoint]]
            lappend pins "[get_full_name $cell]/CLK"
        }
    }
    return [get_pins [lsort -unique $pins]]
}

# Deleting the clocks also deletes the port delays and exceptions that name
# them; the case analysis is taken off by hand
proc use_constraints {sdc} {
    delete_clock -all
    unset_case_analysis [get_ports {scan_en test_mode rst_n presetn}]
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Hold at every SRAM input but the clocks, at both corners, one row a pin;
# pins that no path reaches are listed as untimed
proc report_macro_hold {file} {
    set macro_inputs [get_pins -of_objects [get_cells -hier -filter "ref_name == $::macro_cell"] \
        -filter "direction == input && name !~ *_CLK"]
    set worst [dict create slow 1e9 fast 1e9]
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -to $macro_inputs \
                -group_path_count [llength $macro_inputs] -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            dict set slacks $pin $corner $slack
            if {$slack < [dict get $worst $corner]} {
                dict set worst $corner $slack
            }
        }
    }
    set table [open $file w]
    puts $table [format "%-40s %10s %10s" pin slow fast]
    foreach pin [lsort -dictionary [lmap pin $macro_inputs { get_full_name $pin }]] {
        set row [expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : {}}]
        set slow [expr {[dict exists $row slow] ? [format %.3f [dict get $row slow]] : "untimed"}]
        set fast [expr {[dict exists $row fast] ? [format %.3f [dict get $row fast]] : "untimed"}]
        puts $table [format "%-40s %10s %10s" $pin $slow $fast]
    }
    close $table
    puts [format "macro hold: %d of %d inputs timed, worst %.3f ns slow and %.3f ns fast" \
        [dict size $slacks] [llength $macro_inputs] [dict get $worst slow] [dict get $worst fast]]
}

proc write_summary {file} {
    set summary [open $file w]
    foreach corner {slow fast} {
        puts $summary [format "%-5s setup wns %8.3f tns %10.3f hold wns %8.3f tns %10.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $summary
    puts [read [open $file]]
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global route with the stage settings; returns the total overflow from the
# router's final table
proc route_globally {report} {
    set_routing_layers -signal $::route_layers -clock $::route_layers
    dict for {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    with_output_to_variable messages {
        global_route -allow_congestion -verbose -congestion_iterations $::congestion_rounds \
            -congestion_report_file $report
    }
    puts -nonewline $messages
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow]} {
        error "route: no overflow total in the router's report"
    }
    return $overflow
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Mean late arrival of the rising clock; pins that no clock reaches are left out
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "mean_arrival: no clock reaches the pins"
    }
    return [expr {$sum / $count}]
}

# Registers as the port budgets count them: clock gates and macros left out
proc register_clock_pins {clock} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::macro_cell} {
            lappend registers $pin
        }
    }
    return $registers
}

proc macro_lead {} {
    return [expr {[mean_arrival [register_clock_pins clk]] - [mean_arrival [get_pins [macro_clock_pins]]]}]
}

# Each macro's lead over the earliest register that captures its read data,
# one "macro lead" pair a macro
proc read_leads {} {
    set clock_pin [dict create]
    foreach pin [register_clock_pins clk] {
        dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set leads {}
    foreach macro [get_cells -hier -filter "ref_name == $::macro_cell"] {
        set name [get_full_name $macro]
        set readers {}
        foreach path [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
            set cell_name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            if {[dict exists $clock_pin $cell_name]} {
                lappend readers [dict get $clock_pin $cell_name]
            }
        }
        if {![llength $readers]} {
            error "read_leads: no register captures the read data of $name"
        }
        set earliest 1e9
        foreach pin $readers {
            set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        }
        lappend leads $name [expr {$earliest - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    }
    return $leads
}

# The clock gate in front of a register's clock pin
proc clock_gate_of {pin} {
    set block [ord::get_db_block]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc smallest_read_lead {} {
    return [tcl::mathfunc::min {*}[dict values [read_leads]]]
}

# How far pclk's registers are clocked ahead of clk's, on average
proc pclk_lead {} {
    return [expr {[mean_arrival [register_clock_pins clk]] - [mean_arrival [register_clock_pins pclk]]}]
}

# Takes a buffer out, its loads back onto its input net
proc drop_buffer {buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc macro_clock_pins {} {
    return [get_pins -of_objects [get_cells -hier -filter "ref_name == $::macro_cell"] -filter "name =~ *_CLK"]
}

# -----------------------------------------------------------------------------
# Hooks
# -----------------------------------------------------------------------------

# Steps that only the layout tool's own commands do well stand in FLOW_HOOKS;
# a stage that needs one stops if it is missing
proc use_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || ![file isfile $::env(FLOW_HOOKS)/$name.tcl]} {
        error "hook $name: no $name.tcl in FLOW_HOOKS"
    }
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
}

# Extraction of the routed wires for the timer
proc extract_wires {} {
    use_hook extraction
    extract_for_timing $::rcx_rules
}

# -----------------------------------------------------------------------------
# Input antenna diodes
# -----------------------------------------------------------------------------

proc port_diode_name {port} {
    return "port_diode_[regsub -all {[^A-Za-z0-9]} $port _]"
}

# Each input's diode, found by its name, on the port's own net; returns the
# diodes that stood elsewhere, after moving them back when asked
proc port_diodes_home {move} {
    set block [ord::get_db_block]
    set strays {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set diode [$block findInst [port_diode_name [$bterm getName]]]
        if {$diode eq "NULL"} {
            error "input [$bterm getName] has no antenna diode"
        }
        set iterm [$diode findITerm A]
        if {[$iterm getNet] ne [$bterm getNet]} {
            lappend strays [$diode getName]
            if {$move} {
                $diode setDoNotTouch 0
                $iterm disconnect
                $iterm connect [$bterm getNet]
                $diode setDoNotTouch 1
            }
        }
    }
    return $strays
}
