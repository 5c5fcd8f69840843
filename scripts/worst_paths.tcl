# =============================================================================
# worst_paths.tcl : worst paths, clock slew and endpoint classes at one corner
# =============================================================================

# Usage, in the layout tool, for the final layout on sign-off's parasitics:
#   CORNER=slow SPEF=F.spef OUT=FILE worst_paths.tcl
# and for the database of a flow stage on estimated parasitics:
#   CORNER=slow STAGE=9_groute OUT=FILE worst_paths.tcl
# Appends the corner's tables to OUT: setup and clock slew at slow, clock slew
# at typical, hold at fast, or the tables that WORST_TABLES names (setup,
# slew, hold, classes, sram_hold). The final layout is timed in mode func and
# a stage under the flow's constraints, unless REPORT_SDC names others; GRADE
# picks the grade file read first (flow/config.tcl). CLASS_DROP leaves the
# classing rule of that name out, so that its endpoints stay unclassed and the
# classes table stops. SRAM_INPUTS names the SRAM port inputs that the SRAM
# tables time, without their port letter.

source flow/common.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner $::env(CORNER)
switch $corner {
    slow    { set tables {setup slew} }
    typical { set tables {slew} }
    fast    { set tables {hold} }
    default { error "worst_paths: no tables for corner $corner" }
}
set tables [env_or WORST_TABLES $tables]
foreach table $tables {
    if {$table ni {setup slew hold classes sram_hold}} {
        error "worst_paths: no table $table"
    }
}

source scripts/signoff_timing.tcl
set stage [env_or STAGE final]
set spef [env_or SPEF ""]
if {$stage eq "final"} {
    set sdc [env_or REPORT_SDC $mode_sdc(func)]
    open_signoff_timing worst_paths $corner $spef $sdc
    set parasitics "sign-off's, $spef"
} else {
    if {$spef ne ""} {
        error "worst_paths: SPEF is read with the final layout only, not with stage $stage"
    }
    set sdc [env_or REPORT_SDC $flow_sdc]
    set parasitics [open_stage_timing worst_paths $stage $corner $sdc]
}
set sdc_role [expr {$sdc eq $mode_sdc(func) ? "mode func" : $sdc eq $flow_sdc ? "the flow's" : "given by REPORT_SDC"}]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# What limits a path
# -----------------------------------------------------------------------------

# A path launched at an SRAM clock pin is an access. Other paths are limited
# by wire when their net delays reach wire_share of the data path delay, or
# when one net runs wire_length um or more from driver to load, about 0.1 pF
# at the slow corner. The rest are limited by their depth.
set wire_share  0.10
set wire_length 500.0

