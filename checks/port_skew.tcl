# ============================================================================
# port_skew.tcl  Port register clock arrival against the mean
# ============================================================================

set root      [file dirname [file dirname [file normalize [info script]]]]
set level     [expr {[info exists env(CHECK_LEVEL)] ? $env(CHECK_LEVEL) : "btr_top"}]
set scratch   [expr {[info exists env(CHECK_SCRATCH)] ? $env(CHECK_SCRATCH) : "[file join $root build checks scratch]"}]
set plant     [expr {[info exists env(CHECK_PLANT)] && $env(CHECK_PLANT)}]
set threads   [expr {[info exists env(CHECK_THREADS)] ? $env(CHECK_THREADS) : 4}]
set views     [expr {[info exists env(CHECK_TILE_VIEWS)] ? $env(CHECK_TILE_VIEWS) : "$root/build/btr_tile/views"}]
set kit       $env(FLOW_HOME)/platforms/asap7
set corners   {SS slow TT typ FF fast}
set bound     30.0
set planted   60.0

proc verdict {passed text} {
    puts "port_skew: [expr {$passed ? {PASS} : {FAIL}}] $text"
    exit [expr {$passed ? 0 : 1}]
}

# A fault keeps the check from judging, and no open item can cover it
proc fault {text} {
    puts "port_skew fault: $text"
}

# The open items name the units whose port registers may stand over the bound
proc unit_class {pin} {
    if {[regexp {^([^./]+)\.} $pin -> unit]} {
        return "port registers of $unit"
    }
    return "port registers outside the units"
}

