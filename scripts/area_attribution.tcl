# =============================================================================
# area_attribution.tcl : standard-cell area by stage and repair, cell by cell
# =============================================================================

# Usage, in the layout tool, one session a step:
#   STEP=dump DB=X.odb OUT=X.cells         every instance of one database
#   STEP=attribute DUMPS=DIR OUT=DIR       the stages of both releases, cell by
#       cell, from DIR/RELEASE.STAGE.cells and the stage logs in LOGS_RELEASE
#
# Cell area is the area of every standard cell, antenna diodes included, and
# of no fill cell and no macro: report_design_area's area less the macros and
# the fill. Areas are summed in square database units and printed in um2.
source flow/common.tcl

set step $::env(STEP)

# SDC_DIR takes the constraints of a commit, kept apart from a working tree
# that may change while the steps run
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set flow_sdc $::env(SDC_DIR)/scd_flow.sdc
    foreach mode {func shift capture} {
        set mode_sdc($mode) $::env(SDC_DIR)/scd_$mode.sdc
    }
}

# -----------------------------------------------------------------------------
# Dump: one row an instance, area from the master's outline in database units
# -----------------------------------------------------------------------------

# The master of the cell that drives a buffer's input, - for other cells; a
# buffer behind a tie cell is told by it
proc input_driver {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return -
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return none
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
}

proc dump_cells {db out} {
    read_libraries {slow}
    read_db $db
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $out w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $channel [join [list [$inst getName] [$master getName] [$master getType] \
            [expr {wide([$master getWidth]) * [$master getHeight]}] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
            [$inst getPlacementStatus] [input_driver $inst]] \t]
    }
    close $channel
    puts "dump: [llength [$block getInsts]] instances of $db, $dbu units a micron"
}

if {$step eq "dump"} {
    dump_cells $::env(DB) $::env(OUT)
}

# -----------------------------------------------------------------------------
# Attribution
# -----------------------------------------------------------------------------

set stages {3_pdn 4_place 5_repair 6_detail 7_cts 8_timing 9_groute 10_route 11_eco final}

proc is_fill {master} {
    return [string match sg13g2_fill_* $master]
}

# {name {master area driver}} of the standard cells of one dump, fill and
# macros left out
proc read_cells {path} {
    if {![file isfile $path]} {
        error "attribution: no dump $path"
    }
    set channel [open $path]
    set cells [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master type area x y status driver
        if {$type eq "BLOCK" || [is_fill $master]} {
            continue
        }
        dict set cells $name [list $master $area $driver]
    }
    close $channel
    return $cells
}

# The hold buffers that a stage's log reports, in order, each count with its
# kind: after the capture constraints are read they are capture's; before,
# the last count is the hold repair's and earlier ones the setup repair's,
# which also mends hold where it took setup slack
proc hold_counts {log} {
    if {![file isfile $log]} {
        error "attribution: no log $log"
    }
    set channel [open $log]
    set flow {}
    set capture {}
    foreach line [split [read $channel] \n] {
        if {[regexp {scd_capture\.sdc} $line]} {
            set in_capture 1
        }
        if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
            if {[info exists in_capture]} {
                lappend capture $count hold_capture
            } else {
                lappend flow $count hold_setup
            }
        }
    }
    close $channel
    if {[llength $flow]} {
        lset flow end hold_flow
    }
    return [concat $flow $capture]
}

proc counter {name} {
    regexp {(\d+)$} $name -> number
    return [scan $number %d]
}

# Kind of a cell that a stage inserted, by its name; hold buffers are split
# by the constraint set afterwards
proc added_kind {stage name master} {
    if {$stage eq "3_pdn"} {
        return netlist
    }
    switch -regexp -- $name {
        {^(input|output)\d+$} - {^port_diode_} - {^p?clk_entry$} { return port }
        {^spare_} { return spare }
        {^scan_out_gate_} { return scan_out }
        {^(clkbuf|clkload)} - {^clk_macro_} - {^pclk_delay} { return clock }
        {^hold\d+$} { return hold }
        {^ANTENNA_} { return antenna }
        {^(fanout|load_slew|max_cap|wire)\d+$} { return electrical }
        {^(rebuffer|split|remap|clone)\d+$} {
            # Placement's own repair buffers for slew, load and fanout
            return [expr {$stage eq "4_place" ? "electrical" : "setup"}]
        }
    }
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
        return tie
    }
    error "attribution: no kind for $name ($master) inserted at $stage"
}

