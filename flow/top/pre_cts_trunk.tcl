# ============================================================================
# pre_cts_trunk.tcl  Stock pre-tree steps, then the designed clk trunk
# ============================================================================
# PRE_CTS_TCL of the trunk variants (TOP_CLOCK_TRUNK = branches or builder).
source [file join [file dirname [info script]] pre_cts.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
