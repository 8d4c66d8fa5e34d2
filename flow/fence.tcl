set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set read_pin $::env(MACRO_READ_PIN)

# cells loaded by a macro's read data, and the number of read pins
proc read_loads {macro pin} {
  set loads {}
  set pins 0
  foreach iterm [$macro getITerms] {
    if {![string match "$pin\\\[*" [[$iterm getMTerm] getName]]} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        dict set loads [[$load getInst] getName] [$load getInst]
      }
    }
  }
  return [list $loads $pins]
}

# data macros by way, halves 2w and 2w+1
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    dict lappend ways [expr {$bank / 2}] $inst
  }
}
if {[dict size $ways] != 4} {
  error "fence: found data macros for [dict size $ways] ways, expected 4"
}

# site grid from the core corner
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid_x [[$block getCoreArea] xMin]
set grid_y [[$block getCoreArea] yMin]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set half_width [expr {round($::env(SELECT_FENCE_WIDTH) * $dbu / 2)}]

# The half-select cells are the loads shared by both halves of a way. Each way gets an
# exclusive fence down the middle of its channel for them alone. A fence as wide as the
# channel pushed the other cells into the centre, which overflowed more and left the
# read_half select 180 ps short at placement.
foreach way [lsort -integer [dict keys $ways]] {
  lassign [dict get $ways $way] left right
  if {[[$left getBBox] xMin] > [[$right getBBox] xMin]} {
    lassign [list $right $left] left right
  }
  lassign [read_loads $left $read_pin] left_loads bits
  lassign [read_loads $right $read_pin] right_loads

  set selects {}
  dict for {name inst} $left_loads {
    if {[dict exists $right_loads $name]} {
      lappend selects $inst
    }
  }
  if {$bits == 0 || [llength $selects] != $bits} {
    error "fence: way $way has [llength $selects] cells on both halves' $read_pin, expected $bits"
  }

  # channel between the halos, on the site grid
  set channel_low [expr {[[$left getBBox] xMax] + $halo}]
  set channel_low [expr {$grid_x + (($channel_low - $grid_x + $site_width - 1) / $site_width) * $site_width}]
  set channel_high [expr {[[$right getBBox] xMin] - $halo}]
  set channel_high [expr {$grid_x + (($channel_high - $grid_x) / $site_width) * $site_width}]
  set middle [expr {($channel_low + $channel_high) / 2}]
  set x_low [expr {$grid_x + (($middle - $half_width - $grid_x) / $site_width) * $site_width}]
  set x_high [expr {$grid_x + (($middle + $half_width - $grid_x) / $site_width) * $site_width}]
  set y_low [[$left getBBox] yMin]
  set y_high [[$left getBBox] yMax]
  set y_high [expr {$grid_y + (($y_high - $grid_y + $row_height - 1) / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block select_way$way]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region select_way$way]
  foreach inst $selects {
    $group addInst $inst
  }
  puts [format "fence: way %d, %d cells in %.3f %.3f %.3f %.3f um" $way [llength $selects] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}
