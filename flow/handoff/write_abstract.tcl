# ============================================================================
# write_abstract.tcl  LEF abstract of the top, supply pins at the bumps
# ============================================================================

source [file join [file dirname [info script]] .. top bumps.tcl]

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set half  [expr {$::bump_pad / 2}]
set mesh_layers {M8 M9}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# ----------------------------------------------------------------------------
# Supply mesh on M8 and M9
# ----------------------------------------------------------------------------
# The abstract writer blocks every layer that holds a shape over the whole
# die, and the mesh would then hide the bump pins. The mesh shapes are taken
# off the database in this session only, and come back below as obstructions
# of their own.
set mesh {}
foreach net {VDD VDD_BT VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[lindex [via_layers $box] 1] in $mesh_layers} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $mesh_layers} continue
            dict lappend mesh $net [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Each bump's pin is the part of each M9 strap of its rail under the pad,
# which holds the feed points that the sign-off drop analysis uses.
set pins {}
foreach bump [bump_plan $block] {
    lassign $bump bump_x bump_y net
    set found 0
    foreach strap [dict get $mesh $net] {
        lassign $strap layer x1 y1 x2 y2
        if {$layer ne "M9"} continue
        if {abs([microns [expr {($x1 + $x2) / 2}]] - $bump_x) > $half} continue
        set bottom [expr {max($y1, [dbu [expr {$bump_y - $half}]], [$die yMin])}]
        set top    [expr {min($y2, [dbu [expr {$bump_y + $half}]], [$die yMax])}]
        if {$top <= $bottom} continue
        dict lappend pins $net [list $x1 $bottom $x2 $top]
        incr found
    }
    if {!$found} {
        utl::error FLW 950 "no $net strap on M9 under the bump at ($bump_x, $bump_y)"
    }
}

set m9 [$tech findLayer M9]
foreach net {VDD VDD_BT VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach rect [dict get $pins $net] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 {*}$rect
        $bpin setPlacementStatus FIRM
    }
    puts "abstract: $net [llength [dict get $pins $net]] pin shapes on M9"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set raw $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# ----------------------------------------------------------------------------
# Mesh obstructions and die edge
# ----------------------------------------------------------------------------
# The M8 straps are blocked whole, and the M9 straps apart from the parts
# that are pins. Shapes at the south edge reach 27 nm past the die, so the
# blockages are held to the die.
proc pieces {strap covers} {
    lassign $strap x1 y1 x2 y2
    set left [list [list $y1 $y2]]
    foreach cover $covers {
        lassign $cover cx1 cy1 cx2 cy2
        if {$cx1 != $x1 || $cx2 != $x2} continue
        set next {}
        foreach span $left {
            lassign $span low high
            if {$cy2 <= $low || $cy1 >= $high} {
                lappend next $span
                continue
            }
            if {$cy1 > $low} { lappend next [list $low $cy1] }
            if {$cy2 < $high} { lappend next [list $cy2 $high] }
        }
        set left $next
    }
    lmap span $left { list $x1 [lindex $span 0] $x2 [lindex $span 1] }
}

proc number {value} {
    set text [string trimright [format %.4f $value] 0]
    string trimright $text .
}

proc rect_line {rect} {
    format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { number [microns $value] }]
}

set blocked {M8 {} M9 {}}
dict for {net straps} $mesh {
    set covers [expr {[dict exists $pins $net] ? [dict get $pins $net] : {}}]
    foreach strap $straps {
        set layer [lindex $strap 0]
        set rect [lrange $strap 1 end]
        if {$layer eq "M8"} {
            dict lappend blocked M8 $rect
        } else {
            dict set blocked M9 [concat [dict get $blocked M9] [pieces $rect $covers]]
        }
    }
}

set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set in  [open $raw r]
set out [open $::env(VIEW_LEF) w]
set blocking 0
while {[gets $in line] >= 0} {
    if {[regexp {^  OBS$} $line]} {
        set blocking 1
    } elseif {$blocking && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
        lassign $die_box dx1 dy1 dx2 dy2
        set held [list [expr {max($x1, $dx1)}] [expr {max($y1, $dy1)}] [expr {min($x2, $dx2)}] [expr {min($y2, $dy2)}]]
        if {$held != [list $x1 $y1 $x2 $y2]} {
            set line [format "     RECT  %s %s %s %s ;" {*}[lmap value $held { number $value }]]
        }
    } elseif {$blocking && [regexp {^  END$} $line]} {
        foreach layer {M8 M9} {
            puts $out "    LAYER $layer ;"
            foreach rect [dict get $blocked $layer] {
                puts $out [rect_line $rect]
            }
        }
        set blocking 0
    }
    puts $out $line
}
close $in
close $out
file delete $raw
puts "abstract: M8 [llength [dict get $blocked M8]] and M9 [llength [dict get $blocked M9]] mesh blockages"
