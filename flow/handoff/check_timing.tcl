# ============================================================================
# check_timing.tcl  Read-back of the top's netlist, SPEF and SDC
# ============================================================================

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "$mode $corner"
set misses 0
set tolerance 0.5

proc miss {text} {
    puts "timing: MISS $text"
    incr ::misses
}

proc finish {} {
    if {$::misses} {
        puts "handoff-timing FAIL $::label: $::misses misses"
        exit 1
    }
    puts "handoff-timing PASS $::label"
    exit 0
}

# The kit's simple cells carry timing groups on output pins, which the
# timer skips with a warning on every library read.
suppress_msg 1212

# ----------------------------------------------------------------------------
# Design as the sign-off run timed it
# ----------------------------------------------------------------------------
# The tiles stand as their timing views, as in the sign-off run. The SDC
# gives times in ns and loads in fF.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design btr_top
read_spef $::env(CHECK_SPEF)

set_cmd_units -time ns -capacitance fF
read_sdc $::env(CHECK_SDC)
set_cmd_units -time ps -capacitance fF

# Recovery, removal and clock gating checks, as in the sign-off run
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# An input port that drives nothing (paddr[1:0]) and an output on a net
# without load (an adder's unused carry) have no wire to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kinds 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ } $line]} {
        incr kinds
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        set net [get_nets -quiet $name]
        if {$port ne "" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set pin_net [get_nets -quiet -of_objects $pin]
            if {![llength $pin_net] || $pin_net eq "NULL"} continue
            if {[llength [get_pins -quiet -of_objects $pin_net]] == 1} continue
        }
        miss "$name is not annotated"
    }
}
if {$kinds != 2} {
    miss "annotation report not understood"
}

# ----------------------------------------------------------------------------
# Slack against the sign-off run
# ----------------------------------------------------------------------------
set timed {}
foreach {side delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set recorded [expr {1000.0 * $::env(CHECK_[string toupper $side]_NS)}]
    lappend timed [format "%s %.1f ps (sign-off %.1f)" $side $worst $recorded]
    if {abs($worst - $recorded) > $tolerance} {
        miss [format "%s slack %.2f ps, the sign-off run read %.2f ps" $side $worst $recorded]
    }
}
puts "timing: [join $timed {, }]"

finish
