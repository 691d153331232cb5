# ============================================================================
# straps.tcl  M7 straps of the top, its tiles and its SRAMs
# ============================================================================
# With TOP_GRID = final, the grid drawn on the placed top before the clock
# tree (grid_tree.tcl, through pdn.tcl) and the routed top's (grid_eco.tcl)
# draw the same M7 straps, so both take them from here.

set ::m7_width     0.544
set ::m7_pair_gap  0.256
set ::sram_halo    {0.5 0.27 0.5 0.27}
set ::channel_vdd_inset 2.576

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
    return [list [expr {[lindex $tiles 1] - [lindex $tiles 0]}] $tile_width [lsort -real $srams] \
        [lindex $tiles 0]]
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
    set ::top_pair_pitch  $pitch
    set ::top_pair_offset $offset

    # Channels and both ends of the strip: a VDD strap near the west edge.
    # The pairs leave each channel's VDD at its east edge, and at the peak of
    # VDD the clock buffers at the west edge drew their current through 10 um
    # of M1 and M2 rails, 2.5% of drop (run record 20). The inset keeps the
    # strap clear of the north band's added pairs.
    set tile_west [lindex [strap_figures] 3]
    set channel [expr {$tile_pitch - $tile_width}]
    add_pdn_stripe -grid $grid -layer M7 -width $::m7_width -pitch $tile_pitch \
        -offset [expr {$tile_west - $channel + $::channel_vdd_inset}] -nets {VDD}
}

# North band: a second pair halfway between the pairs of top_m7_stripes.
# Its capture buffers and hold delay cells draw the densest current of the
# top, and at eleven pairs a tile pitch most of the band's drop lay along
# the M1 and M2 rails between the pairs (run record 14). Added pairs in the
# south band took M7 tracks and via room from its long paths, and in the
# channels they replaced the builder's own channel straps, so each pair of
# the band is copied half a pitch east once the grid is built, with the vias
# whose bottom layer is listed and the wires on the listed layers.
proc north_band_pairs {bottoms layers} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pitch [expr {$::top_pair_pitch * $dbu}]
    set shift [expr {round($pitch / 2)}]
    set north 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "btr_tile"} {
            set north [expr {max($north, [[$inst getBBox] yMax])}]
        }
    }
    set east  [[$block getDieArea] xMax]
    set width [expr {round($::m7_width * $dbu)}]
    set gap   [expr {round($::m7_pair_gap * $dbu)}]
    set clear [expr {round(0.3 * $dbu)}]

    # Pairs that would land on a strap running down into the tile row (a
    # channel's own strap) or on an M7 pin are not copied, because their via
    # stacks would sit on that strap's. The tile's VSS straps end 0.4 um
    # into the band, on the first M8 strap, so a pair above one of them
    # starts just above its end.
    set blocked {}
    set reach [expr {round(1.0 * $dbu)}]
    foreach name {VDD VDD_BT VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                if {[$box yMin] < $north && [$box yMax] > $north} {
                    lappend blocked [list [$box xMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    lappend blocked [list [$box xMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set added 0
    set skipped 0
    foreach name {VDD VSS} place [list 0 [expr {($::m7_width + $::m7_pair_gap) * $dbu}]] {
        set shapes {}
        set straps {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] < $north} continue
                lappend shapes [list $swire $box]
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                if {[$box xMax] - [$box xMin] != $width || [$box xMax] + $shift >= $east} continue
                set phase [expr {fmod(([$box xMin] + [$box xMax]) / 2.0 - $::top_pair_offset * $dbu - $place, $pitch)}]
                if {$phase < 0} {
                    set phase [expr {$phase + $pitch}]
                }
                if {$phase < 0.04 * $dbu || $phase > $pitch - 0.04 * $dbu} {
                    set low  [expr {[$box xMin] + $shift - $place - $clear}]
                    set high [expr {$low + 2 * $width + $gap + 2 * $clear}]
                    set free 1
                    set clip 0
                    foreach range $blocked {
                        lassign $range x0 x1 top
                        if {$x1 > $low && $x0 < $high} {
                            if {$top > $north + $reach} {
                                set free 0
                                break
                            }
                            set clip [expr {max($clip, $top + $clear)}]
                        }
                    }
                    if {$free} {
                        lappend straps [list [$box xMin] [$box xMax] $clip]
                    } else {
                        incr skipped
                    }
                }
            }
        }
        foreach item $shapes {
            lassign $item swire box
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ni $bottoms} continue
            } elseif {[[$box getTechLayer] getName] ni $layers} {
                continue
            }
            foreach strap $straps {
                lassign $strap x0 x1 clip
                if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
                set long [expr {![$box isVia] && [[$box getTechLayer] getName] eq "M7"}]
                if {[$box yMin] < $clip && !$long} break
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] \
                        [expr {max([$box yMin], $clip)}] [expr {[$box xMax] + $shift}] [$box yMax] STRIPE
                }
                incr added
                break
            }
        }
    }
    utl::info FLW 953 "$added shapes copied to the added pairs of the north band, $skipped straps left out"
}

# Tile M7: VDD_BT and VSS pairs at half the tile's M6 pitch, one pair on
# the tile's centre line. The sign-off solver draws a tile's whole current
# there, and pairs at 10.8 um left VDD_BT 0.15 to 0.2 points higher at the
# centres (run record 18). Vertical M7 may be at most 0.64 um wide (M7.W.2),
# and wider pairs took tracks that the top's long paths needed before their
# register stages (run record 13).
set ::tile_m7_width 0.544
proc tile_m7_stripes {grid} {
    lassign [strap_figures] tile_pitch tile_width srams
    set pitch 5.4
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
