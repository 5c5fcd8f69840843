# =============================================================================
# idle_groups.tcl : busy and idle power by group and cell class
# =============================================================================

source flow/common.tcl
source scripts/saif_activity.tcl

set stage $::env(STAGE)
set scope $::env(SAIF_SCOPE)
set rows [open $::env(ROWS) w]
open_stage $stage typical
read_constraints $mode_sdc(func)

set block [ord::get_db_block]

if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Library cells
# -----------------------------------------------------------------------------

# Fill cells and cells without a Liberty model count in no class. The report
# holds the classes' sum against the design's total, which shows that they
# draw no power.
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        continue
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq "" || $name in $fill_cells} {
        dict set kinds $name none
    } elseif {[$master isBlock]} {
        dict set kinds $name macro
    } elseif {[get_property $cell is_clock_gate]} {
        dict set kinds $name gate
    } elseif {[get_property $cell is_sequential]} {
        dict set kinds $name sequential
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set kinds $name buffer
    } else {
        dict set kinds $name logic
    }
}

proc kind_of {inst} {
    return [dict get $::kinds [[$inst getMaster] getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Read-gate delay buffers
# -----------------------------------------------------------------------------

# The tree stage names each buffer ahead of a clock gate after that gate,
# dots made underscores, and the layout tool numbers the name. The chain is
# followed back from the gate's clock input as long as the driver carries
# the gate's name.
set delay_buffers [dict create]
set gate_chains [dict create]
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "gate"} {
        continue
    }
    set gate [$inst getName]
    set prefix "[string map {. _} $gate]_delay"
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || [kind_of $driver] ne "buffer" || ![string match $prefix* [$driver getName]]} {
            break
        }
        lappend chain [$driver getName]
        dict set delay_buffers [$driver getName] $gate
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain]} {
        dict set gate_chains $gate $chain
    }
}

# -----------------------------------------------------------------------------
# Clock tree buffers
# -----------------------------------------------------------------------------

# Buffers and inverters reached from the clock ports through the tree, the
# delay buffers and the clock gates, each with its port, whether a clock gate
# stands above it, and its level: the buffers from the port down to it
set tree_buffers [dict create]
set seen [dict create]
set nets {}
foreach port $clock_ports {
    lappend nets [list [[$block findBTerm $port] getNet] $port 0 0]
}
while {[llength $nets]} {
    lassign [lindex $nets 0] net port gated level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || [string match spare_* $name]} {
            continue
        }
        set kind [kind_of $inst]
        if {$kind ni {buffer gate}} {
            continue
        }
        dict set seen $name 1
        set below [list $port [expr {$gated || $kind eq "gate"}] [expr {$level + ($kind eq "buffer")}]]
        if {$kind eq "buffer" && ![dict exists $delay_buffers $name]} {
            dict set tree_buffers $name $below
        }
        foreach output [output_nets $inst] {
            lappend nets [list $output {*}$below]
        }
    }
}

# Whether a tree cell clocks macros alone
set macro_only [dict create]
proc clocks_macros_only {inst} {
    set name [$inst getName]
    if {![dict exists $::macro_only $name]} {
        set only 1
        set sinks 0
        foreach net [output_nets $inst] {
            foreach iterm [$net getITerms] {
                set sink [$iterm getInst]
                if {![$iterm isInputSignal] || [[$sink getMaster] getName] eq $::antenna_cell} {
                    continue
                }
                incr sinks
                set kind [kind_of $sink]
                if {$kind eq "buffer" && [dict exists $::tree_buffers [$sink getName]]} {
                    set only [expr {$only && [clocks_macros_only $sink]}]
                } elseif {$kind ne "macro"} {
                    set only 0
                }
            }
        }
        dict set ::macro_only $name [expr {$only && $sinks > 0}]
    }
    return [dict get $::macro_only $name]
}

# Branches of the tree: the macros' own branch, and each port's buffers ahead
# of the clock gates, which run in every cycle, and behind them
set tree_branch [dict create]
set branch_count [dict create]
set branch_levels [dict create]
dict for {name facts} $tree_buffers {
    lassign $facts port gated level
    if {[clocks_macros_only [$block findInst $name]]} {
        set branch ${port}_macros
    } elseif {$gated} {
        set branch ${port}_gated
    } else {
        set branch ${port}_ungated
    }
    dict set tree_branch $name $branch
    dict incr branch_count $branch
    if {![dict exists $branch_levels $branch] || $level > [dict get $branch_levels $branch]} {
        dict set branch_levels $branch $level
    }
}

