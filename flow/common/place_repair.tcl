# ============================================================================
# place_repair.tcl  Setup repair after scan stitching
# ============================================================================

# The stock flow repairs setup only before the scan swap and after the clock
# tree. The scan flops and chain wires slow the netlist, so setup is repaired
# once more here, ahead of legalization.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
