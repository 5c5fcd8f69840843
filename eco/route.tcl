# =============================================================================
# route.tcl : the changed nets routed around the held wiring
# =============================================================================

source eco/common.tcl

# A scratch session from the DEF: the router also moves neighbouring nets
# and clock trunks when it routes a database incrementally, so every net but
# the changed ones is held as special wiring here
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $eco_dir/1_edit.def
set block [ord::get_db_block]

set changed [read_names $eco_dir/changed_nets.txt]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco: changed net $name is missing or still wired"
    }
}

# -----------------------------------------------------------------------------
# Held nets as special wiring
# -----------------------------------------------------------------------------

# A net of one pin has no wire and is held as it is; any other unwired net
# outside the change is an open of the base layout
set shape [odb::dbShape]
set held 0
set held_shapes 0
set single 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getName] in $changed} {
        continue
    }
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: net [$net getName] of the base layout has no wire"
        }
        $net setSpecial
        incr single
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring ($held_shapes shapes), $single nets of one pin held"

set free {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend free [$net getName]
    }
}
if {[lsort $free] ne [lsort $changed]} {
    error "eco: the nets left to route are not the changed nets: [lrange [lsort $free] 0 9]"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The flow's layers and adjustments, as for every other signal
set_routing_layers -signal $route_layers -clock $route_layers
dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $eco_dir/2_route_drc.rpt -verbose 1

set length 0.0
foreach name $changed {
    set length [expr {$length + [wire_um [$block findNet $name]]}]
}
puts [format "eco: %d changed nets routed, %.1f um of wire" [llength $changed] $length]

# Only the changed nets' wiring leaves this session, so the held shapes go
# before the DEF is written
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $eco_dir/2_route.def
