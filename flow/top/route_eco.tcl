# ============================================================================
# route_eco.tcl  Timing repair on the routed top
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# Hold repair before routing works from estimates, and the routed top loses
# part of its hold margin against them. Each corner reads its own copy of the
# extraction, because one read for both leaves the fast corner off by a few ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set setup_margin $::env(ROUTED_SETUP_MARGIN)
set hold_margin  $::env(ROUTED_HOLD_MARGIN)
set setup_slack  [sta::worst_slack -max]
set hold_slack   [sta::worst_slack -min]
puts [format "eco: routed setup slack %.2f, hold slack %.2f" $setup_slack $hold_slack]

if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    puts "eco: nothing to repair"
    return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Unchanged cells are locked around legalization, so only the new and
# resized ones move and the rest of the wiring stays.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Nets on new, resized or moved cells lose their wires, so the router takes
# them from fresh guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $changed cells added, resized or moved"

global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts [format "eco: repaired setup slack %.2f, hold slack %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
