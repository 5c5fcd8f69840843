# =============================================================================
# base.tcl : the released base layers, checked before any metal-only change
# =============================================================================

source eco/common.tcl

set base_def [expr {[info exists ::env(BASE_DEF)] ? $::env(BASE_DEF) : "$flow_dir/final.def"}]

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# A release whose SHA-256 is not recorded yet has no base to check against.
# Only the moved-cell check of such a release may name the unmoved DEF's own
# SHA-256 in REFERENCE_SHA256, to show that the check sees one site.
set expected $base_def_sha256
set reference "release $base_release recorded"
set agreed    "the SHA-256 recorded at release $base_release"
if {$expected eq "" && [info exists ::env(BASE_DEF)] && [info exists ::env(REFERENCE_SHA256)]} {
    set expected $::env(REFERENCE_SHA256)
    set reference "the unmoved DEF has"
    set agreed    "the unmoved DEF's SHA-256"
}
if {$expected eq ""} {
    error "eco: FAIL no SHA-256 recorded for release $base_release"
}

# The metal must fit wafers made with the released base layers, so a rebuild
# whose final DEF differs by one site stops the change here
set base_sha [sha256 $base_def]
if {$base_sha ne $expected} {
    error "eco: FAIL $base_def has SHA-256 $base_sha, $reference $expected"
}
puts "eco: $base_def has $agreed"

# The database that a change edits must be the one that wrote that DEF
open_stage final {slow}
write_def $eco_dir/base_readback.def
if {[sha256 $eco_dir/base_readback.def] ne $expected} {
    error "eco: FAIL $flow_dir/final.odb does not write the release $base_release DEF again"
}
file delete $eco_dir/base_readback.def
puts "eco: $flow_dir/final.odb writes the release $base_release DEF again"
