# ============================================================================
# clock_trunk.tcl  Balanced clk trunk along the south band
# ============================================================================
# Sourced by pre_cts_trunk.tcl once pre_cts.tcl has taken the SRAM clock pins
# off the clk net. It is used only with TOP_CLOCK_TRUNK set to branches or
# builder (see flow/top/top.mk); the default top flow builds the stock tree.
#
# The trunk is a binary tree of buffers on one line in the south band,
# between the SRAM tops and the tiles' south edges. It starts at the clk pin,
# and each split lies at the centre of the taps that it feeds, so that the
# two halves of every split have the same wire and the same cells; a wire
# longer than the repeat length gets repeaters. The last splits end in one
# tap under each tile's clock pin. Each tap drives four branches:
#   - the tile's clock pin, on the tap itself,
#   - clk_gate_N_K: one driver for each clock gate nearest to the tap,
#   - clk_south_N: the other registers below the tiles' middle,
#   - clk_up_N: a wire up the channel next to the tile to clk_north_N in the
#     north band, for the registers above the tiles' middle.
# The tree builder then builds the leaf trees of these branches, of the clock
# gates' outputs and of pclk, and leaves the trunk as it is. The branches
# reach their registers at different times, which clock_balance.tcl evens
# out once the leaf trees stand.

set block [ord::get_db_block]
set ::trunk_dbu [$block getDefUnits]

proc trunk_um {value} {
    return [expr {int(round($value * $::trunk_dbu))}]
}

# Longest wire between two trunk cells, the trunk's cell and the cell that
# drives one clock gate. The routed top sizes up the gate drivers whose
# wire is long (route_eco.tcl).
set ::trunk_repeat [trunk_um 140]
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set ::trunk_gate_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set ::trunk_cells 0

proc trunk_cell {name net x y {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set half [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {$x - $half}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    # The net takes a name of its own: a netlist or parasitics reader that
    # finds an instance and a net of one name leaves the net unannotated.
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    incr ::trunk_cells
    return $out
}

# A wire from (x0 y0) to (x1 y1), first along y and then along x, with a
# repeater wherever the length since the last cell reaches the limit.
# Returns the net at the far end.
proc trunk_wire {net name x0 y0 x1 y1} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count  [expr {$length / $::trunk_repeat}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / ($count + 1)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
            set y $y1
        }
        set net [trunk_cell ${name}_r$i $net $x $y]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set clk_net [$block findNet clk]
set tiles {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}
set tiles [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $tiles]
if {[llength $tiles] == 0} {
    utl::error FLW 930 "no hardened block on the clk net"
}

# The trunk line lies midway between the highest macro top below the tiles
# and the tiles' south edge.
set tile_south [[[lindex $tiles 0] getBBox] yMin]
set tile_north [[[lindex $tiles 0] getBBox] yMax]
set macro_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $tile_south && [$box yMax] > $macro_top} {
        set macro_top [$box yMax]
    }
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {(($macro_top + $tile_south) / 2) / $site_height * $site_height}]
set north_y [expr {(($tile_north + [[$block getDieArea] yMax]) / 2) / $site_height * $site_height}]

