# ============================================================================
# clock_slew.tcl  Clock tree pin slew against the clock path limit
# ============================================================================

set root      [file dirname [file dirname [file normalize [info script]]]]
set level     [expr {[info exists env(CHECK_LEVEL)] ? $env(CHECK_LEVEL) : "btr_tile"}]
set scratch   [expr {[info exists env(CHECK_SCRATCH)] ? $env(CHECK_SCRATCH) : "[file join $root build checks scratch]"}]
set plant     [expr {[info exists env(CHECK_PLANT)] && $env(CHECK_PLANT)}]
set threads   [expr {[info exists env(CHECK_THREADS)] ? $env(CHECK_THREADS) : 4}]
set views     [expr {[info exists env(CHECK_TILE_VIEWS)] ? $env(CHECK_TILE_VIEWS) : "$root/build/btr_tile/views"}]
set kit       $env(FLOW_HOME)/platforms/asap7

proc verdict {passed text} {
    puts "clock_slew: [expr {$passed ? {PASS} : {FAIL}}] $text"
    exit [expr {$passed ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Worker: one corner and one mode
# ----------------------------------------------------------------------------
if {[info exists env(CLOCK_SLEW_CORNER)]} {
    set corner $env(CLOCK_SLEW_CORNER)
    set sdc    $env(CLOCK_SLEW_SDC)
    set limit  $env(CLOCK_SLEW_LIMIT)
    set def    $env(CLOCK_SLEW_DEF)

    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram7_256x34.lef
    if {$level eq "btr_top"} {
        read_lef $views/btr_tile.lef
    }

    set lib_dir $kit/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] {
                read_liberty $lib
            }
        }
    }
    read_liberty $lib_dir/fakeram7_256x34.lib
    if {$level eq "btr_top"} {
        set tile_corner [dict get {SS slow TT typ FF fast} $corner]
        read_liberty $views/btr_tile_${tile_corner}.lib
    }

    # The top's mode files source its port budgets by a path from the root
    cd $root
    read_def $def
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The extractor leaves the timer without parasitics, so its result is
    # written out and read back before any slew is taken.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    set spef $scratch/clock_slew_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef

    # Clock nets carry USE CLOCK in the routed DEF, so the tree is every pin on them
    set checked 0
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            incr checked
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $limit} {
                incr over
                if {$over <= 5} {
                    puts "  over: $name $slew"
                }
            }
        }
    }
    puts "clock_slew_job: $checked $over $worst $worst_pin"
    exit 0
}

# ----------------------------------------------------------------------------
# Modes that set a clock path limit
# ----------------------------------------------------------------------------
# The kit's bound on clock pin slew, 60 ps at the typical corner, holds in
# every mode. A mode whose SDC sets its own clock path limit is also held to
# that at the slow and fast corners.
set jobs {}
foreach sdc [lsort [glob -nocomplain $root/constraints/${level}_*.sdc]] {
    if {[string match *_ports.sdc $sdc]} continue
    lappend jobs $sdc 60 typical TT
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> limit]} {
            lappend jobs $sdc $limit slow SS $sdc $limit fast FF
        }
    }
}

# Planted miss: a 5 ps clock path limit added to the functional mode
if {$plant} {
    file mkdir $scratch
    set planted $scratch/${level}_func_planted.sdc
    file copy -force $root/constraints/${level}_func.sdc $planted
    set handle [open $planted a]
    puts $handle "set_max_transition -clock_path 5 \[all_clocks\]"
    close $handle
    set jobs [list $planted 5 slow SS $planted 5 fast FF]
}

set def [expr {[info exists env(CHECK_DEF)] ? [file normalize $env(CHECK_DEF)] : "$root/build/$level/final/$level.def"}]
if {![file exists $def]} {
    verdict 0 "$def is missing"
}

if {[llength $jobs] == 0} {
    verdict 0 "no mode of $level found in constraints/"
}

# ----------------------------------------------------------------------------
# Driver: every corner and mode in its own run
# ----------------------------------------------------------------------------
file mkdir $scratch
set passed 1
foreach {sdc limit corner_name corner} $jobs {
    set mode [file rootname [file tail $sdc]]
    set log $scratch/clock_slew_${mode}_${corner}.log
    set ::env(CLOCK_SLEW_CORNER) $corner
    set ::env(CLOCK_SLEW_SDC)    $sdc
    set ::env(CLOCK_SLEW_LIMIT)  $limit
    set ::env(CLOCK_SLEW_DEF)    $def
    if {[catch {exec openroad -exit -no_init -threads $threads [info script] > $log 2>@1}]} {
        puts "  $mode $corner_name: run failed, see $log"
        set passed 0
        continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {clock_slew_job: (\d+) (\d+) (\S+) (\S*)} $text -> checked over worst pin]} {
        puts "  $mode $corner_name: no result, see $log"
        set passed 0
        continue
    }
    puts [format "  %-28s %-5s %6d pins %5d over %s, worst %s at %s" \
              $mode $corner_name $checked $over $limit $worst $pin]
    if {$over > 0 || $checked == 0} {
        set passed 0
    }
}
verdict $passed "clock tree pins of $level within the kit's 60 ps at the typical corner and the SDC's clock path limits"