proc unit_of {name} {
    if {![string match */* $name]} {
        return port
    }
    if {[regexp {^(u_map_c[0-9]_(?:b[0-9]|mean|dev)|u_comb_[bh][0-9])\.u_macro/} $name -> macro]} {
        return $macro
    }
    if {[regexp {^(u_map\.u_chan_c[0-9])\.} $name -> channel]} {
        return $channel
    }
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc pin_location {pin} {
    if {[get_property $pin is_port]} {
        set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "worst_paths: no shape for pin [get_full_name $pin]"
    }
    return [list $x $y]
}

proc number {text what} {
    if {![string is double -strict $text]} {
        error "worst_paths: $what is not a number: '$text'"
    }
    return $text
}

# The worst path to the endpoint, from FROM when given, is reported again,
# for the launch pin and each increment, and must give the path's own pins,
# arrival and slack. An increment on an input pin or an output port is a net
# delay.
proc path_row {path delay {from {}}} {
    set endpoint [get_property $path endpoint]
    set start {}
    if {$from ne {}} {
        set start [list -from $from]
    }
    with_output_to_variable text {
        report_checks -path_delay $delay {*}$start -to $endpoint -sort_by_slack -format full \
            -fields {input_pins slew cap} -digits 4
    }
    set lines {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {[regexp {(?:^|\s)(\S+)\s+(\S+)\s+[\^v]\s+(\S+)\s+\(} $line -> increment time name]} {
            lappend lines [list [number $increment "increment at $name"] [number $time "arrival at $name"] $name]
        }
    }
    if {![regexp -line {^\s*(\S+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "worst_paths: no slack in the report to [get_full_name $endpoint]"
    }
    number $slack "slack to [get_full_name $endpoint]"

    set points [get_property $path points]
    set first [get_full_name [get_property [lindex $points 0] pin]]
    set start [lsearch -exact -index 2 $lines $first]
    if {$start < 0 || [llength $lines] - $start != [llength $points]} {
        error "worst_paths: report and path to [get_full_name $endpoint] disagree from $first"
    }

    # Launched at a clock pin, or at an input port after its external delay
    if {$start > 0} {
        lassign [lindex $lines $start-1] - launch_time launch
    } else {
        lassign [lindex $lines $start] - launch_time launch
    }

    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set distance 0.0
    set longest 0.0
    set previous {}
    foreach point $points line [lrange $lines $start end] {
        lassign $line increment time name
        set pin [get_property $point pin]
        if {[get_full_name $pin] ne $name} {
            error "worst_paths: report names $name where the path has [get_full_name $pin]"
        }
        if {$previous eq {}} {
            if {$start > 0} {
                set cell_delay [expr {$cell_delay + $increment}]
                incr cells
            }
        } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cell_delay [expr {$cell_delay + $increment}]
            incr cells
        } else {
            set wire_delay [expr {$wire_delay + $increment}]
            lassign [pin_location $previous] x0 y0
            lassign [pin_location $pin] x1 y1
            set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
            set distance [expr {$distance + $length}]
            set longest [expr {max($longest, $length)}]
        }
        set previous $pin
    }

    set arrival [lindex $lines end 1]
    if {abs($arrival - [get_property $path arrival]) > 0.001 || abs($slack - [get_property $path slack]) > 0.001} {
        error "worst_paths: report to [get_full_name $endpoint] gives arrival $arrival and slack $slack,\
            the path [get_property $path arrival] and [get_property $path slack]"
    }
    set data [expr {$arrival - $launch_time}]
    if {$data <= 0.0} {
        error "worst_paths: path from $launch has no data delay"
    }

    set first_cell [get_property [get_property [lindex $points 0] pin] instance]
    if {$start > 0 && [get_property $first_cell ref_name] eq $::macro_cell} {
        set limit sram
    } elseif {$wire_delay >= $::wire_share * $data || $longest >= $::wire_length} {
        set limit wire
    } else {
        set limit depth
    }
    set from [unit_of $launch]
    set to [unit_of [get_full_name $endpoint]]
    return [list $launch [get_full_name $endpoint] $slack [expr {$from eq $to ? $from : "$from>$to"}] $limit \
        $cells $cell_delay $wire_delay $data $distance $longest $text]
}

set out [open $::env(OUT) a]
puts $out [format "\ncorner %s: %s, grade %s (clk %.3f ns, %s), constraints %s (%s)" $corner \
    $flow_dir/$stage.odb $grade [get_property [get_clocks clk] period] $grade_sdc $sdc $sdc_role]
puts $out "  parasitics $parasitics"

proc write_paths {title paths delay count} {
    if {[llength $paths] < $count} {
        error "worst_paths: $title: [llength $paths] paths, $count expected"
    }
    puts $::out "\n$title\n"
    set endpoints {}
    set rows {}
    set rank 0
    foreach path [lrange $paths 0 $count-1] {
        lassign [path_row $path $delay] launch endpoint slack unit limit cells cell_delay wire_delay data distance longest text
        if {$rank == 0} {
            puts "\n$title, worst path\n$text"
        }
        if {$endpoint in $endpoints} {
            error "worst_paths: $title: endpoint $endpoint twice"
        }
        lappend endpoints $endpoint
        lappend rows [list [incr rank] $launch $endpoint [format %.3f $slack] $unit $limit $cells \
            [format %.3f $cell_delay] [format %.3f $wire_delay] [format %.3f $data] [format %.0f $distance] \
            [format %.0f $longest]]
    }
    write_table {rank "" l startpoint "" l endpoint "" l slack ns r unit "" l limit "" l cells "" r cell ns r
        wire ns r data ns r length um r longest um r} $rows
}

# Table with columns as wide as their widest entry: COLUMNS holds a head, a
# unit and l or r (alignment) for each column, ROWS one list a row
proc write_table {columns rows} {
    set widths {}
    foreach {head unit align} $columns {
        lappend widths [expr {max([string length $head], [string length $unit])}]
    }
    foreach row $rows {
        if {[llength $row] != [llength $widths]} {
            error "worst_paths: a table row of [llength $row] entries for [llength $widths] columns"
        }
        set widths [lmap width $widths entry $row { expr {max($width, [string length $entry])} }]
    }
    set heads {}
    set units {}
    foreach {head unit align} $columns {
        lappend heads $head
        lappend units $unit
    }
    foreach row [list $heads $units {*}$rows] {
        set entries {}
        foreach width $widths {head unit align} $columns entry $row {
            lappend entries [format [expr {$align eq "r" ? "%${width}s" : "%-${width}s"}] $entry]
        }
        puts $::out [string trimright [join $entries "  "]]
    }
}

# -----------------------------------------------------------------------------
# Setup, ten worst endpoints of each clock and the worst SRAM read
# -----------------------------------------------------------------------------

if {"setup" in $tables} {
    foreach clock {clk pclk} {
        set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack \
            -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
        write_paths "setup, endpoints on $clock, corner $corner" $paths max 10
    }

    set paths [find_timing_paths -path_delay max -from [macro_clock_pins] -group_path_count 1]
    write_paths "setup, worst path from an SRAM clock pin, corner $corner" $paths max 1
}

# -----------------------------------------------------------------------------
# Hold, five worst endpoints
# -----------------------------------------------------------------------------

if {"hold" in $tables} {
    set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    write_paths "hold, all clocks, corner $corner" $paths min 5

    # The macro clock lead eats into the hold of the registers that capture
    # the read data
    set rows {}
    foreach macro [lsort -dictionary [lmap cell [get_cells -hier -filter "ref_name == $macro_cell"] { get_full_name $cell }]] {
        set reads [find_timing_paths -path_delay min -from [get_pins $macro/A_CLK] -sort_by_slack \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $reads] == 0} {
            error "worst_paths: no hold path from $macro/A_CLK"
        }
        set path [lindex $reads 0]
        lappend rows [list [regsub {\.u_macro$} $macro {}] [llength $reads] \
            [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
    }
    puts $out "\nhold of the registers that capture each SRAM's read data, corner $corner\n"
    write_table {SRAM "" l registers "" r slack ns r endpoint "" l} $rows
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# Every pin from the clock port to the sinks: tree buffers and inverters,
# clock gates, and the register and SRAM clock pins
proc clock_network {clock} {
    set pins {}
    set nets [lmap source [get_property $clock sources] { get_nets -of_objects $source }]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend pins $load
            set cell [get_property $load instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                    || ([get_property $cell is_clock_gate] && [get_property $load is_clock])} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend pins $output
                    lappend nets [get_nets -of_objects $output]
                }
            }
        }
    }
    return $pins
}

proc worst_slew {pins} {
    set worst -1.0
    set worst_pin -
    foreach pin $pins {
        set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

if {"slew" in $tables} {
    set format "%-5s %6s %7s  %-36s %6s %7s  %s"
    puts $out "\nclock slew, corner $corner\n"
    puts $out [format $format clock pins worst pin flops worst pin]
    puts $out [format $format "" "" ns "" "" ns ""]
    foreach clock {clk pclk} {
        set pins [clock_network [get_clocks $clock]]
        set flops {}
        foreach pin $pins {
            if {[get_property $pin is_register_clock]
                    && [get_property [get_property $pin instance] ref_name] ne $macro_cell} {
                lappend flops $pin
            }
        }
        if {[llength $flops] == 0} {
            error "worst_paths: no register clock pins on $clock"
        }
        lassign [worst_slew $pins] worst worst_pin
        lassign [worst_slew $flops] flop_worst flop_pin
        puts $out [format $format $clock [llength $pins] [format %.3f $worst] $worst_pin \
            [llength $flops] [format %.3f $flop_worst] $flop_pin]
    }

    # The SRAM clock pins, whose slew moves the macros' clock to DOUT
    set macro_pins {}
    foreach pin $macro_clock_pins {
        set macro_pins [concat $macro_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $macro_cell"] \
            -filter "name == $pin"]]
    }
    lassign [worst_slew $macro_pins] macro_worst macro_pin
    puts $out [format "\nSRAM clock pins %d, worst slew %.3f ns at %s" [llength $macro_pins] $macro_worst $macro_pin]
}

# -----------------------------------------------------------------------------
# Endpoint classes of clk's setup endpoints
# -----------------------------------------------------------------------------

# Slack under this margin, and not below 0, counts as near
set near_margin 0.3

# Classes in the order of the report. The last three are not stages of the
# pipeline table: the intake, the clk side of the APB slave, and the test
# paths that the flow's constraints time while mode func holds scan_en at 0.
set classes {
    e2_e3     "E2-E3 macro read"
    e4_e7     "E4-E7 spine"
    e8_e10    "E8-E10 sort and write"
    e11_e17   "E11-E17 rank, select, sum"
    ports     "port paths"
    gates     "clock-gate enables, advance"
    crossings "crossings, reset bypass"
    e0_e1     "E0-E1 intake"
    config    "configuration, counters"
    scan      "scan pins, scan_en"
}

# The registers that advance is computed from (rtl/scd_intake.sv): vid_out
# and hist_out buffers not full, E9 holding a cell, hist_in holding a word
set advance_registers {
    {^u_integ\.u_vid_out\.spare_valid\$}
    {^u_integ\.u_hist_out\.spare_valid\$}
    {^u_intake\.stage_is_cell\[9\]\$}
    {^u_integ\.u_hist_in\.head_valid\$}
}

# Rules in order, the first that holds classes an endpoint: name, class, test
# and what it takes. A test reads the endpoint's pin (library pin name, or the
# port), inst and ref (its instance and cell, empty at a port), port, gate
# (its cell is a clock gate), and the worst path's start (pin or port name),
# start_port, start_inst, start_ref and start_clock.
set class_rules {
    reset_pin      crossings {!$port && $pin in {RESET_B SET_B}}
        "recovery at an asynchronous reset or set pin"
    scan           scan      {(!$port && $pin in {SCD SCE}) || ($port && [string match scan_out* $pin])
                              || ($start_port && ($start eq "scan_en" || [string match scan_in* $start]))}
        "a scan data or scan enable pin, a scan output, or a path from scan_en or scan_in"
    ports          ports     {$port || ($start_port && $start ni {rst_n presetn})}
        "an output port, or a path from an input port"
    reset_port     crossings {$start_port && $start in {rst_n presetn}}
        "a path from rst_n or presetn (set_max_delay)"
    from_pclk      crossings {$start_clock eq "pclk"}
        "a path launched by pclk (set_max_delay)"
    synchronizers  crossings {[regexp {^u_clk_reset\.|^u_apb\.u_[a-z_]+_sync\.} $inst]}
        "a register of a synchronizer or of the reset synchronizer"
    gate_enable    gates     {$gate && $pin eq "GATE"}
        "the enable of a clock gate"
    advance        gates     {$start_inst in $::advance_sources}
        "a path from a register that advance is computed from"
    macro_launch   e2_e3     {$start_ref eq $::macro_cell}
        "a path launched at an SRAM clock pin"
    read_registers e2_e3     {[regexp {^u_map\.u_chan_c[0-3]\.read_word\[|^u_comb\.u_chan\.read_word\[} $inst]}
        "a read register of a pair channel, loaded at E3"
    sram_port_a    e2_e3     {$ref eq $::macro_cell && [string match A_* $pin]}
        "an SRAM port-A input, captured at E2"
    e2_e3_tags     e2_e3     {[regexp {^u_(map|comb)\.e[23]_} $inst]}
        "an E2 or E3 register of u_map or u_comb"
    sram_port_b    e8_e10    {$ref eq $::macro_cell && [string match B_* $pin]}
        "an SRAM port-B input, captured at E8 or E10"
    write_registers e8_e10   {[regexp {^u_map\.u_chan_c[0-3]\.write_|^u_comb\.u_chan\.write_} $inst]}
        "a write register of a pair channel (the map's load at E7, the combiner's at E9)"
    e8_e10         e8_e10    {[regexp {^u_comb\.(e[89]_|e10_|act_)|^u_integ\.(e10_|u_hist_in\.|u_hist_out\.)} $inst]}
        "an E8 to E10 register of u_comb or u_integ, COMB_RANK, the hist_in and hist_out buffers"
    e4_e7          e4_e7     {[regexp {^u_(map|comb)\.e[4-7]_|^u_map\.(act_|init_dev\[|init_was_active\$)} $inst]}
        "an E4 to E7 register of u_map or u_comb, the map rates and INIT_DEV, the initialization's copy of INIT_DEV"
    e11_e17        e11_e17   {[regexp {^u_integ\.(e1[1-7]_|act_|u_vid_out\.)} $inst]}
        "an E11 to E17 register of u_integ, its active configuration, the vid_out buffer"
    intake         e0_e1     {[regexp {^u_intake\.} $inst]}
        "a register of u_intake"
    configuration  config    {[regexp {^u_apb\.} $inst]}
        "a clk register of u_apb: staging set, copy handshake, counters"
}

proc class_title {class} {
    return [dict get $::classes $class]
}

# The first rule that holds for an endpoint's FACTS, or {} when none does
proc class_rule {facts} {
    dict with facts {}
    foreach {rule class test -} $::class_rules {
        if $test {
            return [list $rule $class]
        }
    }
    return {}
}

# What the rules read of a path's endpoint and start
proc path_facts {path} {
    set end [get_property $path endpoint]
    set facts [dict create name [get_full_name $end] port [get_property $end is_port]]
    if {[dict get $facts port]} {
        dict set facts pin [get_full_name $end]
        dict set facts inst ""
        dict set facts ref ""
        dict set facts gate 0
    } else {
        set cell [get_property $end instance]
        dict set facts pin [get_property $end lib_pin_name]
        dict set facts inst [get_full_name $cell]
        dict set facts ref [get_property $cell ref_name]
        dict set facts gate [get_property $cell is_clock_gate]
    }
    set start [get_property $path startpoint]
    dict set facts start [get_full_name $start]
    dict set facts start_port [get_property $start is_port]
    if {[dict get $facts start_port]} {
        dict set facts start_inst ""
        dict set facts start_ref ""
    } else {
        set cell [get_property $start instance]
        dict set facts start_inst [get_full_name $cell]
        dict set facts start_ref [get_property $cell ref_name]
    }
    set clock [get_property $path startpoint_clock]
    dict set facts start_clock [expr {$clock eq "" ? "" : [get_name $clock]}]
    return $facts
}

# Clock lead of a launching SRAM clock pin over a capturing register's clock
# pin: the register's arrival less the SRAM's, as the setup check takes them
# (register early, SRAM late), and with both late as the flow measures it.
# A positive lead clocks the SRAM first.
proc clock_leads {macro_pin register_pin} {
    set launch [number [get_property $macro_pin arrival_max_rise] "arrival at [get_full_name $macro_pin]"]
    set early [number [get_property $register_pin arrival_min_rise] "arrival at [get_full_name $register_pin]"]
    set late [number [get_property $register_pin arrival_max_rise] "arrival at [get_full_name $register_pin]"]
    return [list [expr {$early - $launch}] [expr {$late - $launch}]]
}

# The SRAM clock pin that launched a path, from its report
proc macro_launch_pin {launch} {
    if {![regexp {/(A_CLK|B_CLK)$} $launch]} {
        error "worst_paths: an SRAM path launched at $launch, not at a clock pin"
    }
    return [get_pins $launch]
}

proc fmt_ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

# The inputs of a port that the macro's Liberty checks against the port's
# clock: address, enables, bit mask and data. The DLY pins have no check, and
# the BIST pins are checked against their own clocks.
set sram_inputs [env_or SRAM_INPUTS {ADDR MEN REN WEN BM DIN}]

proc port_inputs {macro port} {
    set by_name [dict create]
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        dict lappend by_name [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}] $pin
    }
    set pins {}
    foreach name $::sram_inputs {
        if {![dict exists $by_name ${port}_$name]} {
            error "worst_paths: ${port}_$name is no input pin of $macro"
        }
        lappend pins {*}[dict get $by_name ${port}_$name]
    }
    return $pins
}

# Worst path of DELAY (max or min) to a port's inputs: slack, pin, and how
# many of the inputs a path reaches
proc worst_input_path {macro port delay} {
    set pins [port_inputs $macro $port]
    set paths [find_timing_paths -path_delay $delay -to $pins -sort_by_slack -group_path_count [llength $pins] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        error "worst_paths: no $delay path to the port-$port inputs of $macro ([join $::sram_inputs {, }])"
    }
    set reached [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
    set path [lindex $paths 0]
    return [list [get_property $path slack] [regsub {^.*/} [get_full_name [get_property $path endpoint]] {}] \
        [llength $reached] [llength $pins]]
}

