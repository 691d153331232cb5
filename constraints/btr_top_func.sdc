# ============================================================================
# btr_top_func.sdc  Functional mode of the top, tiles powered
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

source constraints/btr_top_ports.sdc