# Kind of the step that removed or resized a cell at a stage
proc stage_kind {stage name driver} {
    if {$driver in {sg13g2_tiehi sg13g2_tielo}} {
        return tie
    }
    switch -- $stage {
        4_place { return electrical }
        5_repair - 8_timing { return setup }
        7_cts { return clock }
        9_groute { return hold_both }
        10_route { return antenna }
        11_eco { return [expr {[string match clk_macro_* $name] ? "clock" : "hold_flow"}] }
    }
    error "attribution: no step at $stage changes cells ($name)"
}

proc um2 {units} {
    return [format %.2f [expr {double($units) / 1e6}]]
}

# Every cell of one release: its events, and sums by stage and kind that add
# up to the final area exactly
proc attribute_release {release dumps logs csv} {
    set prev {}
    set sums [dict create]
    set rows [dict create]
    set total 0
    foreach stage $::stages {
        set cells [read_cells $dumps/$release.$stage.cells]
        set area [tcl::mathop::+ 0 {*}[lmap {name value} $cells { lindex $value 1 }]]
        if {$stage eq "3_pdn"} {
            set base $area
        }
        set added {}
        dict for {name value} $cells {
            lassign $value master cell_area
            if {![dict exists $prev $name]} {
                lappend added $name
                continue
            }
            set before [dict get $prev $name]
            if {[lindex $before 0] ne $master} {
                set kind [stage_kind $stage $name -]
                set delta [expr {$cell_area - [lindex $before 1]}]
                dict incr sums "$stage $kind resized" $delta
                dict incr sums "$stage $kind resized_count"
                dict lappend rows $name "$stage:[lindex $before 0]>$master:[um2 $delta]"
                dict set kind_of_resize $name $kind
            }
        }
        # Hold buffers of the stage by counter, split by the log's counts
        set holds [lsort -integer -index 1 [lmap name $added {
            if {![regexp {^hold\d+$} $name]} continue
            list $name [counter $name]
        }]]
        if {$stage ne "3_pdn" && $stage ne "final"} {
            set counts [hold_counts $logs/$stage.log]
        } else {
            set counts {}
        }
        set inserted [tcl::mathop::+ 0 {*}[lmap {count set} $counts { set count }]]
        if {$inserted != [llength $holds]} {
            error "attribution: $release $stage inserted [llength $holds] hold buffers, its log says $counts"
        }
        set hold_kind [dict create]
        set index 0
        foreach {count set} $counts {
            foreach pair [lrange $holds $index [expr {$index + $count - 1}]] {
                dict set hold_kind [lindex $pair 0] $set
            }
            incr index $count
        }
        foreach name $added {
            lassign [dict get $cells $name] master cell_area
            set kind [added_kind $stage $name $master]
            if {$kind eq "hold"} {
                set kind [dict get $hold_kind $name]
            }
            dict incr sums "$stage $kind added" $cell_area
            dict incr sums "$stage $kind added_count"
            dict set origin $name [list $stage $kind $master $cell_area]
        }
        dict for {name value} $prev {
            if {![dict exists $cells $name]} {
                lassign $value master cell_area driver
                set kind [stage_kind $stage $name $driver]
                dict incr sums "$stage $kind removed" [expr {-$cell_area}]
                dict incr sums "$stage $kind removed_count"
                dict set removed $name [list $stage $kind $master $cell_area]
            }
        }
        set prev $cells
        set final_area $area
    }
    # The cell rows, the removed ones too
    set channel [open $csv w]
    puts $channel "release,instance,status,final_master,final_area_um2,stage_inserted,kind,inserted_master,inserted_area_um2,changes"
    dict for {name value} $prev {
        lassign $value master cell_area
        lassign [dict get $origin $name] stage kind first first_area
        set changes [expr {[dict exists $rows $name] ? [join [dict get $rows $name] ";"] : ""}]
        puts $channel [join [list $release $name final $master [um2 $cell_area] $stage $kind $first [um2 $first_area] $changes] ,]
    }
    dict for {name value} $removed {
        lassign $value stage kind master cell_area
        lassign [dict get $origin $name] first_stage first_kind first first_area
        set changes [expr {[dict exists $rows $name] ? [join [dict get $rows $name] ";"] : ""}]
        puts $channel [join [list $release $name "removed at $stage by $kind" - 0.00 $first_stage $first_kind \
            $first [um2 $first_area] $changes] ,]
    }
    close $channel
    # The sums must give the final area
    set net 0
    dict for {key value} $sums {
        if {[lindex $key 2] in {added removed resized}} {
            set net [expr {$net + $value}]
        }
    }
    if {$net != $final_area} {
        error "attribution: $release sums to [um2 $net] um2, the final database holds [um2 $final_area] um2"
    }
    puts "attribution: $release final cell area [um2 $final_area] um2, [dict size $prev] cells, base [um2 $base] um2"
    return [list $final_area $sums]
}

