set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# the display controls work only in a session with the viewer
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  # The colour is given as #RRGGBBAA. At this alpha the fenced cells still show through.
  gui::set_display_controls "Misc/Regions" color "#ff5030b0"

  # macros, one colour a master
  set group 2
  foreach macro $::env(MACROS) {
    select -type Inst -filter Master=$macro -highlight $group
    incr group
  }

  # clock buffers, and the clock tree's trunk and macro nets without its leaf nets
  select -type Inst -name clkbuf* -highlight 0
  select -type Net -name {clknet_[0-9]*} -highlight 1
  select -type Net -name clknet_macro* -highlight 1

  # cells named by IMAGE_MARKED, such as spare cells
  if {[info exists ::env(IMAGE_MARKED)] && $::env(IMAGE_MARKED) ne ""} {
    select -type Inst -name $::env(IMAGE_MARKED) -highlight 4
  }
  gui::clear_selections

  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
