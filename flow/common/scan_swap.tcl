# ============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ============================================================================

# The kit's SDFH has QN only, like the DFFHQN that synthesis uses, so the
# swap keeps every register's polarity. SI stays open until the chains are
# stitched after global placement.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt]} continue
    set skip 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} continue

    set scan_master [$db findMaster "SDFH${size}_ASAP7_75t_${vt}"]
    set scan_inst   [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
