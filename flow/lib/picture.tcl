set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
  read_lef $view
}
read_def $::env(DEF_FILE)

# supply grid hidden
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
append view "\nsave_image -width 2400 $::env(IMAGE_FILE)"

# middle of a long die
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
if {$width > 4 * $height} {
  set middle [list [expr {0.4 * $width}] 0 [expr {0.6 * $width}] $height]
  append view "\nsave_image -width 2400 -area {$middle} [file rootname $::env(IMAGE_FILE)]_middle.png"
}
gui::show $view false
