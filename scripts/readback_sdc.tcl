# =============================================================================
# readback_sdc.tcl : one mode's hand-off SDC on the hand-off netlist
# =============================================================================
#
# Usage: MODE=func, shift or capture, HANDOFF_DIR, REPORT, run by the layout tool

source flow/common.tcl

set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set sdc_file $handoff/${top}_$mode.sdc
set corner slow

source scripts/readback_report.tcl

# Every warning or error of a step, as the layout tool tags them
proc tool_messages {text} {
    return [regexp -all -inline -line {^.*(?:\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]|^Warning:|^Error:).*$} $text]
}

# -----------------------------------------------------------------------------
# Text of the constraints
# -----------------------------------------------------------------------------

set channel [open $sdc_file]
set text [read $channel]
close $channel
set comments [regexp -all -inline -line {^\s*#.*$} $text]
regsub -all -line {^\s*#.*$} $text {} body
regsub -all {\\\n} $body { } body

set commands [dict create]
foreach command [split $body "\n"] {
    set command [string trim $command]
    if {$command eq ""} {
        continue
    }
    set name [lindex [split $command] 0]
    dict incr commands $name
    if {![regexp {^(create_|set_|current_design$|group_path$)} $name]} {
        fail "command outside SDC: $command"
    }
}
note "commands: [join [lmap {name count} [lsort -stride 2 -index 0 $commands] { format "%s %d" $name $count }] {, }]"

# Paths: anything that reads a file, and a slash or file name outside the
# braces of an object name
set bare [regsub -all {\{[^\}]*\}} $body {}]
foreach pattern {{\m(?:source|read_[a-z_]+|open|exec|file|glob|cd)\M} {/} {\.(?:sdc|tcl|lib|v|sv|spef|lef|def|gds|db)\M}} {
    set hit [regexp -inline -line ".*$pattern.*" $bare]
    if {$hit ne ""} {
        fail "file reference: [string range [string trim [lindex $hit 0]] 0 100]"
    }
}
foreach comment $comments {
    if {[regexp {\.(?:lib|sdc|tcl|v)\M} $comment]} {
        note "comment names a file, read by nothing: [string trim $comment]"
    }
}

# -----------------------------------------------------------------------------
# Design: netlist and parasitics of the hand-off
# -----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners $corner
foreach lib [dict get $liberty $corner] {
    read_liberty -corner $corner $lib
}
read_verilog $handoff/$top.v
link_design $top

with_output_to_variable messages { read_sdc $sdc_file }
foreach message [tool_messages $messages] {
    fail "read_sdc: $message"
}
with_output_to_variable messages { read_spef $handoff/${top}_$corner.spef }
foreach message [tool_messages $messages] {
    fail "read_spef: $message"
}

# -----------------------------------------------------------------------------
# Objects named in the constraints
# -----------------------------------------------------------------------------

set named 0
set unmatched {}
foreach {match kind names} [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_cells|get_nets)\s+\{([^\}]*)\}\]} $body] {
    foreach name $names {
        incr named
        if {[llength [$kind -quiet $name]] == 0} {
            lappend unmatched "$kind $name"
        }
    }
}
note "object names: $named, unmatched [llength $unmatched]"
foreach object [lsort -unique $unmatched] {
    fail "matches nothing: $object"
}
if {$named == 0} {
    fail "no object names found in $sdc_file"
}

# -----------------------------------------------------------------------------
# What the timer took
# -----------------------------------------------------------------------------

foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    note [format "clock %-5s period %8.3f ns on %s" [get_name $clock] [get_property $clock period] $sources]
}
foreach command [regexp -all -inline -line {^set_case_analysis.*$} $body] {
    note $command
}

# The only gaps allowed: reset ports bounded by a maximum delay instead of an
# input delay, unconnected inputs, and the spare flops, whose clock is tied low
with_output_to_variable messages { check_setup -verbose }
set bounded [join [regexp -all -inline -line {^set_max_delay.*-ignore_clock_latency.*$} $body]]
set reset_ports [lsort -unique [regexp -all -inline {presetn|rst_n} $bounded]]
set open_ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]] == 0} {
        lappend open_ports [get_full_name $port]
    }
}
set spare_clocks [lmap pin [get_pins -quiet spare_*/CLK] { get_full_name $pin }]
set section ""
set listed [dict create]
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
        dict set listed $section {}
    } elseif {[regexp {^\s+(\S+)$} $line -> object] && $section ne ""} {
        dict lappend listed $section $object
    } elseif {[string trim $line] ne ""} {
        set section ""
        note "check_setup: $line"
    }
}
dict for {section objects} $listed {
    note "check_setup: [llength $objects] $section: [join $objects { }]"
    switch -glob $section {
        "input ports missing set_input_delay" { set allowed $reset_ports }
        "unconstrained endpoints"             { set allowed $open_ports }
        "unclocked register/latch pins"       { set allowed $spare_clocks }
        default                               { set allowed {} }
    }
    foreach object $objects {
        if {$object ni $allowed} {
            fail "check_setup, $section: $object"
        }
    }
}

note [format "worst slack on these views at %s: setup %.3f ns, hold %.3f ns" \
    $corner [worst_slack -max] [worst_slack -min]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

finish_report "SDC read-back, mode $mode: $sdc_file on $top.v, cell and SRAM Liberty at $corner, ${top}_$corner.spef" \
    "readback_sdc $mode"
