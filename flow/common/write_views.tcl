# ============================================================================
# write_views.tcl  Abstract and timing view of a hardened block
# ============================================================================

# One corner is loaded a session, because with several the fast view takes
# the slow clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