# ----------------------------------------------------------------------------
# Worker: one corner and one mode
# ----------------------------------------------------------------------------
if {[info exists env(PORT_SKEW_CORNER)]} {
    set corner      $env(PORT_SKEW_CORNER)
    set tile_corner $env(PORT_SKEW_TILE_CORNER)
    set sdc         $env(PORT_SKEW_SDC)
    set def         $env(PORT_SKEW_DEF)
    set spef        $env(PORT_SKEW_SPEF)
    set plant_here  $env(PORT_SKEW_PLANT)

    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram7_256x34.lef
    read_lef $views/btr_tile.lef

    set lib_dir $kit/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] {
                read_liberty $lib
            }
        }
    }
    read_liberty $lib_dir/fakeram7_256x34.lib
    read_liberty $views/btr_tile_${tile_corner}.lib

    # The mode files source the port budgets by a path from the project root
    cd $root
    read_def $def
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The extractor leaves the timer without parasitics, so its result is
    # written out and read back before any arrival is taken.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef

    # Register clock pins by instance
    set clock_pin {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
    }

    # Data inputs, clock sources left out
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} {
            lappend inputs $port
        }
    }

    # Capture instances of paths from the inputs
    set port_cells {}
    foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            dict set port_cells [get_full_name [get_cells -of_objects $end]] 1
        }
    }

    # Launch instances of paths to the outputs. An output can have more than
    # one register in its fan-in, so each endpoint keeps as many paths as the
    # widest fan-in of any output.
    set widest 1
    foreach port [all_outputs] {
        set widest [expr {max($widest, [llength [get_fanin -to $port -startpoints_only -only_cells]])}]
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
                      -endpoint_path_count $widest -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
        }
    }

    # Split into registers, macros and the rest
    set port_registers {}
    set port_macros {}
    set other 0
    foreach name [dict keys $port_cells] {
        if {![dict exists $clock_pin $name]} {
            incr other
        } elseif {[get_property [get_cells $name] is_macro]} {
            lappend port_macros [dict get $clock_pin $name]
        } else {
            lappend port_registers [get_full_name [dict get $clock_pin $name]]
        }
    }

    # Tree sinks of each clock, macros and clock gates left out
    proc tree_sinks {clock} {
        set sinks {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]] > 0} {
                    set gate 1
                }
            }
            if {!$gate} {
                lappend sinks $pin
            }
        }
        return $sinks
    }

    # Midway between early and late arrival of the rising edge. A pin that
    # the edge does not reach keeps the timer's infinite start values, and
    # gets no arrival (a clock stopped by case analysis in shift).
    proc midway {pin} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] ||
            abs($early) > 1e20 || abs($late) > 1e20} {
            return ""
        }
        expr {($early + $late) / 2.0}
    }

    proc measure {sinks} {
        set arrival {}
        foreach pin $sinks {
            set time [midway $pin]
            if {$time ne ""} {
                dict set arrival [get_full_name $pin] $time
            }
        }
        set mean 0.0
        if {[dict size $arrival] > 0} {
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
        }
        return [list $mean $arrival]
    }

    set clocks {}
    foreach clock [all_clocks] {
        if {[llength [get_property $clock sources]] > 0} {
            lappend clocks [get_name $clock]
        }
    }
    foreach clock $clocks {
        set sinks($clock) [tree_sinks $clock]
    }

    # Planted miss: the clock wire into the clk port register nearest the
    # mean is made 60 ps longer at both the early and the late arrival.
    if {$plant_here} {
        lassign [measure $sinks(clk)] mean arrival
        set nearest ""
        set gap inf
        foreach name $port_registers {
            if {[dict exists $arrival $name] && abs([dict get $arrival $name] - $mean) < $gap} {
                set gap [expr {abs([dict get $arrival $name] - $mean)}]
                set nearest $name
            }
        }
        set sink [get_pins $nearest]
        set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
        foreach side {min max} {
            set wire [expr {[get_property $sink arrival_${side}_rise] - [get_property $driver arrival_${side}_rise]}]
            set_assigned_delay -net -$side -from $driver -to $sink [expr {$wire + $planted}]
        }
        puts "port_skew_plant: $nearest [format %.1f [expr {[dict get $arrival $nearest] - $mean}]] [format %.1f [expr {[midway $sink] - $mean}]]"
    }

    # Port registers of each clock against its mean
    set reached {}
    foreach clock $clocks {
        lassign [measure $sinks($clock)] mean arrival
        set limit [expr {min($bound, 0.05 * [get_property [get_clocks $clock] period])}]
        set count 0
        set misses {}
        set worst 0.0
        set worst_pin "none"
        foreach name $port_registers {
            if {![dict exists $arrival $name]} {
                continue
            }
            incr count
            dict set reached $name 1
            set deviation [expr {[dict get $arrival $name] - $mean}]
            if {abs($deviation) > abs($worst) || $worst_pin eq "none"} {
                set worst $deviation
                set worst_pin $name
            }
            if {abs($deviation) > $limit} {
                lappend misses [list $name $deviation [expr {abs($deviation)}]]
            }
        }
        foreach miss [lsort -real -decreasing -index 2 $misses] {
            puts [format "port_skew_over: %s %s %.1f" $clock [lindex $miss 0] [lindex $miss 1]]
        }
        puts [format "port_skew_clock: %s %d %.1f %.1f %s %d %.1f %d" \
                  $clock $count $mean $worst $worst_pin [llength $misses] $limit [dict size $arrival]]

        foreach pin $port_macros {
            if {$clock in [lmap item [get_property $pin clocks] {get_name $item}] && [midway $pin] ne ""} {
                puts [format "port_skew_macro: %s %s %.1f" $clock [get_full_name $pin] [expr {[midway $pin] - $mean}]]
            }
        }
    }

    set unclocked [expr {[llength $port_registers] - [dict size $reached]}]
    puts "port_skew_cells: [dict size $port_cells] [llength $port_registers] [llength $port_macros] $other $unclocked"
    exit 0
}

# ----------------------------------------------------------------------------
# Modes and inputs
# ----------------------------------------------------------------------------
if {$level ne "btr_top"} {
    fault "runs on btr_top only, not $level"
    verdict 0 "runs on btr_top only, not $level"
}

set modes {}
foreach mode {func tiles_off shift} {
    lappend modes $root/constraints/${level}_${mode}.sdc
}

# Planted miss: the functional mode alone, with one port register late
if {$plant} {
    set modes [list $root/constraints/${level}_func.sdc]
}

set def [expr {[info exists env(CHECK_DEF)] ? [file normalize $env(CHECK_DEF)] : "$root/build/$level/final/$level.def"}]
if {![file exists $def]} {
    fault "$def is missing"
    verdict 0 "$def is missing"
}

# ----------------------------------------------------------------------------
# Driver: each corner and mode in its own run, three runs at once
# ----------------------------------------------------------------------------
set scratch [file normalize $scratch]
file mkdir $scratch