set kinds {netlist port spare scan_out tie electrical setup clock hold_setup hold_flow hold_capture hold_both antenna}
set kind_title {
    netlist      "netlist before placement"
    port         "port buffers and input diodes"
    spare        "spare cells"
    scan_out     "scan-out gates"
    tie          "tie cells and the buffers behind them"
    electrical   "electrical repair (slew, load, fanout)"
    setup        "setup repair (buffers, rebuilt logic, sizes)"
    clock        "clock tree"
    hold_setup   "hold buffers of the setup repair"
    hold_flow    "hold repair under the flow SDC"
    hold_capture "hold repair under capture"
    hold_both    "sizes of the hold repairs at global route"
    antenna      "antenna diodes of the router"
}

proc stage_table {channel release sums} {
    puts $channel "$release: area by stage and kind (um2; added, removed, resized, net)"
    puts $channel [format "%-9s %-13s %7s %11s %7s %11s %7s %11s %11s" stage kind added area removed area resized area net]
    set grand 0
    foreach stage $::stages {
        foreach kind $::kinds {
            set values {}
            set net 0
            foreach what {added removed resized} {
                set count [expr {[dict exists $sums "$stage $kind ${what}_count"] ? [dict get $sums "$stage $kind ${what}_count"] : 0}]
                set area [expr {[dict exists $sums "$stage $kind $what"] ? [dict get $sums "$stage $kind $what"] : 0}]
                lappend values $count [um2 $area]
                set net [expr {$net + $area}]
            }
            if {[lsearch -glob [dict keys $sums] "$stage $kind *"] < 0} {
                continue
            }
            set grand [expr {$grand + $net}]
            puts $channel [format "%-9s %-13s %7d %11s %7d %11s %7d %11s %11s" $stage $kind {*}$values [um2 $net]]
        }
    }
    puts $channel [format "%-9s %-13s %67s" total "" [um2 $grand]]
    puts $channel ""
}

proc net_by {sums filter} {
    set net 0
    dict for {key value} $sums {
        lassign $key stage kind what
        if {$what in {added removed resized} && [{*}$filter $stage $kind]} {
            set net [expr {$net + $value}]
        }
    }
    return $net
}

if {$step eq "attribute"} {
    set dumps $::env(DUMPS)
    set out $::env(OUT)
    file mkdir $out
    lassign [attribute_release new $dumps $::env(LOGS_NEW) $out/area_cells_new.csv] new_area new_sums
    lassign [attribute_release base $dumps $::env(LOGS_BASE) $out/area_cells_base.csv] base_area base_sums

    # The layout of the metal-only change must hold the same cells
    set same "not compared"
    if {[info exists ::env(CHANGE_DUMP)]} {
        set change [read_cells $::env(CHANGE_DUMP)]
        set base_final [read_cells $dumps/new.final.cells]
        set differ 0
        dict for {name value} $base_final {
            if {![dict exists $change $name] || [lindex [dict get $change $name] 0] ne [lindex $value 0]} {
                incr differ
            }
        }
        if {$differ || [dict size $change] != [dict size $base_final]} {
            error "attribution: the change's layout differs from the final database in $differ cells"
        }
        set same "the same [dict size $change] cells and masters"
    }
    set channel [open $out/area_attribution.txt w]
    puts $channel "change layout against the new final database: $same"
    puts $channel "cell area: standard cells and antenna diodes, no fill, no macro"
    puts $channel "new [um2 $new_area] um2, base [um2 $base_area] um2, difference [um2 [expr {$new_area - $base_area}]] um2"
    puts $channel ""
    stage_table $channel new $new_sums
    stage_table $channel base $base_sums

    # The difference by kind and by stage and kind
    puts $channel "difference new - base by kind (um2)"
    puts $channel [format "%-13s %12s %12s %12s  %s" kind base new difference title]
    set check 0
    foreach kind $kinds {
        set filter [list apply {{kind stage k} { expr {$k eq $kind} }} $kind]
        set b [net_by $base_sums $filter]
        set n [net_by $new_sums $filter]
        if {$b == 0 && $n == 0} {
            continue
        }
        set check [expr {$check + $n - $b}]
        puts $channel [format "%-13s %12s %12s %12s  %s" $kind [um2 $b] [um2 $n] [um2 [expr {$n - $b}]] [dict get $kind_title $kind]]
    }
    puts $channel [format "%-13s %12s %12s %12s" total [um2 $base_area] [um2 $new_area] [um2 $check]]
    if {$check != $new_area - $base_area} {
        error "attribution: the differences add up to [um2 $check] um2, not [um2 [expr {$new_area - $base_area}]] um2"
    }
    puts $channel ""
    puts $channel "difference new - base by stage and kind (um2), rows that differ"
    puts $channel [format "%-9s %-13s %12s %12s %12s" stage kind base new difference]
    foreach stage $stages {
        foreach kind $kinds {
            set filter [list apply {{s kind stage k} { expr {$k eq $kind && $stage eq $s} }} $stage $kind]
            set b [net_by $base_sums $filter]
            set n [net_by $new_sums $filter]
            if {$b != $n} {
                puts $channel [format "%-9s %-13s %12s %12s %12s" $stage $kind [um2 $b] [um2 $n] [um2 [expr {$n - $b}]]]
            }
        }
    }
    close $channel
    puts [read [open $out/area_attribution.txt]]
}

