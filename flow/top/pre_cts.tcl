# ============================================================================
# pre_cts.tcl  Clock wire values and SRAM clock pins before the tree
# ============================================================================

if {$::env(TOP_GRID) eq "final"} {
    source [file join [file dirname [info script]] grid_tree.tcl]
}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 to M7. M5 values keep the estimate of the long trunk near the routed one.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts the SRAMs on the tiles' tree, which reaches them well
# before the registers that read them. Their clock pins are taken off here and
# joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 920 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Port names on internal nets
# ----------------------------------------------------------------------------
# Scan stitching keeps the RTL's tie net of a scan output where other logic
# still reads it. That net keeps the port's name, which a written netlist then
# joins to the port, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        set name [$net getName]
        $net rename "[string map {[ _ ] {}} $name]_tie"
        utl::info FLW 923 "net $name renamed to [$net getName]"
    }
}
