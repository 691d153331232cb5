# ============================================================================
# write_def.tcl  DEF of a saved stage for other tools
# ============================================================================

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
