# Picture of the ECO's layout: the routed layout of 1.0 with the cells that the patch
# added highlighted, its gates in one colour and its registers in another.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  set group 2
  foreach macro $::env(MACROS) {
    select -type Inst -filter Master=$macro -highlight $group
    incr group
  }
  # gates of the patch, then its registers
  select -type Inst -name eco_* -highlight 0
  foreach pattern $::env(ECO_NEW_REGISTERS) {
    select -type Inst -name $pattern -highlight 1
  }
  gui::clear_selections

  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
