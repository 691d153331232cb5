# ============================================================================
# route_eco.tcl  Timing repair on the routed top
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# Hold repair before routing works from estimates, and the routed top loses
# part of its hold margin against them. Each corner reads its own copy of the
# extraction, because one read for both leaves the fast corner off by a few ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Port delays count from the register nearest the mean clock arrival. The
# constraints written after the tree keep the register chosen there, so they
# are read again to choose it on the routed tree, as sign-off does.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Detailed routing of the changed nets. A reroute of run 15 ended its rounds
# with one short left, so the router goes on from where it stopped while
# its report still lists violations.
proc route_clean {report} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete -force $report
        detailed_route -output_drc $report -verbose 1
        set file [open $report]
        set left [regexp -all -line {^violation type:} [read $file]]
        close $file
        puts "eco: reroute $attempt leaves $left violations"
        if {$left == 0} {
            return
        }
    }
}

set setup_margin $::env(ROUTED_SETUP_MARGIN)
set hold_margin  $::env(ROUTED_HOLD_MARGIN)
set setup_slack  [sta::worst_slack -max]
set hold_slack   [sta::worst_slack -min]
puts [format "eco: routed setup slack %.2f, hold slack %.2f" $setup_slack $hold_slack]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------
# An SRAM's clock pin lies 40 um below the registers of its leaf, and that
# wire made the leaf 30 ps late against the mean, with a port register on
# it. Each leaf buffer that drives an SRAM clock pin is sized up.
set leaves 0
foreach pin [get_pins -quiet u_group_g*.u_map.u_sram/clk] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_R"} {
            replace_cell [get_cells -of_objects $driver] BUFx12f_ASAP7_75t_R
            incr leaves
        }
    }
}
puts "eco: $leaves SRAM clock leaf buffers sized up"

# ----------------------------------------------------------------------------
# Clock gate drivers of the designed trunk
# ----------------------------------------------------------------------------
# With TOP_CLOCK_TRUNK = branches each clock gate has a BUFx4f of its own at
# its tap (clock_trunk.tcl). Those whose routed wire is long left up to
# 75 ps of slew at the gate at the typical corner, so each driver whose gate
# lies more than 60 um of wire away is sized up.
set drivers 0
foreach inst [$block getInsts] {
    if {![string match clk_gate_* [$inst getName]]} continue
    set wire [[[$inst findITerm Y] getNet] getWire]
    if {$wire ne "NULL" && [$wire getLength] > [expr {60 * [$block getDefUnits]}]} {
        replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_R
        incr drivers
    }
}
puts "eco: $drivers clock gate drivers sized up"

# ----------------------------------------------------------------------------
# Fork wires of the designed trunk
# ----------------------------------------------------------------------------
# A trunk cell whose split sends one long wire to each half left 70 ps of
# slew at the far ends at the typical corner. Each such wire gets a repeater
# at its middle. The forks are symmetric, so every branch gains the same
# delay and the balance stands.
set repeaters 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_trunk* $name]} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    set fork 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {![string match clk_trunk* [[$iterm getInst] getName]]} {
            set fork 0
        }
    }
    set wire [$net getWire]
    if {!$fork || [llength $loads] < 2 || $wire eq "NULL"} continue
    if {[$wire getLength] < 200 * [$block getDefUnits]} continue
    set from [[$inst findITerm Y] getBBox]
    foreach load $loads {
        set to [$load getBBox]
        set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
        set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
        set cell [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R \
            -load_pins [get_pins "[[$load getInst] getName]/A"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_fork -net_name ${name}_fork_net]
        [[[$block findInst [get_full_name $cell]] findITerm Y] getNet] setSigType CLOCK
        incr repeaters
    }
}
puts "eco: $repeaters trunk fork wires repeated"

