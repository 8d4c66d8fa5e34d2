set failures 0
proc fail {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}

# an empty top with one instance, placed off the origin
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set db [ord::get_db]
set master [$db findMaster $::env(TOP)]
if {$master eq "NULL"} {
  puts "FAIL pins: $::env(CHECK_LEF) has no macro $::env(TOP)"
  exit 1
}
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip chip]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {10 * $dbu}]
set y0 [expr {20 * $dbu}]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $x0 $y0
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set edge(left) [$box xMin]
set edge(right) [$box xMax]
set edge(bottom) [$box yMin]
set edge(top) [$box yMax]

# the routed block
set in [open $::env(CHECK_DEF)]
set text [read $in]
close $in
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} {
  puts "FAIL pins: no units in $::env(CHECK_DEF)"
  exit 1
}
set scale [expr {$dbu / $def_dbu}]
proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    error "no $name section"
  }
  return [string range $text $start $end]
}
proc shape {layer x1 y1 x2 y2} {
  global scale x0 y0
  list $layer [expr {$x1 * $scale + $x0}] [expr {$y1 * $scale + $y0}] [expr {$x2 * $scale + $x0}] [expr {$y2 * $scale + $y0}]
}
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_x1 die_y1 die_x2 die_y2

# pins of the routed block, moved by the instance's origin
set pins {}
foreach record [regexp -all -inline {\n\s*- [^;]*;} [section $text PINS]] {
  if {![regexp {^\s*- (\S+) \+ NET \S+.*\+ DIRECTION (\w+)} $record -> name direction]} {
    fail pins "pin record not understood: [string range [string trim $record] 0 80]"
    continue
  }
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $record -> px py]} {
    fail pins "$name is not placed upright in $::env(CHECK_DEF)"
    continue
  }
  dict set pins $name $direction
  set pin_shapes($name) {}
  foreach {- layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record] {
    lappend pin_shapes($name) [shape $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
  }
}

# straps of the supply layers
set supply_layers $::env(ABSTRACT_SUPPLY_LAYERS)
set supply [list $::env(POWER_NET) $::env(GROUND_NET)]
set special [section $text SPECIALNETS]
foreach net $supply {
  set straps($net) $pin_shapes($net)
  set start [string first "\n    - $net " $special]
  set end [string first ";" $special $start]
  foreach {- layer width x1 y1 x2 y2} [regexp -all -inline {(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)} \
                                           [string range $special $start $end]] {
    if {$layer ni $supply_layers} continue
    set half [expr {$width / 2}]
    if {$x1 == $x2} {
      set strap [shape $layer [expr {$x1 - $half}] $y1 [expr {$x2 + $half}] $y2]
    } else {
      set strap [shape $layer $x1 [expr {$y1 - $half}] $x2 [expr {$y2 + $half}]]
    }
    if {$strap ni $straps($net)} {
      lappend straps($net) $strap
    }
  }
}

# layers that the routed block draws on
set used {}
set wires [string cat $special [section $text NETS]]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [string first " [$layer getName] " $wires] >= 0} {
    lappend used [$layer getName]
  }
}
unset wires text

# outline
if {[$master getWidth] != ($die_x2 - $die_x1) * $scale || [$master getHeight] != ($die_y2 - $die_y1) * $scale} {
  fail size "the abstract is [$master getWidth] by [$master getHeight], the routed block [expr {$die_x2 - $die_x1}] by [expr {$die_y2 - $die_y1}]"
}

