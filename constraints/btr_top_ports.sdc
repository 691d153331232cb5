# ============================================================================
# btr_top_ports.sdc  Uncertainty, derates and port budgets of the top
# ============================================================================

# Sourced by each mode file after its clocks and case analysis, from the
# project root. Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x34]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: bond interface, north edge
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set capture_inputs [get_ports {cap_data[*] cap_valid[*]}]
set_input_delay {*}$core -max 240 $capture_inputs
set_input_delay {*}$core -min 0   $capture_inputs

set seed_outputs [get_ports {seed[*] seed_valid[*] seed_pass[*]}]
set_output_delay {*}$core -max 270 $seed_outputs
set_output_delay {*}$core -min 0   $seed_outputs

set repair_outputs [get_ports {rmap[*] rmap_valid[*] sof}]
set_output_delay {*}$core -max 300 $repair_outputs
set_output_delay {*}$core -min 0   $repair_outputs

# ----------------------------------------------------------------------------
# clk: interrupt, south edge
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 330 [get_ports irq]
set_output_delay {*}$core -min 0   [get_ports irq]

# ----------------------------------------------------------------------------
# pclk: APB, south edge
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -max 1800 $apb_inputs
set_input_delay {*}$apb -min 0    $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max 1800 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 3 of the top holds the pclk registers, every other chain is on clk.
# The scan ports get 40% of their clock period outside, in every mode.
set scan_share 0.4

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} continue
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {$scan_share * [get_property [get_clocks clk]  period]}]
set apb_scan_delay  [expr {$scan_share * [get_property [get_clocks pclk] period]}]

set_input_delay  {*}$core -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core -min 0                $core_scan_inputs
set_output_delay {*}$core -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0                $core_scan_outputs

set_input_delay  {*}$apb -max $apb_scan_delay [get_ports {scan_in[3]}]
set_input_delay  {*}$apb -min 0               [get_ports {scan_in[3]}]
set_output_delay {*}$apb -max $apb_scan_delay [get_ports {scan_out[3]}]
set_output_delay {*}$apb -min 0               [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n and presetn only reach reset synchronizers and the clear of the
# core-up synchronizer. They are bounded to one core period so that the
# release never arrives later than the synchronizer expects, and carry no
# hold check because their timing is set by the synchronizers.
set_max_delay 666 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# bt_power_good clears the power-good synchronizer and sets the eight clamp
# registers without a clock. The bound keeps the clamp closing within 1 ns
# of the pin across the whole strip. It has no hold check for the same
# reason as the resets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports bt_power_good]
set_false_path -hold -from [get_ports bt_power_good]

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------

# The APB bridge moves each access with a four-phase request and acknowledge
# through two-stage synchronizers, and address, write data and read data are
# held stable until the other side has seen the handshake. One core period
# bounds the skew among those bits, well under the two synchronizer stages.
# Hold across the crossing has no meaning because the clocks are unrelated.
set_max_delay 666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
