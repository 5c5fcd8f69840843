# =============================================================================
# eco_read_legs.tcl : map read legs of the test change, by top
# =============================================================================

# The read port's macro, its data pin whose leg takes the buffer, and how many
# cells may stand between that pin and its read register. In scd_top the bank
# multiplexer and its output stage stand there (specification, section 8.1),
# an a22oi and an inverter in the layouts of releases 1.4, 2.0, 2.3 and 2.4.
# The derivative's pair bridge gives both banks of a pair the same word, so
# synthesis keeps no multiplexer and A_DOUT drives the register's D itself,
# as in the layout of release 2.2.
set read_legs {
    scd_top     {macro u_map_c0_b0.u_macro   pin {A_DOUT[0]} depth 2}
    scd_w16_top {macro u_map_c0_mean.u_macro pin {A_DOUT[0]} depth 0}
}

set read_macro [dict get $read_legs $top macro]
set read_pin   [dict get $read_legs $top pin]
set leg_depth  [dict get $read_legs $top depth]

# The input pins that a net drives, which the leg is walked by
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
