# ============================================================================
# btr_top_views.sdc  Additions for the top's Liberty views
# ============================================================================

# Sourced after a mode file, only where the Liberty views are written.

# ----------------------------------------------------------------------------
# rst_n at the APB side
# ----------------------------------------------------------------------------

# rst_n also clears the pclk synchronizer of core_ready. The core holds
# core_ready low for several clk cycles after the release, through its reset
# synchronizer and distribution stages, so the release finds both stages at
# their clear value with a low input, and it has no timing against pclk. Its recovery and removal checks there are turned off,
# so the views time rst_n against clk alone.
set_disable_timing -from CLK -to RESETN [get_cells {u_apb_slave.u_core_up_sync.stage*}]
