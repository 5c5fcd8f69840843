# =============================================================================
# edit.tcl : spare gates joined on the release 1.2 routed database
# =============================================================================

source eco/common.tcl
source scripts/spare_use.tcl

set base_def [expr {[info exists ::env(BASE_DEF)] ? $::env(BASE_DEF) : "$flow_dir/final.def"}]

# -----------------------------------------------------------------------------
# Base layers of release 1.2
# -----------------------------------------------------------------------------

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# The metal must fit wafers made with the released base layers, so a rebuild
# whose final DEF differs by one site stops the change here
set base_sha [sha256 $base_def]
if {$base_sha ne $base_def_sha256} {
    error "eco: FAIL $base_def has SHA-256 $base_sha, release 1.2 recorded $base_def_sha256"
}
puts "eco: $base_def has the SHA-256 recorded at release 1.2"

open_stage final {slow}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database must be the one that wrote that DEF
write_def $eco_dir/base_readback.def
if {[sha256 $eco_dir/base_readback.def] ne $base_def_sha256} {
    error "eco: FAIL $flow_dir/final.odb does not write the release 1.2 DEF again"
}
file delete $eco_dir/base_readback.def
puts "eco: $flow_dir/final.odb writes the release 1.2 DEF again"

proc placement_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set placement_before [placement_record]

# -----------------------------------------------------------------------------
# Changed nets, found by query
# -----------------------------------------------------------------------------

proc only_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# The buffer that drives an output port, and the net into it
proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: no buffer drives port $port"
}

set flag_buffer    [port_buffer {vid_out_data[8]}]
set flag_net       [pin_net $flag_buffer A]
set last_net       [pin_net [port_buffer vid_out_last] A]
set header_net     [pin_net [port_buffer vid_out_header] A]

set step_flop      [only_inst {u_apb.detect_step*}]
set increment_net  [pin_net $step_flop D]
set e16_last_net   [pin_net [only_inst {u_integ.e16_last*}] Q]

foreach {role net} [list flag $flag_net last $last_net header $header_net \
                         increment $increment_net e16_last $e16_last_net] {
    puts [format "eco: %-9s net %s" $role [$net getName]]
}

# -----------------------------------------------------------------------------
# Complete spare clusters
# -----------------------------------------------------------------------------

# A cluster is complete while it holds every cell of its kind, every input on
# one of its own ties and no output on a net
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

# The nearest complete cluster to a gate group: the smallest sum of distances
# from the cluster's centre to each net that the group joins and to each load
# that it takes over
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
    puts [format "eco: cluster %s, %.1f um summed to the group's nets and loads" $chosen [expr {$best / $::dbu}]]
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

# Every spare is dont_touch, so its flag is cleared for the edit and set again.
# The distance is taken before the pin joins, to the net's nearest pin.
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

# Flag: vid_out_data[8] = flag & (header | ~last), so a data beat that carries
# vid_out_last leaves with the flag clear
set prefix [nearest_cluster [list $flag_net $last_net $header_net] [list [$flag_buffer findITerm A]]]
set last_inverter   [spare $prefix inv_2_a]
set flag_gate       [spare $prefix o21ai_1]
set flag_inverter   [spare $prefix inv_2_b]
set last_n          [new_net last_n]
set flag_n          [new_net flag_n]
set flag_out        [new_net flag]

join_pin $last_inverter A $last_net
join_pin $last_inverter Y $last_n
join_pin $flag_gate A1 $header_net
join_pin $flag_gate A2 $last_n
join_pin $flag_gate B1 $flag_net
join_pin $flag_gate Y $flag_n
join_pin $flag_inverter A $flag_n
join_pin $flag_inverter Y $flag_out
join_pin $flag_buffer A $flag_out

# Counter: the step register takes e16_last ? 0 : increment, with A1 left on
# the cluster's tie low
set prefix [nearest_cluster [list $increment_net $e16_last_net] [list [$step_flop findITerm D]]]
set step_mux        [spare $prefix mux2_1]
set step_out        [new_net detect_step]

join_pin $step_mux S $e16_last_net
join_pin $step_mux A0 $increment_net
join_pin $step_mux X $step_out
join_pin $step_flop D $step_out
if {![string match ${prefix}_lo_* [[[$step_mux findITerm A1] getNet] getName]]} {
    error "eco: [$step_mux getName]/A1 is not on its cluster's tie low"
}

# -----------------------------------------------------------------------------
# Checks and wiring
# -----------------------------------------------------------------------------

# No cell added, removed, moved, turned or resized
set placement_after [placement_record]
if {$placement_after ne $placement_before} {
    error "eco: FAIL the placement differs from release 1.2"
}
puts "eco: [dict size $placement_after] instances, each with the master, place and orientation of release 1.2"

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
