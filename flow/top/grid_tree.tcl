# ============================================================================
# grid_tree.tcl  Final M7 straps drawn on the placed top before the tree
# ============================================================================
# Sourced by pre_cts.tcl with TOP_GRID = final. The top is placed on the
# floorplan's grid, whose M7 straps are those of run 08, because a
# placement made on the final straps missed setup on the long seed and map
# read paths (run record 13). The whole grid is drawn again here, before
# the clock tree and routing, with the M7 straps of straps.tcl. No signal is
# routed yet and no cell moves.
set block [ord::get_db_block]
set removed 0
foreach name {VDD VDD_BT VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr removed
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
utl::info FLW 952 "$removed supply wires of the floorplan's grid taken out"

set ::grid_m7_final 1
source [file join [file dirname [info script]] pdn.tcl]
pdngen
north_band_pairs {M2 M3 M4 M5 M6 M7} {M3 M4 M5 M6 M7}
