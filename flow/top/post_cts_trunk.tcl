# ============================================================================
# post_cts_trunk.tcl  Branch balance, then the stock post-tree steps
# ============================================================================
# POST_CTS_TCL of the trunk variants. Only the branches variant, whose leaf
# trees the builder does not balance against each other, gets the delay
# chains of clock_balance.tcl; post_cts.tcl then hangs the SRAM clock pins
# on the balanced register tree and repairs.
if {$::env(TOP_CLOCK_TRUNK) eq "branches"} {
    source [file join [file dirname [info script]] clock_balance.tcl]
}
source [file join [file dirname [info script]] post_cts.tcl]

# The repair takes its changes back whole when, timed in full, they end
# worse than they began (seen once on the trunk, with 107 endpoints left
# failing by up to 40 ps). A second round of setup repair alone then starts
# from the repaired hold.
estimate_parasitics -placement
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -10} {
    utl::info FLW 966 [format "setup slack %.1f ps after the tree's repair: setup repair again" $setup_slack]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}
