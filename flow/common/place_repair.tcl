# ============================================================================
# place_repair.tcl  Scan output gates and setup repair after stitching
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan output gates
# ----------------------------------------------------------------------------
# Port buffering runs while the scan outputs are still tied low, and the
# stitch then hangs each one straight on a flop. Each chain end reaches its
# port through an AND with scan_en and a buffer, so the port stays low outside
# shift as the RTL has it, and a buffer drives the pin.
set and_master    [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set enable        [[$block findBTerm scan_en] getNet]
set core_bottom   [[$block getCoreArea] yMin]

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue

    # Only chains that end on a flop stitched here. Port buffers and the
    # buffers that placement repair put on the chain end are walked back
    # through, since on most tile chains the port is driven by one.
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    for {set hops 0} {$hops < 16 && $driver ne "NULL"} {incr hops} {
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} break
        set input [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    }
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue

    set gate       [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    set buffer     [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set gated_net  [odb::dbNet_create $block "scan_out_gated_$index"]
    set port_net   [odb::dbNet_create $block "scan_out_port_$index"]
    $bterm disconnect
    $bterm connect $port_net
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated_net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net

    set pin [$bterm getBBox]
    foreach inst [list $gate $buffer] {
        $inst setLocation [$pin xMin] $core_bottom
        $inst setPlacementStatus PLACED
    }
}
global_connect

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The stock flow repairs setup only before the scan swap and after the clock
# tree. The scan flops and chain wires slow the netlist, so setup is repaired
# once more here, ahead of legalization.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
