# =============================================================================
# floorplan_compact.tcl : two macro columns at the core's west and east edges
# =============================================================================

# -----------------------------------------------------------------------------
# Macro arrangement against the core
# -----------------------------------------------------------------------------

set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_height [expr {2 * $macro_height + $pair_channel}]
set column_height [expr {2 * $pair_height + $pair_gap + $comb_gap + $macro_height}]
set spine_width [expr {$core_width - 2 * $macro_width}]

if {$spine_width < 2 * $column_clearance} {
    error [format "floorplan: the core is %.2f um wide, which leaves a spine of %.2f um" $core_width $spine_width]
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

# The map pairs face across their channels as in scd, bank 0 mirrored with
# its pins up and bank 1 upright with its pins down. Each combiner bank
# stands alone at the north end of a column with its pins up, into the strip
# of rows above it.
set west_x $core_x0
set east_x [expr {$core_x1 - $macro_width}]
set south_y $core_y0
set north_y [expr {$core_y0 + $pair_height + $pair_gap}]
set comb_y [expr {$north_y + $pair_height + $comb_gap}]

set pair_origin(map_c0) [list $west_x $south_y]
set pair_origin(map_c1) [list $west_x $north_y]
set pair_origin(map_c2) [list $east_x $south_y]
set pair_origin(map_c3) [list $east_x $north_y]
set bank_origin(comb_b0) [list $west_x $comb_y]
set bank_origin(comb_b1) [list $east_x $comb_y]

foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_(map_c[0-3])_b([01])\.} $name -> pair bank]} {
        lassign $pair_origin($pair) x y
        if {$bank == 0} {
            set orientation MX
        } else {
            set orientation R0
            set y [expr {$y + $macro_height + $pair_channel}]
        }
    } elseif {[regexp {^u_(comb_b[01])\.} $name -> bank]} {
        lassign $bank_origin($bank) x y
        set orientation MX
    } else {
        error "floorplan: no place for macro $name"
    }
    place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Halos, channel mouths and corridors
# -----------------------------------------------------------------------------

add_macro_halos $macros

# Soft blockages keep the placer's logic out of each channel's open end,
# which faces the spine
foreach pair {map_c0 map_c1 map_c2 map_c3} {
    lassign $pair_origin($pair) x y
    set channel_y0($pair) [expr {$y + $macro_height + $macro_halo}]
    set channel_y1($pair) [expr {$y + $macro_height + $pair_channel - $macro_halo}]
    if {$pair in {map_c0 map_c1}} {
        set mouth_x0 [expr {$x + $macro_width - $mouth_depth}]
    } else {
        set mouth_x0 $x
    }
    add_blockage $mouth_x0 $channel_y0($pair) [expr {$mouth_x0 + $mouth_depth}] $channel_y1($pair) 1
}

# The carrier 1 and 3 channels open into the middle of the spine, which the
# integrator fills. A density limit in front of each mouth leaves tracks
# there for the routes into the channel and their buffers.
foreach pair {map_c1 map_c3} {
    if {$pair eq "map_c1"} {
        set corridor_x0 [expr {$west_x + $macro_width + $macro_halo}]
    } else {
        set corridor_x0 [expr {$east_x - $macro_halo - $corridor_width}]
    }
    add_blockage $corridor_x0 [expr {$channel_y0($pair) - $corridor_margin}] \
        [expr {$corridor_x0 + $corridor_width}] [expr {$channel_y1($pair) + $corridor_margin}] 0 $corridor_density
}

# The intake's outputs leave the west strip for the map engine round the
# corner of u_comb_b0, where half a routing cell lies over the macro. The
# same limit keeps that corner of the spine open for them, below the rows
# of the history pins' port cells, which are fixed.
set strip_y0 [expr {$comb_y + $macro_height}]
add_blockage [expr {$west_x + $macro_width + $macro_halo}] [expr {$strip_y0 - $corridor_margin}] \
    [expr {$west_x + $macro_width + $macro_halo + $corridor_width}] \
    [expr {$core_y1 - $port_band_rows * $row_height}] 0 $corridor_density

