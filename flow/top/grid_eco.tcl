# ============================================================================
# grid_eco.tcl  M8 and M9 redrawn on the routed top for the bump plan
# ============================================================================

# No signal wire uses M8 or M9, so these layers are drawn anew here on the
# routed database, where no cell or signal wire moves. The grid builder
# draws the M7 straps again at their places too, so that it places the vias
# from M7 to the new M8 straps, and each copy is then taken out again.
source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Old straps and vias above M7
# ----------------------------------------------------------------------------
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

set removed 0
foreach name {VDD VDD_BT VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set doomed {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] in {M7 M8}} {
                    lappend doomed $box
                }
            } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend doomed $box
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        incr removed [llength $doomed]
    }
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] in {M8 M9}} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
utl::info FLW 950 "$removed supply shapes above M7 taken out"

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set tile_bottom $die_height
set tile_top    0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btr_tile"} continue
    set box [$inst getBBox]
    set tile_bottom [expr {min($tile_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set tile_top    [expr {max($tile_top,    [ord::dbu_to_microns [$box yMax]])}]
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_BT

# ----------------------------------------------------------------------------
# Top grid from M7 up
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

# M7 straps as drawn before the tree
if {$::env(TOP_GRID) eq "final"} {
    top_m7_stripes top
} else {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
}

# M8 straps across the strip, 1.9 um wide at a 3.0 um pitch, every other one
# VSS. The others are VDD over the south and north bands and VDD_BT over the
# tiles, but for one in five of those over the tiles, which is VSS too: VSS carries
# the tiles' current and the top's, and with two VSS straps in four it read
# 1.80% at tile g6's centre against 1.57% for VDD_BT (run record 18). The
# last strap, at the north edge, is VDD. Cells in the channels take VDD
# through the M7 straps from the bands.
set m8_width 1.9
set m8_pitch 3.0
set m8_nets {}
set m8_count [expr {int(($die_height - 0.25 - $m8_width) / $m8_pitch) + 1}]
for {set index 0} {$index < $m8_count} {incr index} {
    set y [expr {0.25 + $m8_width / 2 + $index * $m8_pitch}]
    if {$index == $m8_count - 1} {
        lappend m8_nets VDD
    } elseif {$index % 2 == 0} {
        lappend m8_nets VSS
    } elseif {$y > $tile_bottom + 1.0 && $y < $tile_top - 1.0 && $index % 10 == 5} {
        lappend m8_nets VSS
    } elseif {$y > $tile_bottom + 1.0 && $y < $tile_top - 1.0} {
        lappend m8_nets VDD_BT
    } else {
        lappend m8_nets VDD
    }
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch - $m8_width}] \
    -pitch [expr {$m8_count * $m8_pitch}] -offset 0.25 -nets $m8_nets

# M9 straps over the whole strip at the same width and pitch. The five under
# each bump's pad carry the nets of that bump column in turn. Between the
# columns the straps take VSS, VDD_BT, VSS and VDD in turn, so that every
# rail spreads in both directions on M8 and M9.
set columns [dict create]
foreach bump [bump_plan $block] {
    lassign $bump x y net
    dict lappend columns $x $net
}
set m9_width 1.9
set m9_pitch 3.0
set first_column [lindex [lsort -real [dict keys $columns]] 0]
set m9_first [expr {$first_column - 2 * $m9_pitch}]
set m9_first [expr {$m9_first - $m9_pitch * floor(($m9_first - $m9_width) / $m9_pitch)}]
set m9_count [expr {int(($die_width - $m9_first - $m9_width / 2) / $m9_pitch) + 1}]
set m9_nets {}
set fill {VSS VDD_BT VSS VDD}
set filled 0
for {set index 0} {$index < $m9_count} {incr index} {
    set x [expr {$m9_first + $index * $m9_pitch}]
    set net ""
    dict for {column nets} $columns {
        if {abs($x - $column) < 2.5 * $m9_pitch} {
            set nets [lsort -unique $nets]
            set slot [expr {int(round(($x - $column) / $m9_pitch)) + 2}]
            set net [lindex $nets [expr {$slot % [llength $nets]}]]
        }
    }
    if {$net eq ""} {
        set net [lindex $fill [expr {$filled % [llength $fill]}]]
        incr filled
    }
    lappend m9_nets $net
}
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch - $m9_width}] \
    -pitch [expr {$m9_count * $m9_pitch}] -offset [expr {$m9_first - $m9_width / 2}] -nets $m9_nets

add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles and SRAMs from M7 up
# ----------------------------------------------------------------------------
define_pdn_grid -name tiles -macro -cells btr_tile -voltage_domains CORE -halo {0 0 0 0}
if {$::env(TOP_GRID) eq "final"} {
    tile_m7_stripes tiles
} else {
    add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD_BT VSS}
}
add_pdn_connect -grid tiles -layers {M7 M8}

define_pdn_grid -name srams -macro -cells fakeram7_256x34 -voltage_domains CORE -halo $::sram_halo
sram_m7_stripes srams
add_pdn_connect -grid srams -layers {M7 M8}

set old_m7 {}
foreach name {VDD VDD_BT VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                dict set old_m7 [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
    }
}

pdngen

# ----------------------------------------------------------------------------
# New M7 straps
# ----------------------------------------------------------------------------
# The builder draws its M7 straps to the die edge and up to the tiles, a
# little past the floorplan's, where signal wires may now lie. Each of them
# is taken out with its pins, and so is each new via that the floorplan's
# M7 straps do not hold.
set taken 0
foreach name {VDD VDD_BT VSS} {
    set straps {}
    foreach key [dict keys $old_m7] {
        if {[lindex $key 0] eq $name} {
            lappend straps [lrange $key 1 end]
        }
    }
    foreach swire [[$block findNet $name] getSWires] {
        set doomed {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] ne "M7"} continue
                set held 0
                foreach strap $straps {
                    lassign $strap x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set held 1
                        break
                    }
                }
                if {!$held} {
                    lappend doomed $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M7"} {
                if {![dict exists $old_m7 [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    lappend doomed $box
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        incr taken [llength $doomed]
    }
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
utl::info FLW 951 "$taken new M7 straps and vias outside the floorplan's straps taken out"

# Vias from the added M7 pairs of the north band to the new M8 straps
if {$::env(TOP_GRID) eq "final"} {
    north_band_pairs {M7} {}
}