# Every cell that the tree stage names as a clock buffer must lie on the tree
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf_|clk_macro_|pclk_delay|[a-z]+_entry$)} $name] && ![dict exists $tree_buffers $name]} {
        error "idle_groups: clock buffer $name is not on a clock port's tree"
    }
    if {[regexp {_delay[0-9]*$} $name] && ![dict exists $tree_buffers $name] && ![dict exists $delay_buffers $name]} {
        error "idle_groups: delay buffer $name drives no clock gate and is not on a clock port's tree"
    }
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Rules in order, the first that holds takes a cell. The resizer's buffers
# carry its own names, and the place stage names the reset tree's buffers
# reset_tree_LEVEL_N; synthesis names its cells _N_ or by their register,
# and the resizer's remapped gates, inverters among them, count as logic.
set repair_names {^(rebuffer|split|hold|fanout|load_slew|max_cap|max_length|wire|input|output)[0-9]+$}
set logic_names {^(_[0-9]+_|remap[0-9]+)$}
set class_rules {
    macros                  {$kind eq "macro"}
    spare_cells             {[string match spare_* $name]}
    clock_gates             {$kind eq "gate"}
    read_gate_delays        {[dict exists $::delay_buffers $name]}
    clock_tree_buffers      {[dict exists $::tree_buffers $name]}
    registers               {$kind eq "sequential"}
    reset_tree_buffers      {$kind eq "buffer" && [string match reset_tree_* $name]}
    repair_buffers          {$kind eq "buffer" && [regexp $::repair_names $name]}
    other_logic             {$kind eq "logic" || ($kind eq "buffer" && [regexp $::logic_names $name])}
}
set drop [expr {[info exists ::env(DROP_CLASS)] ? $::env(DROP_CLASS) : ""}]
if {$drop ne ""} {
    if {![dict exists $class_rules $drop]} {
        error "idle_groups: no class $drop to leave out"
    }
    set class_rules [dict remove $class_rules $drop]
}

proc class_of {inst} {
    set name [$inst getName]
    set kind [kind_of $inst]
    dict for {class rule} $::class_rules {
        if $rule {
            return $class
        }
    }
    return ""
}

set class_of_name [dict create]
set unclassed {}
foreach inst [$block getInsts] {
    if {[kind_of $inst] eq "none"} {
        continue
    }
    set class [class_of $inst]
    if {$class eq ""} {
        lappend unclassed "[$inst getName] ([[$inst getMaster] getName])"
    } else {
        dict set class_of_name [$inst getName] $class
    }
}
if {[llength $unclassed]} {
    foreach cell [lrange $unclassed 0 9] {
        puts "idle_groups: unclassed cell $cell"
    }
    error "idle_groups: [llength $unclassed] cells fit no class rule"
}

# The timer's instances by the database's names, which keep their escapes
set instance_class {}
foreach instance [get_cells -hierarchical *] {
    set name [[sta::sta_to_db_inst $instance] getName]
    if {[dict exists $class_of_name $name]} {
        lappend instance_class $instance $name [dict get $class_of_name $name]
    }
}
if {[llength $instance_class] / 3 != [dict size $class_of_name]} {
    error "idle_groups: the timer holds [expr {[llength $instance_class] / 3}] of [dict size $class_of_name] cells"
}

set counts [dict create]
dict for {name class} $class_of_name {
    dict incr counts $class
}
dict for {class rule} $class_rules {
    puts $rows "cells $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
dict for {gate chain} $gate_chains {
    puts $rows "chain $gate [llength $chain]"
}
dict for {branch count} $branch_count {
    puts $rows "branch $branch $count [dict get $branch_levels $branch]"
}

# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

set pins [get_pins -hierarchical *]
set corner [sta::cmd_corner]

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups
foreach window {busy idle} {
    read_saif -scope $scope $::env(SAIF_[string toupper $window])

    set annotated [saif_annotated $pins]
    puts $rows "annotated $window $annotated [llength $pins]"

    set power [sta::design_power $corner]
    if {[llength $power] != 24} {
        error "idle_groups: power of [llength $power] values, not 24"
    }
    foreach group {design sequential combinational clock macro pad} {
        puts $rows "group $window $group [lrange $power 0 3]"
        set power [lrange $power 4 end]
    }

    set sums [dict create]
    set chain_sums [dict create]
    set branch_sums [dict create]
    foreach {instance name class} $instance_class {
        set values [sta::instance_power $instance $corner]
        if {![dict exists $sums $class]} {
            dict set sums $class {0.0 0.0 0.0 0.0}
        }
        dict set sums $class [lmap sum [dict get $sums $class] value $values { expr {$sum + $value} }]
        if {$class eq "read_gate_delays"} {
            set gate [dict get $delay_buffers $name]
            if {![dict exists $chain_sums $gate]} {
                dict set chain_sums $gate 0.0
            }
            dict set chain_sums $gate [expr {[dict get $chain_sums $gate] + [lindex $values 3]}]
        } elseif {$class eq "clock_tree_buffers"} {
            set branch [dict get $tree_branch $name]
            if {![dict exists $branch_sums $branch]} {
                dict set branch_sums $branch 0.0
            }
            dict set branch_sums $branch [expr {[dict get $branch_sums $branch] + [lindex $values 3]}]
        }
    }
    dict for {class rule} $class_rules {
        puts $rows "class $window $class [expr {[dict exists $sums $class] ? [dict get $sums $class] : {0.0 0.0 0.0 0.0}}]"
    }
    dict for {gate total} $chain_sums {
        puts $rows "chain_power $window $gate $total"
    }
    dict for {branch total} $branch_sums {
        puts $rows "branch_power $window $branch $total"
    }
}

close $rows
puts "idle_groups: rows written to $::env(ROWS)"