set jobs {}
foreach {corner tile_corner} $corners {
    foreach sdc $modes {
        lappend jobs [list $sdc $corner $tile_corner]
    }
}

set sessions 3
set passed 1
for {set first 0} {$first < [llength $jobs]} {incr first $sessions} {
    set runs {}
    foreach job [lrange $jobs $first [expr {$first + $sessions - 1}]] {
        lassign $job sdc corner tile_corner
        set mode [file rootname [file tail $sdc]]
        set log $scratch/port_skew_${mode}_${corner}.log
        set ::env(PORT_SKEW_CORNER)      $corner
        set ::env(PORT_SKEW_TILE_CORNER) $tile_corner
        set ::env(PORT_SKEW_SDC)         $sdc
        set ::env(PORT_SKEW_DEF)         $def
        set ::env(PORT_SKEW_SPEF)        $scratch/port_skew_${mode}_${corner}.spef
        set ::env(PORT_SKEW_PLANT)       [expr {$plant && [string match *_func $mode]}]
        set channel [open "|openroad -exit -no_init -threads $threads [info script] >& $log" w]
        lappend runs $mode $corner $log $channel
    }

    foreach {mode corner log channel} $runs {
        set name [string range $mode [string length "${level}_"] end]
        if {[catch {close $channel}]} {
            puts "  $mode $corner: run failed, see $log"
            fault "$name $corner, run failed, see $log"
            set passed 0
            continue
        }
        set handle [open $log]
        set text [read $handle]
        close $handle

        set found 0
        set worst ""
        foreach {line clock count mean deviation pin over limit sinks} \
                [regexp -all -inline -line {^port_skew_clock: (\S+) (\d+) (\S+) (\S+) (\S+) (\d+) (\S+) (\d+)$} $text] {
            incr found
            puts [format "  %-20s %-2s %-4s %4d port registers of %5d, mean %6.1f, worst %6.1f at %s, %d over %s" \
                      $mode $corner $clock $count $sinks $mean $deviation $pin $over $limit]
            if {$count == 0} {
                fault "$name $corner, clock $clock has no port register"
                set passed 0
            }
            if {$over > 0} {
                set passed 0
            }
            if {$worst eq "" || abs($deviation) > [lindex $worst 0]} {
                set worst [list [expr {abs($deviation)}] $limit $pin $clock]
            }
        }
        if {$worst ne ""} {
            lassign $worst deviation limit pin clock
            puts [format "port_skew worst: %s %s skew %.1f ps against %.1f ps, at %s (%s)" \
                      $name $corner $deviation $limit $pin $clock]
        }
        set shown 0
        foreach {line clock pin deviation} [regexp -all -inline -line {^port_skew_over: (\S+) (\S+) (\S+)$} $text] {
            if {[incr shown] <= 10} {
                puts "      over: $clock $pin $deviation"
            }
            puts [format "port_skew miss: %s %s skew %.1f ps against %.1f ps, %s to %s, %s" \
                      $name $corner [expr {abs($deviation)}] $limit $clock $pin [unit_class $pin]]
        }
        set macros {}
        foreach {line clock pin deviation} [regexp -all -inline -line {^port_skew_macro: (\S+) (\S+) (\S+)$} $text] {
            dict lappend macros $clock $deviation
        }
        dict for {clock deviations} $macros {
            puts [format "  %-20s %-2s %-4s %4d macro clock pins from %.1f to %.1f, not bounded" $mode $corner $clock \
                      [llength $deviations] [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
        }
        if {[regexp -line {^port_skew_cells: (\d+) (\d+) (\d+) (\d+) (\d+)$} $text -> cells registers macro_pins other unclocked]} {
            if {$other > 0 || $unclocked > 0} {
                puts "  $mode $corner: $other port cells neither register nor macro, $unclocked port registers on no rising clock"
            }
        }
        foreach {line pin before after} [regexp -all -inline -line {^port_skew_plant: (\S+) (\S+) (\S+)$} $text] {
            puts "  $mode $corner: planted 60 ps at $pin, from $before to $after"
        }
        if {$found == 0} {
            puts "  $mode $corner: no result, see $log"
            fault "$name $corner, no result, see $log"
            set passed 0
        }
    }
}
verdict $passed "port registers of $level within the kit's skew bound of the mean clock arrival"
