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
# It sweeps the strip once for each clock gate branch, since a hop between
# branches needs hold repair for their skew and a hop within one does not.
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

set orders {}
foreach clock $clocks {
    set flops  [lsort -integer -index 1 $by_clock($clock)]
    set strips [dict get $share $clock]
    set size   [expr {int(ceil(double([llength $flops]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set branches {}
        foreach flop $members {
            dict lappend branches [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
        }
        set order {}
        foreach branch [lsort [dict keys $branches]] {
            lappend order {*}[serpentine [dict get $branches $branch] $dbu]
        }
        lappend orders [list $clock [lmap flop $order { lindex $flop 0 }]]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set index 0
foreach chain $orders {
    lassign $chain clock flops
    if {[llength $flops] > $limit} {
        error "scan: chain $index has [llength $flops] flops, over $limit"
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

    puts "scan: chain $index on $clock, [llength $flops] flops"
    incr index
}