# -----------------------------------------------------------------------------
# Hold buffers of the final layout: the endpoints each serves, and their hold
# slack with and without every hold buffer, on placement estimates
# -----------------------------------------------------------------------------

# Usage: STEP=hold DB=final.odb MODE=func CORNER=fast CELLS=area_cells_new.csv
#        OUT=DIR; then STEP=hold_table OUT=DIR CELLS=area_cells_new.csv

proc sequential {master} {
    return [expr {$master eq $::macro_cell || [regexp {^sg13g2_(s?dfr|dlh|dll|s?lgcp)} $master]}]
}

# Timing endpoints that a cell's output reaches through combinational cells,
# as pin names; output ports by their names
proc cone_endpoints {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen [dict create]
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found [$bterm getName] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {$master eq $::antenna_cell} continue
            if {[sequential $master]} {
                dict set found "[$load getName]/[[$iterm getMTerm] getName]" 1
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

proc endpoint_class {endpoint} {
    if {[string first / $endpoint] < 0} {
        return output_port
    }
    set inst [[ord::get_db_block] findInst [file dirname $endpoint]]
    set pin [file tail $endpoint]
    set master [[$inst getMaster] getName]
    if {$master eq $::macro_cell} { return sram_input }
    if {[regexp {lgcp} $master]} { return clock_gate_enable }
    switch -- $pin {
        D { return register_d }
        SCD { return scan_si }
        SCE { return scan_enable }
        RESET_B { return reset_removal }
    }
    return "other_$pin"
}

# Registers by the clock port whose tree reaches them, as in the domain report
proc clock_domains {} {
    set domain [dict create]
    foreach port {clk pclk} {
        foreach name [clocked_cells $port] {
            dict set domain [string map {\\ {}} $name] $port
        }
    }
    return $domain
}

# The rows of the cell table of one release that stand in the final database
proc read_cell_rows {csv} {
    set channel [open $csv]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields 2] eq "final"} {
            lappend rows $fields
        }
    }
    close $channel
    return $rows
}

