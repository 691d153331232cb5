# ============================================================================
# post_cts.tcl  SRAM clocks on the register tree, then repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM takes the leaf net of the nearest register whose clock comes from
# the same source net through tree buffers alone, so it is clocked with the
# registers that drive and read it.
proc buffered_from {net root} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

foreach entry $::sram_clock_pins {
    lassign $entry name root
    set sram  [$block findInst $name]
    set pin   [$sram findITerm clk]
    set box   [$pin getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]

    set best      NULL
    set best_dist 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set dist [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "NULL" && $dist >= $best_dist} continue
        if {![buffered_from $net $root]} continue
        set best      $net
        set best_dist $dist
    }
    if {$best eq "NULL"} {
        utl::error FLW 921 "no register leaf of $root near $name"
    }
    $pin connect $best
    utl::info FLW 922 [format "%s clock on %s, register %.1f um away" \
        $name [$best getName] [ord::dbu_to_microns $best_dist]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Hold repair pads with the HB delay cells, barred until now so that
# placement repair keeps them off the port paths.
unset_dont_use [get_lib_cells HB*]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_tns
