# ============================================================================
# btr_tile_func.sdc  Functional mode of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set period 666.667

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan shift and the clock gate bypass are off in mission use, so both are
# held low here. Shift has a mode of its own.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set capture_ports [get_ports {cap_data[*] cap_valid}]
set control_ports [get_ports {tile_rst seed_load pass_last seed[*] scan_en test_mode scan_in[*]}]

# Capture inputs: 240 ps at the top pins plus up to 100 ps inside the top
set_input_delay {*}$outside -max 340 $capture_ports
set_input_delay {*}$outside -min 0   $capture_ports

# Inputs registered by the top: 250 ps from pin to the first flop
set_input_delay {*}$outside -max [expr {$period - 250}] $control_ports
set_input_delay {*}$outside -min 0                      $control_ports

# Registered outputs: 200 ps from flop to pin
set_output_delay {*}$outside -max [expr {$period - 200}] [all_outputs]
set_output_delay {*}$outside -min 0                      [all_outputs]
