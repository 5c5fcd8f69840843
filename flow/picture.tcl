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

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