# Worst min or max path to each pin: {pin {slack startpoint}}
proc worst_by_endpoint {pins delay} {
    set result [dict create]
    set objects {}
    set asked [dict create]
    foreach pin $pins {
        if {[string first / $pin] < 0} {
            set object [get_ports $pin]
        } else {
            set object [get_pins $pin]
        }
        if {[llength $object] != 1} {
            error "attribution: no single pin $pin"
        }
        lappend objects $object
        # The timer names a pin without the netlist's escapes
        dict set asked [get_full_name $object] $pin
    }
    foreach path [find_timing_paths -path_delay $delay -to $objects -group_path_count [llength $pins] \
            -endpoint_path_count 1] {
        set pin [dict get $asked [get_full_name [get_property $path endpoint]]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        # Each path group gives its own worst path; the least slack is kept
        if {![dict exists $result $pin] || $slack < [lindex [dict get $result $pin] 0]} {
            dict set result $pin [list $slack $start]
        }
    }
    return $result
}

# A buffer out of its net: the side without a port takes the other's pins
proc take_out_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} {
        error "hold: [$inst getName] joins two ports"
    }
    if {[llength [$output getBTerms]]} {
        set keep $output
        set drop $input
    } else {
        set keep $input
        set drop $output
    }
    # Port buffers are dont_touch; this session saves nothing
    foreach iterm [$drop getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set touch [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $keep
            $load setDoNotTouch $touch
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $drop
}

proc open_final {db corner} {
    read_libraries [list $corner]
    read_db $db
    set_wire_values
    set ::clock_tree_built 1
}

if {$step eq "hold"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set out $::env(OUT)
    file mkdir $out
    open_final $::env(DB) $corner
    set block [ord::get_db_block]
    estimate_parasitics -placement
    read_constraints $mode_sdc($mode)
    set_propagated_clock [all_clocks]

    set holds {}
    foreach row [read_cell_rows $::env(CELLS)] {
        if {[string match hold_* [lindex $row 6]]} {
            lappend holds [lindex $row 1]
        }
    }
    if {[llength $holds] == 0} {
        error "hold: no hold buffer in $::env(CELLS)"
    }
    # Endpoints served by each buffer, with the buffers in place
    set served [open $out/hold_served.txt w]
    set endpoints [dict create]
    foreach name $holds {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "hold: $name is not in $::env(DB)"
        }
        set cone [cone_endpoints $inst]
        puts $served "$name [join $cone { }]"
        foreach pin $cone {
            dict set endpoints $pin 1
        }
    }
    close $served
    set endpoints [dict keys $endpoints]
    set domain [clock_domains]

    set with [worst_by_endpoint $endpoints min]
    set before [llength [$block getInsts]]
    # The layout tool's remove_buffers keeps the buffers that drive ports and
    # some delay cells; those are taken out one by one
    remove_buffers [get_cells $holds]
    foreach name $holds {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            take_out_buffer $inst
        }
    }
    set left [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] hold*]
    if {[llength $left]} {
        error "hold: [llength $left] hold buffers stayed, such as [lindex $left 0]"
    }
    puts "hold: removed [expr {$before - [llength [$block getInsts]]}] of [llength $holds] hold buffers"
    estimate_parasitics -placement
    set without [worst_by_endpoint $endpoints min]

    set channel [open $out/hold_${mode}_$corner.txt w]
    foreach pin $endpoints {
        set row [list $pin [endpoint_class $pin]]
        foreach table [list $with $without] {
            if {[dict exists $table $pin]} {
                lappend row [format %.4f [lindex [dict get $table $pin] 0]]
            } else {
                lappend row untimed
            }
        }
        set start [expr {[dict exists $without $pin] ? [lindex [dict get $without $pin] 1] : "-"}]
        set start_cell [file dirname $start]
        set end_cell [string map {\\ {}} [file dirname $pin]]
        set start_domain [expr {[string first / $start] < 0 ? "port" : ([dict exists $domain $start_cell] ? [dict get $domain $start_cell] : "-")}]
        set end_domain [expr {[dict exists $domain $end_cell] ? [dict get $domain $end_cell] : "-"}]
        lappend row $start $start_domain $end_domain
        puts $channel [join $row \t]
    }
    close $channel
    puts "hold: $mode $corner, [llength $endpoints] endpoints of [llength $holds] hold buffers"
}

set sessions {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}

# {endpoint {session {class with without start start_domain end_domain}}}
proc read_hold_sessions {dir} {
    set table [dict create]
    foreach session $::sessions {
        set path $dir/hold_$session.txt
        if {![file isfile $path]} {
            error "hold_table: no $path; each mode and corner runs first"
        }
        set channel [open $path]
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] pin class with without start start_domain end_domain
            dict set table $pin $session [list $class $with $without $start $start_domain $end_domain]
        }
        close $channel
    }
    return $table
}

# The class of an endpoint's need: a path from an input port, a path between
# the domains in capture, or the endpoint's pin
proc need_class {sessions_of_pin} {
    set worst 1e9
    set worst_session ""
    dict for {session values} $sessions_of_pin {
        set without [lindex $values 2]
        if {$without ne "untimed" && $without < $worst} {
            set worst $without
            set worst_session $session
        }
    }
    set class [lindex [dict get $sessions_of_pin func_slow] 0]
    if {$worst_session eq ""} {
        return [list $class untimed]
    }
    lassign [dict get $sessions_of_pin $worst_session] - - - start start_domain end_domain
    if {$start_domain eq "port"} {
        return [list $class input_port_path]
    }
    set capture [dict get $sessions_of_pin capture_fast]
    if {[lindex $capture 4] in {clk pclk} && [lindex $capture 5] in {clk pclk}
            && [lindex $capture 4] ne [lindex $capture 5]} {
        return [list $class between_domains]
    }
    return [list $class $class]
}

