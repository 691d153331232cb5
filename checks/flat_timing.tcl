# ============================================================================
# flat_timing.tcl  Flat timing of the top with routed tiles
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tiles   $::env(FLAT_TILES)
set label   "$mode $corner"
set faults  {}
set misses  {}

# A fault is anything that keeps the run from judging timing, and no open
# item can cover it. A miss is a negative slack. Without a SPEF every port
# is a fault, so only the first twenty are printed.
proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 20} {
        puts "flat-timing fault: $::label, $text"
    }
}

proc finish {} {
    set count [llength $::faults]
    if {$count > 20} {
        puts "flat-timing fault: $::label, [expr {$count - 20}] more faults"
    }
    set reasons [concat [lrange $::faults 0 19] $::misses]
    if {[llength $reasons]} {
        set figures [expr {$::summary eq "" ? "" : "; $::summary"}]
        set more [expr {$count > 20 ? " and [expr {$count - 20}] more faults" : ""}]
        puts "flat-timing FAIL $::label: [join $reasons {, }]$more$figures"
    } else {
        puts "flat-timing PASS $::label: $::summary"
    }
    exit [expr {[llength $reasons] ? 1 : 0}]
}

proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

proc write_report {name text} {
    set file [open [file join $::reports $name] w]
    puts -nonewline $file $text
    close $file
}

set summary ""
file mkdir $reports

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [dict create \
    top_netlist  $::env(FLAT_TOP_NETLIST) \
    tile_netlist $::env(FLAT_TILE_NETLIST) \
    top_spef     $::env(FLAT_TOP_SPEF) \
    tile_spef    $::env(FLAT_TILE_SPEF) \
    sdc          $::env(FLAT_SDC) \
    sram_lib     $::env(FLAT_SRAM_LIB)]
set libraries $::env(FLAT_LIBS)

dict for {name path} $inputs {
    if {$path eq "" || ![file readable $path]} {
        fault "missing $name ($path)"
        dict set inputs $name ""
    }
}
if {![llength $libraries]} { fault "no $corner Liberty given" }
foreach library $libraries {
    if {![file readable $library]} { fault "missing Liberty $library" }
}

