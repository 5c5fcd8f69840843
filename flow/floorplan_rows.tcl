# =============================================================================
# floorplan_rows.tcl : square macros in two facing rows
# =============================================================================

# -----------------------------------------------------------------------------
# Macro arrangement against the core
# -----------------------------------------------------------------------------

set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

if {[llength $macros] != 10} {
    error "floorplan: [llength $macros] macros found, 10 expected"
}

# Five columns, each a mean or comb_h0 macro in the south row under its
# partner in the north row. The gaps share what the macros leave of the core
# width after the two end gaps, which are as wide as the halo, so that no
# row stands beside the outer macros.
set column_count 5
set inner_gap [expr {($core_width - $column_count * $macro_width - 2 * $end_gap) / ($column_count - 1)}]
if {$inner_gap < $gap_min} {
    error [format "floorplan: the core is %.2f um wide, which leaves gaps of %.2f um between the columns" \
        $core_width $inner_gap]
}

set south_y [expr {$core_y0 + $south_band + $macro_halo}]
set north_y [expr {$south_y + $macro_height + $pair_channel}]
set band_y0 [expr {$north_y + $macro_height + $macro_halo}]
if {$band_y0 + $north_band_min > $core_y1} {
    error [format "floorplan: the core is %.2f um tall, and the rows leave %.2f um for the north band" \
        $core_height [expr {$core_y1 - $band_y0}]]
}

set column_names {c0 c1 c2 c3 comb}
set column 0
foreach name $column_names {
    set column_x($name) [expr {$core_x0 + $end_gap + $column * ($macro_width + $inner_gap)}]
    incr column
}

# The rows of a gap take their supply from the TopMetal1 straps that cross
# them, the grid's straps alternating VDD and VSS at half its pitch from
# the core's west edge. A gap whose rows miss a strap of either net would be
# cut off from it, so each must hold one of both.
foreach column [lrange $column_names 1 end] previous [lrange $column_names 0 end-1] {
    set rows_x0 [expr {$column_x($previous) + $macro_width + $macro_halo + $tm1_width / 2}]
    set rows_x1 [expr {$column_x($column) - $macro_halo - $tm1_width / 2}]
    foreach net {VDD VSS} start [list $tm1_offset [expr {$tm1_offset + $tm1_pitch / 2}]] {
        set first [expr {$core_x0 + $start + ceil(($rows_x0 - $core_x0 - $start) / $tm1_pitch) * $tm1_pitch}]
        if {$first > $rows_x1} {
            error [format "floorplan: the rows of the gap west of column %s, %.2f to %.2f um, hold no %s strap" \
                $column $rows_x0 $rows_x1 $net]
        }
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The south row is mirrored with its pins up and the north row upright with
# its pins down, so bit i of a mean macro and of its deviation partner share
# one x across the channel
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_map_(c[0-3])_(mean|dev)\.} $name -> column half]} {
        set south [expr {$half eq "mean"}]
    } elseif {[regexp {^u_comb_h([01])\.} $name -> half]} {
        set column comb
        set south [expr {$half == 0}]
    } else {
        error "floorplan: no place for macro $name"
    }
    if {$south} {
        set y $south_y
        set orientation MX
    } else {
        set y $north_y
        set orientation R0
    }
    place_macro -macro_name $name -location [list [on_grid $column_x($column)] [on_grid $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Halos, gaps and rows
# -----------------------------------------------------------------------------

add_macro_halos $macros

# Every route between the channel and the north band or the south ports
# passes a gap of the rows. A density limit keeps the placer's logic from
# filling them, so the long routes keep their tracks and repeaters a place.
set gap_edges [list $core_x0]
foreach name $column_names {
    lappend gap_edges [expr {$column_x($name) - $macro_halo}] [expr {$column_x($name) + $macro_width + $macro_halo}]
}
lappend gap_edges $core_x1
foreach {x0 x1} $gap_edges {
    if {$x1 - $x0 < 1.0} {
        continue
    }
    add_blockage $x0 [expr {$south_y - $macro_halo}] $x1 [expr {$south_y + $macro_height + $macro_halo}] \
        0 $gap_density
    add_blockage $x0 [expr {$north_y - $macro_halo}] $x1 [expr {$north_y + $macro_height + $macro_halo}] \
        0 $gap_density
}

# The band under the south row is kept for the south ports' buffers and
# diodes and the clock entry buffers, which the tree stage adds once the
# rows are full. The blockage is soft, since those cells are fixed in it.
add_blockage $core_x0 $core_y0 $core_x1 [expr {$south_y - $macro_halo}] 1

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# History streams across the middle of the north edge, and video in and out
# on the west and east edges about the middle of the north band
place_stream_pins [expr {($band_y0 + $core_y1) / 2}]

# The clk entry stands under the gap that the clock trunk and the APB take
# north, APB and pclk west of it, resets and test east of it. Their port
# cells stand in the band of rows under the south row.
set entry_x [expr {$column_x([lindex $column_names $entry_gap]) - $inner_gap / 2}]
set entry_x [expr {round($entry_x / $south_pin_pitch) * $south_pin_pitch}]
place_south_pins $entry_x

puts [format "floorplan: columns at %s um, gaps %.2f um inside and %.2f um at the ends" \
    [join [lmap name $column_names { format %.2f $column_x($name) }] ", "] $inner_gap $end_gap]
puts [format "floorplan: south row at %.2f um, north row at %.2f um, north band from %.2f um" \
    $south_y $north_y $band_y0]
