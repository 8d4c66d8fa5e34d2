set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: setting $name is missing"
  }
  return $::env($name)
}

proc microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# next element of a chain from a net, through buffers and inverters
proc chain_next {net lockup scan_out} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[string match "$scan_out\\\[*" [$port getName]]} {
        lappend found [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq $lockup && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set platform [setting PLATFORM_DIR]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting CELL_VT] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [setting MACROS] {
  read_lef $platform/lef/$macro.lef
}
read_def [setting CHECK_DEF]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core area] <= 0} {
  error "check_floorplan: the layout has no rows"
}

# utilization over the core
# Fill cells of a routed layout take no part in the utilization target.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers $inst
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [setting TARGET_UTIL]
set tolerance [setting TARGET_UTIL_TOLERANCE]
set utilization_detail [format "%.2f%% of the core, target %s%% within %s points%s" $utilization $target $tolerance \
  [expr {[llength $fillers] ? ", [llength $fillers] fill cells left out" : ""}]]

# An ECO adds cells to the fixed core after RTL freeze, where the target applies, so
# its layout reports the figure without judging it.
if {[info exists ::env(CHECK_AFTER_FREEZE)] && $::env(CHECK_AFTER_FREEZE) eq "1"} {
  puts "NOTE utilization: $utilization_detail, not judged after RTL freeze"
} else {
  result utilization [expr {abs($utilization - $target) <= $tolerance}] $utilization_detail
}

set aspect [expr {double([$core dx]) / [$core dy]}]
set target [setting TARGET_ASPECT]
set tolerance [setting TARGET_ASPECT_TOLERANCE]
result aspect [expr {abs($aspect / $target - 1.0) <= $tolerance}] \
  [format "core %.3f x %.3f um, %.3f to 1, target %s within %.0f%%" [microns [$core dx]] [microns [$core dy]] \
    $aspect $target [expr {100.0 * $tolerance}]]

# macros
set data {}
set tags {}
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    dict set data $bank $inst
  } elseif {[regexp {g_way\\?\[(\d)\\?\]} [$inst getName] -> way]} {
    dict set tags $way $inst
  }
}
result macro_count [expr {[dict size $data] == 8 && [dict size $tags] == 4 && [llength $macros] == 12}] \
  "[dict size $data] data, [dict size $tags] tag, [llength $macros] in all"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$inst getId] < [$other getId] && [$box xMin] < [$near xMax] && [$box xMax] > [$near xMin]
        && [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "inside the core, no overlap"}]

set bad {}
dict for {bank inst} $data {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "bank $bank is [$inst getOrient]"
  }
}
foreach way {0 1 2 3} {
  if {![dict exists $data [expr {2 * $way}]] || ![dict exists $data [expr {2 * $way + 1}]]} {
    lappend bad "way $way lacks a bank"
    continue
  }
  set pair [lsort -integer -index 1 [lmap bank [list [expr {2 * $way}] [expr {2 * $way + 1}]] {
    set inst [dict get $data $bank]
    list $inst [[$inst getBBox] xMin]
  }]]
  lassign [lindex $pair 0] west
  lassign [lindex $pair 1] east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend bad "way $way pins do not face its channel"
  }
}
result macro_orientation [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad ", "] : "data banks upright, each way's pins face its channel"}]

# tag macros in a column, or in two pairs facing their channels
set arrangement column
if {[info exists ::env(TAG_ARRANGEMENT)] && $::env(TAG_ARRANGEMENT) ne ""} {
  set arrangement $::env(TAG_ARRANGEMENT)
}
set bad {}
switch $arrangement {
  column {
    set orient [setting TAG_ORIENT]
    dict for {way inst} $tags {
      if {[$inst getOrient] ne $orient} {
        lappend bad "way $way is [$inst getOrient]"
      }
    }
    set detail "[dict size $tags] tag macros in a column, all $orient"
  }
  pairs {
    foreach pair {{0 1} {3 2}} {
      lassign $pair first second
      if {![dict exists $tags $first] || ![dict exists $tags $second]} {
        lappend bad "pair of ways $first and $second is incomplete"
        continue
      }
      set order [lsort -integer -index 1 [lmap way $pair {
        set inst [dict get $tags $way]
        list $inst [[$inst getBBox] xMin]
      }]]
      set west [lindex $order 0 0]
      set east [lindex $order 1 0]
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      if {[$west_box yMin] != [$east_box yMin]} {
        lappend bad "ways $first and $second stand at different heights"
      } elseif {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend bad "ways $first and $second are [$west getOrient] and [$east getOrient] from west to east, pins not facing"
      } elseif {[$west_box xMax] >= [$east_box xMin]} {
        lappend bad "ways $first and $second have no channel between them"
      } else {
        set left [$west_box xMax]
        set right [$east_box xMin]
        set bottom [$west_box yMin]
        set top [expr {max([$west_box yMax], [$east_box yMax])}]
        foreach inst $macros {
          set box [$inst getBBox]
          if {$inst ne $west && $inst ne $east && [$box xMin] < $right && [$box xMax] > $left
              && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend bad "[$inst getName] stands in the channel of ways $first and $second"
          }
        }
      }
    }
    set detail "ways 0 and 1, 3 and 2 face each other across clear channels"
  }
  default {
    error "check_floorplan: TAG_ARRANGEMENT is column or pairs, not $arrangement"
  }
}
if {[dict size $tags] == 0} {
  puts "NOTE tag_orientation: no tag macros to judge, left to macro_count"
} else {
  result tag_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : $detail}]
}

