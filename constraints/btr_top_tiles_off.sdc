# ============================================================================
# btr_top_tiles_off.sdc  Top at full speed with VDD_BT switched off
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 666.667 [get_ports clk]
create_clock -name pclk -period 4000    [get_ports pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable and test mode are static low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# Every tile output has one clamp gate as its only load, with the enable on
# pin B. With VDD_BT off the clamp registers hold the enables closed, so the
# enables are held at 0 and nothing from an unpowered tile is timed.
set clamp_enables {}
foreach tile_output [get_pins -of_objects [get_cells {u_tile_g*}] -filter "direction == output"] {
    foreach clamp_input [get_pins -of_objects [get_nets -of_objects $tile_output] -filter "direction == input"] {
        lappend clamp_enables {*}[get_pins -of_objects [get_cells -of_objects $clamp_input] -filter "lib_pin_name == B"]
    }
}
set_case_analysis 0 $clamp_enables

source constraints/btr_top_ports.sdc
