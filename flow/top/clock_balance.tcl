# ============================================================================
# clock_balance.tcl  Delay chains that bring every clk branch to one latency
# ============================================================================
# Sourced by post_cts_trunk.tcl once the leaf trees are built, ahead of
# post_cts.tcl, and only with TOP_CLOCK_TRUNK = branches. The tree builder
# balances each leaf tree in itself only, so the branches of the trunk reach
# their registers at different times: the free branches early, the gated
# ones behind a gate and a tree of their own late, and the tiles' registers
# at the tile pin plus the tile's own insertion delay. Each of these is a
# balance point:
#   - each tile's clock pin, judged at its arrival plus the tile's insertion
#     delay from the tile's slow-corner timing view,
#   - the input of clk_south_N and clk_up_N (the north branch's cell at the
#     tap), judged at the mean arrival at the registers below it,
#   - the input of each clock gate's driver at the tap (clk_gate_N_K), judged
#     at the mean arrival at the registers behind the gate.
# The latest point sets the target, and each other point gets a chain of
# buffers in front of it, sized by the delay that the last round's cells gave.

set block [ord::get_db_block]
set ::balance_cell     BUFx4f_ASAP7_75t_R
set ::balance_rounds   4
set ::balance_tolerance 4.0

proc balance_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 960 "balance: no single pin $name"
    }
    return [get_property $pin arrival_max_rise]
}

# Register clock pins behind a net, through buffers only
proc balance_registers {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[$master isSequential] && [$master getType] eq "CORE"} {
                lappend pins [balance_pin_name $iterm]
            }
        }
    }
    return $pins
}

proc balance_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [balance_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Insertion delay of a hardened block's clock pin at the slew that reaches
# it, from the max_clock_tree_path arc of its slow-corner view.
proc balance_insertion_table {lib} {
    set text [read [set f [open $lib]]]
    close $f
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
            $text -> template values]} {
        utl::error FLW 961 "balance: no max_clock_tree_path in $lib"
    }
    set start [string first "lu_table_template($template)" $text]
    set open  [string first {index_1("} $text $start]
    set close [string first {")} $text $open]
    if {$start < 0 || $open < 0 || $close < 0} {
        utl::error FLW 962 "balance: no template $template in $lib"
    }
    set index [string range $text [expr {$open + 9}] [expr {$close - 1}]]
    return [list [split $index ,] [split $values ,]]
}

proc balance_interpolate {table x} {
    lassign $table index values
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1 || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

set ::balance_table [balance_insertion_table $::env(TILE_CLOCK_VIEW)]

# ----------------------------------------------------------------------------
# Balance points
# ----------------------------------------------------------------------------
# Each point: {name, pin to delay, kind, pins to judge}
set points {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"
            && [[$inst findITerm clk] getNet] ne "NULL"
            && [string match clk_trunk* [[[$inst findITerm clk] getNet] getName]]} {
        lappend points [list $name $name/clk tile [list $name/clk]]
    } elseif {[regexp {^clk_(south|up)_\d+$} $name]} {
        set pins [balance_registers [[$inst findITerm Y] getNet]]
        if {[llength $pins] > 0} {
            lappend points [list $name $name/A registers $pins]
        }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [$clock getName] eq "pclk"} continue
        set pins [balance_registers [[$inst findITerm GCLK] getNet]]
        set point $name/CLK
        set driver [$clock getFirstOutput]
        if {$driver ne "NULL" && [string match clk_gate_* [[$driver getInst] getName]]} {
            set point "[[$driver getInst] getName]/A"
        }
        if {[llength $pins] > 0} {
            lappend points [list $name $point registers $pins]
        }
    }
}

proc balance_latency {point} {
    lassign $point name pin kind pins
    if {$kind eq "tile"} {
        set tile_pin [get_pins [lindex $pins 0]]
        set slew [get_property $tile_pin slew_max]
        return [expr {[get_property $tile_pin arrival_max_rise] \
            + [balance_interpolate $::balance_table $slew]}]
    }
    return [balance_mean $pins]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Every point first gets one cell, so that the taps see the same small loads
# from then on; the target is then the latest point. A round adds cells to
# each point that is still short of it by more than the tolerance, by the
# mean delay of the cells that stand; a point that overshot keeps its cells.
# Counts round down unless a cell's delay is nearly due, because an
# overshoot raises the latest point above the target.
proc balance_measure {points} {
    estimate_parasitics -placement
    set latency {}
    foreach point $points {
        dict set latency [lindex $point 0] [balance_latency $point]
    }
    return $latency
}

proc balance_report {points latency} {
    foreach point $points {
        set name [lindex $point 0]
        utl::info FLW 965 [format "  %-40s %7.1f ps, %d registers" $name \
            [dict get $latency $name] [llength [lindex $point 3]]]
    }
}

# A chain cell in front of the point's pin, in a row beside the point so
# that legalization does not push the logic round the chain. The chains of
# the points under one tile start side by side, and packed there their
# cells made the south band's worst VSS drop (run record 18), so each point
# takes one of four lanes two rows apart, chain cells stand 2 um apart, and
# each keeps two free sites on either side.
set ::balance_cells {}
set ::balance_lanes [dict create]
set ::balance_slot_pitch 2.0
proc balance_insert {pin slot} {
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $pin /] 0]]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    if {![dict exists $::balance_lanes $pin]} {
        dict set ::balance_lanes $pin [dict size $::balance_lanes]
    }
    set lane [expr {[dict get $::balance_lanes $pin] % 4}]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm clk] getBBox]
        set x [$box xMin]
        set y [expr {[$box yMin] - 2 * $row}]
    }
    set y [expr {max([[$block getCoreArea] yMin], $y - 2 * $lane * $row)}]
    set name clk_balance_[expr {[llength $::balance_cells] + 1}]
    set net_name clk_balance_net_[expr {[llength $::balance_cells] + 1}]
    set location [list [expr {[ord::dbu_to_microns $x] + $::balance_slot_pitch * $slot}] [ord::dbu_to_microns $y]]
    set cell [insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $pin] \
        -location $location -buffer_name $name -net_name $net_name]
    set cell [get_full_name $cell]
    [[[$block findInst $cell] findITerm Y] getNet] setSigType CLOCK
    lappend ::balance_cells $cell
}

