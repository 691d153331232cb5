# ============================================================================
# capture_hold.tcl  Hold repair of the capture inputs after placement
# ============================================================================

# cap_data reaches the tile capture flops with no top register and a minimum
# input delay of 0, so each bit needs a delay cell in the north band. They
# are added here, against ideal clocks, so that the band is sized with them.
# The clock tree stage repairs hold again on propagated clocks. The buffer
# limit is raised because about one cell per capture bit is expected, a
# fifth of the cells of the top.
set before [llength [get_cells -hierarchical *]]

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CAPTURE_HOLD_MARGIN) -skip_pin_swap -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set added [expr {[llength [get_cells -hierarchical *]] - $before}]
utl::info FLW 910 "capture hold: $added cells added"
report_worst_slack -min
