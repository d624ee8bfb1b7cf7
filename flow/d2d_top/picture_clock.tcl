# The top's clock nets alone, for the run record: the trunk along the north
# channel, the taps' nets to the partition pins and the leaf trees.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
  read_lef $view
}
read_def $::env(DEF_FILE)

gui::show "
  gui::fit
  gui::set_display_controls \"Nets/*\" visible false
  gui::set_display_controls \"Nets/Clock\" visible true
  gui::set_display_controls \"Tracks/*\" visible false
  gui::set_display_controls \"Misc/Instances/*\" visible false
  gui::set_display_controls \"Instances/Physical/*\" visible false
  gui::set_display_controls \"Instances/StdCells/*\" visible false
  save_image -width 2400 $::env(IMAGE_FILE)
" false