set bad {}
dict for {bank inst} $data {
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    lappend bad "bank $bank at y [microns [[$inst getBBox] yMin]] um"
  }
}
result macro_flush [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad ", "] : "data banks on the south core edge at [microns [$core yMin]] um"}]

# macro places against a reference layout
# The reference DEF is parsed as text because the database takes one block per
# chip (ODB-0251 on a second read_def).
if {![info exists ::env(MACRO_PLACE_SOURCE)] || $::env(MACRO_PLACE_SOURCE) eq ""} {
  puts "NOTE macro_places: no MACRO_PLACE_SOURCE, not judged"
} else {
  set source $::env(MACRO_PLACE_SOURCE)
  if {[catch {open $source} channel]} {
    error "check_floorplan: cannot read MACRO_PLACE_SOURCE $source"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # read_def takes DEF's E as R270 and W as R90, and this table follows it.
  set orients {N R0 FN MY S R180 FS MX E R270 FE MYR90 W R90 FW MXR90}
  set units ""
  set inside 0
  set statement ""
  set blocks {}
  set reference {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
        continue
      }
      set inside [regexp {^\s*COMPONENTS\s} $line]
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }
    set component $statement
    set statement ""
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $component -> name master]} {
      continue
    }
    if {![dict exists $blocks $master]} {
      set cell [[ord::get_db] findMaster $master]
      if {$cell eq "NULL"} {
        close $channel
        error "check_floorplan: master $master of $source is in no LEF read"
      }
      dict set blocks $master [$cell isBlock]
    }
    if {![dict get $blocks $master]} {
      continue
    }
    if {$units eq ""} {
      close $channel
      error "check_floorplan: $source gives no UNITS DISTANCE MICRONS before its components"
    }
    if {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} $component -> x y orient]} {
      dict set reference $name [list [expr {round($x * $dbu / double($units))}] [expr {round($y * $dbu / double($units))}] \
        [expr {[dict exists $orients $orient] ? [dict get $orients $orient] : $orient}]]
    } else {
      dict set reference $name unplaced
    }
  }
  close $channel
  if {[dict size $reference] == 0} {
    error "check_floorplan: no macro in the components of $source"
  }

  set placed {}
  foreach inst $macros {
    dict set placed [$inst getName] [expr {[$inst isPlaced] ? [concat [$inst getLocation] [$inst getOrient]] : "unplaced"}]
  }
  set bad {}
  set names [lsort -unique [concat [dict keys $placed] [dict keys $reference]]]
  foreach name $names {
    if {![dict exists $reference $name]} {
      lappend bad "$name not in the reference"
    } elseif {![dict exists $placed $name]} {
      lappend bad "$name missing"
    } elseif {[dict get $placed $name] ne [dict get $reference $name]} {
      set where {}
      foreach place [list [dict get $placed $name] [dict get $reference $name]] {
        lappend where [expr {$place eq "unplaced" ? $place : [format "%s %s %s" [microns [lindex $place 0]] \
          [microns [lindex $place 1]] [lindex $place 2]]}]
      }
      lappend bad "$name at [lindex $where 0] against [lindex $where 1]"
    }
  }
  result macro_places [expr {[llength $bad] == 0}] [expr {[llength $bad]
    ? "[llength $bad] of [llength $names] macros differ from $source: [join $bad ", "]"
    : "[llength $macros] macros at the origins and orientations of $source"}]
}

# no cell inside a macro halo
set halo [expr {round([setting MACRO_HALO] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set bad {}
foreach inst [concat $cells $fillers] {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      lappend bad "[$inst getName] in the halo of $name"
    }
  }
}
result keep_out [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] cells, [join [lrange $bad 0 4] ", "]" : "[llength $cells] cells and [llength $fillers] fill cells clear of [setting MACRO_HALO] um halos"}]

# each port on the edge of its interface
foreach rule [setting PIN_SIDES] {
  lassign [split $rule :] edge pattern
  lappend patterns($edge) $pattern
}
set bad {}
set count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set base [regsub {\[\d+\]$} $name ""]
  set want ""
  foreach edge [array names patterns] {
    foreach pattern $patterns($edge) {
      if {[string match $pattern $base]} {
        set want $edge
      }
    }
  }
  set box [$port getBBox]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges top }
  if {[$box yMin] == [$die yMin]} { lappend edges bottom }
  if {[$box xMin] == [$die xMin]} { lappend edges left }
  if {[$box xMax] == [$die xMax]} { lappend edges right }
  if {$want eq "" || [lsearch -exact $edges $want] < 0} {
    lappend bad "$name on [expr {[llength $edges] ? $edges : {no edge}}], wants [expr {$want eq {} ? {no rule} : $want}]"
  }
  incr count
}
result pin_sides [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] ports, [join [lrange $bad 0 4] ", "]" : "$count ports on their edges"}]

