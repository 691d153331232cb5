# ============================================================================
# picture_clock.tcl  Layout picture of a saved stage with its clock nets
# ============================================================================
# Shows clock nets alone, with the designed trunk's nets (clk_trunk*), its
# channel wires (clk_up_*) and the balance chains' cells (clk_balance_*)
# highlighted. Runs in the GUI build with an offscreen display.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
select -type Net -name clk_trunk* -highlight 0
select -type Net -name clk_up_* -highlight 1
select -type Inst -name clk_balance_* -highlight 2

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width 1600 $::env(STAGE_PNG)
