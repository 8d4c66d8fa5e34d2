# Spare cells for metal-only changes, placed before the logic and fixed.
#
# A group is the cell set of SPARE_GROUP (role:master pairs), laid out in two
# adjacent rows. Groups stand by region, found by query of the floorplan:
#  - the macro band (core bottom to the top of the data macros' halo) is cut by the
#    macros and their halos into gaps; a gap that holds a half-select fence gives
#    its two strips beside the fence one column of groups each, every
#    SPARE_PITCH um up the macro height;
#  - any other gap wide enough for a group gets a lattice of SPARE_LATTICE_PITCH um;
#  - the north band over the macros gets a row of groups every SPARE_PITCH um.
# No group stands in a box of SPARE_KEEPOUT (x1 y1 x2 y2 ... in um): a place there
# moves just outside it (see below). Each group takes the nearest free two-row slot to
# its place, clear of taps, fences, keep-outs and other groups.
#
# Every gate input and each flip-flop's D takes the group's tie-low cell; gate
# outputs and the tie-high cell's output are left open. The flip-flops are clocked
# from the SPARE_CLOCK port's net and take the scan enable, so that the tree builder
# hangs them on an ungated leaf and the scan stitch puts them into the chains.
# Gates and tie cells are dont_touch from here on; the flip-flops get dont_touch
# after the scan restitch (flow/cts.tcl), since the tree and the restitch reconnect
# their clock and scan pins.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]

# group cells, split into two rows of about equal width, widest first
set cells {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] role name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name for role $role"
  }
  lappend cells [list $role $master [$master getWidth]]
}
set rows_of_group {{} {}}
set widths {0 0}
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset rows_of_group $row [concat [lindex $rows_of_group $row] [list $cell]]
  lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# rows by y, each a list of x spans
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $row_spans]]

# cells already placed (taps and end caps), by row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# boxes no group may touch: fences and keep-outs
set forbidden {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
foreach {x1 y1 x2 y2} $::env(SPARE_KEEPOUT) {
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  lappend keepouts $box
  lappend forbidden $box
}

proc overlaps {a1 a2 b1 b2} {
  expr {$a1 < $b2 && $b1 < $a2}
}

proc inside_box {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# whether a group fits with its lower row at y and its left edge at x
proc slot_free {x y} {
  upvar #0 row_spans row_spans taken taken forbidden forbidden group_width width row_height height
  foreach row_y [list $y [expr {$y + $height}]] {
    if {![dict exists $row_spans $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {[overlaps $x [expr {$x + $width}] {*}$span]} {
          return 0
        }
      }
    }
  }
  foreach box $forbidden {
    lassign $box x1 y1 x2 y2
    if {[overlaps $x [expr {$x + $width}] $x1 $x2] && [overlaps $y [expr {$y + 2 * $height}] $y1 $y2]} {
      return 0
    }
  }
  return 1
}

# nearest free slot to a place, searched outwards within SPARE_SEARCH um
proc find_slot {tx ty} {
  upvar #0 row_ys row_ys site_width site core core group_width width row_height height dbu dbu
  set reach [expr {round($::env(SPARE_SEARCH) * $dbu)}]
  set x0 [expr {[$core xMin] + (($tx - $width / 2 - [$core xMin]) / $site) * $site}]
  set candidates {}
  foreach y $row_ys {
    set dy [expr {abs($y + $height - $ty)}]
    if {$dy <= $reach} {
      lappend candidates [list $y $dy]
    }
  }
  set best ""
  set best_distance 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate y dy
    if {$best ne "" && $dy >= $best_distance} {
      break
    }
    for {set step 0} {$step * $site <= $reach} {incr step} {
      if {$best ne "" && $dy + $step * $site >= $best_distance} {
        break
      }
      foreach x [list [expr {$x0 - $step * $site}] [expr {$x0 + $step * $site}]] {
        if {[slot_free $x $y]} {
          set best [list $x $y]
          set best_distance [expr {$dy + $step * $site}]
          break
        }
      }
    }
  }
  return $best
}

# places of the groups, with their region
set places {}
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMax]]
    if {[regexp {g_bank} [$inst getName]]} {
      lappend data [$box yMax]
    }
  }
}
set band_top [expr {[tcl::mathfunc::max {*}$data] + $halo}]
set band_bottom [$core yMin]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set lattice [expr {round($::env(SPARE_LATTICE_PITCH) * $dbu)}]

proc spread {low high pitch} {
  set count [expr {int(ceil(double($high - $low) / $pitch))}]
  set count [expr {max($count, 1)}]
  set step [expr {double($high - $low) / $count}]
  set list {}
  for {set i 0} {$i < $count} {incr i} {
    lappend list [expr {round($low + ($i + 0.5) * $step)}]
  }
  return $list
}

# gaps between the macros and their halos across the macro band
set edges [lsort -integer -index 0 $macros]
set gaps {}
set x [$core xMin]
foreach macro $edges {
  lassign $macro left right
  if {$left > $x} {
    lappend gaps [list $x $left]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$core xMax]} {
  lappend gaps [list $x [$core xMax]]
}

