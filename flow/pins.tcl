set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# centre span between the data macro groups, and the tag column in it
set data_boxes {}
set tag_left {}
set tag_right {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {g_bank\\?\[\d\\?\]} [$inst getName]]} {
    lappend data_boxes [list [$box xMin] [$box xMax]]
  } else {
    lappend tag_left [$box xMin]
    lappend tag_right [$box xMax]
  }
}
set data_boxes [lsort -integer -index 0 $data_boxes]
set centre_left [expr {[lindex $data_boxes 3 1] / double($dbu)}]
set centre_right [expr {[lindex $data_boxes 4 0] / double($dbu)}]
set halo $::env(MACRO_HALO)
set tag_left [expr {[tcl::mathfunc::min {*}$tag_left] / double($dbu) - $halo}]
set tag_right [expr {[tcl::mathfunc::max {*}$tag_right] / double($dbu) + $halo}]

# each port to the edge of its interface
foreach rule $::env(PIN_SIDES) {
  lassign [split $rule :] edge pattern
  lappend patterns($edge) $pattern
}
foreach edge {top bottom left right} {
  set ports($edge) {}
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set base [regsub {\[\d+\]$} $name ""]
  set side ""
  foreach edge [array names patterns] {
    foreach pattern $patterns($edge) {
      if {[string match $pattern $base]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    error "pins: port $name has no edge in PIN_SIDES"
  }
  lappend ports($side) $name
}

set core_span [format "%.3f-%.3f" [expr {$centre_left + $halo}] [expr {$centre_right - $halo}]]
foreach edge {top bottom} {
  if {[llength $ports($edge)] > 0} {
    set_io_pin_constraint -pin_names $ports($edge) -region $edge:$core_span
  }
}
foreach edge {left right} {
  if {[llength $ports($edge)] > 0} {
    set_io_pin_constraint -pin_names $ports($edge) -region $edge:*
  }
}
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) \
  -exclude [format "bottom:%.3f-%.3f" $tag_left $tag_right]
