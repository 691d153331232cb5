# ============================================================================
# btr_top_shift.sdc  Scan shift of the top at 200 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds scan enable high for the whole load and unload
set_case_analysis 1 [get_ports scan_en]

# Scan test runs with test mode high, which also bypasses the clamp wait
set_case_analysis 1 [get_ports test_mode]

source constraints/btr_top_ports.sdc
