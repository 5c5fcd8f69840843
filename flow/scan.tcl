# =============================================================================
# scan.tcl : swap every flip-flop for its scan twin
# =============================================================================

source flow/common.tcl

open_stage 1_floorplan slow
read_constraints $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin keeps the pins of the plain flop and adds SCD and SCE
set twin [dict create]
foreach {plain scan} $scan_flops {
    dict set twin $plain [$db findMaster $scan]
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Each flop is rebuilt under its own name and place, so registers keep their
# names for equivalence checking. SCD loops back from Q until the chains are
# stitched after placement, so a flop holds its value while scan_en is high.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twin $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [dict get $twin $plain] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set q_net [[$scan findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_scan_q]
        [$scan findITerm Q] connect $q_net
    }
    [$scan findITerm SCD] connect $q_net
    $scan setOrient $orient
    $scan setLocation $x $y
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $twin [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left || !$swapped} {
    error "scan: $swapped flops swapped, $left plain flops left"
}
puts "scan: $swapped flops swapped to scan flops"

save_stage 2_scan
