# =============================================================================
# eco_spare_buffer.tcl : a test change, one spare buffer in a map read leg
# =============================================================================

# A metal-only change that keeps the function, for trying the change's stages
# on a base of any level (make eco BASE=2.0 ECO_EDIT=tests/cases/eco_spare_buffer.tcl,
# with LEVEL at the base's level for another base). The spare sg13g2_buf_4 of
# the nearest complete cluster is joined into the net that feeds the read
# register of bit 0 of the level's first map macro, and takes over that
# register's data input, so the read leg gains one buffer and its wire to the
# cluster. It needs no patch in eco/. Run by make after the base check, with
# FLOW_DIR at the base's flow folder and ECO_DIR at the change's; it writes
# 1_edit.def, changed_nets.txt, dont_touch.txt and spares_used.txt there, as
# eco/route.tcl and eco/final.tcl read them.

source eco/common.tcl
source scripts/spare_use.tcl
source tests/cases/eco_read_legs.tcl

open_stage final {slow}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placement_before [placement_record]

# -----------------------------------------------------------------------------
# The read leg, found by query
# -----------------------------------------------------------------------------

proc output_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] != 1} {
        error "eco: [$inst getName] drives [llength $nets] nets, one expected"
    }
    return [lindex $nets 0]
}

# A register's data input: pin D of a cell whose master is sequential
proc register_data {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]}]
}

set macro [$block findInst $read_macro]
if {$macro eq "NULL"} {
    error "eco: no instance $read_macro"
}
if {[[$macro getMaster] getName] ne $macro_cell} {
    error "eco: $read_macro is a [[$macro getMaster] getName], not the level's macro $macro_cell"
}
set pin_term [$macro findITerm $read_pin]
if {$pin_term eq "NULL" || [$pin_term getNet] eq "NULL"} {
    error "eco: $read_macro/$read_pin is missing or has no net"
}

# From the macro pin through one load a net to the first net that reaches a
# register's data input
set leg_net [$pin_term getNet]
set register_pin ""
set cells {}
for {set step 0} {$step <= $leg_depth} {incr step} {
    set loads [input_loads $leg_net]
    foreach iterm $loads {
        if {[register_data $iterm]} {
            set register_pin $iterm
        }
    }
    if {$register_pin ne ""} {
        break
    }
    if {[llength $loads] != 1} {
        error "eco: net [$leg_net getName] of the read leg has [llength $loads] loads and no register, one expected"
    }
    set cell [[lindex $loads 0] getInst]
    lappend cells "[$cell getName] ([[$cell getMaster] getName])"
    set leg_net [output_net $cell]
}
if {$register_pin eq ""} {
    error "eco: no register within $leg_depth cells of $read_macro/$read_pin"
}
set register [$register_pin getInst]
puts "eco: read leg $read_macro/$read_pin through [expr {[llength $cells] ? [join $cells {, }] : {no cell}}]"
puts "eco: read register [$register getName] ([[$register getMaster] getName]), its D on net [$leg_net getName]"

# -----------------------------------------------------------------------------
# Nearest complete spare cluster
# -----------------------------------------------------------------------------

set cluster_cells [dict create]
foreach {name cell row pins} $spare_cluster {
    dict incr cluster_cells $cell
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Distance in x plus y from a point to the nearest pin of a net, and that pin
proc net_reach {net x y} {
    set best inf
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return [list $best $nearest]
}

# The complete cluster whose centre has the smallest sum of distances to the
# nets that the buffer joins and to the load that it takes over, as release
# 1.3 chose its clusters
proc nearest_cluster {nets loads} {
    set best inf
    set chosen ""
    dict for {prefix cluster} [spare_clusters $::cluster_cells] {
        lassign $cluster state x y
        if {$state ne "complete"} {
            continue
        }
        set cost 0.0
        foreach net $nets {
            set cost [expr {$cost + [lindex [net_reach $net $x $y] 0]}]
        }
        foreach iterm $loads {
            lassign [iterm_xy $iterm] px py
            set cost [expr {$cost + abs($px - $x) + abs($py - $y)}]
        }
        if {$cost < $best} {
            set best $cost
            set chosen $prefix
        }
    }
    if {$chosen eq ""} {
        error "eco: no complete spare cluster left"
    }
    puts [format "eco: cluster %s, %.1f um summed to the buffer's net and load" $chosen [expr {$best / $::dbu}]]
    return $chosen
}

# -----------------------------------------------------------------------------
# Connection edits
# -----------------------------------------------------------------------------

set changed [dict create]
set spares_used {}

proc mark_changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] 1
    }
}

# Every spare is dont_touch, so its flag is cleared for the edit and set
# again. The distance is taken before the pin joins, to the net's nearest pin.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    lassign [iterm_xy $iterm] x y
    if {[llength [$net getITerms]]} {
        lassign [net_reach $net $x $y] distance nearest
        set text [format "%.1f um from %s" [expr {$distance / $::dbu}] $nearest]
    } else {
        set text "first pin of the net"
    }
    set protected [$inst isDoNotTouch]
    if {$protected} {
        $inst setDoNotTouch 0
        append text ", dont_touch cleared and set again"
    }
    mark_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
    if {$protected} {
        $inst setDoNotTouch 1
    }
    puts [format "eco: %s/%s -> %s, %s" [$inst getName] $pin [$net getName] $text]
}

proc spare {prefix cell} {
    set inst [[ord::get_db_block] findInst ${prefix}_$cell]
    if {$inst eq "NULL" || [spare_in_use $inst $prefix]} {
        error "eco: ${prefix}_$cell is missing or in use"
    }
    lappend ::spares_used [$inst getName]
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $::eco_net_prefix$name]
    if {$net eq "NULL"} {
        error "eco: net $::eco_net_prefix$name exists already"
    }
    return $net
}

# The buffer's input joins the leg's net and its output takes over the
# register's data input, so the register still loads the same value
set prefix [nearest_cluster [list $leg_net] [list $register_pin]]
set buffer [spare $prefix buf_4]
set read_out [new_net read_buffer]

join_pin $buffer A $leg_net
join_pin $buffer X $read_out
join_pin $register D $read_out

# -----------------------------------------------------------------------------
# Checks and wiring
# -----------------------------------------------------------------------------

check_placement $placement_before

# The changed nets lose their wires and are routed again on their own
set removed 0.0
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        puts [format "eco: %s loses %.1f um of wire" $name [wire_um $net]]
        set removed [expr {$removed + [wire_um $net]}]
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %.1f um of wire removed from the changed nets" $removed]

set channel [open $eco_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $eco_dir/spares_used.txt w]
puts $channel [join $spares_used \n]
close $channel
puts "eco: [dict size $changed] changed nets, [llength $spares_used] spares used"

# DEF keeps no dont_touch, so the flags go to a list for the final database
set channel [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName]"
    }
}
close $channel

write_db $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
write_verilog $eco_dir/1_edit.v
puts "saved $eco_dir/1_edit.odb"
