# ============================================================================
# flat_timing.tcl  Flat timing of the top with routed tiles
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tiles   $::env(FLAT_TILES)
set label   "$mode $corner"
set misses  {}

proc miss {text} {
    lappend ::misses $text
    puts "flat-timing: $text"
}

proc finish {} {
    if {[llength $::misses]} {
        set figures [expr {$::summary eq "" ? "" : "; $::summary"}]
        puts "flat-timing FAIL $::label: [join $::misses {, }]$figures"
    } else {
        puts "flat-timing PASS $::label: $::summary"
    }
    exit [expr {[llength $::misses] ? 1 : 0}]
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
        miss "missing $name ($path)"
        dict set inputs $name ""
    }
}
if {![llength $libraries]} { miss "no $corner Liberty given" }
foreach library $libraries {
    if {![file readable $library]} { miss "missing Liberty $library" }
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
    miss "link failed: $message"
    finish
}

if {[llength [get_lib_cells -quiet */btr_tile]]} { miss "btr_tile has a Liberty view" }

set tile_cells [get_cells $tiles]
if {[llength $tile_cells] != 8} { miss "[llength $tile_cells] tile instances, 8 expected" }
foreach cell $tile_cells {
    if {![llength [get_cells -quiet [get_full_name $cell]/*]]} {
        miss "[get_full_name $cell] is not linked to the tile netlist"
    }
}
set sram_count [llength [get_cells -quiet * -filter "ref_name == fakeram7_256x34"]]
if {$sram_count != 8} { miss "$sram_count SRAM instances, 8 expected" }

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
    miss "parasitics not read: $message"
    finish
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
if {[catch {
    read_sdc [dict get $inputs sdc]
    set_propagated_clock [all_clocks]
    if {[dict get $inputs top_spef] ne ""} {
        read_spef [dict get $inputs top_spef]
    }
} message]} {
    miss "constraints not read: $message"
    finish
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
if {![llength $tile_registers]} { miss "no registers found inside the tiles" }

if {$mode eq "tiles_off"} {
    set leaks [find_timing_paths -through $tile_outputs -path_delay min_max -group_path_count 10]
    if {[llength $leaks]} {
        write_report leaks.rpt [captured {report_checks -through $tile_outputs -path_delay min_max -group_path_count 10}]
        miss "[llength $leaks] paths leave the unpowered tiles"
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
if {$counted != 2} { miss "annotation report not understood" }
dict for {kind names} $listed {
    if {[llength $names] != [dict get $found $kind]} { miss "annotation report not understood" }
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
            miss "annotation report names $name, which is no pin"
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
    if {$real > 0} { miss "$real $kind drivers" }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set checks [captured {check_setup -verbose}]
write_report check_setup.rpt $checks

set figures {}
foreach {side delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        miss "$side slack not read"
        continue
    }
    if {abs($worst) > 1e20} {
        miss "no constrained $side path"
        continue
    }
    lappend figures [format "%s wns %.1f tns %.1f" $side $worst $total]
    if {$worst < 0} { miss [format "%s wns %.1f ps" $side $worst] }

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
if {$mode ne "tiles_off" && ![string length $boundary]} { miss "no timed path crosses a tile pin" }
finish
