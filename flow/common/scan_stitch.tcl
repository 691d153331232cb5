# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set limit  $::env(SCAN_CHAIN_LIMIT)

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return "unknown:[$net getName]"
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
array set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend by_clock([clock_source [$inst findITerm CLK]]) [list $inst $x $y]
}
set clocks [lsort [array names by_clock]]

# Up and down columns of about 10 um, an even number of them
proc serpentine {members dbu} {
    set width   [expr {double([lindex $members end 1] - [lindex $members 0 1]) / $dbu}]
    set columns [expr {2 * max(1, int(round($width / 20.0)))}]
    set height  [expr {int(ceil(double([llength $members]) / $columns))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $members [expr {$column * $height}] [expr {($column + 1) * $height - 1}]]
        if {$column % 2} {
            lappend order {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend order {*}[lsort -integer -increasing -index 2 $part]
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Tile chain ports
# ----------------------------------------------------------------------------
# At the top each tile chain continues through a segment of top clk flops
# before its port, and a select passes the tile by while its clamps are
# closed, so the segment still shifts with VDD_BT off. The segments are cut
# from the ends of the top's own clk chains, once these are ordered, so that
# both kinds come out at about one length, never past the bound.
set clamps      {}
set scan_inputs {}
if {[info exists ::env(SCAN_TILE_CHAIN_FLOPS)]} {
    set tile_chain $::env(SCAN_TILE_CHAIN_FLOPS)
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        if {$index < $chains} continue
        set driver [[$bterm getNet] getFirstOutput]
        set name   [string map {\\ {}} [[$driver getInst] getName]]
        if {![regexp {^u_clamp_g(\d+)\.} $name -> group]} {
            error "scan: scan_out\[$index\] is driven by $name, not by a clamp"
        }
        dict set clamps $index [$driver getInst]

        # The select takes the scan input behind its port buffer, on the
        # tile pin's net, so that the port meets a buffer alone
        set bit     [expr {($index - $chains) % 4}]
        set tile_in [[$block findInst "u_tile_g$group"] findITerm "scan_in\[$bit\]"]
        set port_in [[$block findBTerm "scan_in\[$index\]"] getNet]
        if {[$tile_in getNet] eq $port_in} {
            error "scan: scan_in\[$index\] reaches its tile with no port buffer"
        }
        dict set scan_inputs $index [$tile_in getNet]
    }
}

set total  0
foreach clock $clocks {
    incr total [llength $by_clock($clock)]
}
if {[llength $clocks] > $chains} {
    error "scan: [llength $clocks] clocks for $chains chains"
}

# Chains of each clock in proportion to its flops, at least one each, and
# the last clock takes the chains that are left
set share {}
set left  $chains
set after [llength $clocks]
foreach clock $clocks {
    incr after -1
    if {$after == 0} {
        set count $left
    } else {
        set count [expr {round(double($chains) * [llength $by_clock($clock)] / $total)}]
        set count [expr {max(1, min($count, $left - $after))}]
    }
    dict set share $clock $count
    set left [expr {$left - $count}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain takes a vertical strip and runs up and down columns of about
# 10 um, an even number of them, so it starts and ends near the south edge.
# By default it sweeps the strip once for each clock gate branch, since a
# hop between branches needs hold repair for their skew and a hop within one
# does not. On a wide strip those sweeps leave hops of the strip's width,
# so SCAN_BY_BRANCH = 0 sweeps it once and leaves the skew to hold repair.
set by_branch 1
if {[info exists ::env(SCAN_BY_BRANCH)]} {
    set by_branch $::env(SCAN_BY_BRANCH)
}

set orders {}
foreach clock $clocks {
    set flops  [lsort -integer -index 1 $by_clock($clock)]
    set strips [dict get $share $clock]
    set size   [expr {int(ceil(double([llength $flops]) / $strips))}]
    set ends   {}
    for {set strip 1} {$strip <= $strips} {incr strip} {
        lappend ends [expr {min($strip * $size, [llength $flops])}]
    }

    # At the top the own clk strips give up their tails to the tile chains,
    # and a strip that gives one run fewer than another must hold fewer
    # flops, or its head passes the bound. Each strip is sized for the runs
    # that it gives, and the last one takes what rounding leaves.
    if {$clock eq "clk" && [dict size $clamps]} {
        set count  [dict size $clamps]
        set length [expr {([llength $flops] + $count * $tile_chain) / ($count + $strips)}]
        set run    [expr {$length - $tile_chain}]
        set ends   {}
        set end    0
        for {set strip 0} {$strip < $strips} {incr strip} {
            set pieces [expr {$count / $strips + ($strip < $count % $strips ? 1 : 0)}]
            incr end [expr {$length + $pieces * $run}]
            lappend ends [expr {$strip == $strips - 1 ? [llength $flops] : $end}]
        }
    }

    set start 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $flops $start [expr {[lindex $ends $strip] - 1}]]
        set start [lindex $ends $strip]
        if {$by_branch} {
            set branches {}
            foreach flop $members {
                dict lappend branches [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
            }
            set order {}
            foreach branch [lsort [dict keys $branches]] {
                lappend order {*}[serpentine [dict get $branches $branch] $dbu]
            }
        } else {
            set order [serpentine $members $dbu]
        }
        lappend orders [list $clock [lmap flop $order { lindex $flop 0 }]]
    }
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# The own clk chains keep their heads, about as long as a tile chain with
# its segment, and give up their tails in runs of consecutive flops. The
# runs go to the tile chains in order along the strip.
set segments {}
if {[dict size $clamps]} {
    set count   [dict size $clamps]
    set own     {}
    set surplus 0
    foreach chain $orders {
        if {[lindex $chain 0] eq "clk"} {
            lappend own $chain
            incr surplus [llength [lindex $chain 1]]
        }
    }
    set length [expr {($surplus + $count * $tile_chain) / ($count + [llength $own])}]
    set size   [expr {$length - $tile_chain}]

    # Runs from each own chain, by largest remainder
    set shares {}
    set given  0
    foreach chain $own {
        set exact [expr {double([llength [lindex $chain 1]] - $length) / $size}]
        lappend shares [list [llength $shares] [expr {int($exact)}] [expr {$exact - int($exact)}]]
        incr given [expr {int($exact)}]
    }
    foreach share [lsort -real -decreasing -index 2 $shares] {
        if {$given >= $count} break
        lset shares [lindex $share 0] 1 [expr {[lindex $shares [lindex $share 0] 1] + 1}]
        incr given
    }

    set runs  {}
    set index 0
    set kept  {}
    foreach chain $orders {
        lassign $chain clock flops
        if {$clock ne "clk"} {
            lappend kept $chain
            continue
        }
        set pieces [lindex $shares $index 1]
        incr index
        # Rounding up may take a tile chain one flop past the limit, so a
        # run is cut shorter then and the head keeps the rest.
        set tail [expr {int(ceil(double([llength $flops] - $length) / $pieces))}]
        set tail [expr {min($tail, $limit - $tile_chain)}]
        set head [expr {[llength $flops] - $pieces * $tail}]
        if {$head > $limit || $tile_chain + $tail > $limit} {
            error "scan: own chain of [llength $flops] cut into $head and $pieces runs of $tail"
        }
        lappend kept [list $clock [lrange $flops 0 [expr {$head - 1}]]]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set run [lrange $flops [expr {$head + $piece * $tail}] [expr {$head + ($piece + 1) * $tail - 1}]]
            set x 0
            foreach flop $run {
                incr x [lindex [$flop getLocation] 0]
            }
            lappend runs [list [expr {$x / [llength $run]}] $run]
        }
    }
    set orders $kept

    set ports {}
    dict for {port clamp} $clamps {
        lappend ports [list $port [lindex [$clamp getLocation] 0]]
    }
    foreach port [lsort -integer -index 1 $ports] run [lsort -integer -index 0 $runs] {
        lassign $port index
        set flops [lindex $run 1]
        set clamp [dict get $clamps $index]

        # Runs keep the order of their own chain, so their links stay as placed
        lappend segments [list $index [regsub {^u_clamp_g(\d+)\..*} [string map {\\ {}} [$clamp getName]] {\1}] $clamp $flops]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set ports_at_ends 0
if {[info exists ::env(SCAN_PORTS_AT_ENDS)]} {
    set ports_at_ends $::env(SCAN_PORTS_AT_ENDS)
}

# Port on the nearest free track of its own layer and edge, below the flop
proc move_scan_port {bterm flop} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin   [lindex [$bterm getBPins] 0]
    set box   [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]

    set taken {}
    foreach other [$block getBTerms] {
        if {$other eq $bterm} continue
        foreach other_pin [$other getBPins] {
            foreach other_box [$other_pin getBoxes] {
                if {[[$other_box getTechLayer] getName] eq $layer
                    && [$other_box yMax] >= [$box yMin] && [$other_box yMin] <= [$box yMax]} {
                    lappend taken [list [$other_box xMin] [$other_box xMax]]
                }
            }
        }
    }

    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count pitch
    lassign [$flop getLocation] flop_x
    set track [expr {round(double($flop_x - $origin) / $pitch)}]
    set width [expr {[$box xMax] - [$box xMin]}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set x [expr {$origin + $candidate * $pitch}]
            set free 1
            foreach span $taken {
                if {$x + $width + $pitch > [lindex $span 0] && $x - $width - $pitch < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                place_pin -pin_name [$bterm getName] -layer $layer \
                    -location [list [expr {double($x) / $dbu}] $y] -force_to_die_boundary
                return
            }
        }
    }
    utl::warn FLW 921 "scan: no free track for [$bterm getName]"
}

set index 0
foreach chain $orders {
    lassign $chain clock flops
    if {[llength $flops] > $limit} {
        if {[info exists ::env(SCAN_OVER_LIMIT)] && $::env(SCAN_OVER_LIMIT) eq "warn"} {
            utl::warn FLW 920 "scan: chain $index has [llength $flops] flops, over $limit"
        } else {
            error "scan: chain $index has [llength $flops] flops, over $limit"
        }
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the tie goes once nothing else reads it
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }

    # Ports move next to the chain ends where the block may choose them
    if {$ports_at_ends} {
        move_scan_port $scan_in  [lindex $flops 0]
        move_scan_port $scan_out [lindex $flops end]
    }

    puts "scan: chain $index on $clock, [llength $flops] flops"
    incr index
}

# Segment chains: tile chain, then its select, then the segment to the port.
# The select is an AO21 whose tile input is already clamped, and one
# inverter a tile turns its clamp enable into the select's bypass term.
# Both keep their cells and names through repair, so that the chains can be
# traced in the final netlist.
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set select_master   [[ord::get_db] findMaster AO21x1_ASAP7_75t_R]
set closed_nets     {}
foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment index group clamp flops
    set length [expr {$tile_chain + [llength $flops]}]
    if {$length > $limit} {
        error "scan: chain $index has $length flops with its tile's, over $limit"
    }
    lassign [$clamp getLocation] clamp_x clamp_y

    if {![dict exists $closed_nets $group]} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_bypass_closed_g$group"]
        set closed   [odb::dbNet_create $block "scan_bypass_closed_net_g$group"]
        [$inverter findITerm A] connect [[$clamp findITerm B] getNet]
        [$inverter findITerm Y] connect $closed
        $inverter setLocation $clamp_x $clamp_y
        $inverter setPlacementStatus PLACED
        $inverter setDoNotTouch 1
        dict set closed_nets $group $closed
    }

    set port     [$block findBTerm "scan_out\[$index\]"]
    set clamped  [$port getNet]
    set select   [odb::dbInst_create $block $select_master "scan_bypass_select_$index"]
    set net      [odb::dbNet_create $block "scan_bypass_$index"]
    $port disconnect
    [$select findITerm A1] connect [dict get $scan_inputs $index]
    [$select findITerm A2] connect [dict get $closed_nets $group]
    [$select findITerm B]  connect $clamped
    [$select findITerm Y]  connect $net
    $select setLocation $clamp_x $clamp_y
    $select setPlacementStatus PLACED
    $select setDoNotTouch 1

    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $port connect $net
    puts "scan: chain $index on clk, [llength $flops] top flops behind $tile_chain of its tile"
}