# pin shapes at the top, from the instance
proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set found {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      lappend found [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return [lsort $found]
}

# signal pins: name, direction, shapes, edge and layer of the floorplan
set sides {}
foreach rule $::env(PIN_SIDES) {
  lassign [split $rule :] side pattern
  lappend sides $pattern $side
}
set layer_of(left) $::env(PIN_LAYER_H)
set layer_of(right) $::env(PIN_LAYER_H)
set layer_of(top) $::env(PIN_LAYER_V)
set layer_of(bottom) $::env(PIN_LAYER_V)
set signal_pins 0
set on_edge 0
dict for {name direction} $pins {
  if {$name in $supply} continue
  incr signal_pins
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail pins "$name is in the routed block but not in the abstract"
    continue
  }
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} {
    fail pins "$name is [$mterm getSigType] [$mterm getIoType] in the abstract, SIGNAL $direction in the routed block"
  }
  set found [pin_shapes $iterm]
  if {![llength $found]} {
    fail pins "$name has no shape in the abstract"
    continue
  }
  if {$found ne [lsort $pin_shapes($name)]} {
    fail pins "$name has $found in the abstract, $pin_shapes($name) in the routed block"
  }
  set side ""
  foreach {pattern expected} $sides {
    if {[string match $pattern $name] || [string match $pattern [regsub {\[\d+\]$} $name {}]]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    fail edges "$name has no side in the floorplan's pin rules"
    continue
  }
  lassign [lindex $found 0] layer x1 y1 x2 y2
  set touches [dict create left [expr {$x1 == $edge(left)}] right [expr {$x2 == $edge(right)}] \
                 bottom [expr {$y1 == $edge(bottom)}] top [expr {$y2 == $edge(top)}]]
  if {![dict get $touches $side] || $layer ni $layer_of($side)} {
    fail edges "$name is on $layer, [expr {[dict get $touches $side] ? {at} : {away from}}] the $side edge, where the floorplan puts it on [join $layer_of($side) { or }]"
    continue
  }
  incr on_edge
}
foreach mterm [$master getMTerms] {
  if {![dict exists $pins [$mterm getName]]} {
    fail pins "[$mterm getName] is in the abstract but not in the routed block"
  }
}
puts "abstract: $signal_pins signal pins in the routed block, $on_edge of them on their edge and layer in the abstract"

# supply pins on the straps of the mesh
foreach net $supply {
  set iterm [$inst findITerm $net]
  if {$iterm eq "NULL"} {
    fail supply "$net has no pin in the abstract"
    continue
  }
  set use [expr {$net eq $::env(POWER_NET) ? "POWER" : "GROUND"}]
  if {[[$iterm getMTerm] getSigType] ne $use} {
    fail supply "$net is [[$iterm getMTerm] getSigType] in the abstract, not $use"
  }
  set found [pin_shapes $iterm]
  set expected [lsort $straps($net)]
  set missing [lmap strap $expected {expr {$strap in $found ? [continue] : $strap}}]
  set extra [lmap strap $found {expr {$strap in $expected ? [continue] : $strap}}]
  foreach layer $supply_layers {
    set count($layer) [llength [lsearch -all -index 0 $found $layer]]
  }
  puts "abstract: $net has [join [lmap layer $supply_layers {string cat $count($layer) " shapes on " $layer}] {, }]"
  if {[llength $missing]} {
    fail supply "$net lacks [llength $missing] straps of the routed block, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    fail supply "$net has [llength $extra] shapes that are no strap of the routed block, first [lindex $extra 0]"
  }
  foreach layer $supply_layers {
    if {$count($layer) == 0} {
      fail supply "$net has no pin shape on $layer"
    }
  }
}

# obstructions: over the die on every layer the block routes on, none elsewhere
set transform [$inst getTransform]
set covered {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[[$obstruction getTechLayer] getType] ne "ROUTING"} continue
  set rect [$obstruction getBox]
  $transform apply $rect
  if {$layer in $supply_layers} {
    fail obstructions "$layer is obstructed at [$rect xMin] [$rect yMin], where the top joins the supply pins"
  } elseif {$layer ni $used} {
    fail obstructions "$layer is obstructed, though the routed block draws nothing on it"
  }
  if {[$rect xMin] <= $edge(left) && [$rect yMin] <= $edge(bottom) && [$rect xMax] >= $edge(right) && [$rect yMax] >= $edge(top)} {
    lappend covered $layer
  }
}
set open {}
foreach layer $used {
  if {$layer in $supply_layers} continue
  if {$layer ni $covered} {
    fail obstructions "$layer carries the routed block's wires but is not obstructed over the block"
  }
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend open [$layer getName]
  }
}
puts "abstract: obstructed [join $covered { }], open to the top [join $open { }]"

if {$failures} {
  puts "FAIL abstract: $failures failures"
  exit 1
}
puts "PASS abstract: pins, supply pins and obstructions match the routed block"
