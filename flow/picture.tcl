# =============================================================================
# picture.tcl : layout picture of a stage from its DEF
# =============================================================================

source $::env(TECH_DIR)/libraries.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# The grid covers the cells at this scale, so its wires are left out of the
# picture; the database on disk keeps them
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