if {$step eq "hold_table"} {
    set out $::env(OUT)
    set table [read_hold_sessions $out]
    set cells [dict create]
    foreach row [read_cell_rows $::env(CELLS)] {
        dict set cells [lindex $row 1] $row
    }
    set served [dict create]
    set channel [open $out/hold_served.txt]
    while {[gets $channel line] >= 0} {
        # Names keep the netlist's escapes, so the line is split, not parsed
        set fields [split $line " "]
        dict set served [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel

    set csv [open $out/hold_buffers.csv w]
    puts $csv "buffer,stage,constraint_set,master,area_um2,endpoints,critical_endpoint,pin_class,need_class,[join [lmap s $sessions { set s }] ,],needed"
    set sums [dict create]
    dict for {name endpoints} $served {
        set row [dict get $cells $name]
        set stage [lindex $row 5]
        set set [lindex $row 6]
        set area [lindex $row 4]
        # The worst slack without the buffers over the buffer's endpoints
        set worst [dict create]
        set critical ""
        set critical_slack 1e9
        foreach pin $endpoints {
            dict for {session values} [dict get $table $pin] {
                set without [lindex $values 2]
                if {$without eq "untimed"} continue
                if {![dict exists $worst $session] || $without < [dict get $worst $session]} {
                    dict set worst $session $without
                }
                if {$without < $critical_slack} {
                    set critical_slack $without
                    set critical $pin
                }
            }
        }
        if {$critical eq ""} {
            set critical [lindex $endpoints 0]
        }
        lassign [need_class [dict get $table $critical]] pin_class class
        set needed [expr {$critical_slack < 0 ? "yes" : ($critical_slack < 0.05 ? "margin" : "no")}]
        set slacks [lmap session $sessions {
            expr {[dict exists $worst $session] ? [dict get $worst $session] : "untimed"}
        }]
        puts $csv [join [list $name $stage $set [lindex $row 3] $area [llength $endpoints] \
            [string map {, ;} $critical] $pin_class $class {*}$slacks $needed] ,]
        set key [list $class $stage $set]
        dict incr sums "$key count"
        dict set sums "$key area" [expr {([dict exists $sums "$key area"] ? [dict get $sums "$key area"] : 0) + $area}]
        dict incr sums "$key $needed"
        dict set sums "$key ${needed}_area" [expr {([dict exists $sums "$key ${needed}_area"] ? [dict get $sums "$key ${needed}_area"] : 0) + $area}]
        foreach pin $endpoints {
            dict set sums "$key endpoints" $pin 1
        }
    }
    close $csv

    # Endpoints of each row that fail without the buffers, by mode and corner
    set report [open $out/hold_table.txt w]
    puts $report "hold buffers of the final layout by the class of their most critical endpoint, placement estimates"
    puts $report "needed: slack without the buffers below 0 (the SDC's 0.05 ns hold uncertainty included) in a mode and corner;"
    puts $report "margin: 0 to 0.05 ns; no: at least 0.05 ns in every mode and corner"
    puts $report [format "%-20s %-9s %-12s %6s %9s %5s %6s %5s %6s %9s | %s" class stage set count area_um2 yes margin no ends no_area \
        "ends below 0 without: [join $sessions { }]"]
    set keys [lsort -unique [lmap key [dict keys $sums] { lrange $key 0 2 }]]
    foreach key $keys {
        set failing {}
        foreach session $sessions {
            set count 0
            foreach pin [dict keys [dict get $sums "$key endpoints"]] {
                set without [lindex [dict get $table $pin $session] 2]
                if {$without ne "untimed" && $without < 0} {
                    incr count
                }
            }
            lappend failing $count
        }
        set get [list apply {{sums key what} { expr {[dict exists $sums "$key $what"] ? [dict get $sums "$key $what"] : 0} }} $sums $key]
        puts $report [format "%-20s %-9s %-12s %6d %9.2f %5d %6d %5d %6d %9.2f | %s" {*}$key [{*}$get count] [{*}$get area] \
            [{*}$get yes] [{*}$get margin] [{*}$get no] [dict size [dict get $sums "$key endpoints"]] [{*}$get no_area] \
            [join $failing { }]]
    }
    close $report
    puts [read [open $out/hold_table.txt]]
}

# -----------------------------------------------------------------------------
# Setup repair cells of the final layout: the worst path through each under
# the flow SDC, its classes, and whether func times it
# -----------------------------------------------------------------------------

# Usage: STEP=setup DB=final.odb CELLS=area_cells_new.csv [SPEF=slow.spef] OUT=DIR
#        with SDC=flow (default) or SDC=func, which times the flow's paths again

proc start_class {start} {
    if {[string first / $start] < 0} {
        switch -- $start {
            test_mode { return test_mode }
            scan_en { return scan_en }
            rst_n - presetn { return reset_port }
        }
        return port
    }
    return register
}

proc end_class {end} {
    if {[string first / $end] < 0} {
        return port
    }
    set inst [[ord::get_db_block] findInst [file dirname $end]]
    if {$inst eq "NULL"} {
        # The timer's name, without the netlist's escapes
        set inst [[ord::get_db_block] findInst [regsub -all {([][])} [file dirname $end] {\\\1}]]
    }
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    set pin [file tail $end]
    if {$master eq $::macro_cell} { return sram }
    if {[regexp {lgcp} $master]} { return clock_gate }
    switch -- $pin {
        D { return register_d }
        SCD { return register_scd }
        SCE { return register_sce }
        RESET_B { return reset_recovery }
    }
    return "other_$pin"
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    return $inst
}

# The path of least slack of those that find_timing_paths gives, one a group
proc least_slack {paths} {
    set best ""
    foreach path $paths {
        if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
            set best $path
        }
    }
    return $best
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "setup: [$inst getName] has no output"
}

# Cells of the path from its start, with their locations in um
proc path_cells {path} {
    set cells {}
    foreach pin [get_property $path points] {
        set name [get_full_name [get_property $pin pin]]
        if {[string first / $name] < 0} continue
        set cell [file dirname $name]
        if {[llength $cells] && [lindex $cells end] eq $cell} continue
        lappend cells $cell
    }
    return $cells
}

proc location {name} {
    set inst [find_inst $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Setup cells of one release's table: {name area} of each cell that setup
# repair inserted, and of each cell that it resized, by the area it changed
proc setup_cells {csv} {
    set cells {}
    foreach row [read_cell_rows $csv] {
        lassign $row release name status master area stage kind first first_area changes
        set units 0.0
        if {$kind eq "setup"} {
            set units $first_area
        }
        foreach change [split $changes ";"] {
            lassign [split $change :] at - delta
            if {$at in {5_repair 8_timing}} {
                set units [expr {$units + $delta}]
                set kind setup
            }
        }
        if {$kind eq "setup"} {
            lappend cells [list $name [format %.4f $units] $stage]
        }
    }
    return $cells
}

proc timer_object {name} {
    set escaped [regsub -all {([][])} $name {\\\1}]
    if {[string first / $name] < 0} {
        return [get_ports $escaped]
    }
    return [get_pins $escaped]
}

# Each flow path again under a mode: the same start, cell and end, timed or not
proc check_paths_in {sdc out} {
    set input [open $out/setup_paths_flow.txt]
    set channel [open $out/setup_paths_$sdc.txt w]
    set timed 0
    set rows 0
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        lassign $fields name units stage slack start end
        incr rows
        if {$slack eq "untimed"} {
            puts $channel [join [list $name untimed -] \t]
            continue
        }
        set through [get_pins [output_pin [find_inst $name]]]
        set paths [find_timing_paths -path_delay max -from [timer_object $start] -through $through \
            -to [timer_object $end] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            incr timed
            puts $channel [join [list $name timed [format %.4f [get_property [least_slack $paths] slack]]] \t]
        } else {
            puts $channel [join [list $name untimed -] \t]
        }
    }
    close $input
    close $channel
    puts "setup: $timed of $rows flow paths timed under $sdc"
}

if {$step eq "setup"} {
    set out $::env(OUT)
    file mkdir $out
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow"}]
    open_final $::env(DB) slow
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set parasitics "sign-off parasitics"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }
    read_constraints [expr {$sdc eq "flow" ? $flow_sdc : $mode_sdc($sdc)}]
    set_propagated_clock [all_clocks]
    if {$sdc ne "flow"} {
        check_paths_in $sdc $out
        set cells {}
    } else {
        set cells [setup_cells $::env(CELLS)]
    }
    if {$sdc eq "flow"} {
        set channel [open $out/setup_paths_$sdc.txt w]
    }
    foreach cell $cells {
        lassign $cell name units stage
        set inst [find_inst $name]
        set through [get_pins [output_pin $inst]]
        set paths [find_timing_paths -path_delay max -through $through -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts $channel [join [list $name $units $stage untimed - - - - - - -] \t]
            continue
        }
        set path [least_slack $paths]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        # The first cell of the netlist on the path after its start, and how
        # far it stands from the start's cell, or the port buffer of a port
        set chain [path_cells $path]
        set first_cell [lindex $chain 0]
        set from [lindex $chain [expr {[string first / $start] < 0 ? 0 : 0}]]
        set logic -
        set distance -
        set repairs 0
        foreach cell_name [lrange $chain 1 end] {
            if {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|remap|hold)\d+$} $cell_name]} {
                incr repairs
                continue
            }
            set logic $cell_name
            lassign [location $from] x0 y0
            lassign [location $logic] x1 y1
            set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
            break
        }
        puts $channel [join [list $name $units $stage [format %.4f [get_property $path slack]] $start $end \
            [start_class $start] [end_class $end] $from $logic $distance $repairs] \t]
    }
    if {$sdc eq "flow"} {
        close $channel
        puts "setup: [llength $cells] cells under $sdc at slow on $parasitics"
    }
}