proc sram_names {} {
    return [lsort -dictionary [lmap cell [get_cells -hier -filter "ref_name == $::macro_cell"] { get_full_name $cell }]]
}

if {"classes" in $tables} {
    set dropped [env_or CLASS_DROP ""]
    if {$dropped ne ""} {
        set kept {}
        foreach {rule class test what} $class_rules {
            if {$rule ne $dropped} {
                lappend kept $rule $class $test $what
            }
        }
        if {[llength $kept] == [llength $class_rules]} {
            error "worst_paths: CLASS_DROP names no rule: $dropped"
        }
        set class_rules $kept
    }

    # Each source of advance must name one register of the netlist
    set advance_sources {}
    set instance_names [lmap cell [all_registers -cells] { get_full_name $cell }]
    foreach pattern $advance_registers {
        set found [lsearch -all -inline -regexp $instance_names $pattern]
        if {[llength $found] != 1} {
            error "worst_paths: [llength $found] registers match the advance source $pattern"
        }
        lappend advance_sources {*}$found
    }

    # The worst path to each of clk's setup endpoints; an endpoint may have
    # one in each path group, and the first of the sorted list is its worst
    set limit 200000
    set all_paths [find_timing_paths -path_delay max -to [get_clocks clk] -sort_by_slack \
        -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $all_paths] >= $limit} {
        error "worst_paths: $limit paths to clk or more; raise the limit"
    }
    set worst [dict create]
    foreach path $all_paths {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $worst $name]} {
            dict set worst $name $path
        }
    }
    set ends [dict size $worst]
    puts $out "\nendpoint classes of clk's setup endpoints, corner $corner\n"
    puts $out "$ends endpoints, the worst of [llength $all_paths] paths to clk taken at each; rules in the order\
        below, the first that holds classes an endpoint"
    if {$dropped ne ""} {
        puts $out "CLASS_DROP left rule $dropped out"
    }

    set taken [dict create]
    set members [dict create]
    set unclassed {}
    dict for {name path} $worst {
        set facts [path_facts $path]
        set found [class_rule $facts]
        if {$found eq {}} {
            lappend unclassed [list $name [dict get $facts start] [dict get $facts start_clock]]
            continue
        }
        lassign $found rule class
        dict incr taken $rule
        dict lappend members $class $path
    }

    set rows {}
    foreach {rule class test what} $class_rules {
        set count [expr {[dict exists $taken $rule] ? [dict get $taken $rule] : 0}]
        lappend rows [list $rule [class_title $class] $count $what]
    }
    puts $out ""
    write_table {rule "" l class "" l endpoints "" r takes "" l} $rows

    if {[llength $unclassed]} {
        puts $out "\nunclassed: [llength $unclassed] endpoints, the first of them:"
        foreach row [lrange $unclassed 0 19] {
            lassign $row name start clock
            puts $out "  $name  from $start[expr {$clock eq "" ? "" : " ($clock)"}]"
            puts "worst_paths: unclassed endpoint $name, from $start"
        }
        close $out
        error "worst_paths: [llength $unclassed] endpoints of clk fit no class rule"
    }

    # Counts by class, and the worst path of each
    set count_rows {}
    set path_rows {}
    set totals {0 0 0}
    foreach {class title} $classes {
        set paths {}
        if {[dict exists $members $class]} {
            set paths [dict get $members $class]
        }
        set negative 0
        set near 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} {
                incr negative
            } elseif {$slack < $near_margin} {
                incr near
            }
        }
        set totals [lmap total $totals add [list [llength $paths] $negative $near] { expr {$total + $add} }]
        if {[llength $paths] == 0} {
            lappend count_rows [list $title 0 0 0 -]
            lappend path_rows [list $title - - - - - - - - -]
            continue
        }
        # The member lists keep the sorted order, so the first is the worst
        set path [lindex $paths 0]
        lassign [path_row $path max] launch endpoint slack unit limit cells cell_delay wire_delay data
        set lead -
        set late -
        if {[dict get [path_facts $path] start_ref] eq $macro_cell} {
            lassign [clock_leads [macro_launch_pin $launch] [get_property $path endpoint_clock_pin]] lead late
            set lead [fmt_ns $lead]
            set late [fmt_ns $late]
        }
        lappend count_rows [list $title [llength $paths] $negative $near [fmt_ns $slack]]
        lappend path_rows [list $title [fmt_ns $slack] $launch $endpoint $cells [fmt_ns $cell_delay] \
            [fmt_ns $wire_delay] [fmt_ns $data] $lead $late]
    }
    lappend count_rows [list all {*}$totals [fmt_ns [get_property [lindex $all_paths 0] slack]]]
    if {[lindex $totals 0] != $ends} {
        error "worst_paths: the classes hold [lindex $totals 0] endpoints of $ends"
    }
    puts $out ""
    write_table [list class "" l endpoints "" r "s < 0" "" r "0 <= s < $near_margin" "" r worst ns r] $count_rows
    puts $out "\nworst path of each class; lead: the capturing register's clock arrival less the launching\
        SRAM clock pin's, early less late as the check takes them, and late less late\n"
    write_table {class "" l slack ns r startpoint "" l endpoint "" l cells "" r cell ns r wire ns r data ns r
        lead ns r "lead late" ns r} $path_rows

    # -------------------------------------------------------------------------
    # Worst read of each SRAM
    # -------------------------------------------------------------------------

    set rows {}
    foreach macro [sram_names] {
        set clock_pin [get_pins $macro/A_CLK]
        set reads [find_timing_paths -path_delay max -from $clock_pin -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $reads] == 0} {
            error "worst_paths: no path from $macro/A_CLK"
        }
        set registers [dict create]
        set smallest {}
        foreach path $reads {
            set register_pin [get_property $path endpoint_clock_pin]
            set register [get_full_name $register_pin]
            if {[dict exists $registers $register]} {
                continue
            }
            lassign [clock_leads $clock_pin $register_pin] lead late
            dict set registers $register $lead
            if {$smallest eq {} || $lead < [lindex $smallest 0]} {
                set smallest [list $lead $late $register]
            }
        }
        set path [lindex $reads 0]
        lassign [path_row $path max $clock_pin] launch endpoint slack
        lassign [clock_leads $clock_pin [get_property $path endpoint_clock_pin]] lead late
        lassign $smallest least least_late least_register

        # Both ports' inputs are clocked by the same lead as the read
        lassign [worst_input_path $macro A max] read_slack read_pin
        lassign [worst_input_path $macro B max] write_slack write_pin
        lappend rows [list [regsub {\.u_macro$} $macro {}] [dict size $registers] [fmt_ns $slack] $endpoint \
            [fmt_ns $lead] [fmt_ns $late] [fmt_ns $least] [fmt_ns $least_late] [regsub {/CLK$} $least_register {}] \
            [fmt_ns $read_slack] $read_pin [fmt_ns $write_slack] $write_pin]
    }
    puts $out "\nworst read of each SRAM, from its A_CLK, and the smallest lead over the registers that it reaches;\
        port A and port B: the worst setup at the SRAM's read-port and write-port inputs\
        ([join $sram_inputs {, }])\n"
    write_table {SRAM "" l registers "" r slack ns r endpoint "" l lead ns r "lead late" ns r "least lead" ns r
        "least late" ns r "least lead at" "" l "port A" ns r "at" "" l "port B" ns r "at" "" l} $rows

    # -------------------------------------------------------------------------
    # Port paths
    # -------------------------------------------------------------------------

    set rows {}
    foreach port {vid_in_ready hist_out_ready vid_out_ready hist_in_valid} {
        set object [get_ports $port]
        if {[get_property $object direction] eq "output"} {
            set paths [find_timing_paths -path_delay max -to $object -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay max -from $object -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        if {[llength $paths] == 0} {
            error "worst_paths: no path at port $port"
        }
        # The endpoints reached, the clock gates' enables among them, and the
        # worst path to one
        set reached [dict create]
        set gates 0
        set worst_gate {}
        foreach path $paths {
            set name [get_full_name [get_property $path endpoint]]
            if {[dict exists $reached $name]} {
                continue
            }
            dict set reached $name 1
            set facts [path_facts $path]
            if {[dict get $facts gate] && [dict get $facts pin] eq "GATE"} {
                incr gates
                if {$worst_gate eq {}} {
                    set worst_gate $path
                }
            }
        }
        set listed [list [lindex $paths 0]]
        if {$worst_gate ne {} && $worst_gate ne [lindex $paths 0]} {
            lappend listed $worst_gate
        }
        set from {}
        if {[get_property $object direction] ne "output"} {
            set from $object
        }
        foreach path $listed {
            lassign [path_row $path max $from] launch endpoint slack unit limit cells cell_delay wire_delay data
            lappend rows [list $port [get_property $object direction] [dict size $reached] $gates [fmt_ns $slack] \
                $launch $endpoint $cells [fmt_ns $cell_delay] [fmt_ns $wire_delay] [fmt_ns $data]]
        }
    }
    puts $out "\nport paths: the worst path at each port, and for an input also the worst to a clock gate's enable\n"
    write_table {port "" l dir "" l endpoints "" r gates "" r slack ns r startpoint "" l endpoint "" l cells "" r
        cell ns r wire ns r data ns r} $rows

    # -------------------------------------------------------------------------
    # Ten worst endpoints of clk
    # -------------------------------------------------------------------------

    set negative 0
    set near 0
    dict for {name path} $worst {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr negative
        } elseif {$slack < $near_margin} {
            incr near
        }
    }
    write_paths "setup, the ten worst endpoints of clk, corner $corner" [lrange [dict values $worst] 0 9] max 10
    puts $out [format "\n%d endpoints of clk: %d below 0, %d within %.1f ns of zero (0 <= slack < %.1f)" \
        $ends $negative $near $near_margin $near_margin]
}

# -----------------------------------------------------------------------------
# Hold at each SRAM's port inputs
# -----------------------------------------------------------------------------

# A session times one corner, so this table stands apart from the SRAM table
# of the classes, whose setup and leads are the slow corner's
if {"sram_hold" in $tables} {
    set rows {}
    foreach macro [sram_names] {
        set row [list [regsub {\.u_macro$} $macro {}]]
        foreach port {A B} {
            lassign [worst_input_path $macro $port min] slack pin reached count
            lappend row [fmt_ns $slack] $pin "$reached of $count"
        }
        lappend rows $row
    }
    puts $out "\nworst hold at each SRAM's port-A and port-B inputs ([join $sram_inputs {, }]), corner $corner;\
        timed: the inputs that a path reaches\n"
    write_table {SRAM "" l "port A" ns r at "" l timed "" r "port B" ns r at "" l timed "" r} $rows
}

close $out
