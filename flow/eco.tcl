source flow/setup.tcl
source flow/timing.tcl
source flow/scan.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORT_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

# cells and their masters, to find what a round of repair changed
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# the start layout, as routed
set start_status {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [$inst getLocation]
}

# start cells that a step moved, which must be none
proc report_moved {step} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_place $name] && [dict get $::start_place $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved start cells moved after $step"
}
set touched {}

remove_fillers
set start_masters [cell_masters]
global_route -start_incremental

# The database keeps the brackets of a flattened name escaped, as the netlist reader
# left them, so new registers take their names in the same form.
proc db_name {name} {
  string map {"\[" "\\\[" "\]" "\\\]"} $name
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# netlist changes, with new registers on their scan twins
set added {}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master
  set twin [scan_twin [$db findMaster $master]]
  if {$twin eq ""} {
    error "eco: $name has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  lappend added $inst
  lappend new_flops $inst
}
foreach entry $eco_cells {
  lassign $entry name master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  lappend added [odb::dbInst_create $block $cell $name]
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_connections {
  lassign $entry name pin net
  [[eco_inst $name] findITerm $pin] connect [eco_net $net]
  dict set touched $net 1
}
foreach entry $eco_reconnections {
  lassign $entry name pin net
  set iterm [[eco_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco_net $net]
  dict set touched $net 1
}
foreach name $eco_removed {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
puts "eco: [llength $eco_registers] registers and [llength $eco_cells] cells added,\
  [llength $eco_reconnections] pins reconnected, [llength $eco_removed] cells removed"

# New cells start at the mean place of the pins that they connect to, found by a
# few rounds of averaging, since many connect only to other new cells.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set place {}
foreach inst $added {
  dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $place $name]} {
          lassign [dict get $place $name] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# New cells and repair buffers keep out of the areas where the routes of 1.0 are
# tightest, the pin edges of data macro 3 and of the tag column below the way
# buses, where global routing of 1.0 ends one track over and where detailed routing
# of the first ECO trials left its shorts (ECO_KEEPOUT, boxes in um). The boxes are
# removed before fill.
# The placement check runs with the boxes removed, since start cells lie under them.
set keepouts {}
proc keepouts_on {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {x1 y1 x2 y2} $::env(ECO_KEEPOUT) {
    lappend ::keepouts [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] \
      [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]]
  }
}
proc keepouts_off {} {
  foreach keepout $::keepouts {
    odb::dbBlockage_destroy $keepout
  }
  set ::keepouts {}
}
proc check_placement_free {} {
  keepouts_off
  check_placement -verbose
  keepouts_on
}
keepouts_on
puts "eco: [llength $keepouts] areas kept free of new cells"

# Only the new cells move in legalization; every start cell is locked.
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}
lock_start_cells
detailed_placement
unlock_start_cells
report_moved "placement of the new cells"
global_connect

# clock port that reaches a clock pin through buffers and inverters alone, or none
# where a clock gate lies between
proc free_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![repeater $inst]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock leaves and chain places of the start flops. A leaf behind a clock gate runs
# only while its enable is set, so new flops never hang on one.
set leaves {}
set chain_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set root [clock_root $clock_pin]
  set leaf [$clock_pin getNet]
  set driver [driver_of $leaf]
  if {$driver ne "" && [free_clock_root $clock_pin] eq $root} {
    dict lappend leaves $root $leaf
  }
  lappend chain_flops [list $inst $root]
}
foreach root [dict keys $leaves] {
  dict set leaves $root [lsort -unique [dict get $leaves $root]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains as they stand, from each scan input
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [past_buffers [port_net $::env(SCAN_IN)\[$chain\]]]
  set length 0
  while {1} {
    set next [chain_successor $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind inst
    if {$kind eq "flop"} {
      dict set chain_of [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  dict set chain_length $chain $length
}
puts "eco: chain lengths before [dict values $chain_length]"

# A new flop goes in front of the nearest start flop of its own clock whose scan
# input comes from a flop of that clock, so lockup latches stay where they are.
# Chains fill evenly, which keeps their lengths within one flop of the start spread.
set total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $new_flops]}]
set chain_limit [expr {int(ceil(double($total) / $::env(SCAN_CHAINS)))}]
set clock_of {}
foreach entry $eco_clocks {
  lassign $entry name root
  if {![string match port:* $root]} {
    error "eco: $name is clocked from $root, not from a clock port"
  }
  dict set clock_of [db_name $name] [lindex [split $root :] 1]
}
# Each new flop hangs on the nearest leaf of its clock that no clock gate drives and
# that still has room, so the tree itself is not rebuilt, and a leaf takes at most
# ECO_LEAF_EXTRA more sinks. It then goes into a chain in front of the nearest flop of
# that leaf whose scan input comes from a flop of the same clock, so that the shift
# paths into and out of it see no skew and lockup latches stay where they are. Where
# the leaf offers no such flop, the nearest one of the clock is taken.
proc eligible {candidate root} {
  lassign [data_source [$candidate findITerm SI]] kind source
  if {$kind ne "register"} {
    return 0
  }
  set source_name [$source getName]
  if {[dict exists $::clock_of $source_name]} {
    set source_root [dict get $::clock_of $source_name]
  } else {
    set source_root [clock_root [$source findITerm CLK]]
  }
  expr {$source_root eq $root}
}

set leaf_extra {}
set beside 0
foreach inst $new_flops {
  set root [dict get $clock_of [$inst getName]]
  set here [centre $inst]
  if {![dict exists $leaves $root]} {
    error "eco: no leaf of $root for [$inst getName]"
  }
  set leaf ""
  set leaf_distance 0
  foreach candidate_leaf [dict get $leaves $root] {
    set count [expr {[dict exists $leaf_extra $candidate_leaf] ? [dict get $leaf_extra $candidate_leaf] : 0}]
    if {$count >= $::env(ECO_LEAF_EXTRA)} {
      continue
    }
    set gap [distance $here [centre [[driver_of $candidate_leaf] getInst]]]
    if {$leaf eq "" || $gap < $leaf_distance} {
      set leaf $candidate_leaf
      set leaf_distance $gap
    }
  }
  if {$leaf eq ""} {
    error "eco: no leaf of $root has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_extra $leaf
  dict set touched [$leaf getName] 1

  set best ""
  foreach same_leaf {1 0} {
    set best_distance 0
    foreach entry $chain_flops {
      lassign $entry candidate candidate_root
      if {$candidate_root ne $root} {
        continue
      }
      if {$same_leaf && [[$candidate findITerm CLK] getNet] ne $leaf} {
        continue
      }
      set name [$candidate getName]
      if {![dict exists $chain_of $name] || [dict get $chain_length [dict get $chain_of $name]] >= $chain_limit} {
        continue
      }
      set gap [distance $here [centre $candidate]]
      if {$best ne "" && $gap >= $best_distance} {
        continue
      }
      if {![eligible $candidate $root]} {
        continue
      }
      set best $candidate
      set best_distance $gap
    }
    if {$best ne ""} {
      if {$same_leaf} {
        incr beside
      }
      break
    }
  }
  if {$best eq ""} {
    error "eco: no place in a chain for [$inst getName]"
  }
  set scan_input [$best findITerm SI]
  set scan_net [$scan_input getNet]
  dict set touched [$scan_net getName] 1
  $scan_input disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  $scan_input connect $output
  dict set touched [$output getName] 1
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set touched [[[$best findITerm SE] getNet] getName] 1
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  lappend chain_flops [list $inst $root]
}
puts "eco: [llength $new_flops] flops on [dict size $leaf_extra] existing clock leaves, $beside in front of a flop of their own leaf"
puts "eco: chain lengths after [dict values $chain_length]"

# Repair may change only the nets that the patch touched and the cells that it added,
# so the paths of the start layout stay as they were. It moves no cell either, which
# timing repair otherwise does to shorten wires.
proc repair_touched {} {
  set block [ord::get_db_block]
  set held 0
  foreach net [$block getNets] {
    if {![dict exists $::touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      incr held
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "eco: [dict size $::touched] nets open to repair, $held held"

  # Repair shifts neighbouring cells to make room for its buffers unless they are locked.
  lock_start_cells
  repair_design
  report_moved "design repair"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
  report_moved "setup repair"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  report_moved "hold repair"
  unlock_start_cells
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  lock_start_cells
  detailed_placement
  unlock_start_cells
  report_moved "legalization"
  check_placement_free
}

# Nets of the cells that changed since the masters given are routed again, and every
# other wire stays. The router moves cells next to the pins it reaches, unless they
# are locked.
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
  global_route -end_incremental
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
  unlock_start_cells
  report_moved "routing"
}
if {$::env(ECO_HOLD_WIRES)} {
  source flow/eco_hold.tcl
}

# first round, on the placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_corner_slacks $reports/eco_placed_timing.rpt
repair_touched
report_corner_slacks $reports/eco_repaired_timing.rpt
route_changed $start_masters $touched $reports/eco_route_drc.rpt
write_db $::env(FLOW_OUTPUT)_first_route.odb

# Second round, on the extracted wires, for the slew and slack that the routes brought.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)_first.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_OUTPUT)_first.spef
}
report_corner_slacks $reports/eco_routed_timing.rpt
set before [cell_masters]
global_route -start_incremental
repair_touched
route_changed $before {} $reports/eco_second_route_drc.rpt

keepouts_off
filler_placement $::env(FILL_CELLS)
report_moved "fill"
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_OUTPUT).spef
}
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_clock_skew -clock clk -digits 1 > $reports/eco_skew.rpt
report_clock_skew -clock pclk -digits 1 >> $reports/eco_skew.rpt
report_register_skew clk $reports/eco_skew.rpt
report_register_skew pclk $reports/eco_skew.rpt
report_corner_slacks $reports/eco_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/eco_paths.rpt