# ----------------------------------------------------------------------------
# Early port register leaves
# ----------------------------------------------------------------------------
# Port registers must be clocked within 30 ps of the mean arrival. On the
# routed layout 15 the leaf of group 6's repair map registers came 36 ps
# early at the slow corner, its clock gate lightly loaded. A leaf whose port
# registers lie more than 25 ps before the mean of the late arrivals gets a
# buffer in front of its driver. The inputs and outputs of the flow's
# constraints name the port registers, as the sign-off's budgets do.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers {}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 4] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
}

set total 0.0
set sinks 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e20} continue
    set total [expr {$total + $late}]
    incr sinks
}
set mean [expr {$total / max(1, $sinks)}]

set early_leaves {}
foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e20 || $late > $mean - 25.0} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set early_leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set delayed 0
foreach leaf [dict keys $early_leaves] {
    set input [get_pins -quiet $leaf/A]
    if {$input eq ""} {
        puts "eco: early port register leaf $leaf is no buffer, left as it is"
        continue
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $input \
        -buffer_name port_leaf_delay -net_name port_leaf_delay_net
    [[[$block findInst $leaf] findITerm A] getNet] setSigType CLOCK
    incr delayed
}
puts [format "eco: %d port registers, mean late arrival %.1f ps, %d early leaves delayed" \
          [dict size $port_registers] $mean $delayed]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# ----------------------------------------------------------------------------
# Capture input hold cells
# ----------------------------------------------------------------------------
# The tree stage pads capture inputs with large hold cells, and the repairs
# after it only add cells behind them, so capture paths into tile g6 kept
# 50 ps of hold and missed setup by 5.9 ps in the flat view (run record 19).
# Each larger hold cell on a capture input is stepped down to HB1xp67 where
# its output keeps the hold margin and the 32 ps that the step can cost.
# Timing is updated after each step, so cells in series share the slack.
# The buffers and hold cells behind each capture port are found by walking
# its nets up to the first cell of another kind.
set capture_cells {}
foreach bterm [$block getBTerms] {
    if {![string match cap_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
                dict set capture_cells [$inst getName] [[$inst getMaster] getName]
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set nets $next
    }
}

set stepped 0
dict for {name master} $capture_cells {
    if {![regexp {^HB[234]xp67_ASAP7_75t_R$} $master]} continue
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack] || $slack < $hold_margin + 32.0} continue
    replace_cell [get_cells $name] HB1xp67_ASAP7_75t_R
    incr stepped
}
puts [format "eco: %d capture input hold cells stepped down, hold slack %.2f" $stepped [sta::worst_slack -min]]

# Unchanged cells are locked around legalization, so only the new and
# resized ones move and the rest of the wiring stays.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Nets on new, resized or moved cells lose their wires, so the router takes
# them from fresh guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $changed cells added, resized or moved"

global_route -end_incremental
global_connect
route_clean $::env(REPORTS_DIR)/5_route_eco_drc.rpt

# ----------------------------------------------------------------------------
# Setup after the reroute
# ----------------------------------------------------------------------------
# The hold cells of the round above can cost setup once their nets are
# routed. Where setup then lies less than 20 ps above the margin, a second
# round repairs setup alone to that, with hold held at zero, and reroutes
# what it changed: the reroute of its own changes and sign-off's extraction
# took up to 12 ps back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set setup_slack [sta::worst_slack -max]
puts [format "eco: rerouted setup slack %.2f, hold slack %.2f" $setup_slack [sta::worst_slack -min]]
set second_margin [expr {$setup_margin + 20}]
if {$setup_slack < $second_margin} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $second_margin -hold_margin 0 -verbose
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isFixed]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: second round, $changed cells added, resized or moved"
    global_route -end_incremental
    global_connect
    route_clean $::env(REPORTS_DIR)/5_route_eco2_drc.rpt
}

# ----------------------------------------------------------------------------
# Grid above M7
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] grid_eco.tcl]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts [format "eco: repaired setup slack %.2f, hold slack %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
