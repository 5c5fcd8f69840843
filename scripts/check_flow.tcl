# =============================================================================
# check_flow.tcl : constraints, macros and supplies of a layout stage
# =============================================================================
#
# Usage: STAGE=NAME SDC=FILE, run by the layout tool once per constraints file

source flow/common.tcl

set stage $::env(STAGE)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

read_libraries slow
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Asynchronous resets carry a maximum delay in place of an input delay, and
# test_mode, static in every mode, has none
set asynchronous_inputs {rst_n presetn test_mode}

set sdc $::env(SDC)
if {[catch {read_constraints $sdc} message]} {
    fail "$sdc: $message"
} else {
    with_output_to_variable report { check_setup -verbose }
    set category ""
    foreach line [split $report \n] {
        if {[regexp {There (?:are|is) (\d+) (.*)\.$} $line -> count category]} {
            if {![regexp {^(input ports? missing set_input_delay|unclocked register/latch pins?)$} $category]} {
                fail "$sdc: $count $category"
            }
        } elseif {[regexp {^input ports? missing} $category] && [regexp {^\s+(\S+)$} $line -> port]} {
            if {$port ni $asynchronous_inputs} {
                fail "$sdc: input $port has no input delay"
            }
        } elseif {[regexp {^unclocked} $category] && [regexp {^\s+(\S+)$} $line -> pin]} {
            # Spare flops have their clock tied low
            if {![string match spare_*/CLK $pin]} {
                fail "$sdc: register pin $pin has no clock"
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> item] && [llength $failures] < 200} {
            puts "  $item"
        }
    }
    puts "checked $sdc"
}

# -----------------------------------------------------------------------------
# Macros inside the core, on the grid, apart, never turned by 90 degrees
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid ($x $y)"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fail "no macro found"
}
puts "checked [expr {[llength $boxes] / 2}] macros"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr unconnected
            if {$unconnected <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            }
        }
    }
}
if {$unconnected > 20} {
    fail "[expr {$unconnected - 20}] more supply pins are not on VDD or VSS"
}
# Standard cells stand on the rails only once they are legal, so earlier
# stages check the grid with the macros' pins alone
set grid_options {}
if {$stage ni $legal_stages} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $flow_dir/${stage}_grid_$net.rpt} message]} {
        fail "grid of $net: $message"
    }
}
puts "checked supply pins and the grid"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    error "check_flow: [llength $failures] failure(s) on $stage"
}
puts "check_flow: $stage passed"
