# =============================================================================
# base.tcl : the released base layers, checked before any metal-only change
# =============================================================================

source eco/common.tcl

set base_def [expr {[info exists ::env(BASE_DEF)] ? $::env(BASE_DEF) : "$flow_dir/final.def"}]

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# The metal must fit wafers made with the released base layers, so a rebuild
# whose final DEF differs by one site stops the change here
set base_sha [sha256 $base_def]
if {$base_sha ne $base_def_sha256} {
    error "eco: FAIL $base_def has SHA-256 $base_sha, release $base_release recorded $base_def_sha256"
}
puts "eco: $base_def has the SHA-256 recorded at release $base_release"

# The database that a change edits must be the one that wrote that DEF
open_stage final {slow}
write_def $eco_dir/base_readback.def
if {[sha256 $eco_dir/base_readback.def] ne $base_def_sha256} {
    error "eco: FAIL $flow_dir/final.odb does not write the release $base_release DEF again"
}
file delete $eco_dir/base_readback.def
puts "eco: $flow_dir/final.odb writes the release $base_release DEF again"
