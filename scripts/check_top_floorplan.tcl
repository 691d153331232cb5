# ============================================================================
# check_top_floorplan.tcl  Top layout against its floorplan and scan targets
# ============================================================================

set misses 0

proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

proc pass {text} {
    puts "ok    $text"
}

proc verdict {} {
    if {$::misses} {
        puts "TOP FLOORPLAN CHECK FAILED: $::misses misses"
        exit 1
    }
    puts "TOP FLOORPLAN CHECK PASSED"
    exit 0
}

if {![file readable $::env(CHECK_DEF)]} {
    miss "no DEF at $::env(CHECK_DEF)"
    verdict
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc um {value} {
    return [format %.3f [microns $value]]
}

proc near {value target} {
    return [expr {abs([microns $value] - $target) < 0.001}]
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

# Names of a failing set, cut short for the log
proc some {names} {
    set text [join [lrange $names 0 3] {, }]
    if {[llength $names] > 4} {
        append text ", ..."
    }
    return $text
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# CHECK_PLANT=1 breaks the design in memory after reading, so that every
# check below can be seen to fail. The input files are left as they are.
# CHECK_PLANT=tile loses a tile instead, which stops the check at once.

set plant [expr {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT) ne "" && $::env(CHECK_PLANT) ne "0"}]
if {$plant && $::env(CHECK_PLANT) eq "tile"} {
    [$block findInst u_tile_g3] rename u_tile_g3_lost
}

proc move_pin {name layer_name shift edge} {
    set bpin   [lindex [[$::block findBTerm $name] getBPins] 0]
    set box    [lindex [$bpin getBoxes] 0]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x0     [expr {[$box xMin] + $shift}]
    set x1     [expr {[$box xMax] + $shift}]
    set y0     [expr {$edge eq "north" ? [$::die yMax] - $height : [$::die yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [$::tech findLayer $layer_name] $x0 $y0 $x1 [expr {$y0 + $height}]
}

proc shift_inst {inst dx dy} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

# Mirror in place, on the same footprint
proc flip_inst {inst} {
    set west [[$inst getBBox] xMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus $status
    shift_inst $inst [expr {$west - [[$inst getBBox] xMin]}] 0
}

set tiles {}
for {set group 0} {$group < 8} {incr group} {
    set inst [$block findInst u_tile_g$group]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "btr_tile"} {
        miss "no btr_tile instance u_tile_g$group"
        verdict
    }
    lappend tiles $inst
}

if {$plant} {
    puts "      planting faults in memory"
    $die set_xhi [expr {[$die xMax] + 270}]
    $block setDieArea $die
    set die [$block getDieArea]

    foreach tile $tiles {
        shift_inst $tile 0 270
    }
    shift_inst [lindex $tiles 5] 432 0

    flip_inst [lindex $tiles 7]
    flip_inst [$block findInst u_group_g2.u_map.u_sram]
    shift_inst [$block findInst u_group_g6.u_map.u_sram] 0 -270
    odb::dbInst_destroy [$block findInst u_group_g7.u_map.u_sram]

    set cell [$block findInst {u_group_g1.u_run_stats.bitmap\[0\]$_DFFE_PP_}]
    lassign [[lindex $tiles 1] getLocation] x y
    lassign [$cell getLocation] cell_x cell_y
    shift_inst $cell [expr {$x + 54000 - $cell_x}] [expr {$y + 27000 - $cell_y}]

    move_pin {seed[70]} M5 0 south
    move_pin {rmap_valid[4]} M5 0 north
    move_pin {seed_valid[3]} M7 14000 north
    move_pin sof M7 3000 north
    move_pin clk M5 -5000 south
    odb::dbBPin_destroy [lindex [[$block findBTerm {paddr[5]}] getBPins] 0]
}

# ----------------------------------------------------------------------------
# Die, bands and tiles
# ----------------------------------------------------------------------------
if {[near [$die dx] 1065.96] && [near [$die dy] 113.67]} {
    pass "die [um [$die dx]] x [um [$die dy]] um"
} else {
    miss "die [um [$die dx]] x [um [$die dy]] um, not 1065.960 x 113.670 um"
}

set first   [lindex $tiles 0]
set bottom  [[$first getBBox] yMin]
set top     [[$first getBBox] yMax]
set south   [expr {$bottom - [$die yMin]}]
set row     [expr {$top - $bottom}]
set north   [expr {[$die yMax] - $top}]
if {[near $north 8.10] && [near $row 53.46] && [near $south 52.11]} {
    pass "bands [um $north] north, [um $row] tile row, [um $south] south um"
} else {
    miss "bands [um $north] north, [um $row] tile row, [um $south] south um, not 8.100, 53.460, 52.110"
}

set row_ok 1
for {set group 0} {$group < 8} {incr group} {
    set tile [lindex $tiles $group]
    set box  [$tile getBBox]
    if {[$tile getOrient] ne "R0"} {
        set row_ok 0
        miss "tile g$group placed [$tile getOrient], not R0"
    }
    if {[$box yMin] != $bottom} {
        set row_ok 0
        miss "tile g$group at y [um [$box yMin]] um, off the row at [um $bottom] um"
    }
    if {$group > 0} {
        set pitch [expr {[$box xMin] - [[[lindex $tiles [expr {$group - 1}]] getBBox] xMin]}]
        if {![near $pitch 131.76]} {
            set row_ok 0
            miss "tile g$group [um $pitch] um east of tile g[expr {$group - 1}], not 131.760 um"
        }
    }
}
if {$row_ok} {
    pass "tiles g0 to g7 in one row, R0, west to east at a 131.760 um pitch"
}

set edges [list [$die xMin]]
foreach tile $tiles {
    lappend edges [[$tile getBBox] xMin] [[$tile getBBox] xMax]
}
lappend edges [$die xMax]
set channels {}
set wide {}
foreach {west east} $edges {
    lappend channels [um [expr {$east - $west}]]
    if {$east - $west > 12 * $dbu} {
        lappend wide [um [expr {$east - $west}]]
    }
}
if {[llength $wide]} {
    miss "channels of [join $wide {, }] um, over 12 um"
} else {
    pass "channels [join [lsort -unique -real $channels] {, }] um, none over 12 um"
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
set srams_ok 1
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        incr sram_count
    }
}
if {$sram_count != 8} {
    set srams_ok 0
    miss "$sram_count SRAMs, not 8"
}

for {set group 0} {$group < 8} {incr group} {
    set sram [$block findInst u_group_g$group.u_map.u_sram]
    if {$sram eq "NULL"} {
        set srams_ok 0
        miss "no SRAM u_group_g$group.u_map.u_sram"
        continue
    }
    set box  [$sram getBBox]
    set tile [[lindex $tiles $group] getBBox]
    if {[$sram getOrient] ne "R0"} {
        set srams_ok 0
        miss "SRAM g$group placed [$sram getOrient], not R0"
    }
    set east_side {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] xMin] - [$box xMin] > $dbu} {
            lappend east_side [[$iterm getMTerm] getName]
        }
    }
    if {[llength $east_side]} {
        set srams_ok 0
        miss "SRAM g$group has [llength $east_side] pins away from its west edge ([some $east_side])"
    }
    if {[$box xMin] < [$tile xMin] || [$box xMax] > [$tile xMax] || [$box yMax] > [$tile yMin]} {
        set srams_ok 0
        miss "SRAM g$group is not under tile g$group"
    }
    set gap [expr {[$tile xMax] - [$box xMax]}]
    if {![near $gap 14.086]} {
        set srams_ok 0
        miss "SRAM g$group east edge [um $gap] um inside its tile, not 14.086 um"
    }
    set lift [expr {[$box yMin] - [$die yMin]}]
    if {![near $lift 1.344]} {
        set srams_ok 0
        miss "SRAM g$group [um $lift] um above the south edge, not 1.344 um"
    }
}
if {$srams_ok} {
    pass "8 SRAMs R0 with pins west, 14.086 um inside the east edge of their tiles, 1.344 um up"
}

# ----------------------------------------------------------------------------
# Keep-out over the tiles
# ----------------------------------------------------------------------------
set covering {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    foreach tile $tiles {
        set area [$tile getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]} {
            lappend covering [$inst getName]
            break
        }
    }
}
if {[llength $covering]} {
    miss "[llength $covering] top cells over a tile ([some $covering])"
} else {
    pass "no top cell over a tile"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set bits_per_group 0
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    if {[string match {cap_data*} [$mterm getName]]} {
        incr bits_per_group
    }
}