# Extraction of the layout under test
foreach level {top tile} {
    set report $::env(FLAT_[string toupper $level]_REPORT)
    set def $::env(FLAT_[string toupper $level]_DEF)
    if {$report eq ""} {
        puts "flat-timing: $level parasitics named directly, the run that wrote them is not checked"
        continue
    }
    set key "build/btr_$level/final/btr_$level.def"
    if {![file readable $report] || ![file readable $def]} {
        fault "cannot hold $report to $def"
        continue
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set at [string first "\"$key\"" $text]
    if {$at < 0 || ![regexp {^"[^"]*":\s*"([0-9a-f]{64})"} [string range $text $at end] -> judged]} {
        fault "$report names no $key"
    } elseif {$judged ne [lindex [exec sha256sum $def] 0]} {
        fault "$report judged another $key than $def"
    }
}

# Timing goes on without parasitics, for figures only, but the run fails
foreach name {top_netlist tile_netlist sdc sram_lib} {
    if {[dict get $inputs $name] eq ""} { finish }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The tile is linked from its routed netlist, so no Liberty view of btr_tile
# may be loaded beside it.
if {[catch {
    foreach library $libraries { read_liberty $library }
    read_liberty [dict get $inputs sram_lib]
    read_verilog [dict get $inputs tile_netlist]
    read_verilog [dict get $inputs top_netlist]
    link_design btr_top
} message]} {
    fault "link failed: $message"
    finish
}

if {[llength [get_lib_cells -quiet */btr_tile]]} { fault "btr_tile has a Liberty view" }

set tile_cells [get_cells $tiles]
if {[llength $tile_cells] != 8} { fault "[llength $tile_cells] tile instances, 8 expected" }
foreach cell $tile_cells {
    if {![llength [get_cells -quiet [get_full_name $cell]/*]]} {
        fault "[get_full_name $cell] is not linked to the tile netlist"
    }
}
set sram_count [llength [get_cells -quiet * -filter "ref_name == fakeram7_256x34"]]
if {$sram_count != 8} { fault "$sram_count SRAM instances, 8 expected" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction per tile copy, placed under the instance path. The top file
# is read last and again after the constraints, because a port load set after
# the parasitics is only timed right once they are read again.
if {[catch {
    if {[dict get $inputs tile_spef] ne ""} {
        foreach cell $tile_cells {
            read_spef -path [get_full_name $cell] [dict get $inputs tile_spef]
        }
    }
    if {[dict get $inputs top_spef] ne ""} {
        read_spef [dict get $inputs top_spef]
    }
} message]} {
    fault "parasitics not read: $message"
    finish
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# The port budgets of the top count from one register of each clock, the one
# that the SDC helper finds nearest the mean clock arrival at the top's own
# registers. Sign-off's timing run, the flow and the hand-off read the top
# with the tiles and the SRAMs as blocks, which the helper leaves out, and
# the constraints that sign-off's run writes out name that register for each
# mode and corner. The hand-off's constraints are copies of them. Here the
# helper would take the mean over the tiles' registers too and choose
# another register, so the register is read from those constraints
# (FLAT_REFERENCE_SDC), and the mode's SDC is read from a copy in the reports
# folder whose port file names that register in place of the helper's call.

# {clock pin}: the one reference pin of each clock's port delays in a
# written SDC
proc written_references {file} {
    set found {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] &&
            ![regexp -- {-clock \[get_clocks ([^\s\]]+)\]} $line -> clock]} {
            error "a port delay without a clock: $line"
        }
        if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] ||
            [regexp -- {-reference_pin \[get_pins ([^\s\]]+)\]} $line -> pin]} {
            dict set found $clock $pin 1
        } else {
            dict set found $clock "" 1
        }
    }
    close $handle
    set references {}
    foreach clock {clk pclk} {
        set pins [expr {[dict exists $found $clock] ? [dict keys [dict get $found $clock]] : {}}]
        if {[llength $pins] != 1 || [lindex $pins 0] eq ""} {
            error "the $clock port delays count from [llength $pins] points ([join $pins {, }]), one register expected"
        }
        dict set references $clock [lindex $pins 0]
    }
    return $references
}

# A copy of the mode's SDC and its port file, with each clock's helper call
# replaced exactly once by the written reference
proc reference_sdc {sdc references} {
    set handle [open $sdc]
    set mode_text [read $handle]
    close $handle
    set pattern {(?n)^source\s+(\S*btr_top_ports\.sdc)\s*$}
    set sources [regexp -all -inline $pattern $mode_text]
    if {[llength $sources] != 2} {
        error "[file tail $sdc] sources the port file [expr {[llength $sources] / 2}] times, once expected"
    }
    set ports_file [lindex $sources 1]
    set handle [open $ports_file]
    set ports_text [read $handle]
    close $handle
    dict for {clock pin} $references {
        set call "\[at_mean_arrival $clock\]"
        set count [regexp -all -- "***=$call" $ports_text]
        if {$count != 1} { error "$ports_file calls at_mean_arrival for $clock $count times, once expected" }
        set ports_text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $ports_text]
    }
    if {[string first at_mean_arrival $ports_text] >= 0} {
        error "$ports_file calls at_mean_arrival for a clock without a reference"
    }
    set ports_copy [file join $::reports [file tail $ports_file]]
    set mode_copy [file join $::reports [file tail $sdc]]
    set handle [open $ports_copy w]
    puts -nonewline $handle "# Copy of $ports_file made by flat_timing.tcl, port budgets from the top's registers\n$ports_text"
    close $handle
    regsub $pattern $mode_text "source $ports_copy" mode_text
    set handle [open $mode_copy w]
    puts -nonewline $handle "# Copy of $sdc made by flat_timing.tcl\n$mode_text"
    close $handle
    return $mode_copy
}

set written [expr {[info exists ::env(FLAT_REFERENCE_SDC)] ? $::env(FLAT_REFERENCE_SDC) : ""}]
if {$written eq "" || ![file readable $written]} {
    fault "missing reference constraints ($written)"
    finish
}
if {[catch {written_references $written} references]} {
    fault "no reference registers in $written: $references"
    finish
}
set tile_names [lmap cell $tile_cells { get_full_name $cell }]
dict for {clock pin} $references {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
        fault "reference register pin $pin of $clock not found"
    } elseif {[lindex [split $pin /] 0] in $tile_names} {
        fault "reference register pin $pin of $clock is inside a tile"
    }
}
if {[llength $faults]} { finish }
if {[catch {reference_sdc [dict get $inputs sdc] $references} read_from]} {
    fault "constraints not copied: $read_from"
    finish
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {[catch {
    read_sdc $read_from
    set_propagated_clock [all_clocks]
    if {[dict get $inputs top_spef] ne ""} {
        read_spef [dict get $inputs top_spef]
    }
} message]} {
    fault "constraints not read: $message"
    finish
}

# The reference registers' clock arrival in this view, for the record
dict for {clock pin} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e20 && abs($late) < 1e20} {
        puts [format "flat-timing reference: %s %s %s, clock arrival %.1f ps early and %.1f ps late" $label $clock $pin $early $late]
    } else {
        puts "flat-timing reference: $label $clock $pin, no clock arrival"
    }
}

# Planted miss: an extra 700 ps through the clamp of one tile output
if {[info exists ::env(FLAT_PLANT)] && $::env(FLAT_PLANT) eq "1"} {
    set planted_net [get_nets -of_objects [get_pins [get_full_name [lindex $tile_cells 0]]/any_fail]]
    set planted_from [lindex [get_pins -of_objects $planted_net -filter "direction == input"] 0]
    set planted_to [get_pins -of_objects [get_cells -of_objects $planted_from] -filter "direction == output"]
    set_assigned_delay -cell -max -from $planted_from -to $planted_to 700
    puts "flat-timing: planted 700 ps from [get_full_name $planted_from] to [get_full_name $planted_to]"
}

# ----------------------------------------------------------------------------
# Unpowered tiles
# ----------------------------------------------------------------------------
# With VDD_BT off the tiles hold no state, so nothing entering or inside a
# tile is timed. Every path that leaves a tile must stop at a clamp held
# shut by the mode, and one that passes a tile output is a leak.
set tile_inputs  [get_pins -of_objects $tile_cells -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]

set tile_registers {}
foreach register [all_registers -cells] {
    foreach cell $tile_cells {
        if {[string first "[get_full_name $cell]/" [get_full_name $register]] == 0} {
            lappend tile_registers $register
            break
        }
    }
}
if {![llength $tile_registers]} { fault "no registers found inside the tiles" }

if {$mode eq "tiles_off"} {
    set leaks [find_timing_paths -through $tile_outputs -path_delay min_max -group_path_count 10]
    if {[llength $leaks]} {
        write_report leaks.rpt [captured {report_checks -through $tile_outputs -path_delay min_max -group_path_count 10}]
        fault "[llength $leaks] paths leave the unpowered tiles"
    }
    set_false_path -through $tile_inputs
    set_false_path -from $tile_registers
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
set annotation [captured {report_parasitic_annotation -report_unannotated}]
write_report annotation.rpt $annotation

# An output pin on no net is listed as a driver too, and so are an output
# pin whose net has no load (an adder's unused carry) and an input port that
# drives nothing (paddr[1:0]), since the extraction leaves out nets without
# loads. None carries a wire to annotate, so they are reported apart and not
# counted.
set counted 0
set kind ""
set listed {}
set found {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        incr counted
        dict set listed $kind {}
        dict set found $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend listed $kind $name
    }
}
if {$counted != 2} { fault "annotation report not understood" }
dict for {kind names} $listed {
    if {[llength $names] != [dict get $found $kind]} { fault "annotation report not understood" }
    set real 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports -quiet $name]
            set net [get_nets -quiet $name]
            if {$port ne "" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
                puts "flat-timing: port $name drives nothing"
                continue
            }
            fault "annotation report names $name, which is no pin"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            puts "flat-timing: $name drives no net"
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] == 1} {
            puts "flat-timing: $name drives a net with no load"
            continue
        }
        incr real
    }
    if {$real > 0} { fault "$real $kind drivers" }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set checks [captured {check_setup -verbose}]
write_report check_setup.rpt $checks

# Path classes, by where a path starts and ends. The open items name the
# classes on which a miss may stand, so the names must not change lightly.
set tile_names [lmap cell $tile_cells { get_full_name $cell }]

proc tile_of {name} {
    set head [lindex [split $name /] 0]
    expr {$head in $::tile_names && [string first / $name] > 0 ? $head : ""}
}

proc path_class {start end} {
    set from [get_full_name $start]
    set to [get_full_name $end]
    set from_tile [tile_of $from]
    set to_tile [tile_of $to]
    set to_output [expr {[get_property $end is_port] && $to_tile eq ""}]

    if {[get_property $start is_port]} {
        if {$to_output} { return "input ports to output ports" }
        if {[string match {cap_*} $from] && $to_tile ne "" &&
            [string match "$to_tile/u_capture.*" $to]} {
            return "capture inputs into tile capture registers"
        }
        if {[string match {scan_in*} $from] && [string match */SI $to]} {
            return "scan inputs to first scan flops"
        }
        return "other input ports to registers"
    }
    if {$to_output} { return "registers to output ports" }
    if {$from_tile eq "" && $to_tile eq ""} { return "top register paths" }
    if {$from_tile eq ""} { return "top registers into tiles" }
    if {$to_tile eq ""} { return "tile registers into the top" }
    if {$from_tile eq $to_tile} { return "paths within a tile" }
    return "paths between tiles"
}

# Worst slack and every missing path. Each endpoint keeps up to ten paths
# from distinct startpoints, so a miss of another class behind the worst
# path at the same endpoint is still seen.
set most_paths 20000
set figures {}
foreach {side delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        fault "$side slack not read"
        continue
    }
    if {abs($worst) > 1e20} {
        fault "no constrained $side path"
        continue
    }
    lappend figures [format "%s wns %.1f tns %.1f" $side $worst $total]

    set worst_end ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {abs([sta::time_sta_ui [$path slack]] - $worst) < 1e-3} {
            set worst_end [get_full_name [get_property $path endpoint]]
            break
        }
    }
    puts [format "flat-timing worst: %s %s %.1f ps against 0 ps, at %s" $label $side $worst $worst_end]

    if {$worst < 0} {
        lappend misses [format "%s wns %.1f ps" $side $worst]
        set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count $most_paths \
                       -endpoint_path_count 10 -unique_paths_to_endpoint -sort_by_slack]
        if {[llength $paths] >= $most_paths} {
            fault "$most_paths or more $side paths at or below zero, not all classified"
        }
        set listed {}
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            if {$slack >= 0} {
                continue
            }
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            lappend listed [list $slack [format "flat-timing miss: %s %s %.1f ps against 0 ps, %s to %s, %s" \
                $label $side $slack [get_full_name $start] [get_full_name $end] [path_class $start $end]]]
        }
        foreach item [lsort -real -index 0 $listed] {
            puts [lindex $item 1]
        }
        write_report ${side}_misses.rpt [captured {report_checks -path_delay $delay -slack_max 0 \
            -group_path_count 200 -endpoint_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1}]
    }

    write_report ${side}.rpt [captured {report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1}]
}

# ----------------------------------------------------------------------------
# Tile boundary
# ----------------------------------------------------------------------------
# Worst paths into and out of the tiles, through the tiles' own pins
set boundary ""
foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend figures "$side $direction tiles none"
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
        lappend figures [format "%s %s tiles %.1f" $side $direction $worst]
        append boundary [captured {report_checks -through $pins -path_delay $delay -group_path_count 5 -digits 1}]
    }
}
write_report boundary.rpt $boundary

set summary [join $figures ", "]
if {$mode ne "tiles_off" && ![string length $boundary]} { fault "no timed path crosses a tile pin" }
finish
