# =============================================================================
# floorplan.tcl : outline, rows, tracks, macros, blockages and pins
# =============================================================================

source flow/common.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $top
set_wire_values
read_constraints $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core size from the synthesized cells at the starting utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The released outline stays once the chip has placed it, so a netlist that
# differs by a few cells keeps the core of the release
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
}
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.2f%% used" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# -----------------------------------------------------------------------------
# Outline, rows and tracks
# -----------------------------------------------------------------------------

# The die keeps the aspect ratio too: the y margin is the smallest in whole
# rows, since the rows snap to that grid, and the x margin, in whole sites,
# makes up the width
set core_margin_y [expr {ceil($core_margin_min / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_margin_x [expr {round(($aspect * $die_height - $core_width) / 2 / $site_width) * $site_width}]
if {$core_margin_x < $core_margin_min} {
    error [format "floorplan: a %.1f:1 die leaves an x margin of %.2f um" $aspect $core_margin_x]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset $top_track_offset -x_pitch $top_track_pitch \
    -y_offset $top_track_offset -y_pitch $top_track_pitch
set_routing_layers -signal $signal_layers

# -----------------------------------------------------------------------------
# Helpers of the macro plans
# -----------------------------------------------------------------------------

proc on_grid {value} {
    return [expr {round($value * 200) / 200.0}]
}

proc add_blockage {x0 y0 x1 y1 soft {max_density 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
    if {$max_density > 0} {
        $blockage setMaxDensity $max_density
    }
    return $blockage
}

proc bus_bits {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# Places the ports in order along one edge, from start at the given pitch
proc place_edge {ports edge layer start pitch} {
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list $position $::die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# The history pins interleave in and out by bit across the middle of the
# north edge, and the video pins stand on the west and east edges about the
# given height
proc place_stream_pins {band_middle} {
    set history [list hist_in_valid hist_in_ready]
    foreach in_bit [bus_bits hist_in_data*] out_bit [bus_bits hist_out_data*] {
        lappend history $in_bit $out_bit
    }
    lappend history hist_out_valid hist_out_ready
    set history_start [expr {$::die_width / 2 - ([llength $history] - 1) * $::history_pin_pitch / 2}]
    place_edge $history north $::pin_layer_vertical $history_start $::history_pin_pitch

    set video_in [concat vid_in_valid vid_in_ready vid_in_header vid_in_last [bus_bits vid_in_data*]]
    set video_out [concat vid_out_valid vid_out_ready vid_out_header vid_out_last [bus_bits vid_out_data*]]
    set side_start [expr {$band_middle - ([llength $video_in] - 1) * $::side_pin_pitch / 2}]
    place_edge $video_in west $::pin_layer_horizontal $side_start $::side_pin_pitch
    set side_start [expr {$band_middle - ([llength $video_out] - 1) * $::side_pin_pitch / 2}]
    place_edge $video_out east $::pin_layer_horizontal $side_start $::side_pin_pitch
}

# A hard blockage of the halo's width round each macro
proc add_macro_halos {macros} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $macros {
        set box [$inst getBBox]
        add_blockage \
            [expr {double([$box xMin]) / $dbu - $::macro_halo}] [expr {double([$box yMin]) / $dbu - $::macro_halo}] \
            [expr {double([$box xMax]) / $dbu + $::macro_halo}] [expr {double([$box yMax]) / $dbu + $::macro_halo}] 0
    }
}

# The clk pin at the given x on the south edge, the APB pins and pclk west of
# it and the resets and test pins east of it; returns the x range of the row
proc place_south_pins {clk_x} {
    set south_west [concat apb_psel apb_penable apb_pwrite [bus_bits apb_paddr*] [bus_bits apb_pwdata*] \
        [bus_bits apb_prdata*] apb_pready apb_pslverr pclk presetn]
    set south_east [concat rst_n scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*]]
    set west_x [expr {$clk_x - [llength $south_west] * $::south_pin_pitch}]
    place_edge clk south $::pin_layer_vertical $clk_x $::south_pin_pitch
    place_edge $south_west south $::pin_layer_vertical $west_x $::south_pin_pitch
    place_edge $south_east south $::pin_layer_vertical [expr {$clk_x + $::south_pin_pitch}] $::south_pin_pitch
    return [list $west_x [expr {$clk_x + [llength $south_east] * $::south_pin_pitch}]]
}

# -----------------------------------------------------------------------------
# Macros, blockages and pins
# -----------------------------------------------------------------------------

# Each level's arrangement of its macros, with the blockages and pins that
# follow from it
source $floorplan_plan

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# -----------------------------------------------------------------------------
# Report and save
# -----------------------------------------------------------------------------

set core_um2 [expr {$core_width * $core_height}]
puts [format "utilization %.2f%% (cells %.0f um2 and macros %.0f um2 over %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_um2}] $cell_area $macro_area $core_um2]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

save_stage 1_floorplan
