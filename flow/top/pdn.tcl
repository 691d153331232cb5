# ============================================================================
# pdn.tcl  Power grid of the top, three rails
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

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
# Bump columns
# ----------------------------------------------------------------------------

# Bumps sit on a 50 um grid centred on the strip. The rails take whole
# columns in the repeating order VSS, VDD_BT, VSS, VDD, so VSS has about half
# of the bumps and of the M9 straps. Each bump lands on four M9 straps that
# span its pad, which spreads the feed over the pad.
set bump_pitch   50.0
set pad_straps   {-6.0 -2.0 2.0 6.0}
set column_nets  {VSS VDD_BT VSS VDD}

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns    [expr {int(($die_width - 2 * 8.0) / $bump_pitch) + 1}]
set rows       [expr {int(($die_height - 2 * 8.0) / $bump_pitch) + 1}]
set first_x    [expr {($die_width  - ($columns - 1) * $bump_pitch) / 2}]
set first_y    [expr {($die_height - ($rows    - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

# Cell rails in the bands and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# M7 straps for the rails of the top
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}

# M8 straps across the strip in sets of VSS, VDD_BT, VSS, VDD
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 10.0 -offset 0.5 -nets {VSS VDD_BT}
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 10.0 -offset 5.5 -nets {VSS VDD}

# M9 straps under each bump column
for {set column 0} {$column < $columns} {incr column} {
    set net [lindex $column_nets [expr {$column % [llength $column_nets]}]]
    set bump_x [expr {$first_x + $column * $bump_pitch}]
    foreach shift $pad_straps {
        set x [expr {$bump_x + $shift - 0.8}]
        add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $die_width -offset $x -nets [list $net]
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's supply pins are its M6 straps. M7 straps over the tile join
# them to the VDD_BT and VSS straps of M8. The V6 cut pitch keeps the via
# arrays at the deck's 45 nm spacing.
define_pdn_grid -name tiles -macro -cells btr_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD_BT VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. M5 and M7 straps carry
# them up to the M8 mesh of the south band.
define_pdn_grid -name srams -macro -cells fakeram7_256x34 -voltage_domains CORE -halo {0.5 0.27 0.5 0.27}
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.72  -pitch 2.16 -offset 0.6 -nets {VDD VSS}
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 2.456 -pitch 10.8 -offset 2.5 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M7}
add_pdn_connect -grid srams -layers {M7 M8}