# Taps under the tiles' clock pins
set taps {}
foreach tile $tiles {
    set box [[$tile findITerm clk] getBBox]
    lappend taps [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The channel that each tile's north branch climbs: the one between the tile
# and its partner in the pair that shares a split.
set channels {}
for {set i 0} {$i < [llength $tiles]} {incr i} {
    set box [[lindex $tiles $i] getBBox]
    if {$i % 2 == 0 && $i + 1 < [llength $tiles]} {
        set next [[lindex $tiles [expr {$i + 1}]] getBBox]
        lappend channels [expr {([$box xMax] + [$next xMin]) / 2}]
    } elseif {$i % 2 == 1} {
        set prev [[lindex $tiles [expr {$i - 1}]] getBBox]
        lappend channels [expr {([$prev xMax] + [$box xMin]) / 2}]
    } else {
        lappend channels [expr {[$box xMax] + ([$box xMax] - [$box xMin]) / 20}]
    }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every load of clk except the tiles goes to a branch of the tap nearest to
# it in x: the clock gates to the gate branch, so that the gated registers,
# which sit behind a gate and a tree of their own, start early; the other
# loads to the south or the north branch by their side of the tiles' middle.
#
# The shared logic sits at the middle of the strip, over the clk pin, between
# the two taps on either side of it, where the trunk's first split divides
# the die. All loads between those two taps go to the western one, so that
# the shared logic's own paths have a common clock path below the root (a
# reset path split between the two halves missed setup by 9 ps at sign-off).
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set middle_tap 0
for {set i 0} {$i < [llength $taps]} {incr i} {
    if {[lindex $taps $i] < $port_x} {
        set middle_tap $i
    }
}
set middle_east [lindex $taps [expr {min($middle_tap + 1, [llength $taps] - 1)}]]

set sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set best 0
    for {set i 1} {$i < [llength $taps]} {incr i} {
        if {abs($x - [lindex $taps $i]) < abs($x - [lindex $taps $best])} {
            set best $i
        }
    }
    if {$x >= [lindex $taps $middle_tap] && $x <= $middle_east} {
        set best $middle_tap
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set side gate
    } elseif {$y > ($tile_south + $tile_north) / 2} {
        set side north
    } else {
        set side south
    }
    lappend sinks [list $iterm $best $side]
}
foreach entry $sinks {
    [lindex $entry 0] disconnect
}
foreach tile $tiles {
    [$tile findITerm clk] disconnect
}
set count_list {}
for {set i 0} {$i < [llength $taps]} {incr i} {
    foreach side {south north gate gate_cells} {
        set counts($i,$side) 0
    }
}
foreach entry $sinks {
    incr counts([lindex $entry 1],[lindex $entry 2])
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A split: a cell at the centre of the taps from first to last, fed from
# (x0 y0), and either two halves below it or the tap itself, which is the
# net of the last split.
set ::trunk_taps {}
proc trunk_split {net x0 y0 first last y taps name} {
    set sum 0
    for {set i $first} {$i <= $last} {incr i} {
        set sum [expr {$sum + [lindex $taps $i]}]
    }
    set x [expr {$sum / ($last - $first + 1)}]
    set wired [trunk_wire $net $name $x0 $y0 $x $y]
    if {$first == $last} {
        dict set ::trunk_taps $first $wired
        return
    }
    set out [trunk_cell $name $wired $x $y]
    set middle [expr {($first + $last) / 2}]
    trunk_split $out $x $y $first $middle $y $taps ${name}_0
    trunk_split $out $x $y [expr {$middle + 1}] $last $y $taps ${name}_1
}

trunk_split $clk_net $port_x $port_y 0 [expr {[llength $taps] - 1}] $trunk_y $taps clk_trunk

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# The tile's clock pin sits on the tap itself, since the tile's own tree
# makes it the latest branch. Each other branch starts with a cell of its
# own at the tap, so that the balance step after the tree can delay it
# alone. Each clock gate has a small driver of its own at the tap, without a
# tree, because the gated registers lie behind the gate and a tree of their
# own; with a driver each, a delay in front of one gate leaves the others'
# wires as they are.
set ::trunk_leaf_nets {}
set ::trunk_gate_nets {}
for {set i 0} {$i < [llength $taps]} {incr i} {
    set tap [dict get $::trunk_taps $i]
    set x   [lindex $taps $i]

    [[lindex $tiles $i] findITerm clk] connect $tap

    if {$counts($i,south) > 0} {
        set branch($i,south) [trunk_cell clk_south_$i $tap $x $trunk_y]
        lappend ::trunk_leaf_nets [$branch($i,south) getName]
    }

    # North branch: a cell at the tap, where the balance step puts its delay,
    # then a wire up the channel
    if {$counts($i,north) > 0} {
        set cx [lindex $channels $i]
        set up [trunk_cell clk_up_$i $tap $x $trunk_y]
        set net [trunk_wire $up clk_up_$i $x $trunk_y $cx $trunk_y]
        set net [trunk_wire $net clk_up_${i}_c $cx $trunk_y $cx $north_y]
        set branch($i,north) [trunk_cell clk_north_$i $net $cx $north_y]
        lappend ::trunk_leaf_nets [$branch($i,north) getName]
    }
}
foreach entry $sinks {
    lassign $entry iterm i side
    if {$side eq "gate"} {
        # Each clock gate has a driver of its own at the tap
        set name clk_gate_${i}_$counts($i,gate_cells)
        incr counts($i,gate_cells)
        set net [trunk_cell $name [dict get $::trunk_taps $i] [lindex $taps $i] $trunk_y \
            $::trunk_gate_master]
        lappend ::trunk_gate_nets [$net getName]
        $iterm connect $net
    } else {
        $iterm connect $branch($i,$side)
    }
}
for {set i 0} {$i < [llength $taps]} {incr i} {
    utl::info FLW 931 [format "tap %d at x %.1f: %d sinks south, %d north, %d clock gates" $i \
        [ord::dbu_to_microns [lindex $taps $i]] $counts($i,south) $counts($i,north) $counts($i,gate)]
}

# Clock gates' outputs get trees of their own, as does pclk.
set queue [concat $::trunk_leaf_nets $::trunk_gate_nets]
set ::trunk_gated_nets {}
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[$iterm isOutputSignal]} continue
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
            lappend ::trunk_gated_nets [$out getName]
            lappend queue [$out getName]
        }
    }
}
set ::trunk_pclk_nets {}
foreach port {pclk} {
    set net [[$block findBTerm $port] getNet]
    lappend ::trunk_pclk_nets [$net getName]
}
utl::info FLW 932 "clk trunk: $::trunk_cells cells, trunk line at y [ord::dbu_to_microns $trunk_y] um,\
 [llength $::trunk_leaf_nets] branches, [llength $::trunk_gated_nets] gated nets"

# With TOP_CLOCK_TRUNK = branches the tree builder gets the branch, gate and
# pclk nets alone and keeps the trunk. With builder it gets the whole clk
# net, and keeps the trunk's cells as the design's own buffers.
if {$::env(TOP_CLOCK_TRUNK) eq "branches"} {
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
        -clk_nets [concat $::trunk_leaf_nets $::trunk_gated_nets $::trunk_pclk_nets]]
}
