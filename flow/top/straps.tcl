# ============================================================================
# straps.tcl  M7 straps of the top, its tiles and its SRAMs
# ============================================================================
# With TOP_GRID = final, the grid drawn on the placed top before the clock
# tree (grid_tree.tcl, through pdn.tcl) and the routed top's (grid_eco.tcl)
# draw the same M7 straps, so both take them from here.

set ::m7_width     0.544
set ::m7_pair_gap  0.256
set ::sram_halo    {0.5 0.27 0.5 0.27}

# Macro figures: tile pitch, tile width and the SRAMs' west edges
proc strap_figures {} {
    set tiles {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "btr_tile"} {
            lappend tiles [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
            set tile_width [ord::dbu_to_microns [$master getWidth]]
        } elseif {[$master getName] eq "fakeram7_256x34"} {
            lappend srams [ord::dbu_to_microns [[$inst getBBox] xMin]]
        }
    }
    set tiles [lsort -real $tiles]
    return [list [expr {[lindex $tiles 1] - [lindex $tiles 0]}] $tile_width [lsort -real $srams]]
}

# Top M7: a VDD and a VSS strap side by side, eleven pairs to a tile pitch.
# The pairs stand in the same place beside every SRAM, one just outside its
# west halo and the next just outside its east halo, so that the rows that
# end at an SRAM's edge find both rails within 1.5 um.
proc top_m7_stripes {grid} {
    lassign [strap_figures] tile_pitch tile_width srams
    set pitch [expr {0.002 * round($tile_pitch / 11 / 0.002)}]
    set west_halo [lindex $::sram_halo 0]
    set first [expr {[lindex $srams 0] - $west_halo - 0.15 - 1.5 * $::m7_width - $::m7_pair_gap}]
    set offset [expr {$first - $pitch * floor($first / $pitch)}]
    add_pdn_stripe -grid $grid -layer M7 -width $::m7_width -spacing $::m7_pair_gap \
        -pitch $pitch -offset $offset -nets {VDD VSS}
}

# Tile M7: VDD_BT and VSS pairs at the tile's M6 pitch, one pair on the
# tile's centre line. The sign-off solver draws a tile's whole current on
# that line, so a pair there takes it up without a run along the tile's M6
# straps. Vertical M7 may be at most 0.64 um wide (M7.W.2), and wider pairs
# also took tracks that the top's long paths need (run record 13).
set ::tile_m7_width 0.544
proc tile_m7_stripes {grid} {
    lassign [strap_figures] tile_pitch tile_width srams
    set pitch 10.8
    set centre [expr {$tile_width / 2 - $::tile_m7_width / 2 - $::m7_pair_gap / 2}]
    set offset [expr {$centre - $pitch * floor($centre / $pitch)}]
    add_pdn_stripe -grid $grid -layer M7 -width $::tile_m7_width -spacing $::m7_pair_gap \
        -pitch $pitch -offset $offset -nets {VDD_BT VSS}
}

# SRAM M7: straps across the macro at its M5 pitch
proc sram_m7_stripes {grid} {
    add_pdn_stripe -grid $grid -layer M7 -width $::m7_width -spacing 1.616 -pitch 4.32 -offset 0.6 \
        -nets {VDD VSS}
}