# The bank's own pin nets run east along its top edge to the same corner, so
# the limit also covers the strip's east end above the bank
add_blockage [expr {$west_x + $macro_width - $corridor_width}] [expr {$strip_y0 + $macro_halo}] \
    [expr {$west_x + $macro_width}] [expr {$core_y1 - $port_band_rows * $row_height}] 0 $corridor_density

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps between the two pairs and below each combiner bank face no pins.
# A cell there reaches the spine only through the gap's mouth, whose tracks
# the channels' and the strip's nets need, so the rows stop at the gaps.
set gap_rows 0
foreach x [list $west_x $east_x] {
    foreach y [list [expr {$south_y + $pair_height}] [expr {$north_y + $pair_height}]] gap [list $pair_gap $comb_gap] {
        set x0 [expr {round(($x - $macro_halo) * $dbu)}]
        set x1 [expr {round(($x + $macro_width + $macro_halo) * $dbu)}]
        set y0 [expr {round($y * $dbu)}]
        set y1 [expr {round(($y + $gap) * $dbu)}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
                continue
            }
            set site [$row getSite]
            set site_width [$site getWidth]
            lassign [$row getOrigin] origin_x origin_y
            set orient [$row getOrient]
            set name [$row getName]
            set sites_left [expr {max(0, ($x0 - $origin_x) / $site_width)}]
            set right_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            set sites_right [expr {max(0, ([$box xMax] - $right_x) / $site_width)}]
            odb::dbRow_destroy $row
            if {$sites_left > 0} {
                odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
                    $sites_left $site_width
            }
            if {$sites_right > 0} {
                odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL \
                    $sites_right $site_width
            }
            incr gap_rows
        }
    }
}
puts "floorplan: $gap_rows rows cut at the gaps between pairs and below the combiner banks"

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# The regions of the specification's floorplan table with their density
# limits and the units planned in each, for the report of the placed layout
set spine_x0 [expr {$west_x + $macro_width}]
set spine_x1 $east_x
set split_y [expr {$core_y0 + $spine_split}]
set region_boxes [list \
    south_spine [list $spine_x0 $core_y0 $spine_x1 $split_y] \
    north_spine [list $spine_x0 $split_y $spine_x1 $core_y1] \
    west_strip  [list $core_x0 $strip_y0 $spine_x0 $core_y1] \
    east_strip  [list $spine_x1 $strip_y0 $core_x1 $core_y1] \
    west_column [list $core_x0 $core_y0 $spine_x0 $strip_y0] \
    east_column [list $spine_x1 $core_y0 $core_x1 $strip_y0]]
set table [open $flow_dir/regions.txt w]
puts $table "# region x0 y0 x1 y1 (um) density limit (%) units"
foreach {name box} $region_boxes {
    puts $table [format "%-12s %9.2f %9.2f %9.2f %9.2f %4d  %s" $name {*}$box \
        [lindex $region_plan($name) 0] [lrange $region_plan($name) 1 end]]
}
close $table

source flow/regions.tcl
set over [plan_regions $block [read_regions $flow_dir/regions.txt] [label_units $block] $region_growth]
if {[llength $over]} {
    error "floorplan: the units planned in $over are over the region's density limit"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The video pins stand within the height of the north strips' rows, above
# the combiner banks' halos, which hold their port cells
set rows_y0 [expr {$strip_y0 + $macro_halo}]
set video_span [expr {[llength [get_ports vid_in_*]] * $side_pin_pitch}]
if {$video_span > $core_y1 - $rows_y0} {
    error [format "floorplan: the video pins take %.2f um, and the north strips have %.2f um of rows" \
        $video_span [expr {$core_y1 - $rows_y0}]]
}
place_stream_pins [expr {($rows_y0 + $core_y1) / 2}]
puts [format "floorplan: north strips %.2f um of rows, video pins every %.2f um" \
    [expr {$core_y1 - $rows_y0}] $side_pin_pitch]

# APB and pclk west of the clock entry, resets and test east of it, about
# the middle of the south edge under the spine
lassign [place_south_pins [expr {$die_width / 2}]] south_x0 south_x1

# The rows along the south pins, from the port cells' reach west of the row
# to one pitch and that reach east of it, are kept for their buffers and
# diodes and the clock entry buffers, which the tree stage adds once the
# spine is full. The blockage is soft, since those cells are fixed in it.
add_blockage [expr {$south_x0 - $port_cell_reach}] $core_y0 \
    [expr {$south_x1 + $south_pin_pitch + $port_cell_reach}] [expr {$core_y0 + $port_band_rows * $row_height}] 1
