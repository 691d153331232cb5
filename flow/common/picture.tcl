# ============================================================================
# picture.tcl  Layout picture of a saved stage
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

save_image -width 1600 $::env(STAGE_PNG)