# scan chains from each scan input to its scan output
set lockup [setting LOCKUP_CELL]
set scan_in [setting SCAN_IN]
set scan_out [setting SCAN_OUT]
set chains [setting TARGET_CHAINS]
set scan_cells 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_cells
  }
}
set bad {}
set lengths {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "$scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend bad "chain $chain has no input"
    continue
  }
  set net [$port getNet]
  set length 0
  set domain ""
  set after_latch 0
  while 1 {
    set next [chain_next $net $lockup $scan_out]
    if {[llength $next] != 1} {
      lappend bad "chain $chain branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "$scan_out\[$chain\]"} {
        lappend bad "chain $chain ends at [$object getName]"
      }
      break
    }
    set clock [clock_root [$object findITerm CLK]]
    if {$kind eq "latch"} {
      if {$clock ne $domain} {
        lappend bad "chain $chain lockup [$object getName] on $clock after $domain flops"
      }
      incr latches
      set after_latch 1
      set net [[$object findITerm Q] getNet]
    } else {
      if {$domain ne "" && $clock ne $domain && !$after_latch} {
        lappend bad "chain $chain passes from $domain to $clock without a lockup latch"
      }
      set domain $clock
      set after_latch 0
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL" || $length > $scan_cells} {
      lappend bad "chain $chain is cut or loops after $length flops"
      break
    }
  }
  lappend lengths $length
}
if {[llength $lengths] == $chains && [llength $bad] == 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [setting TARGET_CHAIN_SPREAD]
  if {$longest - $shortest > $spread * $longest} {
    lappend bad "lengths $shortest to $longest differ by over [expr {100 * $spread}]%"
  }
  set total [expr [join $lengths +]]
  if {$total != $scan_cells} {
    lappend bad "$total of $scan_cells scan flops are on the chains"
  }
}
result scan_chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$chains chains of $lengths flops, $latches lockup latches"}]

# signals up to the top signal layer, the supply layers for supply alone
set top_signal [layer_level [setting TARGET_TOP_SIGNAL_LAYER]]
set bad {}
foreach range [list [setting SIGNAL_LAYERS] [setting CLOCK_LAYERS]] {
  lassign [split $range -] low high
  if {[layer_level $low] < 1 || [layer_level $high] > $top_signal} {
    lappend bad "routing range $range"
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend bad "pin [$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {!$supply && $layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
        lappend bad "net [$net getName] on [$layer getName]"
      }
    }
  }
}
foreach name [list [setting POWER_NET] [setting GROUND_NET]] {
  set net [$block findNet $name]
  set used {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL"} {
          lappend used [[$wire getTechLayer] getName]
        }
      }
    }
  }
  foreach layer [setting TARGET_SUPPLY_LAYERS] {
    if {[lsearch -exact $used $layer] < 0} {
      lappend bad "$name has no mesh on $layer"
    }
  }
}
result routing_layers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "signals [setting SIGNAL_LAYERS], clocks [setting CLOCK_LAYERS], supply mesh on [setting TARGET_SUPPLY_LAYERS]"}]

# routed signal wires up to the top signal layer
# The decoder gives the layer at the start of each path and after each via, which
# covers every segment, so the rectangles and points between them are skipped.
set decoder [odb::dbWireDecoder]
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set bad {}
set routed 0
set levels {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set over {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni $layer_codes} {
      continue
    }
    set layer [$decoder getLayer]
    if {![info exists level_of($layer)]} {
      set level_of($layer) [$layer getRoutingLevel]
      set name_of($layer) [$layer getName]
    }
    set level $level_of($layer)
    dict set levels $level $name_of($layer)
    if {$level > $top_signal && $name_of($layer) ni $over} {
      lappend over $name_of($layer)
    }
  }
  if {[llength $over]} {
    lappend bad "net [$net getName] on [join $over {, }]"
  }
}
set need_routes [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {$routed == 0} {
  result signal_wires [expr {!$need_routes}] \
    [expr {$need_routes ? "no signal net is routed in a layout that must be" : "no signal net routed yet"}]
} else {
  set used [lmap level [lsort -integer [dict keys $levels]] { dict get $levels $level }]
  result signal_wires [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] of $routed routed nets above [setting TARGET_TOP_SIGNAL_LAYER], [join [lrange $bad 0 4] ", "]" : "$routed nets routed on [join $used { }]"}]
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
