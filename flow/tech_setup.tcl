# =============================================================================
# tech_setup.tcl : library list from the installed IHP SG13G2 kit
# =============================================================================
#
# Usage: tclsh flow/tech_setup.tcl DESIGN_JSON OUTPUT_DIR

package require json

lassign $argv design_json output_dir
if {$design_json eq "" || $output_dir eq ""} {
    puts stderr "usage: tclsh flow/tech_setup.tcl DESIGN_JSON OUTPUT_DIR"
    exit 2
}
if {![info exists ::env(PDK_ROOT)]} {
    puts stderr "tech_setup: PDK_ROOT is not set"
    exit 1
}

# -----------------------------------------------------------------------------
# Kit folders
# -----------------------------------------------------------------------------

set kit       [file join $::env(PDK_ROOT) ihp-sg13g2]
set cells_dir [file join $kit libs.ref sg13g2_stdcell]
set sram_dir  [file join $kit libs.ref sg13g2_sram]
set rcx_dir   [file join $kit libs.tech librelane openrcx]

# The memory release withdrew this macro: it is never listed, so a netlist
# that names it fails to link.
set withdrawn {RM_IHPSG13_2P_1024x32_c2_bm_bist}

# Corner names as the kit's Liberty files end
set corners {
    slow    slow_1p08V_125C slow_1p08V_125C
    typical typ_1p20V_25C   typ_1p20V_25C
    fast    fast_1p32V_m40C fast_1p32V_m55C
}

# -----------------------------------------------------------------------------
# Macros that the design uses
# -----------------------------------------------------------------------------

set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel

set macros [dict get $design macros]
if {![llength $macros]} {
    puts stderr "tech_setup: $design_json lists no macros"
    exit 1
}
foreach macro $macros {
    if {$macro in $withdrawn} {
        puts stderr "tech_setup: $macro is withdrawn and can't be listed"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

set missing {}
proc need {path} {
    if {![file isfile $path]} { lappend ::missing $path }
    return $path
}

set tech_lef [need [file join $cells_dir lef sg13g2_tech.lef]]
set cell_lef [need [file join $cells_dir lef sg13g2_stdcell.lef]]
set cell_gds [need [file join $cells_dir gds sg13g2_stdcell.gds]]
set rcx_rules [need [file join $rcx_dir IHP_rcx_patterns.rules]]
set kit_config [need [file join $kit libs.tech librelane config.tcl]]

set macro_lefs {}
set macro_gds {}
foreach macro $macros {
    lappend macro_lefs [need [file join $sram_dir lef $macro.lef]]
    lappend macro_gds [need [file join $sram_dir gds $macro.gds]]
}

set liberty [dict create]
foreach {role cell_corner macro_corner} $corners {
    set files [list [need [file join $cells_dir lib sg13g2_stdcell_$cell_corner.lib]]]
    foreach macro $macros {
        lappend files [need [file join $sram_dir lib ${macro}_$macro_corner.lib]]
    }
    dict set liberty $role $files
}

if {[llength $missing]} {
    foreach path $missing { puts stderr "tech_setup: missing $path" }
    exit 1
}

# -----------------------------------------------------------------------------
# Wire resistance and capacitance per layer, from the kit's flow set-up
# -----------------------------------------------------------------------------

set layer_rc [dict create]
set channel [open $kit_config r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
        dict set layer_rc $layer $kind $value
    }
}
close $channel
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $layer_rc $layer res] || ![dict exists $layer_rc $layer cap]} {
        puts stderr "tech_setup: no resistance or capacitance for $layer in $kit_config"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

file mkdir $output_dir

set tcl [open [file join $output_dir libraries.tcl] w]
puts $tcl "# Written by flow/tech_setup.tcl from $kit"
puts $tcl [list set tech_lef $tech_lef]
puts $tcl [list set cell_lef $cell_lef]
puts $tcl [list set cell_gds $cell_gds]
puts $tcl [list set macro_names $macros]
puts $tcl [list set macro_lefs $macro_lefs]
puts $tcl [list set macro_gds $macro_gds]
puts $tcl [list set rcx_rules $rcx_rules]
puts $tcl [list set liberty $liberty]
puts $tcl [list set layer_rc $layer_rc]
close $tcl

set mk [open [file join $output_dir libraries.mk] w]
puts $mk "# Written by flow/tech_setup.tcl from $kit"
puts $mk "TECH_LEF     := $tech_lef"
puts $mk "CELL_LEF     := $cell_lef"
puts $mk "CELL_GDS     := $cell_gds"
puts $mk "MACRO_NAMES  := $macros"
puts $mk "MACRO_LEFS   := $macro_lefs"
puts $mk "MACRO_GDS    := $macro_gds"
puts $mk "RCX_RULES    := $rcx_rules"
puts $mk "LIB_SLOW     := [dict get $liberty slow]"
puts $mk "LIB_TYPICAL  := [dict get $liberty typical]"
puts $mk "LIB_FAST     := [dict get $liberty fast]"
close $mk

puts "tech_setup: [llength $macros] macro(s), libraries in $output_dir"
