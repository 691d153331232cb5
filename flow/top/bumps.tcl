# ============================================================================
# bumps.tcl  Bump plan of the top, shared by the grid and the sign-off feed
# ============================================================================

# Bumps stand on a 50 um grid centred on the strip: two rows, one over the
# south band and one over the tiles. Every other column is VSS in both rows.
# The columns between take VDD in the south row, over the logic and SRAMs
# that VDD feeds, and VDD_BT in the north row, over the tiles. So each row
# interleaves a supply with VSS, and each rail's bumps stand 100 um apart
# along the strip. A pad is taken as 16 um across.
set ::bump_pitch 50.0
set ::bump_pad   16.0
set ::bump_edge  8.0

proc bump_plan {block} {
    set die [$block getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set columns [expr {int(($width  - 2 * $::bump_edge) / $::bump_pitch) + 1}]
    set rows    [expr {int(($height - 2 * $::bump_edge) / $::bump_pitch) + 1}]
    if {$rows != 2} {
        utl::error FLW 940 "the bump plan expects two bump rows, the die gives $rows"
    }
    set first_x [expr {($width  - ($columns - 1) * $::bump_pitch) / 2}]
    set first_y [expr {($height - ($rows    - 1) * $::bump_pitch) / 2}]
    set plan {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $::bump_pitch}]
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$first_y + $row * $::bump_pitch}]
            if {$column % 2 == 0} {
                set net VSS
            } elseif {$row == 0} {
                set net VDD
            } else {
                set net VDD_BT
            }
            lappend plan [list $x $y $net]
        }
    }
    return $plan
}