# Group and tile pin of a north port, or {} for a port of the whole strip
proc north_group {name} {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        return {}
    }
    switch $bus {
        cap_data {
            return [list [expr {$bit / $::bits_per_group}] "cap_data\[[expr {$bit % $::bits_per_group}]\]"]
        }
        cap_valid  { return [list $bit cap_valid] }
        seed       { return [list [expr {$bit / 32}] "seed\[[expr {$bit % 32}]\]"] }
        seed_valid { return [list $bit {}] }
        rmap       { return [list [expr {$bit / 47}] {}] }
        rmap_valid { return [list $bit {}] }
    }
    return {}
}

proc centre_x {item} {
    set box [$item getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set north_buses  {cap_data cap_valid seed seed_valid seed_pass rmap rmap_valid sof}
set west_of_clk  {psel penable pwrite paddr pwdata prdata pready pslverr irq bt_power_good}
set east_of_clk  {pclk rst_n presetn scan_en test_mode}
set middle       [expr {([$die xMin] + [$die xMax]) / 2}]

set not_north   {}
set not_south   {}
set not_m7      {}
set off_tile    {}
set off_pin     {}
set off_centre  {}
set west_pins   {}
set east_pins   {}
set north_count 0
set span        [dict create]
set worst_pin   0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [llength [$bpin getBoxes]] == 0} {
        miss "pin $name is not placed"
        continue
    }
    set box   [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    regexp {^([^\[]+)} $name -> bus

    if {$bus ni $north_buses} {
        if {[$box yMin] != [$die yMin]} {
            lappend not_south $name
        }
        if {$bus in $west_of_clk} {
            lappend west_pins [list $name $x]
        } elseif {$bus in $east_of_clk} {
            lappend east_pins [list $name $x]
        }
        continue
    }

    incr north_count
    if {[$box yMax] != [$die yMax]} {
        lappend not_north $name
    }
    if {$bus in {seed_valid rmap rmap_valid} && $layer ne "M7"} {
        lappend not_m7 "$name on $layer"
    }
    if {$bus in {sof seed_pass} && abs($x - $middle) > $dbu} {
        lappend off_centre "$name at [um $x]"
    }
    set place [north_group $name]
    if {$place eq {}} continue
    lassign $place group tile_pin
    set tile [lindex $tiles $group]
    set area [$tile getBBox]
    if {$x < [$area xMin] || $x > [$area xMax]} {
        dict lappend off_tile $group $name
    }
    if {[dict exists $span $group]} {
        lassign [dict get $span $group] low high
        dict set span $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
        dict set span $group [list $x $x]
    }

    # Straight above the tile pin, to within a track of the pin's layer
    if {$tile_pin ne ""} {
        set offset [expr {abs($x - [centre_x [$tile findITerm $tile_pin]])}]
        set worst_pin [expr {max($worst_pin, $offset)}]
        set pitch [[$tech findLayer $layer] getPitch]
        if {$offset > $pitch} {
            lappend off_pin "$name [um $offset] um off"
        }
    }
}

if {[llength $not_north] || [llength $not_south]} {
    if {[llength $not_north]} {
        miss "[llength $not_north] bond pins not on the north edge ([some $not_north])"
    }
    if {[llength $not_south]} {
        miss "[llength $not_south] pins not on the south edge ([some $not_south])"
    }
} else {
    pass "$north_count bond pins on the north edge, the rest on the south edge"
}

if {[llength $not_m7]} {
    miss "[llength $not_m7] seed_valid, rmap and rmap_valid pins off M7 ([some $not_m7])"
} else {
    pass "seed_valid, rmap and rmap_valid on M7"
}

if {[llength $off_pin]} {
    miss "[llength $off_pin] cap_data, cap_valid and seed pins not above their tile pins ([some $off_pin])"
} else {
    pass "cap_data, cap_valid and seed above their tile pins, at most [um $worst_pin] um off"
}

set order_ok 1
for {set group 0} {$group < 8} {incr group} {
    if {[dict exists $off_tile $group]} {
        set names [dict get $off_tile $group]
        lassign [dict get $span $group] low high
        set area [[lindex $tiles $group] getBBox]
        miss [format "%d north pins of group %d outside tile g%d (%s), group spans %.3f to %.3f um, tile %.3f to %.3f um" \
            [llength $names] $group $group [some $names] \
            [microns $low] [microns $high] [microns [$area xMin]] [microns [$area xMax]]]
    }
    if {$group > 0 && [lindex [dict get $span [expr {$group - 1}]] 1] >= [lindex [dict get $span $group] 0]} {
        set order_ok 0
        miss "north pins of groups [expr {$group - 1}] and $group overlap"
    }
}
if {[dict size $off_tile] == 0} {
    pass "north pins of every group above its own tile"
}
if {$order_ok} {
    pass "north pins in group order west to east"
}

if {[llength $off_centre]} {
    miss "sof and seed_pass not within 1 um of the centre at [um $middle] um ([some $off_centre])"
} else {
    pass "sof and seed_pass within 1 um of the centre"
}

set clk_x [centre_x [lindex [[$block findBTerm clk] getBPins] 0]]
if {abs($clk_x - $middle) > $dbu} {
    miss "clk at [um $clk_x] um, not within 1 um of the centre at [um $middle] um"
} else {
    pass "clk at [um $clk_x] um, within 1 um of the centre"
}
set wrong_side {}
foreach pin $west_pins {
    if {[lindex $pin 1] >= $clk_x} {
        lappend wrong_side [lindex $pin 0]
    }
}
foreach pin $east_pins {
    if {[lindex $pin 1] <= $clk_x} {
        lappend wrong_side [lindex $pin 0]
    }
}
if {[llength $wrong_side]} {
    miss "[llength $wrong_side] pins on the wrong side of clk ([some $wrong_side])"
} else {
    pass "APB, irq and bt_power_good west of clk, pclk, resets and test pins east"
}

set off_scan {}
for {set group 0} {$group < 8} {incr group} {
    set tile [lindex $tiles $group]
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 + 4 * $group + $bit}]
        foreach port {scan_in scan_out} {
            set bterm [$block findBTerm "$port\[$chain\]"]
            set bpin  [lindex [$bterm getBPins] 0]
            set pitch [[[lindex [$bpin getBoxes] 0] getTechLayer] getPitch]
            if {abs([centre_x $bpin] - [centre_x [$tile findITerm "$port\[$bit\]"]]) > $pitch} {
                lappend off_scan "$port\[$chain\]"
            }
        }
    }
}
if {[llength $off_scan]} {
    miss "[llength $off_scan] scan pins not under their tile's scan pins ([some $off_scan])"
} else {
    pass "scan pins of chains 4 to 35 under their tile's scan pins"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set bottom_layer [setting MIN_ROUTING_LAYER]
set top_layer    [setting MAX_ROUTING_LAYER]
if {$plant} {
    set top_layer M8
}

if {$bottom_layer ne "M2" || $top_layer ne "M7"} {
    miss "flow routes signals on $bottom_layer to $top_layer, not M2 to M7"
} else {
    pass "flow routes signals on M2 to M7"
}

# Wires are read from the DEF text, which names the layer of every routed
# segment and via. Reading the lines one by one keeps the routed top's
# 150 MB out of memory.
set limit_level [[$tech findLayer M7] getRoutingLevel]
set levels [dict create]
proc layer_level {name} {
    if {[dict exists $::levels $name]} {
        return [dict get $::levels $name]
    }
    set level 0
    set layer [$::tech findLayer $name]
    if {$layer ne "NULL"} {
        set level [$layer getRoutingLevel]
    } else {
        set via [$::tech findVia $name]
        if {$via eq "NULL"} {
            set via [$::block findVia $name]
        }
        if {$via ne "NULL" && [$via getTopLayer] ne "NULL"} {
            set level [[$via getTopLayer] getRoutingLevel]
        }
    }
    dict set ::levels $name $level
    return $level
}

set file      [open $::env(CHECK_DEF)]
set in_nets   0
set first_net $plant
set net       ""
set wired     ""
set routed    0
set high      {}
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match {NETS *} $line]
        continue
    }
    if {[string match {END NETS*} $line]} break
    if {[regexp {^\s+- (\S+)} $line -> net]} {
        if {$first_net} {
            # Planted wire on M8
            append line " + ROUTED M8 ( 0 0 ) ( 0 100 )"
            set first_net 0
        }
    }
    foreach {match name} [regexp -all -inline {(?:ROUTED|NEW|\))\s+([A-Za-z]\w*)} $line] {
        if {$name eq "RECT" || $name eq "MASK"} continue
        if {$net ne $wired} {
            set wired $net
            incr routed
        }
        if {[layer_level $name] > $limit_level && [lindex $high end] ne $net} {
            lappend high $net
        }
    }
}
close $file
if {[llength $high]} {
    miss "[llength $high] signal nets have wires above M7 ([some $high])"
} else {
    pass "no signal wire above M7 ($routed nets wired)"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chain_count $::env(CHECK_CHAINS)
set chain_limit $::env(CHECK_CHAIN_LIMIT)
set tile_flops  [setting SCAN_TILE_CHAIN_FLOPS]

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port behind a net, through buffers and inverters. The routed repair
# leaves scan_en behind chains of 25 and more buffers, so the walk is long.
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Cell output behind a net, through non-inverting buffers
proc source_iterm {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "NULL"
}

# Cell inputs fed by a net, through buffers and inverters
proc sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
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

# Flops, clocks and end of a chain from a net on
proc trace {index net} {
    set length 0
    set clocks {}
    set end    ""
    while {$net ne "NULL"} {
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
        set clock [clock_source $item]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$item findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        miss "chain $index ends at '$end', not scan_out\[$index\]"
    }
    return [list $length $clocks]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# Planted scan faults: a lost scan input, three select inputs cut, one
# select gone, the segment of chain 20 cut after its first flop and the
# first flop of chain 0 clocked from pclk
if {$plant} {
    [$block findBTerm {scan_in[2]}] disconnect
    [[$block findInst scan_bypass_select_9] findITerm A1] disconnect
    [[$block findInst scan_bypass_select_13] findITerm B] disconnect
    [[$block findInst scan_bypass_select_30] findITerm A2] disconnect
    odb::dbInst_destroy [$block findInst scan_bypass_select_33]
    set flop [lindex [next_links [[[$block findInst scan_bypass_select_20] findITerm Y] getNet]] 0 1]
    [$flop findITerm QN] disconnect
    set flop [lindex [next_links [[$block findBTerm {scan_in[0]}] getNet]] 0 1]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [[$block findBTerm pclk] getNet]
}

set chained 0
set longest 0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        miss "chain $index has no scan_in\[$index\]"
        continue
    }

    # Own chains
    if {$index < 4} {
        set clock [expr {$index == 3 ? "pclk" : "clk"}]
        lassign [trace $index [$scan_in getNet]] length clocks
        incr chained $length
        set longest [expr {max($longest, $length)}]
        if {$length > $chain_limit} {
            miss "chain $index has $length flops, over $chain_limit"
        }
        if {$clocks ne $clock} {
            miss "chain $index on [join $clocks {, }], not $clock alone"
        }
        puts "      chain $index: $length flops on [join $clocks {, }]"
        continue
    }

    # Tile chain j of group g, its select and its segment
    set group [expr {($index - 4) / 4}]
    set bit   [expr {($index - 4) % 4}]
    set select_name scan_bypass_select_$index
    set wanted [list "u_tile_g$group/scan_in\[$bit\]" "$select_name/A1"]
    set fed [sinks [$scan_in getNet]]
    if {[lsort $fed] ne [lsort $wanted]} {
        miss "scan_in\[$index\] feeds [join $fed {, }], not [join $wanted { and }]"
    }

    set select [$block findInst $select_name]
    if {$select eq "NULL" || ![string match AO21* [[$select getMaster] getName]]} {
        miss "chain $index has no AO21 select $select_name"
        continue
    }
    set clamp [source_iterm [[$select findITerm B] getNet]]
    set clamp_ok 0
    if {$clamp ne "NULL" && [string match "u_clamp_g$group.*" [[$clamp getInst] getName]]} {
        foreach iterm [[$clamp getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set from [source_iterm [$iterm getNet]]
            if {$from ne "NULL" && [[$from getInst] getName] eq "u_tile_g$group"
                    && [[$from getMTerm] getName] eq "scan_out\[$bit\]"} {
                set clamp_ok 1
            }
        }
    }
    if {!$clamp_ok} {
        miss "$select_name/B does not come from a u_clamp_g$group gate on u_tile_g$group/scan_out\[$bit\]"
    }
    set closed [source_iterm [[$select findITerm A2] getNet]]
    if {$closed eq "NULL" || [[$closed getInst] getName] ne "scan_bypass_closed_g$group"} {
        miss "$select_name/A2 does not come from scan_bypass_closed_g$group"
    }

    lassign [trace $index [[$select findITerm Y] getNet]] length clocks
    incr chained $length
    set total [expr {$tile_flops + $length}]
    set longest [expr {max($longest, $total)}]
    if {$total > $chain_limit} {
        miss "chain $index holds $tile_flops + $length flops, over $chain_limit"
    }
    if {$clocks ne "clk"} {
        miss "segment of chain $index on [join $clocks {, }], not clk alone"
    }
    puts "      chain $index: $tile_flops + $length flops on [join $clocks {, }]"
}
if {$chained != $scan_flops} {
    miss "chains hold $chained of $scan_flops scan flops"
} else {
    pass "$chain_count chains hold all $scan_flops scan flops, the longest $longest with its tile chain"
}

# Every scan output leaves through an AND with scan_en, so that it stays low
# outside shift
set ungated {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set gate [source_iterm [$bterm getNet]]
    set gated 0
    if {$gate ne "NULL" && [string match AND2* [[[$gate getInst] getMaster] getName]]} {
        foreach iterm [[$gate getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [source_port [$iterm getNet]] eq "scan_en"} {
                set gated 1
            }
        }
    }
    if {!$gated} {
        lappend ungated $index
    }
}
if {[llength $ungated]} {
    miss "[llength $ungated] scan outputs without an AND with scan_en: [join [lsort -integer $ungated] {, }]"
} else {
    pass "every scan output leaves through an AND with scan_en"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict
