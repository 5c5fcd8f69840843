# =============================================================================
# final.tcl : final database of the metal-only change
# =============================================================================

source eco/common.tcl

read_libraries {slow fast}
read_def $eco_dir/final.def
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# dont_touch of the edited database
# -----------------------------------------------------------------------------

set entries [read_names $eco_dir/dont_touch.txt]
foreach entry $entries {
    lassign $entry kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "eco: $kind $name of the dont_touch list is missing"
    }
    $object setDoNotTouch 1
}
puts "eco: dont_touch set again on [llength $entries] instances and nets"

# -----------------------------------------------------------------------------
# Checks of the routed change
# -----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $antenna_nets nets with antenna violations"

detailed_route -check_only -output_drc $eco_dir/drc.rpt
set channel [open $eco_dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers router violations"

set changed [read_names $eco_dir/changed_nets.txt]
set length 0.0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        puts [format "eco: %s has %.1f um of wire" $name [wire_um $net]]
        set length [expr {$length + [wire_um $net]}]
    }
}
puts [format "eco: %.1f um of wire on %d changed nets" $length [llength $changed]]

if {$antenna_nets > 0 || $markers > 0} {
    error "eco: FAIL $antenna_nets antenna nets and $markers router violations"
}

write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
puts "saved $eco_dir/final.odb"
