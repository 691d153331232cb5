# ============================================================================
# floorplan.tcl  Pin placement of btr_tile
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_left   [expr {double([$die xMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Pins alternate between M3 and M5 and sit on their layer's vertical tracks
set ::pin_layers {M3 M5}
set ::pin_depth  0.216

proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set origins [$grid getGridX]
    set first [lindex $origins 0]
    set pitch [expr {[lindex $origins 1] - $first}]
    set index [expr {round(($x * $dbu - $first) / double($pitch))}]
    return [expr {double($first + $index * $pitch) / $dbu}]
}

proc bus_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread pins evenly from left to right, alternating layers
proc spread_pins {names left right edge_y} {
    set tech  [[ord::get_db] getTech]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $names]
    set step  [expr {($right - $left) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % 2}]]
        set x [track_x $layer [expr {$left + ($index + 0.5) * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $edge_y] \
            -pin_size [list [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}] $::pin_depth] \
            -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# North edge: bond interface
# ----------------------------------------------------------------------------
# Capture bits run in row-major order (bit r*34+c) from west to east, as the
# bond interface delivers them.
set north [concat [bus_bits cap_data] cap_valid [bus_bits seed] any_fail]
spread_pins $north [expr {$die_left + 0.5}] [expr {$die_right - 0.5}] $die_top

# ----------------------------------------------------------------------------
# South edge: core side, clock in the middle
# ----------------------------------------------------------------------------
# The flush buffer shifts towards row 0, whose capture pins are at the west
# end, so the flush row, its count and the column counts leave from the
# south-west, nearest the head of the buffer.
set south_west [concat [bus_bits flush_row] [bus_bits flush_count] flush_valid pass_done \
    [bus_bits col_count] col_valid]
set south_east [concat tile_rst seed_load pass_last scan_en test_mode]

# Each chain is stitched in a quarter of the tile, west to east, so its scan
# pins sit under the middle of that quarter.
foreach chain {1 0} fraction {0.75 0.25} {
    set south_west [linsert $south_west [expr {round($fraction * [llength $south_west])}] \
        "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
foreach chain {3 2} fraction {0.75 0.25} {
    set south_east [linsert $south_east [expr {round($fraction * [llength $south_east])}] \
        "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set middle [expr {($die_left + $die_right) / 2}]
spread_pins $south_west [expr {$die_left + 0.5}] [expr {$middle - 0.5}] $die_bottom
spread_pins {clk} [expr {$middle - 0.25}] [expr {$middle + 0.25}] $die_bottom
spread_pins $south_east [expr {$middle + 0.5}] [expr {$die_right - 0.5}] $die_bottom

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "pin [$bterm getName] has no place"
    }
}
