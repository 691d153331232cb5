# ============================================================================
# dont_use.tcl  Cell bar for repairs that the flow leaves unbarred
# ============================================================================

# The bar lives in the timing session, not in the database, and the stock
# floorplan and detailed placement steps repair without setting it.
set_dont_use $::env(DONT_USE_CELLS)
