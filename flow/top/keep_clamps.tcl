# ============================================================================
# keep_clamps.tcl  Keep the tile output clamps out of repair
# ============================================================================

# Each tile output must meet its clamp gate before any other load, so the
# clamp gates and the nets between tile pin and clamp take no buffer,
# resize or remap.
set kept_clamps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "u_clamp_g*" [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        [$input getNet] setDoNotTouch 1
    }
    incr kept_clamps
}
puts "keep_clamps: $kept_clamps clamp gates and their tile nets kept"
