# ============================================================================
# check_floorplan.tcl  Tile layout against its floorplan and scan targets
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

proc pass {text} {
    puts "ok    $text"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Flow settings as the layout's makefile gives them
proc setting {name} {
    set file [open $::env(CHECK_CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
        return ""
    }
    return $value
}

# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------
set target $::env(CHECK_UTILIZATION)

set die   [$block getDieArea]
set core  [$block getCoreArea]
set width [microns [$die dx]]
if {abs($width - 120.0) > 0.001} {
    miss "die width $width um, not 120 um"
} else {
    pass "die width 120 um, height [format %.3f [microns [$die dy]]] um"
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The target holds for the routed tile, within 2 points, since the die grows
# in steps of two rows (1.5 points). A placed tile still lacks the clock tree
# and the hold and routing repairs, which add 3 to 5 points, so it may lie up
# to 7 points under the target but never over it.
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {$routed} {
    set low  [expr {$target - 0.02}]
    set high [expr {$target + 0.02}]
} else {
    set low  [expr {$target - 0.07}]
    set high $target
}
set text [format "utilization %.1f%% of the core, %s tile (accepted %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {$routed ? "routed" : "placed"}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    miss $text
} else {
    pass $text
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        return ""
    }
    set box [lindex [$bpin getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set north_buses {cap_data cap_valid seed any_fail}
set north_pins  {}
set layers_ok   1
set sides_ok    1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    miss "supply pin $name on [[$box getTechLayer] getName], not M6"
                }
            }
        }
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        miss "pin $name is not placed"
        continue
    }
    lassign $box layer x0 y0 x1 y1
    if {$layer ni {M3 M5}} {
        set layers_ok 0
        miss "pin $name on $layer, not M3 or M5"
    }
    regexp {^([^\[]+)} $name -> bus
    set on_north [expr {$y1 == [$die yMax]}]
    set on_south [expr {$y0 == [$die yMin]}]
    if {$bus in $north_buses} {
        if {!$on_north} {
            set sides_ok 0
            miss "pin $name is not on the north edge"
        }
        lappend north_pins [list $name [expr {($x0 + $x1) / 2}]]
    } elseif {!$on_south} {
        set sides_ok 0
        miss "pin $name is not on the south edge"
    }
    if {$name eq "clk" && abs([microns [expr {($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]]) > 1.0} {
        miss "clk is [format %.2f [microns [expr {($x0 + $x1) / 2}]]] um from the west edge, not in the middle"
    }
}
if {$layers_ok} {
    pass "signal pins on M3 and M5, supply pins on M6"
}
if {$sides_ok} {
    pass "[llength $north_pins] pins on the north edge, the rest on the south edge"
}

# North order: cap_data by bit, then cap_valid, seed by bit, any_fail
proc expected_rank {name} {
    if {[regexp {^cap_data\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    if {$name eq "cap_valid"} {
        return 1000000
    }
    if {[regexp {^seed\[(\d+)\]$} $name -> bit]} {
        return [expr {1000001 + $bit}]
    }
    return 2000000
}
set by_x     [lmap pin [lsort -integer -index 1 $north_pins] { lindex $pin 0 }]
set by_rank  [lsort -command {apply {{a b} { expr {[expected_rank $a] - [expected_rank $b]}}}} $by_x]
if {$by_x ne $by_rank} {
    set first [lsearch -exact -not [lmap a $by_x b $by_rank { expr {$a eq $b} }] 1]
    miss "north pins out of order from [lindex $by_x $first]"
} else {
    pass "north pins in row-major order west to east"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set bottom [setting MIN_ROUTING_LAYER]
set top    [setting MAX_ROUTING_LAYER]
if {$bottom ne "M2" || $top ne "M6"} {
    miss "flow routes signals on $bottom to $top, not M2 to M6"
} else {
    pass "flow routes signals on M2 to M6"
}

# Signal wiring is read from the DEF text, whose NETS section names the
# layer of every routed segment.
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set high 0
if {[regexp {\nNETS \d+ ;(.*)\nEND NETS} $text -> nets]} {
    foreach net [split [string map [list "\n    - " \x01] $nets] \x01] {
        if {[regexp {\m(M7|M8|M9|Pad)\M} $net]} {
            incr high
        }
    }
}
if {$high} {
    miss "$high signal nets have wires above M6"
} else {
    pass "no signal wire above M6"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chain_count $::env(CHECK_CHAINS)
set chain_limit $::env(CHECK_CHAIN_LIMIT)

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port behind a net, through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# A chain passes buffers, and the AND gate that opens its scan output while
# scan_en is high
proc is_link {inst} {
    if {[is_buffer $inst]} {
        return 1
    }
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] eq "scan_en"} {
            return 1
        }
    }
    return 0
}

# Scan inputs and the scan output reached from a net through buffers
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_link $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        miss "chain $index has no scan_in\[$index\]"
        continue
    }
    set net    [$scan_in getNet]
    set length 0
    set clocks {}
    set end    ""
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            miss "chain $index forks or breaks after $length flops"
            break
        }
        lassign [lindex $links 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        incr length
        if {[clock_source $item] ni $clocks} {
            lappend clocks [clock_source $item]
        }
        set net [[$item findITerm QN] getNet]
    }
    incr chained $length
    if {$end ne "scan_out\[$index\]"} {
        miss "chain $index ends at '$end', not scan_out\[$index\]"
    }
    if {$length > $chain_limit} {
        miss "chain $index has $length flops, over $chain_limit"
    }
    if {[llength $clocks] != 1} {
        miss "chain $index spans clocks $clocks"
    }
    puts "      chain $index: $length flops on [join $clocks {, }]"
}
if {$chained != $scan_flops} {
    miss "chains hold $chained of $scan_flops scan flops"
} else {
    pass "$chain_count chains hold all $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
