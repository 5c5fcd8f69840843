# =============================================================================
# check_ports.tcl : port buffers and input diodes at their pins
# =============================================================================
#
# Usage: DESIGN=placed or routed .odb or .def, run by the layout tool

source flow/common.tcl
source scripts/check_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre to centre, in x plus y
proc pin_distance {inst bterm} {
    set box [$inst getBBox]
    set pin [$bterm getBBox]
    return [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) +
        abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $::dbu}]
}

# The nearest instance on the port's net whose cell matches, or nothing
proc nearest_on_net {bterm pattern} {
    set nearest {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set distance [pin_distance $inst $bterm]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    return $nearest
}

# Ports named in a failure line
set listed 4

# One pass or fail line for the ports missing the cell, and one for those
# with it beyond the reach
proc judge {what ports bare away farthest} {
    if {$ports == 0} {
        fail "no port found for a $what"
    } elseif {[llength $bare]} {
        fail "[llength $bare] of $ports ports without the $what: [lrange $bare 0 $::listed]"
    } else {
        pass "$ports ports, each with its $what"
    }
    if {[llength $away]} {
        fail "[llength $away] ports with the $what farther than $::port_cell_reach um from the pin: [join [lrange $away 0 $::listed] {, }]"
    } elseif {$ports > 0} {
        pass [format "every %s within %.1f um of its pin (at most %.1f um)" $what $::port_cell_reach $farthest]
    }
}

# The clock ports get their entry buffers with the tree, so they are held
# from the tree on
set with_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set with_tree 1
        break
    }
}

proc check_cells {what pattern direction} {
    set ports 0
    set bare {}
    set away {}
    set farthest 0.0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ([$bterm getName] in $::clock_ports && !$::with_tree)} {
            continue
        }
        if {$direction ne "" && [$bterm getIoType] ne $direction} {
            continue
        }
        # An input that nothing reads needs no buffer
        set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {$pattern ne $::antenna_cell && [llength [lsearch -all -inline -not $cells $::antenna_cell]] == 0} {
            continue
        }
        incr ports
        set nearest [nearest_on_net $bterm $pattern]
        if {$nearest eq ""} {
            lappend bare [$bterm getName]
        } elseif {$nearest > $::port_cell_reach} {
            lappend away [format "%s %.1f um" [$bterm getName] $nearest]
        } else {
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    judge $what $ports $bare $away $farthest
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

check_cells "port buffer" sg13g2_buf_* ""

# -----------------------------------------------------------------------------
# Antenna diodes at the inputs
# -----------------------------------------------------------------------------

check_cells "input diode" $antenna_cell INPUT

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

finish_check check_ports
