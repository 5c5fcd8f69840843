# =============================================================================
# floorplan_columns.tcl : strip macros in facing pairs, two columns
# =============================================================================

# -----------------------------------------------------------------------------
# Macro arrangement against the core
# -----------------------------------------------------------------------------

set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_height [expr {2 * $macro_height + $pair_channel}]
set column_height [expr {2 * $pair_height + $pair_gap}]
set needed_width [expr {3 * $macro_width + 2 * $column_clearance}]

# The target is the specification's, so a core too small for the macros stops
# the flow rather than being widened here
if {$core_width < $needed_width} {
    error [format "floorplan: %.0f%% utilization gives a core %.2f um wide, and the macros need %.2f um" \
        [expr {$utilization * 100}] $core_width $needed_width]
}
if {$core_height < $column_height + 2 * $macro_halo} {
    error [format "floorplan: the core is %.2f um tall, and the macro columns need %.2f um" \
        $core_height $column_height]
}
if {[llength $macros] != 10} {
    error "floorplan: [llength $macros] macros found, 10 expected"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Each pair faces across its channel: bank 0 mirrored with its pins up, bank 1
# upright with its pins down, so bit i of both banks has the same x
set west_x $core_x0
set east_x [expr {$core_x1 - $macro_width}]
set middle_x [expr {($core_x0 + $core_x1 - $macro_width) / 2}]
set south_y $core_y0
set north_y [expr {$core_y0 + $pair_height + $pair_gap}]
set spine_y [expr {$core_y0 + $spine_split + ($spine_split - $pair_height) / 2}]

set pair_origin(map_c0) [list $west_x $south_y]
set pair_origin(map_c1) [list $west_x $north_y]
set pair_origin(map_c2) [list $east_x $south_y]
set pair_origin(map_c3) [list $east_x $north_y]
set pair_origin(comb)   [list $middle_x $spine_y]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_(map_c[0-3]|comb)_b([01])\.} $name -> pair bank]} {
        error "floorplan: no place for macro $name"
    }
    lassign $pair_origin($pair) x y
    if {$bank == 0} {
        set orientation MX
    } else {
        set orientation R0
        set y [expr {$y + $macro_height + $pair_channel}]
    }
    place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Halos, channel mouths and rows
# -----------------------------------------------------------------------------

add_macro_halos $macros

# Soft blockages keep the placer's logic out of each channel's open end, where
# the global routes into the channel crowd
foreach pair {map_c0 map_c1 map_c2 map_c3 comb} {
    lassign $pair_origin($pair) x y
    set channel_y0 [expr {$y + $macro_height + $macro_halo}]
    set channel_y1 [expr {$y + $macro_height + $pair_channel - $macro_halo}]
    set west_end [list $x [expr {$x + $mouth_depth}]]
    set east_end [list [expr {$x + $macro_width - $mouth_depth}] [expr {$x + $macro_width}]]
    switch $pair {
        map_c0 - map_c1 { set mouths [list $east_end] }
        map_c2 - map_c3 { set mouths [list $west_end] }
        comb            { set mouths [list $west_end $east_end] }
    }
    foreach mouth $mouths {
        lassign $mouth mouth_x0 mouth_x1
        add_blockage $mouth_x0 $channel_y0 $mouth_x1 $channel_y1 1
    }
}

# The corridors beside the combiner pair carry every route between the south
# spine and the north band. Left open, they fill with integrator and APB
# registers, whose own nets then take the tracks; a density limit leaves room
# for the combiner's logic and the buffers of the long routes only.
set comb_y0 [expr {[lindex $pair_origin(comb) 1] - $macro_halo}]
set comb_y1 [expr {[lindex $pair_origin(comb) 1] + $pair_height + $macro_halo}]
add_blockage [expr {$west_x + $macro_width + $macro_halo}] $comb_y0 [expr {$middle_x - $macro_halo}] $comb_y1 \
    0 $corridor_density
add_blockage [expr {$middle_x + $macro_width + $macro_halo}] $comb_y0 [expr {$east_x - $macro_halo}] $comb_y1 \
    0 $corridor_density

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# History streams across the middle of the north edge, and video in and out
# on the west and east edges about the middle of the north band
place_stream_pins [expr {($core_y0 + $column_height + $macro_halo + $core_y1) / 2}]

# APB and pclk west of the clock entry, resets and test east of it
place_south_pins [expr {$die_width / 2}]
