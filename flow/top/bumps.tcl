# ============================================================================
# bumps.tcl  Bump plan of the top, shared by the grid and the sign-off feed
# ============================================================================

# Bumps stand on a 50 um grid centred on the strip, in three rows: over the
# south band, over the lower half of the tiles and over the north band. The
# outer rows' pads overhang the die edges by about 1 um, so the block must be
# placed with its centre line on a bump row.
#
# The south and north rows alternate VDD and VSS, with VDD on the even
# columns, which include both ends of the strip. With TOP_GRID = final the
# column of the south row nearest each SRAM's centre is VDD and the columns
# beside it are VSS, so that every SRAM has a VDD bump within 25 um. In the
# middle row a column within 36 um of a tile's centre is VDD_BT and every
# other column is VSS.
# The sign-off solver draws a tile's whole current at its centre, so VDD_BT
# bumps close to the centres carry it, and the VSS bumps of that row fall on
# the channels and the strip's ends.
set ::bump_pitch 50.0
set ::bump_pad   16.0
set ::bump_reach 36.0

proc bump_plan {block} {
    set die [$block getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set columns [expr {int(($width - $::bump_pad) / $::bump_pitch) + 1}]
    set rows    [expr {int($height / $::bump_pitch) + 1}]
    if {$rows != 3} {
        utl::error FLW 940 "the bump plan expects three bump rows, the die gives $rows"
    }
    set first_x [expr {($width  - ($columns - 1) * $::bump_pitch) / 2}]
    set first_y [expr {($height - ($rows    - 1) * $::bump_pitch) / 2}]

    set centres {}
    set sram_columns {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$master eq "btr_tile"} {
            lappend centres $x
        } elseif {$master eq "fakeram7_256x34"} {
            lappend sram_columns [expr {int(round(($x - $first_x) / $::bump_pitch))}]
        }
    }

    set plan {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $::bump_pitch}]
        set near_tile 0
        foreach centre $centres {
            if {abs($x - $centre) < $::bump_reach} {
                set near_tile 1
            }
        }
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$first_y + $row * $::bump_pitch}]
            if {$row == 1} {
                set net [expr {$near_tile ? "VDD_BT" : "VSS"}]
            } elseif {$::env(TOP_GRID) eq "final" && $row == 0 && $column in $sram_columns} {
                set net VDD
            } elseif {$::env(TOP_GRID) eq "final" && $row == 0
                      && ($column - 1 in $sram_columns || $column + 1 in $sram_columns)} {
                set net VSS
            } else {
                set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
            }
            lappend plan [list $x $y $net]
        }
    }
    return $plan
}