# -----------------------------------------------------------------------------
# Test controls: worst setup path from test_mode and scan_en under the flow SDC
# -----------------------------------------------------------------------------

# Usage: STEP=controls DB=X.odb OUT=FILE, at slow on placement estimates; one
# row a control and clock domain of the endpoint
if {$step eq "controls"} {
    open_final $::env(DB) slow
    estimate_parasitics -placement
    read_constraints $flow_sdc
    set_propagated_clock [all_clocks]
    set channel [open $::env(OUT) a]
    foreach port {test_mode scan_en} {
        foreach clock {clk pclk} {
            set paths [find_timing_paths -path_delay max -from [get_ports $port] \
                -to [all_registers -clock $clock] -group_path_count 1 -endpoint_path_count 1]
            set path [least_slack $paths]
            if {$path eq ""} {
                puts $channel [format "%-40s %-9s to %-4s untimed" [file tail [file dirname $::env(DB)]]/[file tail $::env(DB)] $port $clock]
                continue
            }
            puts $channel [format "%-40s %-9s to %-4s worst setup %7.3f ns at %s" \
                [file tail [file dirname $::env(DB)]]/[file tail $::env(DB)] $port $clock \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Setup table: area of the setup cells by the classes of their worst path
# -----------------------------------------------------------------------------

# Usage: STEP=setup_table OUT=DIR, after the setup steps of both releases
if {$step eq "setup_table"} {
    set out $::env(OUT)
    set sums [dict create]
    foreach release {base new} {
        set timed [dict create]
        set channel [open $out/setup_$release/setup_paths_func.txt]
        while {[gets $channel line] >= 0} {
            dict set timed [lindex [split $line \t] 0] [lindex [split $line \t] 1]
        }
        close $channel
        set channel [open $out/setup_$release/setup_paths_flow.txt]
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            lassign $fields name units stage slack start end start_class end_class
            set key [list $start_class $end_class [dict get $timed $name]]
            dict incr sums "$key $release count"
            dict set sums "$key $release area" \
                [expr {([dict exists $sums "$key $release area"] ? [dict get $sums "$key $release area"] : 0) + $units}]
        }
        close $channel
    }
    set report [open $out/setup_table.txt w]
    puts $report "setup repair cells of the final layouts by their worst path under the flow SDC, slow, placement estimates"
    puts $report "(area: inserted cells at their master of insertion plus the sizes of 5_repair and 8_timing)"
    puts $report [format "%-11s %-15s %-8s %6s %10s %6s %10s %10s" start end func base_n base_um2 new_n new_um2 difference]
    foreach key [lsort -unique [lmap key [dict keys $sums] { lrange $key 0 2 }]] {
        set row {}
        foreach release {base new} {
            lappend row [expr {[dict exists $sums "$key $release count"] ? [dict get $sums "$key $release count"] : 0}]
            lappend row [expr {[dict exists $sums "$key $release area"] ? [dict get $sums "$key $release area"] : 0}]
        }
        puts $report [format "%-11s %-15s %-8s %6d %10.2f %6d %10.2f %10.2f" {*}$key {*}$row \
            [expr {[lindex $row 3] - [lindex $row 1]}]]
    }
    close $report
    puts [read [open $out/setup_table.txt]]
}