foreach gap $gaps {
  lassign $gap left right
  set fence ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] >= $left && [$box xMax] <= $right} {
        set fence [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$fence ne ""} {
    foreach strip [list [list $left [lindex $fence 0]] [list [lindex $fence 1] $right]] {
      lassign $strip low high
      if {$high - $low < $group_width} {
        continue
      }
      foreach y [spread $band_bottom $band_top $pitch] {
        lappend places [list channel [expr {($low + $high) / 2}] $y]
      }
    }
  } elseif {$right - $left >= $group_width + 2 * $site_width} {
    foreach x [spread $left $right $lattice] {
      foreach y [spread $band_bottom $band_top $lattice] {
        lappend places [list lattice $x $y]
      }
    }
  }
}

# the north band, apart from places inside a taller macro's halo
set thin 0
if {[$core yMax] - $band_top >= 2 * $row_height} {
  set y [expr {($band_top + [$core yMax]) / 2}]
  foreach x [spread [$core xMin] [$core xMax] $pitch] {
    set covered 0
    foreach macro $macros {
      lassign $macro left right top
      if {$x >= $left && $x <= $right && $y <= $top + $halo} {
        set covered 1
      }
    }
    if {$covered} {
      incr thin
      continue
    }
    lappend places [list north $x $y]
  }
}

# A place in a keep-out moves to the nearest point just outside it, through its top or
# a side, unless a group already stands within half a lattice pitch of there.
proc outside_keepouts {x y} {
  upvar #0 keepouts keepouts
  foreach box $keepouts {
    if {[inside_box $x $y $box]} {
      return 0
    }
  }
  return 1
}
set kept {}
set moved {}
foreach place $places {
  lassign $place region x y
  if {[outside_keepouts $x $y]} {
    lappend kept $place
  } else {
    lappend moved $place
  }
}
set left_out 0
set margin_x [expr {$group_width / 2 + $site_width}]
foreach place $moved {
  lassign $place region x y
  set exits {}
  foreach box $keepouts {
    if {![inside_box $x $y $box]} {
      continue
    }
    lassign $box x1 y1 x2 y2
    lappend exits [list $x [expr {$y2 + $row_height}]] [list [expr {$x1 - $margin_x}] $y] [list [expr {$x2 + $margin_x}] $y]
  }
  set best ""
  foreach exit $exits {
    lassign $exit ex ey
    if {$ex < [$core xMin] || $ex > [$core xMax] || $ey < [$core yMin] || $ey > [$core yMax] || ![outside_keepouts $ex $ey]} {
      continue
    }
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $ex $ey $distance]
    }
  }
  set near 0
  if {$best ne ""} {
    lassign $best ex ey
    foreach other $kept {
      if {abs([lindex $other 1] - $ex) + abs([lindex $other 2] - $ey) < $lattice / 2} {
        set near 1
      }
    }
  }
  if {$best eq "" || $near} {
    incr left_out
  } else {
    lappend kept [list moved $ex $ey]
  }
}

# the group's nets: supplies, tie-low, clock and scan enable
set power [$block findNet $::env(POWER_NET)]
set ground [$block findNet $::env(GROUND_NET)]
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no net on clock port $::env(SPARE_CLOCK)"
}
set clock [$clock_port getNet]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set report [open $::env(REPORT_DIR)/spares.rpt w]
puts $report [format "group cells: %s, %.3f um wide in two rows" [join [lmap cell $cells {lindex $cell 0}] " "] [expr {$group_width / double($dbu)}]]
puts $report [format "%-6s %-8s %10s %10s %10s %10s" group region place_x place_y x y]
set index 0
set failed 0
set area 0
foreach place $kept {
  lassign $place region tx ty
  set slot [find_slot $tx $ty]
  if {$slot eq "" && $region eq "moved"} {
    incr left_out
    continue
  }
  if {$slot eq ""} {
    puts "spares: no slot within $::env(SPARE_SEARCH) um of [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] ($region)"
    incr failed
    continue
  }
  lassign $slot x y
  set group [format "%s%03d" $prefix $index]
  incr index
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  set inputs {}
  set gates {}
  foreach row {0 1} {
    set row_y [expr {$y + $row * $row_height}]
    set orient [lindex [lindex [dict get $row_spans $row_y] 0] 2]
    set cx $x
    foreach cell [lindex $rows_of_group $row] {
      lassign $cell role master width
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient $orient
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cx [expr {$cx + $width}]]
      set cx [expr {$cx + $width}]
      set area [expr {$area + $width * $row_height}]
      [$inst findITerm $::env(POWER_NET)] connect $power
      [$inst findITerm $::env(GROUND_NET)] connect $ground
      if {[$inst findITerm SI] ne "NULL"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $enable
        continue
      }
      if {[string match TIELO* [$master getName]]} {
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
      lappend gates $inst
    }
  }
  foreach iterm $inputs {
    $iterm connect $tie_net
  }
  $tie_net setDoNotTouch 1
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  puts $report [format "%-6s %-8s %10.3f %10.3f %10.3f %10.3f" $group $region [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report [format "groups %d, left out at keep-outs %d, in a taller macro's halo %d, cells %d, area %.1f um2" $index $left_out $thin \
  [expr {$index * [llength $cells]}] [expr {$area / double($dbu) / $dbu}]]
close $report
if {$failed > 0} {
  error "spares: $failed groups found no slot"
}
puts [format "spares: %d groups of %d cells, %d left out in keep-outs" $index [llength $cells] $left_out]
