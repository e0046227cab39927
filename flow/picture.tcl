source flow/common.tcl

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $kit_dir/lef/$macro_master.lef
read_def $::env(DEF)

# cells, macros and pins, with the grid and rows hidden, and signal wires
# only for a routed layout
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible true
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# spare cells highlighted where asked
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
}

# an offscreen view has no size of its own, so the area is given
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -area $area -width $width $::env(IMAGE)