proc balance_cell_delay {} {
    set sum 0.0
    foreach cell $::balance_cells {
        set sum [expr {$sum + [get_property [get_pins $cell/Y] arrival_max_rise] \
            - [get_property [get_pins $cell/A] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::balance_cells]}]
}

set latency [balance_measure $points]
utl::info FLW 963 [format "balance: %d points, latency %.1f to %.1f ps before" [llength $points] \
    [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]]]
balance_report $points $latency
set slot 0
foreach point $points {
    balance_insert [lindex $point 1] $slot
}
for {set round 1} {$round <= $::balance_rounds} {incr round} {
    incr slot 2
    set latency    [balance_measure $points]
    set cell_delay [balance_cell_delay]
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $latency]]
    }
    set low  [tcl::mathfunc::min {*}[dict values $latency]]
    set high [tcl::mathfunc::max {*}[dict values $latency]]
    utl::info FLW 963 [format "balance round %d: latency %.1f to %.1f ps, target %.1f ps, cell %.1f ps" \
        $round $low $high $target $cell_delay]
    set inserted 0
    foreach point $points {
        lassign $point name pin
        set short [expr {$target - [dict get $latency $name]}]
        set count [expr {int(floor($short / $cell_delay + 0.25))}]
        if {$short <= $::balance_tolerance || $count < 1} continue
        for {set i 0} {$i < $count} {incr i} {
            balance_insert $pin [expr {$slot + $i}]
        }
        incr inserted $count
    }
    if {$inserted == 0} break
    incr slot 8
}
set latency [balance_measure $points]
set low  [tcl::mathfunc::min {*}[dict values $latency]]
set high [tcl::mathfunc::max {*}[dict values $latency]]
balance_report $points $latency
set_placement_padding -instances [get_cells $::balance_cells] -left 2 -right 2
utl::info FLW 964 [format "balance: %d delay cells on %d points, latency %.1f to %.1f ps" \
    [llength $::balance_cells] [llength $points] $low $high]
