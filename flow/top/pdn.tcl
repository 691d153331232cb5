# ============================================================================
# pdn.tcl  Power grid of the top, three rails
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
foreach {name type} {VDD POWER VDD_BT POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

# Tiles first, so that the general rule below leaves their supply on VDD_BT
add_global_connection -net VDD_BT -inst_pattern {^u_tile_g[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD    -inst_pattern {^(?!u_tile_g[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_BT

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

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Straps on one layer come from one command each. The grid builder drops the
# straps of a second command that come near those of the first, and with them
# every via that they would have carried.
define_pdn_grid -name top -voltage_domains CORE

# Cell rails in the bands and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# M7 straps for the rails of the top. The top is placed on the straps of run
# 08; with TOP_GRID = final, grid_tree.tcl draws those of straps.tcl before
# the clock tree.
if {[info exists ::grid_m7_final]} {
    top_m7_stripes top
} else {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
}

# M8 straps across the strip, 1.4 um wide at a 2.5 um pitch, every other one
# VSS. The others are VDD over the south band, VDD_BT over the tiles with
# every third VDD for the cells in the channels, and VDD over the north band,
# whose last strap is VDD too.
set m8_nets {}
set m8_count [expr {int(($die_height - 0.5 + 1.1) / 2.5)}]
set supply 0
for {set index 0} {$index < $m8_count} {incr index} {
    set y [expr {0.95 + $index * 2.5}]
    if {$index == $m8_count - 1} {
        lappend m8_nets VDD
    } elseif {$index % 2 == 0} {
        lappend m8_nets VSS
    } elseif {$y > $tile_bottom + 1.0 && $y < $tile_top - 1.0} {
        lappend m8_nets [expr {[incr supply] % 3 == 0 ? "VDD" : "VDD_BT"}]
    } else {
        lappend m8_nets VDD
    }
}
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch [expr {2 * $die_height}] -offset 0.25 -nets $m8_nets

# M9 straps on the 50 um bump columns, six spread over each column's pads:
# all VSS in every other column from the west end, and VDD and VDD_BT in
# turn in the others. M8 and M9 here are the layers with which the top was
# placed and its clock tree built and timed. The routed ECO stage draws them
# anew for the bump plan (grid_eco.tcl), since they carry no signal wire.
set columns  [expr {int(($die_width - 16.0) / 50.0) + 1}]
set first_x  [expr {($die_width - ($columns - 1) * 50.0) / 2}]
set m9_span  [expr {6 * 1.4 + 5 * 1.2}]
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * 50.0}]
    set nets [expr {$column % 2 == 0 ? {VSS} : {VDD VDD_BT}}]
    set m9_nets {}
    for {set index 0} {$index < 6} {incr index} {
        lappend m9_nets [lindex $nets [expr {$index % [llength $nets]}]]
    }
    add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.2 -pitch $die_width \
        -offset [expr {$x - $m9_span / 2}] -nets $m9_nets
}

# Cut pitches keep V6 at the deck's 45 nm spacing and V8 on its own rule
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's supply pins are its M6 straps. M7 straps over the tile join
# them to the VDD_BT and VSS straps of M8.
define_pdn_grid -name tiles -macro -cells btr_tile -voltage_domains CORE -halo {0 0 0 0}
if {[info exists ::grid_m7_final]} {
    tile_m7_stripes tiles
} else {
    add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD_BT VSS}
}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. M5 straps cross them,
# M6 straps cross the M5, and M7 straps carry them up to the M8 straps. M5
# and M7 never join directly, since both run upright and a via stack along
# their overlap breaks the M6 width rule. The sign-off solver draws the
# SRAM's current at its centre, and M6 pairs at 5.4 um keep a strap of each
# rail within 2.7 um of it (run record 18).
define_pdn_grid -name srams -macro -cells fakeram7_256x34 -voltage_domains CORE -halo $::sram_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.72  -pitch 2.16 -offset 0.6   -nets {VDD VSS}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
sram_m7_stripes srams
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
