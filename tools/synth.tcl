# ============================================================================
# synth.tcl  gatesyn synthesis of one level
# ============================================================================

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)

file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so the sign-off register match and
# the equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top -include $env(SYNTH_INCLUDE) -language 1364-2005 {*}$env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instances kept exactly as written (the top's clamps, whose AND gate must be
# the only load of each tile output)
if {[info exists env(SYNTH_DONT_TOUCH)] && $env(SYNTH_DONT_TOUCH) ne ""} {
    set_dont_touch $env(SYNTH_DONT_TOUCH)
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, so the clock
# tree lends port paths no time. The estimate is told so, or it builds input
# logic for a period that the layout can't give.
set_layout_estimate -figures {latency 0 latency_growth 0}
synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results               > $out_dir/results.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_design_area           > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_self_check            > $out_dir/self_check.rpt
