# ============================================================================
# write_timing.tcl  Liberty view of the top for one mode and corner
# ============================================================================

# One corner and one mode are loaded a session. With several corners the
# fast view takes the slow clock-to-output, and scenes of several modes in
# one session gave every view the default operating conditions and the later
# modes other delays than a session of their own.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name   btr_top_${mode}_$corner

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Ports that time through an SRAM
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which serves every corner. A port whose
# arc starts or ends at an SRAM rests on that view.
set srams [get_cells -filter "ref_name == fakeram7_256x34" *]
set sram_inputs  [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

set estimated {}
foreach path [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend estimated [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend estimated [get_full_name [get_property $path endpoint]]
}
set estimated [lsort -unique -dictionary $estimated]

# The worst path of each clock sets its minimum period in the view
set sram_names [lmap sram $srams { get_full_name $sram }]
foreach clock [all_clocks] {
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} continue
    foreach point [get_property $worst points] {
        if {[lindex [split [get_full_name [get_property $point pin]] /] 0] in $sram_names} {
            lappend estimated "the minimum period of [get_name $clock]"
            break
        }
    }
}
puts "timing view: [llength $estimated] figures time through an SRAM"

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set raw $::env(VIEW_LIB).raw
write_timing_model -library_name $name -cell_name btr_top $raw

# The writer gives the area of the cells inside. A hard block is given that
# of its outline, as its abstract has it.
set die [[ord::get_db_block] getDieArea]
set outline [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]

set in  [open $raw r]
set out [open $::env(VIEW_LIB) w]
gets $in first
puts $out $first
puts $out "/* $name: btr_top in mode $mode at the $corner corner."
puts $out "   Layout: $::env(VIEW_LAYOUT)"
puts $out "   Parasitics: $::env(VIEW_SPEF_NAME)"
puts $out "   Constraints: $::env(VIEW_SDC_NAME), without set_driving_cell."
if {[llength $estimated]} {
    puts $out "   Estimates: [join $estimated {, }] time through an SRAM, whose"
    puts $out "   typical view serves every corner with a derate of 10 percent."
} else {
    puts $out "   No arc and no minimum period times through an SRAM."
}
puts $out "   The SRAM's pin loads come from its typical view at every corner and"
puts $out "   enter the clock insertion, which is an estimate to that extent. */"
set sized 0
while {[gets $in line] >= 0} {
    if {!$sized && [regexp {^(\s+area : )[0-9.]+;$} $line -> head]} {
        set line "$head$outline;"
        set sized 1
    }
    puts $out $line
}
close $in
close $out
file delete $raw
puts "timing view: $::env(VIEW_LIB)"
