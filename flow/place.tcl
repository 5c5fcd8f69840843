# =============================================================================
# place.tcl : global placement, scan chains and spare cells
# =============================================================================

source flow/common.tcl

open_stage 3_pdn slow
read_constraints $flow_sdc

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set options [list -density $place_density -random_seed $place_seed -skip_io]
if {$timing_driven} {
    set options [list -density $place_density -random_seed $place_seed -timing_driven]
    if {$routability_driven} {
        lappend options -routability_driven -routability_target_rc_metric $routability_target
    }
}

# A level whose floorplan gives its units regions keeps them there through
# global placement
if {[array exists region_plan]} {
    source flow/regions.tcl
    set regions [read_regions $flow_dir/regions.txt]
    set units [label_units [ord::get_db_block]]
    set made [create_unit_regions [ord::get_db_block] $regions $units]
}
global_placement {*}$options
if {[array exists region_plan]} {
    remove_unit_regions $made
    report_regions [ord::get_db_block] $regions $units
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers and antenna diodes
# -----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own before any logic. Later
# setup repair would take some of them out again, so they are kept untouched.
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box xMax] \
        [lindex [$row getOrigin] 0]
}]
set pin_reach [expr {round($port_cell_reach * $dbu)}]
set taken [dict create]

# Puts an instance on the free row sites nearest its port's pin and fixes it
# there as FIRM, so that later legalization, which the spare clusters crowd
# near the edges, cannot push it away from the pin
proc place_at_pin {inst bterm} {
    set width [[$inst getMaster] getWidth]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach row $::pin_rows {
        lassign $row y top orient site left right origin
        set dy [expr {abs(($y + $top) / 2 - $pin_y)}]
        set wanted [expr {min(max($pin_x - $width / 2, $left), $right - $width)}]
        set wanted [expr {$origin + (($wanted - $origin) / $site) * $site}]
        for {set step 0} {$step * $site <= $::pin_reach} {incr step} {
            set found {}
            foreach x [list [expr {$wanted - $step * $site}] [expr {$wanted + $step * $site}]] {
                if {$x < $left || $x + $width > $right} {
                    continue
                }
                set free 1
                for {set offset 0} {$offset < $width} {incr offset $site} {
                    if {[dict exists $::taken "$y [expr {$x + $offset}]"]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $x
                    break
                }
            }
            if {$found ne ""} {
                set distance [expr {abs($found + $width / 2 - $pin_x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $found $y $orient $site]
                }
                break
            }
        }
    }
    if {$best eq "" || [lindex $best 0] > $::pin_reach} {
        error "place: no free site within $::port_cell_reach um of pin [$bterm getName] for [$inst getName]"
    }
    lassign $best distance x y orient site
    for {set offset 0} {$offset < $width} {incr offset $site} {
        dict set ::taken "$y [expr {$x + $offset}]" 1
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# Each port's buffer goes next to its pin first
set buffered_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            place_at_pin $inst $bterm
            lappend buffered_nets $net
        }
    }
}
puts "place: [llength $buffered_nets] port buffers fixed at their pins"

# A long wire at the chip's top level could charge an input's gate beyond the
# kit's antenna ratio, where no check of the block sees it. Each input gets a
# diode beside its buffer.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set diode [odb::dbInst_create $block $diode_master [port_diode_name [$bterm getName]]]
    [$diode findITerm A] connect $net
    place_at_pin $diode $bterm
    incr diodes
}
puts "place: $diodes antenna diodes at the inputs"

# The nets from the pins to the buffers are kept untouched too, since hold
# repair would otherwise put delay cells between a pin and its buffer
foreach net $buffered_nets {
    $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Reset tree
# -----------------------------------------------------------------------------

if {[info exists reset_tree_source]} {
    source flow/reset_tree.tcl
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source flow/spares.tcl

# New buffers take their supplies here
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 4_place
