# ============================================================================
# check_views.tcl  Read-back of the top's LEF and Liberty views
# ============================================================================

set mode   $::env(CHECK_MODE)
set label  "$mode $::env(CHECK_CORNER)"
set misses 0

proc miss {text} {
    puts "views: MISS $text"
    incr ::misses
}

proc note {text} {
    puts "views: $text"
}

proc finish {} {
    if {$::misses} {
        puts "handoff-views FAIL $::label: $::misses misses"
        exit 1
    }
    puts "handoff-views PASS $::label"
    exit 0
}

# ----------------------------------------------------------------------------
# Holder design
# ----------------------------------------------------------------------------
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_HOLDER)
link_design btr_top_holder

set master [[ord::get_db] findMaster btr_top]
set lib_cell [get_lib_cells -quiet */btr_top]
if {$master eq "NULL" || [llength $lib_cell] != 1} {
    miss "btr_top has no abstract or no single timing cell"
    finish
}
if {[get_property [get_cells u_btr] ref_name] ne "btr_top"} {
    miss "u_btr is not linked to btr_top"
}

# ----------------------------------------------------------------------------
# Size and pins
# ----------------------------------------------------------------------------
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set area   [get_property $lib_cell area]
if {abs($width * $height - $area) > 0.01} {
    miss "the abstract is $width by $height um, the timing cell's area $area um2"
}
note "size $width by $height um, area $area um2"

set lef_pins {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[$pin is_bus]} continue
    dict set lib_pins [get_full_name $pin] [get_property $pin direction]
}

set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_layers {M9}
set counted 0
dict for {name mterm} $lef_pins {
    set use [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {$use in {POWER GROUND}} {
        if {$layers ne $supply_layers} { miss "supply pin $name lies on $layers" }
        continue
    }
    incr counted
    if {![llength $layers]} { miss "pin $name has no shape" }
    foreach layer $layers {
        if {$layer ni $signal_layers} { miss "pin $name lies on $layer" }
    }
    if {![dict exists $lib_pins $name]} {
        miss "pin $name of the abstract is not in the timing view"
        continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $lib_pins $name]} {
        miss "pin $name is $direction in the abstract and [dict get $lib_pins $name] in the timing view"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} { miss "pin $name of the timing view is not in the abstract" }
}
note "$counted signal pins agree in the abstract and the timing view"

set connected [llength [[[ord::get_db_block] findInst u_btr] getITerms]]
if {$connected != [dict size $lef_pins]} {
    miss "u_btr has $connected pins, the abstract [dict size $lef_pins]"
}

# ----------------------------------------------------------------------------
# Supply pins at the bump feed points
# ----------------------------------------------------------------------------
set sources [open $::env(CHECK_SOURCES) r]
set text [read $sources]
close $sources
foreach net {VDD VDD_BT VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^\\n\]*)\\\]" $text -> points]} {
        miss "no feed points of $net"
        continue
    }
    set boxes {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        }
    }
    set found 0
    set outside 0
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        incr found
        set inside 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside 1; break }
        }
        if {!$inside} { incr outside }
    }
    if {!$found || $outside} {
        miss "$net: $outside of $found feed points lie off its pins"
    }
    note "$net: $found feed points on [llength $boxes] pin shapes"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set whole 0
    foreach box [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            set whole 1
        }
    }
    if {!$whole} { miss "$layer is not blocked over the whole block" }
}
note "blocked layers [join [lmap {layer boxes} $blocked { format %s:%d $layer [llength $boxes] }] {, }]"

# ----------------------------------------------------------------------------
# Arcs and their clocks
# ----------------------------------------------------------------------------
# APB and scan chain 3 time against pclk, every other port against clk.
# scan_en and test_mode are held by case analysis in every mode, and paddr[1:0]
# is not read, so those have no arcs.
set apb {psel penable pwrite paddr pwdata prdata pready pslverr presetn}
set no_arcs {scan_en test_mode paddr[0] paddr[1]}

set related {}
foreach arcs [$lib_cell timing_arc_sets] {
    if {[$arcs from] eq "NULL"} continue
    dict lappend related [[$arcs to] bus_name] [[$arcs from] bus_name]
}

set timed 0
dict for {name direction} $lib_pins {
    if {$name in {clk pclk}} continue
    regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index
    set wanted [expr {$base in $apb || ($base in {scan_in scan_out} && $index eq "3") ? "pclk" : "clk"}]
    set clocks [expr {[dict exists $related $name] ? [lsort -unique [dict get $related $name]] : {}}]
    if {![llength $clocks]} {
        if {$name in $no_arcs || ($base eq "scan_out" && $mode ne "shift")} continue
        miss "$name has no arc"
        continue
    }
    if {$name in $no_arcs} { miss "$name has arcs although it is held or unread" }
    if {$clocks ne $wanted} { miss "$name times against $clocks, not $wanted" }
    incr timed
}
note "$timed ports time against their own clock"

# ----------------------------------------------------------------------------
# Timing of the holder
# ----------------------------------------------------------------------------
# The clocks are ideal and the ports have no delays. This only shows that
# every arc is read and timed, since the port budgets are the block's own.
set periods [dict create func {666.667 4000} tiles_off {666.667 4000} shift {5000 5000}]
lassign [dict get $periods $mode] core_period apb_period
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk} || ![dict exists $related $name]} continue
    set clock [lindex [dict get $related $name] 0]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
foreach {side delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    note [format "%s worst slack %.1f ps at zero port delays" $side $worst]
}

finish
