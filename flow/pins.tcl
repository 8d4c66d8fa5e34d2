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

# A grade laid out again takes the pins of the layout that it replaces, which the
# chip's wiring already meets.
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
  set tech [ord::get_db_tech]
  set source [open $::env(PIN_SOURCE)]
  set in_pins 0
  set copied 0
  while {[gets $source line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      set pin $name
      set supply [regexp {USE (POWER|GROUND)} $line]
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$supply} {
        continue
      }
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "pins: $pin of $::env(PIN_SOURCE) is not a port of this netlist"
      }
      if {$orient ne "N"} {
        error "pins: $pin of $::env(PIN_SOURCE) has orientation $orient"
      }
      foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
      }
      lassign $shape layer x1 y1 x2 y2
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      $bpin setPlacementStatus PLACED
      incr copied
    }
  }
  close $source
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$copied != $signal_ports} {
    error "pins: $copied pins copied from $::env(PIN_SOURCE) for $signal_ports signal ports"
  }
  puts "pins: $copied pins copied from $::env(PIN_SOURCE)"
  return
}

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

# Each edge's region is the centre between the data macro groups, the whole edge, or a
# span in um; an exclusion is the tag macros' halo span or a span in um.
proc pin_span {spec} {
  global centre_left centre_right tag_left tag_right halo
  switch -regexp -- $spec {
    {^centre$} { return [format "%.3f-%.3f" [expr {$centre_left + $halo}] [expr {$centre_right - $halo}]] }
    {^tags$}   { return [format "%.3f-%.3f" $tag_left $tag_right] }
    {^\*$}     { return * }
    {^[0-9.]+-[0-9.]+$} { return $spec }
    default    { error "pins: span $spec is neither centre, tags, * nor a range in um" }
  }
}

foreach rule $::env(PIN_REGIONS) {
  lassign [split $rule :] edge spec
  set pin_region($edge) [pin_span $spec]
}

# A layout that keeps another's pin order spreads each edge's pins evenly over the
# edge's region in that order, taking the edge's layers in turn, each pin on a track.
if {[info exists ::env(PIN_ORDER_SOURCE)] && $::env(PIN_ORDER_SOURCE) ne ""} {
  set tech [ord::get_db_tech]
  set source [open $::env(PIN_ORDER_SOURCE)]
  set in_pins 0
  while {[gets $source line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      set pin $name
    } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
      set source_place($pin) [list $x $y]
    }
  }
  close $source

  set die [$block getDieArea]
  # pin shapes as the pin placer draws them: half width and length into the die
  set shape_of(M4) {12 84}
  set shape_of(M5) {12 84}
  set shape_of(M7) {16 69}
  foreach edge {top bottom left right} {
    if {[llength $ports($edge)] == 0} {
      continue
    }
    set along [expr {$edge in {top bottom} ? 0 : 1}]
    set layers [expr {$along == 0 ? $::env(PIN_LAYER_V) : $::env(PIN_LAYER_H)}]
    set order {}
    foreach name $ports($edge) {
      if {![info exists source_place($name)]} {
        error "pins: $name has no place in $::env(PIN_ORDER_SOURCE)"
      }
      lappend order [list $name [lindex $source_place($name) $along]]
    }
    set order [lsort -integer -index 1 $order]
    if {![info exists pin_region($edge)]} {
      error "pins: ports on the $edge edge and no region for it in PIN_REGIONS"
    }
    if {$pin_region($edge) eq "*"} {
      set low [expr {$along == 0 ? [$die xMin] : [$die yMin]}]
      set high [expr {$along == 0 ? [$die xMax] : [$die yMax]}]
    } else {
      lassign [split $pin_region($edge) -] low high
      set low [expr {round($low * $dbu)}]
      set high [expr {round($high * $dbu)}]
    }
    set step [expr {double($high - $low) / [llength $order]}]
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set grid [$block findTrackGrid $layer]
      set tracks($layer_name) [expr {$along == 0 ? [$grid getGridX] : [$grid getGridY]}]
      set last($layer_name) ""
    }
    set index 0
    foreach entry $order {
      set name [lindex $entry 0]
      set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
      set target [expr {$low + ($index + 0.5) * $step}]
      set centre ""
      foreach track $tracks($layer_name) {
        if {$centre eq "" || abs($track - $target) < abs($centre - $target)} {
          set centre $track
        }
      }
      set pitch [expr {[[$tech findLayer $layer_name] getPitch]}]
      if {$last($layer_name) ne "" && $centre - $last($layer_name) < 2 * $pitch} {
        error "pins: $name on $layer_name lands within two tracks of the pin before it on the $edge edge"
      }
      set last($layer_name) $centre
      lassign $shape_of($layer_name) half length
      switch $edge {
        top    { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $length}] [expr {$centre + $half}] [$die yMax]] }
        bottom { set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $length}]] }
        left   { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $length}] [expr {$centre + $half}]] }
        right  { set box [list [expr {[$die xMax] - $length}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
      }
      set bterm [$block findBTerm $name]
      foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
      $bpin setPlacementStatus PLACED
      incr index
    }
    puts [format "pins: %d %s pins in the order of %s from %.3f to %.3f um on %s" [llength $order] $edge \
      $::env(PIN_ORDER_SOURCE) [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [join $layers { and }]]
  }
  return
}
foreach edge {top bottom left right} {
  if {[llength $ports($edge)] == 0} {
    continue
  }
  if {![info exists pin_region($edge)]} {
    error "pins: ports on the $edge edge and no region for it in PIN_REGIONS"
  }
  set_io_pin_constraint -pin_names $ports($edge) -region $edge:$pin_region($edge)
}
set excludes {}
foreach rule $::env(PIN_EXCLUDES) {
  lassign [split $rule :] edge spec
  lappend excludes -exclude $edge:[pin_span $spec]
}
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) {*}$excludes
