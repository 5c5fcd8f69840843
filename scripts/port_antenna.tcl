# =============================================================================
# port_antenna.tcl : gate and diffusion area behind each block port
# =============================================================================
#
# Usage: ANTENNA_TABLE=out.txt, run by the layout tool on the final layout

source flow/common.tcl

open_stage final typical
set block [ord::get_db_block]
set table_file $::env(ANTENNA_TABLE)

proc um2 {pairs} {
    set sum 0.0
    foreach pair $pairs {
        set sum [expr {$sum + [lindex $pair 0]}]
    }
    return $sum
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Areas by port
# -----------------------------------------------------------------------------

# Gate area counts every input pin on the port's net, diffusion area every
# driver and every antenna diode there. Supply pins have no figure.
set rows {}
set faults {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    set layer [pin_layer $bterm]
    set net [$bterm getNet]
    set gate 0.0
    set diffusion 0.0
    set gates 0
    set drivers 0
    set diodes 0
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set diff_area [um2 [$mterm getDiffArea]]
        if {[$master getName] eq $::antenna_cell} {
            set diffusion [expr {$diffusion + $diff_area}]
            incr diodes
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set diffusion [expr {$diffusion + $diff_area}]
            incr drivers
        } elseif {[$mterm hasDefaultAntennaModel]} {
            set gate_area [um2 [[$mterm getDefaultAntennaModel] getGateArea]]
            set gate [expr {$gate + $gate_area}]
            if {$gate_area > 0} {
                incr gates
            }
        }
    }

    # Every input has its antenna diode. An input that reaches no cell besides
    # it is left unread by the design (apb_paddr[1:0], apb_pwdata[31:16]) and
    # has a gate area of zero.
    set state ok
    if {$direction eq "input" && $diodes == 0} {
        set state "no diode"
    } elseif {$direction eq "input" && $gate == 0.0} {
        set state unread
    } elseif {$direction eq "output" && ($drivers == 0 || $diffusion == 0.0)} {
        set state "no driver diffusion"
    }
    if {$layer eq ""} {
        set state "no pin shape"
    }
    if {$state ni {ok unread}} {
        lappend faults "$name: $state"
    }
    lappend rows [format "%-22s %-7s %-9s %9.4f %9.4f %5d %7d %6d  %s" \
        $name $direction $layer $gate $diffusion $gates $drivers $diodes $state]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set table [open $table_file w]
puts $table [format "%-22s %-7s %-9s %9s %9s %5s %7s %6s  %s" \
    port dir layer gate_um2 diff_um2 gates drivers diodes state]
puts $table [join $rows "\n"]
close $table

set bterms [llength [$block getBTerms]]
puts "port_antenna: [llength $rows] signal ports of $bterms, [llength $faults] without a figure, table in $table_file"
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    error "port_antenna: [llength $faults] ports have no antenna figure"
}
