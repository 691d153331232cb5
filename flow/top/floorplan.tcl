# ============================================================================
# floorplan.tcl  Strip floorplan, macros and pins of the top
# ============================================================================

# Sizes in microns. Tile origins sit on a 0.432 um grid, the least step on
# which the placement sites and the M3 and M5 tracks of tile and top agree.
set site_width     0.054
set row_height     0.270
set origin_step    0.432
set channel_limit  12.0
set south_rows     193
set north_rows     30
set sram_floor_rows 5
set sram_east_gap  14.04

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "btr_tile" && [regexp {^u_tile_g(\d+)$} [$inst getName] -> group]} {
        dict set tiles $group $inst
    } elseif {$master eq "fakeram7_256x34" && [regexp {_g(\d+)} [$inst getName] -> group]} {
        dict set srams $group $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
    utl::error FLW 901 "expected 8 tiles and 8 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

set tile_master [[dict get $tiles 0] getMaster]
set sram_master [[dict get $srams 0] getMaster]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Die: south band, tile row, north band
# ----------------------------------------------------------------------------

set channel     [snap_down $channel_limit $origin_step]
set tile_pitch  [snap_down [expr {$tile_width + $channel_limit}] $origin_step]
set east_end    [expr {$channel + 7 * $tile_pitch + $tile_width}]
set die_width   [snap_down [expr {$east_end + $channel_limit}] $site_width]

set tile_bottom [expr {$south_rows * $row_height}]
set tile_rows   [expr {int([snap_up $tile_height $row_height] / $row_height + 0.5)}]
set tile_top    [expr {$tile_bottom + $tile_rows * $row_height}]
set die_height  [expr {$tile_top + $north_rows * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

utl::info FLW 902 [format "die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel]

# ----------------------------------------------------------------------------
# Tiles, west to east, never mirrored
# ----------------------------------------------------------------------------

dict for {group inst} $tiles {
    set x [expr {$channel + $group * $tile_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM

    # No top cell may sit over a tile
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The supply rail on the north edge of the die gets no via stack from the
# grid, so the top row is left out
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] == $die_top} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# SRAMs, upright under their tiles
# ----------------------------------------------------------------------------

# Pins face west towards the group logic, which fills the space between the
# tile's south pins and the SRAM. The gap to the east edge of the tile keeps
# the column count clamps of the next channel clear of the SRAM.
#
# Over an SRAM only M6 and the gaps above and below it carry wires along the
# strip. With the band at 167 rows, the buses between the groups and the
# centre overflowed global routing at every SRAM, so the band has 26 more
# rows and the SRAM sits on the south edge, leaving the room under the tiles.
#
# The SRAM pins are short M4 stubs with no access off their track, so the
# macro is lowered until the pins sit on the M4 grid.
set m4_grid    [$block findTrackGrid [$tech findLayer M4]]
set m4_origin  [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_pitch   [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 2]]
set pin_box    [lindex [[lindex [[$sram_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

dict for {group inst} $srams {
    set tile_x [ord::dbu_to_microns [[[dict get $tiles $group] getBBox] xMin]]
    set x [snap_down [expr {$tile_x + $tile_width - $sram_east_gap - $sram_width}] $site_width]
    set y [expr {$sram_floor_rows * $row_height}]
    set track [snap_down [expr {$y + $pin_centre - $m4_origin}] $m4_pitch]
    set y [expr {$m4_origin + $track - $pin_centre}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pin tracks
# ----------------------------------------------------------------------------

# Free vertical tracks per layer on each edge, claimed one pin at a time.
# The flow runs this file inside a procedure, so the shared state is global.
set ::claimed    {}
set ::die_height $die_height

proc track_at {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    expr {$origin + round(($x - $origin) / $pitch) * $pitch}
}

proc claim_pin {port layer edge x step} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set x [track_at $layer $x]
    while {[dict exists $::claimed $edge $layer [format %.3f $x]]} {
        set x [expr {$x + $step * $pitch}]
    }
    dict set ::claimed $edge $layer [format %.3f $x] $port
    set y [expr {$edge eq "north" ? $::die_height : 0}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    return $x
}

proc tile_pin_site {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    list $layer [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
}

# ----------------------------------------------------------------------------
# North edge: bond interface, group by group
# ----------------------------------------------------------------------------

# Capture bits and seeds sit straight above the tile pins that they feed, so
# each net runs down one track. seed_valid and the repair map follow in order
# on M7, over the east end of the tile, so that they end at its east edge
# and every port of the group stays above its own tile.
set bits_per_group [llength [lsearch -all [lmap iterm [[dict get $tiles 0] getITerms] {[$iterm getMTerm] getName}] {cap_data*}]]

dict for {group inst} $tiles {
    for {set bit 0} {$bit < $bits_per_group} {incr bit} {
        lassign [tile_pin_site $inst "cap_data\[$bit\]"] layer x
        claim_pin "cap_data\[[expr {$group * $bits_per_group + $bit}]\]" $layer north $x 2
    }
    lassign [tile_pin_site $inst cap_valid] layer x
    claim_pin "cap_valid\[$group\]" $layer north $x 2
    for {set bit 0} {$bit < 32} {incr bit} {
        lassign [tile_pin_site $inst "seed\[$bit\]"] layer x
        claim_pin "seed\[[expr {$group * 32 + $bit}]\]" $layer north $x 2
    }

    set tile_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set x [expr {$tile_east - 50 * 0.128}]
    set x [claim_pin "seed_valid\[$group\]" M7 north $x 2]
    for {set bit 0} {$bit < 47} {incr bit} {
        set x [claim_pin "rmap\[[expr {$group * 47 + $bit}]\]" M7 north [expr {$x + 0.128}] 2]
    }
    claim_pin "rmap_valid\[$group\]" M7 north [expr {$x + 0.128}] 2
}

# Stop-on-fail and the pass number leave at the centre of the strip
set centre [expr {$die_width / 2}]
set x [claim_pin sof M7 north $centre 2]
for {set bit 0} {$bit < 3} {incr bit} {
    set x [claim_pin "seed_pass\[$bit\]" M7 north [expr {$x + 0.256}] 2]
}

# ----------------------------------------------------------------------------
# South edge: core cluster interface
# ----------------------------------------------------------------------------

# The clock enters at the centre. APB, interrupt and power-good lie to its
# west, the APB clock, resets and test pins to its east.
set pin_step 0.384

set west_ports {}
foreach name {psel penable pwrite} { lappend west_ports $name }
for {set bit 0} {$bit < 12} {incr bit} { lappend west_ports "paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_ports "pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_ports "prdata\[$bit\]" }
lappend west_ports pready pslverr irq bt_power_good

set east_ports {pclk rst_n presetn scan_en test_mode scan_in[3] scan_out[3]}

claim_pin clk M5 south $centre 8
set x $centre
foreach port [lreverse $west_ports] {
    set x [claim_pin $port M5 south [expr {$x - $pin_step}] -8]
}
set x $centre
foreach port $east_ports {
    set x [claim_pin $port M5 south [expr {$x + $pin_step}] 8]
}

# Chains 0 to 2 hold the clk registers of the west, middle and east thirds
# of the strip. Their ports start at the west and east ends of each third
# and move next to the first and last flop once the chains are stitched,
# because the last flop of a chain drives its port at the full core clock
# in functional mode.
for {set chain 0} {$chain < 3} {incr chain} {
    claim_pin "scan_in\[$chain\]"  M5 south [expr {$die_width * $chain / 3.0 + 2.0}] 8
    claim_pin "scan_out\[$chain\]" M5 south [expr {$die_width * ($chain + 1) / 3.0 - 2.0}] -8
}

# Each tile's own scan ports lie under its scan pins
dict for {group inst} $tiles {
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 + 4 * $group + $bit}]
        lassign [tile_pin_site $inst "scan_in\[$bit\]"] layer x
        claim_pin "scan_in\[$chain\]" M5 south $x 8
        lassign [tile_pin_site $inst "scan_out\[$bit\]"] layer x
        claim_pin "scan_out\[$chain\]" M5 south $x 8
    }
}

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
    utl::error FLW 903 "ports left unplaced: [lrange $unplaced 0 9]"
}

# Clamps
source [file join [file dirname [info script]] keep_clamps.tcl]
