# ============================================================================
# check_upf.tcl  Read-back of the top's power intent
# ============================================================================

set misses 0

proc miss {text} {
    puts "upf: MISS $text"
    incr ::misses
}

# The kit's simple cells carry timing groups on output pins, which the
# timer skips with a warning on every library read.
suppress_message STA 1212

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design btr_top
read_upf -file $::env(CHECK_UPF)

set block [ord::get_db_block]
set tiles [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btr_tile"} continue
    $inst getName
}]]

set domains {}
foreach domain [$block getPowerDomains] {
    dict set domains [$domain getName] [lsort [$domain getElements]]
}
if {[lsort [dict keys $domains]] ne {BT TOP}} {
    miss "domains [dict keys $domains], BT and TOP expected"
} else {
    if {[dict get $domains BT] ne $tiles} {
        miss "domain BT holds [dict get $domains BT], the netlist's tiles are $tiles"
    }
    if {[dict get $domains TOP] ne "."} {
        miss "domain TOP holds [dict get $domains TOP], the whole scope expected"
    }
}
puts "upf: domain BT holds [llength $tiles] tiles, TOP the rest"

if {$misses} {
    puts "handoff-upf FAIL: $misses misses"
    exit 1
}
puts "handoff-upf PASS"
