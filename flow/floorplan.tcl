source flow/setup.tcl
source flow/scan.tcl

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {($value / $grid) * $grid}
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_master [[[ord::get_db] findMaster $::env(TAP_CELL)] getSite]
set row_height [$site_master getHeight]

# cell area as placed with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# outline at the utilization target and aspect ratio
set grid_x [expr {round($::env(MACRO_GRID_X) * $dbu)}]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) * 100.0 / $::env(CORE_UTIL)}]
set core_width [snap_up [expr {round(sqrt($core_area * $::env(CORE_ASPECT)) * $dbu)}] $grid_x]
set core_height [snap_up [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) * $dbu)}] $row_height]

# A grade laid out again keeps the outline of the layout that it replaces.
if {[info exists ::env(OUTLINE_SOURCE)] && $::env(OUTLINE_SOURCE) ne ""} {
  set source [open $::env(OUTLINE_SOURCE)]
  set outline ""
  while {[gets $source line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> source_width source_height]} {
      set outline [list $source_width $source_height]
      break
    }
  }
  close $source
  if {$outline eq ""} {
    error "floorplan: no rectangular DIEAREA in $::env(OUTLINE_SOURCE)"
  }
  lassign $outline source_width source_height
  puts [format "floorplan: outline of %s, core %.3f x %.3f um at the targets" $::env(OUTLINE_SOURCE) \
    [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]
  set core_width [expr {$source_width - 2 * $margin}]
  set core_height [expr {$source_height - 2 * $margin}]
}
# An outline set by the chip overrides the targets.
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) set_width set_height
  puts [format "floorplan: outline set to %s x %s um, core %.3f x %.3f um at the targets" $set_width $set_height \
    [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]
  set core_width [expr {round($set_width * $dbu) - 2 * $margin}]
  set core_height [expr {round($set_height * $dbu) - 2 * $margin}]
  if {$core_width % [$site_master getWidth] != 0 || $core_height % $row_height != 0} {
    error "floorplan: core of DIE_SIZE is not a whole number of sites and rows"
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site_master getName] \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
                   [expr {($margin + $core_width) / double($dbu)}] [expr {($margin + $core_height) / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl

# macros by role
set data {}
set tags {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
    dict set data $bank $inst
  } elseif {[regexp {g_way\\?\[(\d)\\?\]} $name -> way]} {
    dict set tags $way $inst
  } else {
    error "floorplan: macro $name is neither a data bank nor a tag way"
  }
}
if {[dict size $data] != 8 || [dict size $tags] != 4} {
  error "floorplan: found [dict size $data] data and [dict size $tags] tag macros, expected 8 and 4"
}

set data_width [[[dict get $data 0] getMaster] getWidth]
set data_height [[[dict get $data 0] getMaster] getHeight]
set tag_width [[[dict get $tags 0] getMaster] getWidth]
set tag_height [[[dict get $tags 0] getMaster] getHeight]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin

if {$core_height - $data_height < round($::env(NORTH_BAND) * $dbu)} {
  error "floorplan: core height [expr {$core_height / double($dbu)}] um leaves no north band over the data macros"
}

# Macro places given as role, x, y and orientation replace the row and column of
# release 1.0.
set places {}
foreach entry [expr {[info exists ::env(MACRO_PLACES)] ? $::env(MACRO_PLACES) : ""}] {
  lassign [split $entry :] role x y orient
  if {![regexp {^(bank|way)(\d)$} $role -> kind index] || $orient ni {R0 MY MX R180}} {
    error "floorplan: macro place $entry is not bankN:x:y:orient or wayN:x:y:orient, upright"
  }
  set inst [dict get [expr {$kind eq "bank" ? $data : $tags}] $index]
  dict set places [$inst getName] [list $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}

if {[dict size $places] > 0} {
  if {[dict size $places] != 12} {
    error "floorplan: MACRO_PLACES places [dict size $places] macros, expected 12"
  }
  dict for {name place} $places {
    lassign $place inst x y orient
    if {$x % $grid_x != 0 || ($y - $core_bottom) % $row_height != 0} {
      error "floorplan: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um is off the macro grid or the rows"
    }
    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  set boxes [lsort -integer -index 0 [lmap inst [dict values $data] {
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  set centre_left [lindex $boxes 3 1]
  set centre_right [lindex $boxes 4 0]
} else {
  # ways 0 and 1 east of the west band, each pair facing its channel, the ways back to back
  set x [snap_up [expr {$core_left + round($::env(WEST_BAND) * $dbu)}] $grid_x]
  foreach way {0 1} {
    set place([expr {2 * $way}]) [list $x MY]
    set x [snap_up [expr {$x + $data_width + $channel}] $grid_x]
    set place([expr {2 * $way + 1}]) [list $x R0]
    set x [snap_up [expr {$x + $data_width}] $grid_x]
  }
  set centre_left $x

  # ways 2 and 3 mirror ways 0 and 1 from the east edge
  set x [expr {$core_right - round($::env(EAST_BAND) * $dbu)}]
  foreach way {2 3} {
    set x [snap_down [expr {$x - $data_width}] $grid_x]
    set place([expr {2 * $way}]) [list $x R0]
    set x [snap_down [expr {$x - $channel - $data_width}] $grid_x]
    set place([expr {2 * $way + 1}]) [list $x MY]
  }
  set centre_right $x

  if {$centre_right - $centre_left < $tag_width + 2 * round($::env(MACRO_HALO) * $dbu)} {
    error "floorplan: no room for the tag column between [expr {$centre_left / double($dbu)}] and [expr {$centre_right / double($dbu)}] um"
  }

  dict for {bank inst} $data {
    lassign $place($bank) x orient
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$core_bottom / double($dbu)}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }

  # tag column at one end of the centre or in its middle, way 0 at the bottom
  set tag_gap [expr {round($::env(TAG_GAP) * $dbu)}]
  switch $::env(TAG_POSITION) {
    west   { set tag_x [snap_up [expr {$centre_left + $tag_gap}] $grid_x] }
    east   { set tag_x [snap_down [expr {$centre_right - $tag_gap - $tag_width}] $grid_x] }
    middle { set tag_x [snap_down [expr {($centre_left + $centre_right - $tag_width) / 2}] $grid_x] }
    default { error "floorplan: TAG_POSITION must be west, east or middle" }
  }
  # A tag macro's last pin lies on its top edge, so the stack leaves a gap of whole M4
  # tracks between macros for the wire that reaches it.
  set stack_gap [expr {round($::env(TAG_STACK_GAP) * $dbu)}]
  dict for {way inst} $tags {
    set y [expr {$core_bottom + $way * ($tag_height + $stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$tag_x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $::env(TAG_ORIENT) -exact
    $inst setPlacementStatus FIRM
  }
}

# rows stop at the halo, which keeps cells off the macro pins
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $report [format "macro area                 %10.1f um2" $macro_area]
puts $report [format "core                       %10.3f x %.3f um" [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]
puts $report [format "die                        %10.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
puts $report [format "centre between             %10.3f and %.3f um" [expr {$centre_left / double($dbu)}] [expr {$centre_right / double($dbu)}]]
close $report

source flow/pins.tcl

scan_swap

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
