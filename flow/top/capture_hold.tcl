# ============================================================================
# capture_hold.tcl  Port buffers and capture hold repair after placement
# ============================================================================

# cap_data reaches the tile capture flops with no top register and a minimum
# input delay of 0, so each bit needs a delay cell in the north band. They
# are added here, against ideal clocks, so that the band is sized with them.
# The clock tree stage repairs hold again on propagated clocks. The buffer
# limit is raised because about one cell per capture bit is expected, a
# fifth of the cells of the top.
set before [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Port buffers behind the clamps
# ----------------------------------------------------------------------------
# The tile scan outputs leave the top straight from their clamp gates, which
# the flow keeps untouched, so port buffering passed them by. Each gets a
# buffer of its own between the clamp and the port, with the clamp released
# from its hold only while the buffer goes in.
set port_buffers 0
foreach port [get_ports -quiet scan_out*] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match u_clamp_g* [get_full_name $pin]]} {
            set clamp [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            $clamp setDoNotTouch 0
            insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer
            $clamp setDoNotTouch 1
            incr port_buffers
        }
    }
}
utl::info FLW 911 "$port_buffers port buffers after the clamps"

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CAPTURE_HOLD_MARGIN) -skip_pin_swap -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set added [expr {[llength [get_cells -hierarchical *]] - $before}]
utl::info FLW 910 "capture hold: $added cells added"
report_worst_slack -min
