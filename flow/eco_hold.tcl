# The router moves the wires of neighbouring nets to make way, and neither fixed wires
# nor dont_touch stop it. So for the route each net that keeps its wires has them
# taken off (detached, not destroyed) and its shapes put in as special wiring, which
# the router routes around and leaves as it is. Afterwards the special wiring goes
# and each wire is attached again as it was, so that these nets are written as in
# the start layout.
proc hold_wires {open} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $open [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "eco: [llength $held] nets held as special wiring for the route"
  return $held
}
proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wired the held net [$net getName]"
    }
    $wire attach $net
  }
}

# A new pin under held wires can have no way in (DRT-0073). The held nets whose
# shapes on M1, V1 or M2 cover such a pin lose their wires and are routed again.
proc shut_pins {route_log} {
  set file [open $route_log]
  set text [read $file]
  close $file
  set pins {}
  foreach {line inst pin} [regexp -all -inline {No access point for (\S+)/(\S+) \(} $text] {
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc free_nets_over {iterms open} {
  set boxes {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set freed [held_nets_near $boxes 50 {M1 M2} $open]
  puts "eco: [llength $iterms] pins had no way in, [llength $freed] held nets over them to be freed"
  return $freed
}

# Where a route leaves violations, the held nets with wires on the low layers near
# them are freed, and the next call goes on from the wires that it has.
proc free_nets_in {drc_report open} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  set count [regexp -all {violation type} $text]
  if {$count == 0} {
    return done
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  if {[llength $boxes] != $count} {
    error "eco: read [llength $boxes] places of $count violations in $drc_report"
  }
  set freed [held_nets_near $boxes $::env(ECO_FREE_REACH) {M1 M2 M3} $open]
  puts "eco: the route left $count violations, [llength $freed] held nets near them to be freed"
  return $freed
}

# held nets with shapes on the layers given within reach of the boxes, found through
# a grid of 1 um buckets
proc held_nets_near {boxes reach layers open} {
  set step 1000
  set buckets {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    lassign $box x1 y1 x2 y2
    for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
      for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
        dict lappend buckets $gx,$gy $box
      }
    }
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $open [$net getName]]} {
      continue
    }
    set hit 0
    foreach {layer x1 y1 x2 y2} [low_shapes $wire $layers] {
      for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step && !$hit} {incr gx} {
        for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step && !$hit} {incr gy} {
          if {![dict exists $buckets $gx,$gy]} {
            continue
          }
          foreach box [dict get $buckets $gx,$gy] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
proc low_shapes {wire layers} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $layers} {
      lappend found $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $found
}

# Nets of the cells that changed since the masters given are routed again, with the
# other nets held.
proc route_changed {before nets drc_report} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets to route"
  lock_start_cells
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  set route_log [file rootname $drc_report].log
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      dict set open [$net getName] 1
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    set held [hold_wires $open]
    global_route -end_incremental
    set failed [catch {
      tee -file $route_log [list detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                              -output_drc $drc_report -verbose 1]
    } message]
    release_wires $held
    if {$failed} {
      set freed [free_nets_over [shut_pins $route_log] $open]
    } else {
      set freed [free_nets_in $drc_report $open]
      if {$freed eq "done"} {
        break
      }
    }
    if {$attempt == $::env(ECO_ROUTE_ATTEMPTS) || ($failed && [llength $freed] == 0)} {
      error "eco: detailed routing did not close after $attempt attempts: $message"
    }
    global_route -start_incremental
    foreach net $freed {
      odb::dbWire_destroy [$net getWire]
      dict set open [$net getName] 1
      dict set ::touched [$net getName] 1
    }
  }
  unlock_start_cells
  report_moved "routing"
}
