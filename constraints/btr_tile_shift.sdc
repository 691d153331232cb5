# ============================================================================
# btr_tile_shift.sdc  Scan shift mode of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
set period 5000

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
# Every flop shifts in this mode, so scan_en is held high. It also opens
# every clock gate through the test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The shift period is split evenly between the top and the tile, since the
# scan ports of the top reach the tile through clamps and wire only.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_ports [get_ports {cap_data[*] cap_valid tile_rst seed_load pass_last seed[*] scan_en test_mode scan_in[*]}]

set_input_delay {*}$outside -max [expr {$period / 2}] $input_ports
set_input_delay {*}$outside -min 0                    $input_ports

set_output_delay {*}$outside -max [expr {$period / 2}] [all_outputs]
set_output_delay {*}$outside -min 0                    [all_outputs]
