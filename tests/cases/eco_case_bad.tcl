# =============================================================================
# eco_case_bad.tcl : a base damaged for one stop of the test change
# =============================================================================

source flow/common.tcl
source tests/cases/eco_read_legs.tcl

set damage  $::env(DAMAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $flow_dir/final.odb
set block [ord::get_db_block]

# dont_touch stops every edit of a spare or macro, so each edit here clears
# the flag first
proc touch {inst} {
    $inst setDoNotTouch 0
    return $inst
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_case_bad: no instance $name in the base"
    }
    return [touch $inst]
}

proc pin_net {} {
    return [[[find_inst $::read_macro] findITerm $::read_pin] getNet]
}

proc move_pin {iterm net} {
    touch [$iterm getInst]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# Spare instances whose names match a pattern, collected before any edit
proc spares {pattern} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Cells of the first cluster by name serve the damages, and the search for
# the nearest cluster then passes over it as used
set cluster [lindex [lsort [lmap inst [spares {^spare_c\d+_buf_4$}] {string range [$inst getName] 0 end-6}]] 0]

# -----------------------------------------------------------------------------
# Damage
# -----------------------------------------------------------------------------

switch $damage {
    renamed_macro {
        # The macro under another name, as in a base of another top
        [find_inst $read_macro] rename ${read_macro}_other
    }
    other_master {
        # A standard cell under the macro's name
        [find_inst $read_macro] rename ${read_macro}_other
        [find_inst ${cluster}_inv_2_a] rename $read_macro
    }
    no_net {
        move_pin [[find_inst $read_macro] findITerm $read_pin] NULL
    }
    open_leg {
        # The leg's loads leave the pin's net, which then feeds a buffer with
        # no output net
        set net [pin_net]
        foreach iterm [input_loads $net] {
            move_pin $iterm NULL
        }
        move_pin [[find_inst ${cluster}_buf_4] findITerm A] $net
    }
    two_loads {
        # Two more loads on the pin's net, and no register on it
        set net [pin_net]
        foreach iterm [input_loads $net] {
            if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
                move_pin $iterm NULL
            }
        }
        move_pin [[find_inst ${cluster}_inv_2_a] findITerm A] $net
        move_pin [[find_inst ${cluster}_inv_2_b] findITerm A] $net
    }
    deep_leg {
        # A buffer between the pin and the leg's loads, one cell deeper than
        # the level's read leg
        set net [pin_net]
        set deeper [odb::dbNet_create $block bad_deep_leg]
        foreach iterm [input_loads $net] {
            move_pin $iterm $deeper
        }
        set buffer [find_inst ${cluster}_buf_4]
        move_pin [$buffer findITerm A] $net
        move_pin [$buffer findITerm X] $deeper
    }
    no_cluster {
        # One cell short in every cluster
        foreach inst [spares {^spare_c\d+_xor2_1$}] {
            odb::dbInst_destroy [touch $inst]
        }
    }
    renamed_spares {
        # Complete clusters whose buffer goes by another name
        foreach inst [spares {^spare_c\d+_buf_4$}] {
            [touch $inst] rename [$inst getName]_other
        }
    }
    net_taken {
        odb::dbNet_create $block eco_read_buffer
    }
    default {
        error "eco_case_bad: no damage $damage"
    }
}

write_db $out_dir/final.odb
puts "eco_case_bad: $damage written to $out_dir/final.odb"
